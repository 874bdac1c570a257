#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_refine_vectors.py: refinement bank lists, samples and records
# ----------------------------------------------------------------------
"""Write the stimulus and the expected records of the refinement bank test.

Usage::

    python3 tests/unit/refine/gen_refine_vectors.py OUTDIR

For each frame and antenna, OUTDIR gets 2,048 window samples {Q, I} in
samples.hex (row j, slot k at line 2048 * (2 f + a) + 64 j + k), five lines
in lists.hex ({scale, kept} and four entries {row, bin, power}) and eight
records a frame in records.hex.
"""

import os
import random
import sys

REPOSITORY = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import ddce_model as model


# ----------------------------------------------------------------------
# Window rows
# ----------------------------------------------------------------------

def synthesized_rows(seed, antenna, paths, noise):
    frame = {"seed": seed, "noise": noise, "fill": 100, "window_start": 0,
             "paths": [dict(path, antenna=antenna) for path in paths]}
    return model.window_rows(model.synthesize_frame(frame)[antenna], 0)


def full_scale_rows():
    frame = {"seed": 5, "full_scale_tone": True, "window_start": 0}
    return model.window_rows(model.synthesize_frame(frame)[0], 0)


def random_rows(rng):
    return [[(rng.randint(-32767, 32767), rng.randint(-32767, 32767)) for _ in range(64)]
            for _ in range(32)]


# ----------------------------------------------------------------------
# Frames: rows of both antennas and their lists
# ----------------------------------------------------------------------

def frames():
    rng = random.Random(7)
    tones = [{"row": 3, "doppler": 5.3, "amplitude": 6000, "phase": 0.2},
             {"row": 12, "doppler": 40.0, "amplitude": 3000},
             {"row": 31, "doppler": 63.55, "amplitude": 9000, "phase": 2.0},
             {"row": 0, "doppler": 0.47, "amplitude": 12000}]
    result = []

    # Paths on their peaks, mixed null slots
    rows0 = synthesized_rows(1, 0, tones, 50)
    rows1 = synthesized_rows(2, 1, tones[:2], 300)
    result.append((6, [(rows0, [(3, 5, 1 << 20), (31, 63, 77), None, (0, 0, 0xFFFFFFFF)]),
                       (rows1, [None, (12, 40, 4000), None, (3, 5, 1)])]))

    # All null on antenna 0, all kept on antenna 1
    rows1 = synthesized_rows(3, 1, tones, 20)
    result.append((0, [(rows0, [None, None, None, None]),
                       (rows1, [(3, 5, 2047), (12, 40, 2048), (31, 63, 123456), (0, 1, 0)])]))

    # Full-scale clipped tone, no scale, gains saturate
    rows = full_scale_rows()
    result.append((0, [(rows, [(0, 1, 99), (17, 1, 5), (9, 63, 7), None]),
                       (rows, [(4, 2, 1 << 31), None, (30, 0, 3), (31, 1, 4)])]))

    # Random samples, every scale extreme
    for scale in (31, 1, 15):
        kept = [rng.random() < 0.7 for _ in range(4)]
        lists = []
        for _ in range(2):
            rows = random_rows(rng)
            entries = [(rng.randrange(32), rng.randrange(64), rng.randrange(1 << 32)) if keep
                       else None for keep in kept]
            lists.append((rows, entries))
        result.append((scale, lists))

    # Equal powers at every offset: a zero row and a single-sample row
    rows = random_rows(rng)
    rows[0] = [(0, 0)] * 64
    rows[1] = [(-32767, 12345)] + [(0, 0)] * 63
    result.append((3, [(rows, [(0, 10, 100), (1, 33, 200), None, (1, 0, 300)]),
                       (rows, [(1, 63, 5), None, (0, 0, 6), (2, 7, 7)])]))

    # Antenna 1 all null
    result.append((9, [(synthesized_rows(4, 0, tones, 10), [(3, 5, 10), None, (12, 40, 11), None]),
                       (rows0, [None, None, None, None])]))
    return result


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    samples = []
    lists = []
    records = []
    for scale, antennas in frames():
        for antenna, (rows, entries) in enumerate(antennas):
            for j in range(32):
                for k in range(64):
                    samples.append(f"{model.pack_sample(*rows[j][k]):08x}")
            kept = sum(1 << i for i, entry in enumerate(entries) if entry is not None)
            lists.append(f"{(scale << 4) | kept:012x}")
            for entry in entries:
                row, bin, power = entry if entry is not None else (0, 0, 0)
                lists.append(f"{(row << 38) | (bin << 32) | power:012x}")
                if entry is None:
                    records.append(f"{model.null_record(antenna):016x}")
                    continue
                sums, best = model.refine_path(rows[row], bin)
                a_re, a_im = sums[best]
                doppler = (16 * bin + best - 8) % 1024
                records.append(f"{model.make_record(antenna, row, doppler, model.gain(a_re, scale), model.gain(a_im, scale), power):016x}")

    for name, lines in (("samples.hex", samples), ("lists.hex", lists), ("records.hex", records)):
        with open(os.path.join(out, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print(f"{len(records) // 8} frames, {len(records)} records")


if __name__ == "__main__":
    main()
