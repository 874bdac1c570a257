#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_vectors.py: testbench vectors from a case description
# ----------------------------------------------------------------------
"""Write the testbench vectors of one case.

Usage::

    python3 model/gen_vectors.py tests/cases/<case>.json tb/vectors/<case>

The output folder gets frames.hex (16,384 tdata words per frame, antenna 0
then antenna 1), records.hex (eight 64-bit records per frame) and README.txt.
Both .hex files are plain $readmemh input without comment lines.

A case is {"frames": [...]}. A frame takes the keys "seed", "noise", "fill",
"full_scale_tone" and "paths" (each with "antenna", "row", "doppler",
"amplitude" and an optional "phase"). It may also give "window_start",
"threshold" and "pilot_scale", the constants that the frame is processed with.
Absent constants take the register reset values 0, 0x40 and 15. Other keys of a
frame are refused, and keys beside "frames" are left to the testbench.
"""

import hashlib
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ddce_model as model

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def shown(path):
    full = os.path.abspath(path)
    if os.path.commonpath([full, REPOSITORY]) == REPOSITORY:
        return os.path.relpath(full, REPOSITORY)
    return path


def main(argv):
    if len(argv) != 3:
        sys.stderr.write("usage: gen_vectors.py CASE.json OUTPUT_DIR\n")
        return 2
    case_path, output = argv[1], argv[2]

    with open(case_path, "rb") as handle:
        raw = handle.read()
    case = json.loads(raw)
    frames = case.get("frames")
    if not isinstance(frames, list) or not frames:
        sys.stderr.write(f"{case_path}: no frames\n")
        return 1

    # Synthesize and process
    frame_words = []
    frame_records = []
    summary = []
    for index, frame in enumerate(frames):
        window_start, threshold, pilot_scale = model.frame_constants(frame)
        start = model.effective_window_start(window_start)
        for path in frame.get("paths", []):
            if not start <= path["row"] < start + model.WINDOW_ROWS:
                sys.stderr.write(f"frame {index}: path row {path['row']} is outside window "
                                 f"rows {start}..{start + model.WINDOW_ROWS - 1}, "
                                 f"so the row carries fill samples\n")

        words0, words1 = model.synthesize_frame(frame)
        records, means = model.process_frame(words0, words1, window_start, threshold,
                                             pilot_scale)
        frame_words.append(words0 + words1)
        frame_records.append(records)
        kept = sum(1 for record in records if record & ((1 << 63) - 1))
        summary.append((index, window_start, threshold, pilot_scale, kept) + means)

    # Write vectors
    os.makedirs(output, exist_ok=True)
    with open(os.path.join(output, "frames.hex"), "w") as handle:
        for words in frame_words:
            handle.write("".join(f"{word:08x}\n" for word in words))
    with open(os.path.join(output, "records.hex"), "w") as handle:
        for records in frame_records:
            handle.write("".join(f"{record:016x}\n" for record in records))

    # Provenance
    lines = [
        "Generator:  model/gen_vectors.py",
        f"Command:    python3 model/gen_vectors.py {shown(case_path)} {shown(output)}",
        f"Case file:  {shown(case_path)}",
        f"Case hash:  sha256 {hashlib.sha256(raw).hexdigest()}",
        f"Frames:     {len(frames)}",
        "",
        "frame  window_start  threshold  pilot_scale  kept  noise_mean0  noise_mean1",
    ]
    for index, window_start, threshold, pilot_scale, kept, mean0, mean1 in summary:
        lines.append(f"{index:5d}  {window_start:12d}  {threshold:#9x}  {pilot_scale:11d}  "
                     f"{kept:4d}  {mean0:11d}  {mean1:11d}")
    with open(os.path.join(output, "README.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
