#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# dfp_model.py   Bit-exact model of the pixel pipeline
# ----------------------------------------------------------------------------

import argparse
import math
import sys
from dataclasses import dataclass

LINE_WIDTH   = 1024
PIXEL_MAX    = 4095
TURN         = 1 << 16
PHI_MASK     = (1 << 24) - 1
STENCIL      = (1, 2, -6, 2, 1)
INVALID      = -32768
INVALID_WORD = 0x80008000


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


def round_half_away(value):
    if value < 0:
        return -math.floor(-value + 0.5)
    return math.floor(value + 0.5)


@dataclass
class Config:
    carrier_freq:  int
    carrier_phase: int
    coefficients:  list
    quality_min:   int
    map_shift:     int

    @property
    def taps(self):
        return 2 * len(self.coefficients)


# ----------------------------------------------------------------------------
# Carrier mixer
# ----------------------------------------------------------------------------

def sine_table():
    return [round_half_away(2047 * math.sin(2 * math.pi * (k + 0.5) / 1024))
            for k in range(256)]


SINE = sine_table()


def carrier(theta):
    step = theta >> 14
    quadrant = step >> 8
    k = step % 256
    if quadrant == 0:
        return SINE[k], SINE[255 - k]
    if quadrant == 1:
        return SINE[255 - k], -SINE[k]
    if quadrant == 2:
        return -SINE[k], -SINE[255 - k]
    return -SINE[255 - k], SINE[k]


def mixer(samples, carrier_freq, carrier_phase):
    in_phase = []
    quadrature = []
    for x, pixel in enumerate(samples):
        theta = (carrier_phase + x * carrier_freq) % (1 << 24)
        sine, cosine = carrier(theta)
        in_phase.append((pixel * cosine) >> 8)
        quadrature.append((pixel * -sine) >> 8)
    return in_phase, quadrature


# ----------------------------------------------------------------------------
# Low-pass FIR
# ----------------------------------------------------------------------------

def fir(samples, coefficients):
    taps = 2 * len(coefficients)
    if taps < 8 or taps > 14:
        raise ValueError(f"FIR_TAPS {taps} outside 8..14")

    def v(x):
        return samples[x] if x >= 0 else 0

    filtered = []
    for x in range(len(samples)):
        total = 0
        for k, coefficient in enumerate(coefficients):
            total += coefficient * (v(x - k) + v(x - taps + 1 + k))
        filtered.append(clamp((total + 4096) >> 13, -32768, 32767))
    return filtered


# ----------------------------------------------------------------------------
# CORDIC
# ----------------------------------------------------------------------------

ATAN = [round_half_away(math.atan(2.0 ** -i) / (2 * math.pi) * (1 << 20))
        for i in range(16)]


def cordic(fi, fq):
    if fi < 0:
        x, y, z = -4 * fi, -4 * fq, 1 << 19
    else:
        x, y, z = 4 * fi, 4 * fq, 0

    for i in range(16):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        # x and y stay well inside 20 bits, the wrap only mirrors the registers
        x = signed(x, 20)
        y = signed(y, 20)
        z %= 1 << 20

    phase = ((z + 8) >> 4) % TURN
    amplitude = min((x * 19898) >> 17, 65535)
    return phase, amplitude


def front_end(samples, config):
    in_phase, quadrature = mixer(samples, config.carrier_freq, config.carrier_phase)
    filtered_i = fir(in_phase, config.coefficients)
    filtered_q = fir(quadrature, config.coefficients)
    phases = []
    amplitudes = []
    for fi, fq in zip(filtered_i, filtered_q):
        phase, amplitude = cordic(fi, fq)
        phases.append(phase)
        amplitudes.append(amplitude)
    return phases, amplitudes


# ----------------------------------------------------------------------------
# Reference subtraction and quality
# ----------------------------------------------------------------------------

def subtract_reference(phases, amplitudes, reference):
    wrapped = []
    quality = []
    for x in range(LINE_WIDTH):
        reference_phase = reference[x] & 0xFFFF
        reference_amplitude = reference[x] >> 16
        wrapped.append((phases[x] - reference_phase) % TURN)
        quality.append(min(amplitudes[x], reference_amplitude) >> 8)
    return wrapped, quality


# ----------------------------------------------------------------------------
# Unwrap
# ----------------------------------------------------------------------------

def unwrap_step(w, neighbour):
    turn = neighbour >> 16
    difference = w - (neighbour % TURN)
    counted = 0
    if difference >= 32768:
        turn -= 1
        counted = 1
    elif difference < -32768:
        turn += 1
        counted = 1
    return ((turn % 256) << 16) + w, counted


def unwrap_row(wrapped, quality, above=None, above_quality=None):
    row = []
    turns = 0
    for x, w in enumerate(wrapped):
        if above is None:
            if x == 0:
                row.append(w)
                continue
            neighbour = row[x - 1]
        elif x == 0:
            neighbour = above[0]
        elif above_quality[x] > quality[x - 1]:
            neighbour = above[x]
        else:
            neighbour = row[x - 1]
        value, counted = unwrap_step(w, neighbour)
        row.append(value)
        turns += counted
    return row, turns


# ----------------------------------------------------------------------------
# Filter and decimation
# ----------------------------------------------------------------------------

def map_value(total, map_shift):
    return clamp(signed(total, 24) >> map_shift, -32767, 32767)


def filter_row(window, window_quality, quality_min, map_shift):
    centre = window[2]
    centre_quality = window_quality[2]
    words = []
    for xc in range(2, LINE_WIDTH - 3, 2):
        power = 0
        distortion = 0
        for j in range(-2, 3):
            power += STENCIL[j + 2] * window[2 + j][xc]
            distortion += STENCIL[j + 2] * centre[xc + j]

        # Nine samples of the cross
        samples = [window_quality[2 + j][xc] for j in range(-2, 3)]
        samples += [centre_quality[xc + j] for j in range(-2, 3)]
        if min(samples) < quality_min:
            power_value = INVALID
            distortion_value = INVALID
        else:
            power_value = map_value(power & PHI_MASK, map_shift)
            distortion_value = map_value(distortion & PHI_MASK, map_shift)

        words.append(((distortion_value & 0xFFFF) << 16) | (power_value & 0xFFFF))
    return words


# ----------------------------------------------------------------------------
# Lines and frames
# ----------------------------------------------------------------------------

def complete_line(pixels):
    samples = list(pixels[:LINE_WIDTH])
    samples += [0] * (LINE_WIDTH - len(samples))
    return samples


def run_frame(lines, config, reference, stats=None):
    rows = []
    qualities = []
    words = []
    for y, pixels in enumerate(lines):
        phases, amplitudes = front_end(complete_line(pixels), config)
        wrapped, quality = subtract_reference(phases, amplitudes, reference)
        if y == 0:
            row, turns = unwrap_row(wrapped, quality)
        else:
            row, turns = unwrap_row(wrapped, quality, rows[-1], qualities[-1])
        rows.append(row)
        qualities.append(quality)
        if stats is not None:
            stats["turns"] = stats.get("turns", 0) + turns

        # Window of rows y-4 .. y, centre row y-2
        if y >= 4 and y % 2 == 0:
            words += filter_row(rows[y - 4:y + 1], qualities[y - 4:y + 1],
                                config.quality_min, config.map_shift)
    return words


def run_stream(frames, config, reference, stats=None):
    return [run_frame(lines, config, reference, stats) for lines in frames]


# ----------------------------------------------------------------------------
# Reference capture
# ----------------------------------------------------------------------------

def capture_reference(pixels, config):
    phases, amplitudes = front_end(complete_line(pixels), config)
    return [(amplitude << 16) | phase for phase, amplitude in zip(phases, amplitudes)]


# The captured frame keeps its place in the result list with no words, so
# that frame numbers match the pixel stream.
def run_capture_stream(frames, config, stats=None):
    reference = capture_reference(frames[0][0], config)
    return reference, [[]] + run_stream(frames[1:], config, reference, stats)


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

def read_hex(path):
    with open(path) as handle:
        return [int(token, 16) for token in handle.read().split()]


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            if word < 0 or word >> (4 * digits):
                raise ValueError(f"{path}: {word:#x} does not fit {digits} digits")
            handle.write(f"{word:0{digits}x}\n")


def config_words(config):
    words = [0] * 16
    words[0] = config.carrier_freq
    words[1] = config.carrier_phase
    words[2] = config.quality_min
    words[3] = config.map_shift
    words[4] = config.taps
    for k, coefficient in enumerate(config.coefficients):
        words[8 + k] = coefficient & 0x3FFF
    return words


def config_from_words(words):
    if len(words) != 16:
        raise ValueError(f"configuration has {len(words)} words, not 16")
    taps = words[4]
    if taps % 2 or taps < 8 or taps > 14:
        raise ValueError(f"FIR_TAPS {taps} is not an even count in 8..14")
    coefficients = [signed(word, 14) for word in words[8:8 + taps // 2]]
    return Config(words[0], words[1], coefficients, words[2], words[3])


def stream_words(frames):
    words = []
    for lines in frames:
        if not lines:
            raise ValueError("a frame without lines has no frame start")
        for y, pixels in enumerate(lines):
            if not pixels:
                raise ValueError("a line without pixels has no line start")
            for x, pixel in enumerate(pixels):
                if pixel < 0 or pixel > PIXEL_MAX:
                    raise ValueError(f"pixel {pixel} outside 12 bits")
                flags = 0
                if x == 0:
                    flags = 0x1000
                    if y == 0:
                        flags |= 0x2000
                words.append(flags | pixel)
    return [len(words)] + words


def frames_from_words(words):
    count = words[0]
    if len(words) != count + 1:
        raise ValueError(f"pixel file holds {len(words) - 1} words, header says {count}")
    frames = []
    for word in words[1:]:
        if word >> 14 or (word & 0x2000 and not word & 0x1000):
            raise ValueError(f"bad pixel word {word:#06x}")
        if word & 0x2000:
            frames.append([])
        if word & 0x1000:
            if not frames:
                raise ValueError("stream does not begin with a frame start")
            frames[-1].append([])
        elif not frames:
            raise ValueError("stream does not begin with a frame start")
        frames[-1][-1].append(word & 0xFFF)
    return frames


def map_words(frame_words):
    words = [len(frame_words)]
    for frame in frame_words:
        words.append(len(frame))
        words += frame
    return words


def frames_from_map(words):
    frames = []
    position = 1
    for _ in range(words[0]):
        count = words[position]
        frames.append(words[position + 1:position + 1 + count])
        position += 1 + count
    if position != len(words):
        raise ValueError(f"map file has {len(words) - position} words past its last frame")
    return frames


def read_case(prefix):
    config = config_from_words(read_hex(prefix + ".cfg.hex"))
    reference = read_hex(prefix + ".ref.hex")
    if len(reference) != LINE_WIDTH:
        raise ValueError(f"reference has {len(reference)} entries, not {LINE_WIDTH}")
    frames = frames_from_words(read_hex(prefix + ".pix.hex"))
    return frames, config, reference


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def describe(index):
    row = index // 510
    xc = 2 + 2 * (index % 510)
    return f"yc {2 + 2 * row}, xc {xc}"


def check(prefix, expected):
    found = frames_from_map(read_hex(prefix + ".map.hex"))
    if len(found) != len(expected):
        print(f"{prefix}: {len(found)} frames in the map file, model gives {len(expected)}")
        return False
    for frame, (model_words, file_words) in enumerate(zip(expected, found)):
        if len(model_words) != len(file_words):
            print(f"{prefix}: frame {frame} has {len(file_words)} words, "
                  f"model gives {len(model_words)}")
            return False
        for index, (model_word, file_word) in enumerate(zip(model_words, file_words)):
            if model_word != file_word:
                print(f"{prefix}: frame {frame} word {index} ({describe(index)}) "
                      f"is {file_word:08x}, model gives {model_word:08x}")
                return False
    total = sum(len(words) for words in expected)
    print(f"{prefix}: {len(expected)} frames, {total} map words match")
    return True


def check_reference(prefix, captured):
    found = read_hex(prefix + ".ref.hex")
    if len(found) != len(captured):
        print(f"{prefix}: {len(found)} reference entries in the file, model gives {len(captured)}")
        return False
    for x, (model_entry, file_entry) in enumerate(zip(captured, found)):
        if model_entry != file_entry:
            print(f"{prefix}: captured entry {x} is {file_entry:08x}, model gives {model_entry:08x}")
            return False
    print(f"{prefix}: {len(captured)} captured reference entries match")
    return True


def main():
    parser = argparse.ArgumentParser(description="Anabranch-DFP pixel pipeline model")
    parser.add_argument("case", help="case path without suffix, e.g. tests/cases/fringe")
    parser.add_argument("--check", action="store_true",
                        help="compare with CASE.map.hex instead of printing")
    parser.add_argument("--capture", action="store_true",
                        help="capture the reference from the first line (revision 2); "
                             "CASE.ref.hex then holds the expected entries")
    arguments = parser.parse_args()

    frames, config, reference = read_case(arguments.case)
    if arguments.capture:
        captured, expected = run_capture_stream(frames, config)
    else:
        expected = run_stream(frames, config, reference)

    if arguments.check:
        passed = check(arguments.case, expected)
        if arguments.capture:
            passed = check_reference(arguments.case, captured) and passed
        return 0 if passed else 1
    for word in map_words(expected):
        print(f"{word:08x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
