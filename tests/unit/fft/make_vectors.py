#!/usr/bin/env python3
# ----------------------------------------------------------------------
# make_vectors.py: transform stimulus and expected output
# ----------------------------------------------------------------------

import argparse
import math
import os
import random
import sys

ROOT = os.environ.get("DDCE_ROOT", os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", "..")))
sys.path.insert(0, os.path.join(ROOT, "model"))

from ddce_model import fft64, full_scale_tone_sample  # noqa: E402

FULL_SCALE = 32767
FLUSH_ROWS = 3


# ----------------------------------------------------------------------
# Row contents
# ----------------------------------------------------------------------

def sign_tone(bin_index, phase=0.0):
    """+-32767 on I and Q following the signs of a tone at one bin."""
    row = []
    for k in range(64):
        angle = 2.0 * math.pi * bin_index * k / 64.0 + phase
        re = FULL_SCALE if math.cos(angle) >= 0.0 else -FULL_SCALE
        im = FULL_SCALE if math.sin(angle) >= 0.0 else -FULL_SCALE
        row.append((re, im))
    return row


def uniform(rng, amplitude):
    return [(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))
            for _ in range(64)]


def extremes(rng):
    return [(rng.choice((-FULL_SCALE, FULL_SCALE)), rng.choice((-FULL_SCALE, FULL_SCALE)))
            for _ in range(64)]


def directed_rows():
    impulse = [(0, 0)] * 64
    impulse[0] = (FULL_SCALE, -FULL_SCALE)
    late_impulse = [(0, 0)] * 64
    late_impulse[63] = (-FULL_SCALE, FULL_SCALE)
    return [
        [full_scale_tone_sample(k) for k in range(64)],
        [(FULL_SCALE, FULL_SCALE)] * 64,
        [(-FULL_SCALE, -FULL_SCALE)] * 64,
        [(FULL_SCALE, -FULL_SCALE)] * 64,
        impulse,
        late_impulse,
        [(1, 0)] * 64,
        [(-1, -1)] * 64,
        sign_tone(32),
        sign_tone(63),
        sign_tone(17, 0.3),
        sign_tone(5, 1.1),
        sign_tone(48, 2.0),
        [(0, 0)] * 64,
    ]


def random_rows(rng, count):
    rows = []
    for _ in range(count):
        kind = rng.randrange(4)
        if kind == 0:
            rows.append(uniform(rng, FULL_SCALE))
        elif kind == 1:
            rows.append(extremes(rng))
        elif kind == 2:
            rows.append(uniform(rng, rng.choice((1, 7, 100, 3000))))
        else:
            rows.append(sign_tone(rng.randrange(64), rng.uniform(0.0, 2.0 * math.pi)))
    return rows


# ----------------------------------------------------------------------
# Schedule
# ----------------------------------------------------------------------

def schedule(rng, rows):
    """Whole rows, some back to back, some after gaps of invalid rows."""
    cycles = []
    expected = []
    for row in rows:
        gap = rng.choice((0, 0, 0, 1, 2))
        for _ in range(gap):
            tag = rng.randrange(256)
            for k in range(64):
                cycles.append((0, tag, k, rng.randrange(65536), rng.randrange(65536)))

        tag = rng.randrange(256)
        for k, (re, im) in enumerate(row):
            cycles.append((1, tag, k, im & 0xFFFF, re & 0xFFFF))

        spectrum = fft64(row)
        for m, (re, im) in enumerate(spectrum):
            expected.append((tag, m, im & 0xFFFFF, re & 0xFFFFF))

    for _ in range(FLUSH_ROWS * 64):
        k = len(cycles) % 64
        cycles.append((0, 0, k, 0, 0))
    return cycles, expected


# ----------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------

# stimulus.hex  one word per enabled cycle  {valid, tag[7:0], k[5:0], im[15:0], re[15:0]}
# expected.hex  one word per valid output   {tag[7:0], position[5:0], im[19:0], re[19:0]}
# sizes.hex     the two word counts

def main():
    parser = argparse.ArgumentParser(description="transform stimulus and expected output")
    parser.add_argument("outdir")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rows", type=int, default=60)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    rows = directed_rows() + random_rows(rng, args.rows)
    rng.shuffle(rows)
    cycles, expected = schedule(rng, rows)

    os.makedirs(args.outdir, exist_ok=True)
    with open(os.path.join(args.outdir, "stimulus.hex"), "w") as f:
        for valid, tag, k, im, re in cycles:
            f.write(f"{(valid << 46) | (tag << 38) | (k << 32) | (im << 16) | re:012x}\n")
    with open(os.path.join(args.outdir, "expected.hex"), "w") as f:
        for tag, position, im, re in expected:
            f.write(f"{(tag << 46) | (position << 40) | (im << 20) | re:014x}\n")
    with open(os.path.join(args.outdir, "sizes.hex"), "w") as f:
        f.write(f"{len(cycles):x}\n{len(expected):x}\n")
    print(f"{len(rows)} rows, {len(cycles)} input cycles, {len(expected)} outputs")


if __name__ == "__main__":
    main()
