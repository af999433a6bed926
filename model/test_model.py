#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_model.py   Hand-worked checks of the pipeline model
# ----------------------------------------------------------------------------

import contextlib
import io
import math
import shutil
import tempfile
from pathlib import Path

import dfp_model as model
import make_cases
from dfp_model import INVALID_WORD, LINE_WIDTH

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

# 2047 * sin(pi / 1024) = 6.28 and 2047 * cos(pi / 1024) = 2046.99
assert model.SINE[0] == 6
assert model.SINE[255] == 2047
assert model.ATAN == [131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
                      652, 326, 163, 81, 41, 20, 10, 5]


# ----------------------------------------------------------------------------
# Mixer and FIR
# ----------------------------------------------------------------------------

# theta = 0 gives sin = 6 and cos = 2047
# I = 8382465 >>> 8 = 32744, Q = -24570 >>> 8 rounds down to -96
in_phase, quadrature = model.mixer([4095], 0, 0)
assert in_phase == [32744]
assert quadrature == [-96]

# Moving average of 10 taps at reset (819 each) on a constant 1000
# x = 0: (819000 + 4096) >>> 13 = 100, x >= 9: (8190000 + 4096) >>> 13 = 1000
filtered = model.fir([1000] * 12, [819] * 5)
assert filtered[0] == 100
assert filtered[1] == 200
assert filtered[9:] == [1000] * 3


# ----------------------------------------------------------------------------
# CORDIC
# ----------------------------------------------------------------------------

# (1000, 0): x, y after the first steps are (4000, -4000), (6000, -2000),
# (6500, -500), and the truncating shifts leave z_16 at -42, so the phase is
# 65533 and x_16 = 6594 gives 6594 * 19898 >> 17 = 1001.
assert model.cordic(1000, 0) == (65533, 1001)

# (0, -1000): the first step turns it onto (4000, -4000) from z = -2^17, so
# the path is that of (1000, 0), a quarter turn back.
assert model.cordic(0, -1000) == (49149, 1001)

# (-32768, 0): starts at (131072, 0) with z = 2^19, ends at x_16 = 215848,
# z_16 = 524286
assert model.cordic(-32768, 0) == (32768, 32767)


# ----------------------------------------------------------------------------
# Unwrap
# ----------------------------------------------------------------------------

# d = 500 - 65000 < -32768 gives one turn up
row, turns = model.unwrap_row([65000, 500], [9, 9])
assert row == [65000, (1 << 16) + 500]
assert turns == 1

# d = 65000 - 500 >= 32768 gives one turn down, from 0 to 255
row, turns = model.unwrap_row([500, 65000], [9, 9])
assert row == [500, (255 << 16) + 65000]
assert turns == 1

# Boundaries: d = 32768 turns down, then d = -32768 keeps the turn count
row, _ = model.unwrap_row([0, 32768, 0], [9, 9, 9])
assert row == [0, (255 << 16) + 32768, 255 << 16]

# Equal quality above and left takes the left neighbour
above = [0, (3 << 16) + 40000]
row, _ = model.unwrap_row([0, 40000], [5, 5], above, [5, 5])
assert row == [0, (255 << 16) + 40000]

# Higher quality above takes the upper neighbour
row, _ = model.unwrap_row([0, 40000], [5, 5], above, [5, 6])
assert row == [0, (3 << 16) + 40000]


# ----------------------------------------------------------------------------
# Filter and decimation
# ----------------------------------------------------------------------------

# A linear ramp that wraps past 2^24 gives P = D = 0 everywhere
ramp = [[(16700000 + 1234 * x + 56789 * y) % (1 << 24) for x in range(LINE_WIDTH)]
        for y in range(5)]
good = [[200] * LINE_WIDTH for _ in range(5)]
words = model.filter_row(ramp, good, 10, 0)
assert len(words) == 510
assert words == [0] * 510

# One low sample at (100, yc) voids the results at xc = 98, 100 and 102
poor = [list(quality) for quality in good]
poor[2][100] = 9
words = model.filter_row(ramp, poor, 10, 0)
invalid = [2 + 2 * index for index, word in enumerate(words) if word == INVALID_WORD]
assert invalid == [98, 100, 102]

# Quality equal to QUALITY_MIN is valid
poor[2][100] = 10
assert INVALID_WORD not in model.filter_row(ramp, poor, 10, 0)

# A bump of one turn at (500, yc) with MAP_SHIFT 3: the centre gives
# -6 * 2^16 >>> 3 = -49152 in both values, clamped to -32767, and its
# neighbour at xc = 498 sees +2^16 >>> 3 = 8192 in D only.
bump = [list(values) for values in ramp]
bump[2][500] = (bump[2][500] + (1 << 16)) % (1 << 24)
words = model.filter_row(bump, good, 10, 3)
assert words[249] == 0x80018001
assert words[248] == 0x20000000
assert model.map_value(1 << 23, 0) == -32767
assert model.map_value((1 << 24) - 9, 3) == -2


# ----------------------------------------------------------------------------
# Reference capture
# ----------------------------------------------------------------------------

screen_config = model.Config(carrier_freq=0x35C28F, carrier_phase=0x5C0000,
                             coefficients=[483, 850, 1093, 1670], quality_min=10,
                             map_shift=1)
screen = [round(2048 + 1500 * math.cos(0.42 * math.pi * x + 0.3 * math.sin(x / 150)))
          + (37 * x) % 29 - 14 for x in range(LINE_WIDTH)]

# The captured line subtracted from itself
captured = model.capture_reference(screen, screen_config)
phases, amplitudes = model.front_end(screen, screen_config)
wrapped, quality = model.subtract_reference(phases, amplitudes, captured)
assert wrapped == [0] * LINE_WIDTH
assert quality == [amplitude >> 8 for amplitude in amplitudes]
assert captured == [(amplitude << 16) | phase for phase, amplitude in zip(phases, amplitudes)]

# A short line of 600 pixels is captured as padded with zeros. Entries
# before x = 600 are those of the whole line, since the FIR is causal. Once
# the FIR holds only pad pixels, (0, 0) keeps y at 0, so z_16 is the sum of
# A[i], 290,924, and every entry is phase (290932 >> 4) = 18183, amplitude 0.
short = screen[:600]
padded = short + [0] * (LINE_WIDTH - 600)
pad_only = 600 + screen_config.taps - 1
short_capture = model.capture_reference(short, screen_config)
assert short_capture == model.capture_reference(padded, screen_config)
assert short_capture[:600] == captured[:600]
assert short_capture[600] != captured[600]
assert short_capture[pad_only:] == [18183] * (LINE_WIDTH - pad_only)

# The same short line as the first line of a pixel stream
stream = model.stream_words([[short, screen], [screen] * 5])
reference, frame_words = model.run_capture_stream(model.frames_from_words(stream), screen_config)
assert reference == short_capture
assert frame_words[0] == []

# A long line is captured from its first 1,024 pixels
assert model.capture_reference(screen + [4095] * 40, screen_config) == captured


# ----------------------------------------------------------------------------
# Case noglass
# ----------------------------------------------------------------------------

# The frames after the capture give the same map as a release 1.0 run with
# the captured reference loaded by the host from the reference file. The
# captured frame would give a row of its own, and gives none.
prefix = str(CASES_DIR / "noglass")
frames, config, loaded = model.read_case(prefix)
captured, frame_words = model.run_capture_stream(frames, config)
assert captured == loaded
assert len(frames) >= 2 and len(frames[0]) >= 5
assert len(model.run_frame(frames[0], config, captured)) == 510
assert frame_words[0] == []
assert frame_words[1:] == model.run_stream(frames[1:], config, loaded)
assert frame_words == model.frames_from_map(model.read_hex(prefix + ".map.hex"))
results = [word for words in frame_words for word in words]
assert len(results) >= 1020
assert 0 < results.count(INVALID_WORD) < len(results) // 10


# ----------------------------------------------------------------------------
# Bad input: one captured entry altered
# ----------------------------------------------------------------------------

# Both the model's capture check and the generator's check must pass on a
# copy of the case and fail on it once phase bit 0 of entry 517 is flipped.
with tempfile.TemporaryDirectory(prefix="dfp_noglass_") as scratch:
    folder = Path(scratch)
    for suffix in make_cases.SUFFIXES:
        shutil.copy(prefix + suffix, folder / ("noglass" + suffix))
    copy = str(folder / "noglass")

    messages = io.StringIO()
    with contextlib.redirect_stdout(messages):
        assert model.check_reference(copy, captured)
        assert make_cases.stale_files(folder, config.taps, ["noglass"]) == []

    altered = model.read_hex(copy + ".ref.hex")
    altered[517] ^= 1
    model.write_hex(copy + ".ref.hex", altered, 8)

    messages = io.StringIO()
    with contextlib.redirect_stdout(messages):
        assert not model.check_reference(copy, captured)
        assert make_cases.stale_files(folder, config.taps, ["noglass"]) == ["noglass.ref.hex"]
    assert "captured entry 517 " in messages.getvalue()

print("model self-test passed")
