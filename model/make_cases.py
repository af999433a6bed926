#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_cases.py   Test case generator for the pixel pipeline
# ----------------------------------------------------------------------------

import argparse
import filecmp
import math
import random
import sys
import tempfile
from pathlib import Path

import dfp_model as model
from dfp_model import Config, LINE_WIDTH, clamp, round_half_away

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
SUFFIXES  = (".cfg.hex", ".ref.hex", ".pix.hex", ".map.hex")
CONTRAST  = 1900


# ----------------------------------------------------------------------------
# Random numbers
# ----------------------------------------------------------------------------

# Only random() and getrandbits() are used, because their sequences for a
# given seed have stayed the same across Python releases.

def integer(rng, low, high):
    return low + int((high - low + 1) * rng.random())


def noise(rng, size):
    return round_half_away(size * (rng.random() + rng.random() - 1.0))


# ----------------------------------------------------------------------------
# Low-pass design
# ----------------------------------------------------------------------------

def convolve(first, second):
    result = [0.0] * (len(first) + len(second) - 1)
    for i, a in enumerate(first):
        for j, b in enumerate(second):
            result[i + j] += a * b
    return result


def design_lowpass(taps, frequency):
    # Zero pairs go on the carrier and its second harmonic first, then widen
    # both notches. The starting pair (1, 1) is the zero at Nyquist that
    # every even length has.
    stopband = [frequency, 2 * frequency, frequency, 1.5 * frequency,
                2 * frequency, 1.5 * frequency]
    response = [1.0, 1.0]
    for zero in stopband[:(taps - 2) // 2]:
        response = convolve(response, [1.0, -2.0 * math.cos(2 * math.pi * zero), 1.0])

    gain = sum(response)
    coefficients = [round_half_away(8192 * tap / gain) for tap in response[:taps // 2]]

    # Unit DC gain after rounding
    coefficients[-1] += (8192 - 2 * sum(coefficients)) // 2
    for coefficient in coefficients:
        if coefficient < -8192 or coefficient > 8191:
            raise ValueError(f"coefficient {coefficient} outside 14 bits")
    return coefficients


# ----------------------------------------------------------------------------
# Fringe lines
# ----------------------------------------------------------------------------

def fringe_pixel(x, frequency, phi, contrast=CONTRAST, offset=0):
    value = 2048 + contrast * math.cos(2 * math.pi * frequency * x + phi)
    return clamp(round_half_away(value) + offset, 0, model.PIXEL_MAX)


def glass(x, row):
    return (0.5
            + 3.5 * math.sin(2 * math.pi * (x + 12 * row) / 1400)
            + 2.5 * (x / LINE_WIDTH) ** 2
            + 0.06 * row)


def reference_words(config, frequency):
    line = [fringe_pixel(x, frequency, 0.0) for x in range(LINE_WIDTH)]
    phases, amplitudes = model.front_end(line, config)
    return [(amplitude << 16) | phase for phase, amplitude in zip(phases, amplitudes)]


# ----------------------------------------------------------------------------
# Case fringe
# ----------------------------------------------------------------------------

def case_fringe(taps):
    rng = random.Random(0xF41)
    carrier_freq = round_half_away(0.23 * (1 << 24))
    frequency = carrier_freq / (1 << 24)
    config = Config(carrier_freq=carrier_freq,
                    carrier_phase=0x2A0000,
                    coefficients=design_lowpass(taps, frequency),
                    quality_min=8,
                    map_shift=0)

    frames = []
    for first_row, height in ((0, 9), (20, 7)):
        lines = []
        for y in range(height):
            row = first_row + y
            lines.append([fringe_pixel(x, frequency, glass(x, row), offset=noise(rng, 40))
                          for x in range(LINE_WIDTH)])
        frames.append(lines)

    return config, reference_words(config, frequency), frames


# ----------------------------------------------------------------------------
# Case edges
# ----------------------------------------------------------------------------

# Regions along the line
STEPS_PIXELS = range(56, 336)
STEPS        = range(80, 336)
VERTICAL     = range(384, 576)
LOW_CONTRAST = range(620, 780)

STEPS_QUALITY = 16
EDGES_LENGTHS = ([1024, 600, 1024, 1060, 1024, 1024, 1024, 1000],
                 [1024] * 6)


def step_targets(rng, count):
    # Exact boundary differences first, then ones near the boundaries and
    # anywhere in the 17-bit range.
    differences = [32767, 32768, 32769, -32767, -32768, -32769,
                   65535, -65535, 0, 1, -1]
    while len(differences) < count // 2:
        if len(differences) % 2:
            differences.append(integer(rng, -65535, 65535))
        else:
            sign = 1 if rng.random() < 0.5 else -1
            differences.append(sign * (32768 + integer(rng, -40, 40)))

    wrapped = []
    for difference in differences[:count // 2]:
        start = integer(rng, max(0, -difference), min(65535, 65535 - difference))
        wrapped += [start, start + difference]
    return wrapped


def edges_line(rng, frequency, row, steps_pattern):
    line = []
    for x in range(LINE_WIDTH):
        offset = noise(rng, 40)
        if x in STEPS_PIXELS:
            line.append(steps_pattern[x - STEPS_PIXELS.start])
        elif x in VERTICAL:
            step = 2.7 + 0.9 * (x - VERTICAL.start) / len(VERTICAL)
            line.append(fringe_pixel(x, frequency, 0.4 + row * step, offset=offset))
        elif x in LOW_CONTRAST:
            middle = (LOW_CONTRAST.start + LOW_CONTRAST.stop) / 2
            contrast = 40 + (CONTRAST - 40) * abs(x - middle) / (len(LOW_CONTRAST) / 2)
            line.append(fringe_pixel(x, frequency, glass(x, row), contrast, offset))
        else:
            line.append(fringe_pixel(x, frequency, glass(x, row), offset=offset))
    return line


def case_edges(taps):
    rng = random.Random(0xED6E)
    carrier_freq = 0x333333
    frequency = carrier_freq / (1 << 24)
    config = Config(carrier_freq=carrier_freq,
                    carrier_phase=0x9A0000,
                    coefficients=design_lowpass(taps, frequency),
                    quality_min=12,
                    map_shift=3)

    # Steps region, the same pixels on every line
    steps_pattern = [fringe_pixel(x, frequency, 0.7, offset=noise(rng, 40))
                     for x in STEPS_PIXELS]

    frames = []
    row = 0
    for lengths in EDGES_LENGTHS:
        lines = []
        for length in lengths:
            line = edges_line(rng, frequency, row, steps_pattern)
            line += [integer(rng, 0, model.PIXEL_MAX) for _ in range(length - LINE_WIDTH)]
            lines.append(line[:length])
            row += 1
        frames.append(lines)
        row += 10

    reference = reference_words(config, frequency)

    # Exact differences in the steps region. The reference phase is set so
    # that w takes the target values, and the amplitude caps every quality
    # at one value, so the unwrap always ties and takes the left neighbour.
    phases, _ = model.front_end(frames[0][0], config)
    targets = step_targets(rng, len(STEPS))
    for x, w in zip(STEPS, targets):
        reference_phase = (phases[x] - w) % model.TURN
        reference[x] = ((STEPS_QUALITY * 256 + 128) << 16) | reference_phase

    # Alternating quality in the vertical region: the upper neighbour wins
    # at odd x, the left one at even x.
    for x in VERTICAL:
        reference_amplitude = (20 + x % 2) * 256 + 128
        reference[x] = (reference_amplitude << 16) | (reference[x] & 0xFFFF)

    return config, reference, frames


# ----------------------------------------------------------------------------
# Case depth
# ----------------------------------------------------------------------------

# The pixel FIFO's depth (interface, section 4; specification, section 8.2).
# A one-pixel line makes the core pad 1,023 pixels. A second one-pixel line
# that follows at once waits at the FIFO's head meanwhile, with its marker
# behind it, and the short line after those two words arrives with the head
# already held. The FIFO's 259 places then take the two words and 257 of
# the short line's pixels. In frame 0 the short line has 257 pixels and
# fills the FIFO exactly. In frame 1 it has one pixel more, which finds the
# FIFO full: the chip drops it and completes the line from its first 257
# pixels, so frame 1's expected maps come from those. Four whole lines come
# after the short line, so that the last row of results has it in its
# window and the one-pixel lines outside. The configuration and reference
# are those of edges, so that a bench run can send these frames after
# edges' frames without loading them again.
PIXEL_FIFO_DEPTH = 259
DEPTH_SHORT_KEPT = PIXEL_FIFO_DEPTH - 2
DEPTH_LENGTHS    = tuple((LINE_WIDTH,) * 4 + (1, 1, length) + (LINE_WIDTH,) * 4
                         for length in (DEPTH_SHORT_KEPT, DEPTH_SHORT_KEPT + 1))


def case_depth(taps):
    config, reference, _ = case_edges(taps)
    rng = random.Random(0xDE9)
    frequency = config.carrier_freq / (1 << 24)

    frames = []
    kept = []
    for index, lengths in enumerate(DEPTH_LENGTHS):
        lines = []
        for y, length in enumerate(lengths):
            row = 40 + 12 * index + y
            lines.append([fringe_pixel(x, frequency, glass(x, row), offset=noise(rng, 40))
                          for x in range(length)])
        frames.append(lines)
        # Only the short line that waits behind the held head loses pixels
        kept.append([line[:DEPTH_SHORT_KEPT] if 1 < len(line) < LINE_WIDTH else line
                     for line in lines])

    return config, reference, frames, kept


# ----------------------------------------------------------------------------
# Case random
# ----------------------------------------------------------------------------

def case_random(taps):
    rng = random.Random(0x7A4D)
    coefficients = [model.signed(rng.getrandbits(14), 14) for _ in range(taps // 2)]
    config = Config(carrier_freq=rng.getrandbits(24),
                    carrier_phase=rng.getrandbits(24),
                    coefficients=coefficients,
                    quality_min=rng.getrandbits(5),
                    map_shift=rng.getrandbits(3))
    reference = [rng.getrandbits(32) for _ in range(LINE_WIDTH)]
    lines = [[rng.getrandbits(12) for _ in range(LINE_WIDTH)] for _ in range(5)]
    return config, reference, [lines]


# ----------------------------------------------------------------------------
# Case noglass
# ----------------------------------------------------------------------------

# The first frame shows the fringe screen alone and its first line is the
# captured reference. The screen has its own phase pattern, a fall-off in
# contrast towards both ends and a dim spot, so the later frames come out
# flat and valid only with the captured reference subtracted.
DIM_SPOT       = range(690, 750)
NOGLASS_FRAMES = ((None, 5), (0, 9), (30, 8))


def screen_phase(x):
    return 0.3 + 0.45 * math.sin(2 * math.pi * x / 900)


def screen_contrast(x):
    contrast = CONTRAST * (0.8 + 0.2 * math.cos(2 * math.pi * (x - 512) / 2048))
    if x in DIM_SPOT:
        middle = (DIM_SPOT.start + DIM_SPOT.stop - 1) / 2
        depth = math.cos(math.pi * (x - middle) / len(DIM_SPOT)) ** 2
        contrast *= 1.0 - 0.93 * depth
    return contrast


def case_noglass(taps):
    rng = random.Random(0x9C1A)
    carrier_freq = round_half_away(0.21 * (1 << 24))
    frequency = carrier_freq / (1 << 24)
    config = Config(carrier_freq=carrier_freq,
                    carrier_phase=0x5C0000,
                    coefficients=design_lowpass(taps, frequency),
                    quality_min=10,
                    map_shift=1)

    frames = []
    for first_row, height in NOGLASS_FRAMES:
        lines = []
        for y in range(height):
            line = []
            for x in range(LINE_WIDTH):
                phi = screen_phase(x)
                if first_row is not None:
                    phi += glass(x, first_row + y)
                line.append(fringe_pixel(x, frequency, phi, screen_contrast(x), noise(rng, 40)))
            lines.append(line)
        frames.append(lines)

    return config, None, frames


# ----------------------------------------------------------------------------
# Writing
# ----------------------------------------------------------------------------

CASES = (("fringe",  case_fringe),
         ("edges",   case_edges),
         ("random",  case_random),
         ("noglass", case_noglass),
         ("depth",   case_depth))


# A case without a reference captures it from its first line, and its
# reference file holds the captured entries. A case may give the lines as
# the chip keeps them, where it drops pixels by design, for its expected maps.
def write_case(folder, name, config, reference, frames, kept=None):
    stats = {}
    if reference is None:
        reference, expected = model.run_capture_stream(kept or frames, config, stats)
    else:
        expected = model.run_stream(kept or frames, config, reference, stats)
    pixels = model.stream_words(frames)
    if pixels[0] > 0xFFFF:
        raise ValueError(f"{name}: {pixels[0]} pixels do not fit the 16-bit count")

    prefix = folder / name
    model.write_hex(f"{prefix}.cfg.hex", model.config_words(config), 8)
    model.write_hex(f"{prefix}.ref.hex", reference, 8)
    model.write_hex(f"{prefix}.pix.hex", pixels, 4)
    model.write_hex(f"{prefix}.map.hex", model.map_words(expected), 8)

    results = sum(len(words) for words in expected)
    invalid = sum(words.count(model.INVALID_WORD) for words in expected)
    fraction = invalid / results if results else 0.0
    print(f"{name:8s} pixels {pixels[0]:6d}  frames {len(frames)}  results {results:5d}  "
          f"invalid {100 * fraction:5.1f} %  turns {stats.get('turns', 0):5d}")


def generate(folder, taps, names):
    for name, build in CASES:
        if name in names:
            write_case(folder, name, *build(taps))


def stale_files(folder, taps, names):
    stale = []
    with tempfile.TemporaryDirectory(prefix="dfp_cases_") as scratch:
        generate(Path(scratch), taps, names)
        for name in names:
            for suffix in SUFFIXES:
                committed = folder / (name + suffix)
                fresh = Path(scratch) / (name + suffix)
                if not committed.is_file() or not filecmp.cmp(committed, fresh, shallow=False):
                    stale.append(committed.name)
    return stale


def main():
    names = [name for name, _ in CASES]
    parser = argparse.ArgumentParser(description="Write the pixel pipeline test cases")
    parser.add_argument("--taps", type=int, default=10,
                        help="FIR tap count, even, 8 to 14 (default 10)")
    parser.add_argument("--out", type=Path, default=CASES_DIR,
                        help="case folder (default tests/cases)")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare")
    parser.add_argument("--case", action="append", choices=names, dest="cases",
                        help="only this case, may be repeated (default all)")
    arguments = parser.parse_args()

    if arguments.taps % 2 or not 8 <= arguments.taps <= 14:
        parser.error("--taps must be even, 8 to 14")
    selected = [name for name in names if not arguments.cases or name in arguments.cases]

    if not arguments.check:
        arguments.out.mkdir(parents=True, exist_ok=True)
        generate(arguments.out, arguments.taps, selected)
        return 0

    stale = stale_files(arguments.out, arguments.taps, selected)
    if stale:
        print(f"cases differ from the generator with --taps {arguments.taps}: "
              + ", ".join(stale))
        return 1
    print(f"{'all cases' if selected == names else ', '.join(selected)} "
          f"match the generator with --taps {arguments.taps}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
