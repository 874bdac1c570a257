# ----------------------------------------------------------------------
# ddce_model.py: bit-exact reference model of the estimator
# ----------------------------------------------------------------------
"""Bit-exact reference model of Konya-DDCE.

Every format of the estimator is defined here, in integers. Unit testbenches
import the functions directly, for example::

    import sys; sys.path.insert(0, "model")
    from ddce_model import fft64, bitrev6, cell_power

Complex values are (re, im) tuples of Python integers. Spectra from fft64() are
in stream order, so position m carries Doppler bin bitrev6(m).
"""

import math
import random

# ----------------------------------------------------------------------
# Frame geometry and register defaults
# ----------------------------------------------------------------------

ROWS              = 128
SLOTS             = 64
FRAME_SAMPLES     = ROWS * SLOTS
WINDOW_ROWS       = 32
WINDOW_START_MAX  = 96
RECORDS_PER_FRAME = 8
PATHS_PER_ANTENNA = 4
OFFSETS           = 16

DEFAULT_WINDOW_START = 0x00
DEFAULT_THRESHOLD    = 0x40
DEFAULT_PILOT_SCALE  = 0x0F

# Transform widths by stage
FFT_WIDTHS      = (17, 18, 19, 19, 20)
FFT_STAGE_NAMES = ("pair 1", "multiplier 1", "pair 2", "multiplier 2", "pair 3")

# Twiddle exponent factor by output quarter
TWIDDLE_FACTOR  = (0, 2, 1, 3)


class WidthError(AssertionError):
    """A value does not fit its two's complement width."""


# ----------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------

def fits(value, width):
    """True when value fits a two's complement field of width bits."""
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


def check_width(values, width, where):
    """Raise WidthError unless every component of the complex values fits width bits."""
    for index, (re, im) in enumerate(values):
        if not (fits(re, width) and fits(im, width)):
            raise WidthError(f"{where}: element {index} = ({re}, {im}) exceeds {width} bits")


def signed(value, width):
    """Two's complement reading of the low width bits of value."""
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def round_half_away(value):
    """Round a float to the nearest integer, halves away from zero."""
    if value >= 0:
        return int(math.floor(value + 0.5))
    return -int(math.floor(-value + 0.5))


# ----------------------------------------------------------------------
# Capture
# ----------------------------------------------------------------------

def clip16(v):
    """Clip a 16-bit component to the symmetric range -32767..32767."""
    if v < -32767:
        return -32767
    if v > 32767:
        return 32767
    return v


def unpack_sample(word):
    """Split a tdata word {Q, I} into the clipped (I, Q) pair."""
    return clip16(signed(word, 16)), clip16(signed(word >> 16, 16))


def pack_sample(i, q):
    """Pack 16-bit I and Q into a tdata word {Q, I}."""
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def effective_window_start(window_start):
    """Window start as used by the core: register values above 96 act as 96."""
    if not 0 <= window_start <= 127:
        raise ValueError(f"window start {window_start} is outside 0..127")
    return min(window_start, WINDOW_START_MAX)


def window_rows(words, window_start):
    """The 32 window rows of one antenna's frame, each 64 clipped (I, Q) samples by slot."""
    if len(words) != FRAME_SAMPLES:
        raise ValueError(f"a frame holds {FRAME_SAMPLES} samples, got {len(words)}")
    start = effective_window_start(window_start)
    rows = []
    for j in range(WINDOW_ROWS):
        rows.append([unpack_sample(words[ROWS * k + start + j]) for k in range(SLOTS)])
    return rows


def buffer_word(rows, k, g):
    """The 128-bit window buffer word of slot k, rows 4g..4g+3, as an integer."""
    word = 0
    for i in range(4):
        re, im = rows[4 * g + i][k]
        word |= pack_sample(re, im) << (32 * i)
    return word


# ----------------------------------------------------------------------
# Doppler transform
# ----------------------------------------------------------------------

def bitrev6(m):
    """Reverse the six bits of m."""
    return int(f"{m & 63:06b}"[::-1], 2)


def twiddle(e):
    """16-bit twiddle (C, S) of W^e, W = exp(-j 2 pi / 64), rounded half away from zero."""
    angle = 2.0 * math.pi * e / 64.0
    c = min(32767, round_half_away(32768.0 * math.cos(angle)))
    s = min(32767, round_half_away(32768.0 * math.sin(angle)))
    return c, s


TWIDDLES = [twiddle(e) for e in range(64)]


def _half(v):
    return (v + 1) >> 1


def _stage_pair(x, size):
    quarter = size // 4
    out = list(x)
    for base in range(0, 64, size):
        for n in range(quarter):
            a0r, a0i = x[base + n]
            a1r, a1i = x[base + n + quarter]
            a2r, a2i = x[base + n + 2 * quarter]
            a3r, a3i = x[base + n + 3 * quarter]

            # BF2I
            s0r, s0i = a0r + a2r, a0i + a2i
            s1r, s1i = a1r + a3r, a1i + a3i
            d0r, d0i = a0r - a2r, a0i - a2i
            d1r, d1i = a1r - a3r, a1i - a3i

            # BF2II, (-j) d1 = d1i - j d1r
            out[base + n] = (_half(s0r + s1r), _half(s0i + s1i))
            out[base + n + quarter] = (_half(s0r - s1r), _half(s0i - s1i))
            out[base + n + 2 * quarter] = (_half(d0r + d1i), _half(d0i - d1r))
            out[base + n + 3 * quarter] = (_half(d0r - d1i), _half(d0i + d1r))
    return out


def _multiply(x, size):
    quarter = size // 4
    out = list(x)
    for base in range(0, 64, size):
        for q in range(4):
            for n in range(quarter):
                e = n * TWIDDLE_FACTOR[q] * (64 // size)
                if e == 0:
                    continue
                c, s = TWIDDLES[e]
                a, b = x[base + n + q * quarter]
                out[base + n + q * quarter] = ((a * c + b * s + 16384) >> 15,
                                               (b * c - a * s + 16384) >> 15)
    return out


def fft64_stages(x, widths=FFT_WIDTHS):
    """Vectors after pair 1, multiplier 1, pair 2, multiplier 2 and pair 3, in stream order."""
    if len(x) != 64:
        raise ValueError(f"the transform takes 64 samples, got {len(x)}")
    check_width(x, 16, "input")

    if len(widths) != 5:
        raise ValueError(f"the transform has five width checks, got {len(widths)}")

    stages = []
    v = x
    for step in range(5):
        size = (64, 16, 4)[step // 2]
        v = _stage_pair(v, size) if step % 2 == 0 else _multiply(v, size)
        check_width(v, widths[step], FFT_STAGE_NAMES[step])
        stages.append(v)
    return stages


def fft64(x, widths=FFT_WIDTHS):
    """64-point transform scaled by 1/8, output position m carries bin bitrev6(m)."""
    return fft64_stages(x, widths)[-1]


def spectrum_by_bin(stream):
    """Reorder a stream-order spectrum into natural bin order."""
    return [stream[bitrev6(d)] for d in range(64)]


# ----------------------------------------------------------------------
# Path search
# ----------------------------------------------------------------------

def cell_power(re, im):
    """Unsigned 32-bit cell power (re^2 + im^2) >> 6."""
    power = (re * re + im * im) >> 6
    if power >> 32:
        raise WidthError(f"cell power {power} exceeds 32 bits")
    return power


def noise_mean(powers):
    """Noise mean of an antenna's 2,048 cell powers: their sum shifted right by 11."""
    powers = list(powers)
    if len(powers) != WINDOW_ROWS * 64:
        raise ValueError(f"the noise mean takes {WINDOW_ROWS * 64} cells, got {len(powers)}")
    return sum(powers) >> 11


def is_local_max(row_powers, d):
    """True when bin d beats both cyclic neighbours, ties going to the lower bin."""
    p = row_powers[d]
    for e in ((d - 1) % 64, (d + 1) % 64):
        if p < row_powers[e] or (p == row_powers[e] and d > e):
            return False
    return True


def top_four(powers_by_row):
    """Up to four (power, row, bin) local maxima, by power descending then row*64+bin."""
    candidates = []
    for j, row_powers in enumerate(powers_by_row):
        for d in range(64):
            if is_local_max(row_powers, d):
                candidates.append((row_powers[d], j, d))
    candidates.sort(key=lambda entry: (-entry[0], entry[1] * 64 + entry[2]))
    return candidates[:PATHS_PER_ANTENNA]


def threshold_keep(power, mean, threshold):
    """True when 16 * power > mean * threshold (threshold is unsigned 4.4)."""
    return 16 * power > mean * threshold


def search_antenna(powers_by_row, threshold):
    """Four list slots, each (power, row, bin, kept) or None when empty, and the noise mean."""
    mean = noise_mean(power for row_powers in powers_by_row for power in row_powers)
    entries = top_four(powers_by_row)
    slots = []
    for slot in range(PATHS_PER_ANTENNA):
        if slot < len(entries):
            power, row, bin = entries[slot]
            slots.append((power, row, bin, threshold_keep(power, mean, threshold)))
        else:
            slots.append(None)
    return slots, mean


def antenna_powers(rows):
    """Cell powers [row][bin] of an antenna's 32 window rows."""
    powers_by_row = []
    for samples in rows:
        stream = fft64(samples)
        powers_by_row.append([cell_power(*stream[bitrev6(d)]) for d in range(64)])
    return powers_by_row


# ----------------------------------------------------------------------
# Refinement
# ----------------------------------------------------------------------

def phasor_table():
    """Quarter-wave table Tq[0..256] of 14-bit sine values."""
    return [int(math.floor(8191.0 * math.sin(2.0 * math.pi * i / 1024.0) + 0.5))
            for i in range(257)]


PHASOR_TABLE = phasor_table()


def phasor(phi):
    """(cos, sin) of a 10-bit phase phi from the quarter-wave table."""
    phi &= 1023
    quadrant = phi >> 8
    i = phi & 255
    table = PHASOR_TABLE
    if quadrant == 0:
        return table[256 - i], table[i]
    if quadrant == 1:
        return -table[i], table[256 - i]
    if quadrant == 2:
        return -table[256 - i], -table[i]
    return table[i], -table[256 - i]


PHASORS = [phasor(phi) for phi in range(1024)]


def refine_path(samples_row, bin):
    """Accumulators (A_re, A_im) by offset index o + 8, and the best offset index (0..15)."""
    if len(samples_row) != 64:
        raise ValueError(f"a row holds 64 samples, got {len(samples_row)}")
    sums = []
    for index in range(OFFSETS):
        step = (16 * bin + index - 8) % 1024
        a_re = 0
        a_im = 0
        for k, (xi, xq) in enumerate(samples_row):
            c, s = PHASORS[(k * step) % 1024]
            a_re += (xi * c + xq * s + 8) >> 4
            a_im += (xq * c - xi * s + 8) >> 4
        check_width([(a_re, a_im)], 32, "accumulator")
        sums.append((a_re, a_im))

    best = 0
    best_power = -1
    for index, (a_re, a_im) in enumerate(sums):
        power = a_re * a_re + a_im * a_im
        if power > best_power:
            best = index
            best_power = power
    return sums, best


def gain(a, scale):
    """Accumulator a scaled by 2^-scale, rounded half up and saturated to 16 bits."""
    if not 0 <= scale <= 31:
        raise ValueError(f"pilot scale {scale} is outside 0..31")
    if scale:
        a = (a + (1 << (scale - 1))) >> scale
    return max(-32768, min(32767, a))


def power_float(p):
    """16-bit float {E[4:0], M[10:0]} of a 32-bit power, E = max(0, msb - 10)."""
    if not 0 <= p < (1 << 32):
        raise ValueError(f"power {p} is not an unsigned 32-bit value")
    exponent = max(0, p.bit_length() - 11)
    mantissa = p >> exponent
    return (exponent << 11) | mantissa


# ----------------------------------------------------------------------
# Records and frames
# ----------------------------------------------------------------------

def make_record(antenna, row, doppler, gain_i, gain_q, power):
    """Pack a 64-bit path record."""
    return ((antenna & 1) << 63 | (row & 31) << 58 | (doppler & 1023) << 48
            | (gain_i & 0xFFFF) << 32 | (gain_q & 0xFFFF) << 16 | power_float(power))


def null_record(antenna):
    """The record of an empty or rejected slot."""
    return (antenna & 1) << 63


def antenna_records(antenna, rows, threshold, pilot_scale):
    """Four records of one antenna and its noise mean."""
    slots, mean = search_antenna(antenna_powers(rows), threshold)

    records = []
    for entry in slots:
        if entry is None or not entry[3]:
            records.append(null_record(antenna))
            continue
        power, row, bin, _ = entry
        sums, best = refine_path(rows[row], bin)
        doppler = (16 * bin + best - 8) % 1024
        a_re, a_im = sums[best]
        records.append(make_record(antenna, row, doppler, gain(a_re, pilot_scale),
                                   gain(a_im, pilot_scale), power))
    return records, mean


def process_frame(frame_samples_ant0, frame_samples_ant1, window_start, threshold, pilot_scale):
    """The 8 records of a frame and the noise means (mean0, mean1)."""
    if not 0 <= threshold <= 255:
        raise ValueError(f"threshold {threshold} is outside 0..255")
    if not 0 <= pilot_scale <= 31:
        raise ValueError(f"pilot scale {pilot_scale} is outside 0..31")

    records = []
    means = []
    for antenna, words in enumerate((frame_samples_ant0, frame_samples_ant1)):
        rows = window_rows(words, window_start)
        antenna_part, mean = antenna_records(antenna, rows, threshold, pilot_scale)
        records.extend(antenna_part)
        means.append(mean)
    return records, tuple(means)


# ----------------------------------------------------------------------
# Frame synthesis
# ----------------------------------------------------------------------

FRAME_KEYS = {"seed", "noise", "paths", "fill", "window_start", "threshold", "pilot_scale",
              "full_scale_tone"}
PATH_KEYS = {"antenna", "row", "doppler", "amplitude", "phase"}
PATH_REQUIRED = {"antenna", "row", "doppler", "amplitude"}


def _saturate16(value):
    return max(-32768, min(32767, value))


def full_scale_tone_sample(k):
    """(I, Q) at slot k of the clipped full-scale tone at Doppler bin 1."""
    # Signs are decided on k, not on a float, because cos and sin are exactly zero at
    # k = 16, 48 and k = 0, 32; zero counts as positive.
    i = 32767 if (k <= 16 or k >= 48) else -32767
    q = 32767 if k <= 32 else -32767
    return i, q


def frame_constants(case_frame):
    """(window_start, threshold, pilot_scale) of a case frame, register defaults if absent."""
    return (case_frame.get("window_start", DEFAULT_WINDOW_START),
            case_frame.get("threshold", DEFAULT_THRESHOLD),
            case_frame.get("pilot_scale", DEFAULT_PILOT_SCALE))


def synthesize_frame(case_frame):
    """(antenna 0 words, antenna 1 words) of one case frame, 8,192 tdata words each."""
    unknown = set(case_frame) - FRAME_KEYS
    if unknown:
        raise ValueError(f"unknown frame keys {sorted(unknown)}")
    for path in case_frame.get("paths", []):
        unknown = set(path) - PATH_KEYS
        missing = PATH_REQUIRED - set(path)
        if unknown or missing:
            raise ValueError(f"path {path}: unknown keys {sorted(unknown)}, "
                             f"missing keys {sorted(missing)}")
        if path["antenna"] not in (0, 1) or not 0 <= path["row"] < ROWS:
            raise ValueError(f"path {path} has no such antenna or row")

    rng = random.Random(case_frame.get("seed", 0))
    noise = case_frame.get("noise", 0)
    fill = case_frame.get("fill", 0)
    if noise < 0 or fill < 0:
        raise ValueError("noise and fill are amplitudes and cannot be negative")
    tone = case_frame.get("full_scale_tone", False)
    start = effective_window_start(frame_constants(case_frame)[0])
    paths = case_frame.get("paths", [])

    antennas = []
    for antenna in range(2):
        by_row = {}
        for path in paths:
            if path["antenna"] == antenna:
                by_row.setdefault(path["row"], []).append(path)

        words = []
        for n in range(FRAME_SAMPLES):
            k, r = divmod(n, ROWS)

            # Rows outside the window
            if not start <= r < start + WINDOW_ROWS:
                i = _saturate16(rng.randint(-fill, fill))
                q = _saturate16(rng.randint(-fill, fill))
                words.append(pack_sample(i, q))
                continue

            if tone:
                words.append(pack_sample(*full_scale_tone_sample(k)))
                continue

            # Paths plus uniform noise
            re = rng.uniform(-noise, noise)
            im = rng.uniform(-noise, noise)
            for path in by_row.get(r, ()):
                angle = 2.0 * math.pi * path["doppler"] * k / SLOTS + path.get("phase", 0.0)
                re += path["amplitude"] * math.cos(angle)
                im += path["amplitude"] * math.sin(angle)
            i = _saturate16(math.floor(re + 0.5))
            q = _saturate16(math.floor(im + 0.5))
            words.append(pack_sample(i, q))
        antennas.append(words)
    return antennas[0], antennas[1]
