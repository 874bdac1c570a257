#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_search_vectors.py: path search stimulus and expected lists
# ----------------------------------------------------------------------
"""Write the stimulus and the expected lists of the path search test.

Usage::

    python3 tests/unit/search/gen_search_vectors.py OUTDIR

OUTDIR gets stimulus.hex (one transform output a line, {tag, re, im} in
stream order, antenna 0's 32 rows then antenna 1's for each frame),
thresholds.hex (one factor a frame) and expected.hex (six lines a list:
{antenna, present, kept}, four entries {present, row, bin, power} and the
noise mean).
"""

import os
import random
import sys

REPOSITORY = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import ddce_model as model

LIMIT = 370000


def stream_of_bins(by_bin):
    """Stream-order spectrum of a row given in bin order."""
    return [by_bin[model.bitrev6(m)] for m in range(64)]


# ----------------------------------------------------------------------
# Antenna blocks, each 32 rows in stream order
# ----------------------------------------------------------------------

def synthesized_block(seed, antenna, paths):
    frame = {"seed": seed, "noise": 64, "fill": 500, "window_start": 20,
             "paths": [dict(path, antenna=antenna) for path in paths]}
    words = model.synthesize_frame(frame)[antenna]
    rows = model.window_rows(words, 20)
    return [model.fft64(samples) for samples in rows]


def flat_block(value):
    return [stream_of_bins([(value, 0)] * 64) for _ in range(32)]


def tie_block(rng):
    # Equal peaks in several rows and in both wrap positions
    block = []
    for j in range(32):
        by_bin = [(rng.randint(-2000, 2000), rng.randint(-2000, 2000)) for _ in range(64)]
        if j in (3, 9, 17, 31):
            by_bin[5] = (90000, -90000)
            by_bin[40] = (-90000, 90000)
        if j in (9, 30):
            by_bin[63] = (120000, 0)
            by_bin[0] = (0, 120000)
        if j == 12:
            by_bin[0] = (150000, 1)
            by_bin[63] = (150000, -1)
            by_bin[1] = (149999, 0)
        if j == 31:
            by_bin[63] = (160000, 5)
            by_bin[62] = (160000, 5)
        block.append(stream_of_bins(by_bin))
    return block


def extreme_block(rng):
    # Largest magnitudes that keep the cell power below 2^32
    block = []
    corners = [(LIMIT, LIMIT), (-LIMIT, LIMIT), (LIMIT, -LIMIT), (-LIMIT, -LIMIT),
               (-524287, 0), (0, -524287), (524287, 0)]
    for j in range(32):
        by_bin = [(rng.randint(-LIMIT, LIMIT), rng.randint(-LIMIT, LIMIT)) for _ in range(64)]
        for b in range(64):
            re, im = by_bin[b]
            if re * re + im * im >= (1 << 38):
                by_bin[b] = (re // 2, im // 2)
        if j % 4 == 0:
            by_bin[rng.randrange(64)] = corners[(j // 4) % 4]
        if j == 7:
            by_bin[13] = corners[4]
            by_bin[14] = corners[5]
            by_bin[15] = corners[6]
        block.append(stream_of_bins(by_bin))
    return block


def random_block(rng, scale):
    return [stream_of_bins([(rng.randint(-scale, scale), rng.randint(-scale, scale))
                            for _ in range(64)]) for _ in range(32)]


# ----------------------------------------------------------------------
# Frames
# ----------------------------------------------------------------------

def frames():
    rng = random.Random(11)
    paths_a = [{"row": 24, "doppler": 5.25, "amplitude": 3000, "phase": 0.3},
               {"row": 31, "doppler": 40.0, "amplitude": 2500},
               {"row": 45, "doppler": 63.6, "amplitude": 2000, "phase": 1.0},
               {"row": 20, "doppler": 0.1, "amplitude": 1500}]
    paths_b = [{"row": 51, "doppler": 17.5, "amplitude": 4000},
               {"row": 21, "doppler": 62.9, "amplitude": 800}]
    return [
        (0x40, [synthesized_block(1, 0, paths_a), synthesized_block(2, 1, paths_b)]),
        (0x10, [flat_block(1000), tie_block(rng)]),
        (0xFF, [extreme_block(rng), synthesized_block(3, 1, paths_a + paths_b)]),
        (rng.randrange(256), [random_block(rng, 5000), random_block(rng, 200000)]),
        (0x00, [flat_block(0), random_block(rng, 3)]),
    ]


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    stimulus = []
    thresholds = []
    expected = []
    for threshold, blocks in frames():
        thresholds.append(f"{threshold:02x}")
        for antenna, block in enumerate(blocks):
            powers = []
            for j, stream in enumerate(block):
                for re, im in stream:
                    word = (antenna << 45) | (j << 40) | ((re & 0xFFFFF) << 20) | (im & 0xFFFFF)
                    stimulus.append(f"{word:012x}")
                powers.append([model.cell_power(*stream[model.bitrev6(d)]) for d in range(64)])
            slots, mean = model.search_antenna(powers, threshold)
            present = sum(1 << i for i, slot in enumerate(slots) if slot is not None)
            kept = sum(1 << i for i, slot in enumerate(slots) if slot is not None and slot[3])
            expected.append(f"{(antenna << 8) | (present << 4) | kept:012x}")
            for slot in slots:
                if slot is None:
                    expected.append(f"{0:012x}")
                else:
                    power, row, bin, _ = slot
                    expected.append(f"{(1 << 43) | (row << 38) | (bin << 32) | power:012x}")
            expected.append(f"{mean:012x}")

    for name, lines in (("stimulus.hex", stimulus), ("thresholds.hex", thresholds),
                        ("expected.hex", expected)):
        with open(os.path.join(out, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print(f"{len(thresholds)} frames, {len(expected) // 6} lists")


if __name__ == "__main__":
    main()
