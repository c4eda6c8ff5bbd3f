#!/usr/bin/env python3
# Hand-computed checks of the reference model

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import dce_model as model

failures = []


def expect(name, got, wanted):
    if got != wanted:
        failures.append(name)
        print(f"FAIL {name}: got {got!r}, expected {wanted!r}")
    else:
        print(f"ok   {name}")


def flat(value):
    return [(value,) * model.CHANNELS] * 4


def small_job(pixel_value=None, strip_height=16, taps=None):
    """Job of one batch on a 16-wide strip, T(0) = 0, origin (0, 12)."""
    strip = []
    for y in range(strip_height):
        line = []
        for x in range(model.STRIP_COLUMNS):
            if pixel_value is None:
                value = (3 * x + 5 * y) % 200 - 100
            else:
                value = pixel_value
            line.append((value,) * model.CHANNELS)
        strip.append(line)
    if taps is None:
        taps = [(0, 0, 128)] * 72
    return model.Job(
        strip_width=16,
        strip_height=strip_height,
        out_batches=1,
        out_height=1,
        x0=0,
        y0=12,
        stride=1,
        blocks=1,
        raw=True,
        scale=[1] * 4,
        shift=[0] * 4,
        weights=[[1] * 32 for _ in range(9)],
        strip=strip,
        taps=taps,
    )


# Interpolator extremes
# 256 * 127 * 255 / 65536 = 126.504, and -32768 * 255 / 65536 = -127.5 exactly
expect("four at 127, mask 255", model.interpolate(flat(127), 5, 11, 255), [127] * 8)
expect("four at -128, mask 255", model.interpolate(flat(-128), 9, 3, 255), [-128] * 8)
expect("four at 127, mask 0", model.interpolate(flat(127), 7, 7, 0), [0] * 8)

# Ties to even at an exact pixel
# value p * m / 256 with m = 128 gives p / 2
for pixel, wanted in [(1, 0), (3, 2), (5, 2), (-1, 0), (-3, -2), (-5, -2), (7, 4)]:
    expect(f"tie {pixel} / 2", model.interpolate(flat(pixel), 0, 0, 128)[0], wanted)

# Exact pixel scaled by the mask
# 100 * 255 / 256 = 99.61, 100 * 64 / 256 = 25, -77 * 192 / 256 = -57.75
corner = [(100,) * 8, (50,) * 8, (50,) * 8, (50,) * 8]
expect("pixel 100, mask 255", model.interpolate(corner, 0, 0, 255)[0], 100)
expect("pixel 100, mask 64", model.interpolate(corner, 0, 0, 64)[0], 25)
corner = [(-77,) * 8, (9,) * 8, (9,) * 8, (9,) * 8]
expect("pixel -77, mask 192", model.interpolate(corner, 0, 0, 192)[0], -58)

# Weights of a quarter position
expect("weights fx 4 fy 8", model.neighbor_weights(4, 8), (96, 32, 96, 32))

# Q7.4 offset of -0.0625
# tap word 0xFFF decodes to -1 sixteenth, the sample moves to the pixel on the left with fx 15
expect("decode 0xfff", model.unpack_tap_word(0x80000FFF)[0], -1)
job = small_job()
expect("position dx -1", model.sample_position(job, 0, 3, 0, -1, 0), (2, 15, 12, 0))
expect("position dx +1", model.sample_position(job, 0, 3, 0, 1, 0), (3, 1, 12, 0))
expect("position dy -1", model.sample_position(job, 0, 0, 0, 0, -1), (0, 0, 11, 15))
# pixels 0 at x 2 and 64 at x 3: 240 * 64 * 255 / 65536 = 59.77
job.strip[12][2] = (0,) * 8
job.strip[12][3] = (64,) * 8
expect("sample dx -1", model.tap_sample(job, 0, 3, 0, (-1, 0, 255))[0], 60)

# Out-of-strip neighbors
# x = -1 reads zero, x = 0 holds 100: 128 * 100 * 255 / 65536 = 49.80
job = small_job(pixel_value=100)
expect("left of strip", model.tap_sample(job, 0, 0, 0, (-8, 0, 255))[0], 50)
# x = 15 holds 100, x = 16 is past the strip width and reads zero although it was filled
expect("right of strip", model.tap_sample(job, 0, 7, 0, (8 * 16 + 8, 0, 255))[0], 50)
expect("beyond strip", model.tap_sample(job, 0, 7, 0, (9 * 16, 0, 255))[0], 0)
# y = 15 is the last strip row, y = 16 is in the window but not in the strip
expect("below strip", model.tap_sample(job, 0, 0, 0, (0, 3 * 16 + 8, 255))[0], 50)

# Out-of-window neighbors
# T(0) = 0, so rows 0 to 31 are in the window and row 32 is not, though it is in the strip
job = small_job(pixel_value=100, strip_height=40)
expect("window bottom row", model.tap_sample(job, 0, 0, 0, (0, 19 * 16, 255))[0], 100)
expect("below window", model.tap_sample(job, 0, 0, 0, (0, 19 * 16 + 8, 255))[0], 50)
expect("past window", model.tap_sample(job, 0, 0, 0, (0, 20 * 16, 255))[0], 0)
job.y0 = 14
# T(0) = 2 now, so rows 0 and 1 are above the window
expect("above window", model.tap_sample(job, 0, 0, 0, (0, -13 * 16 + 8, 255))[0], 50)
expect("window top row", model.tap_sample(job, 0, 0, 0, (0, -12 * 16, 255))[0], 100)

# Requantization
expect("requant 3 / 2", model.requantize(3, 1, 1), 2)
expect("requant 5 / 2", model.requantize(5, 1, 1), 2)
expect("requant -3 / 2", model.requantize(-3, 1, 1), -2)
expect("requant -5 / 2", model.requantize(-5, 1, 1), -2)
expect("requant 300 * 3 / 8", model.requantize(300, 3, 3), 112)
expect("requant 302 * 3 / 8", model.requantize(302, 3, 3), 113)
expect("requant shift 0", model.requantize(-77, 1, 0), -77)
expect("requant high", model.requantize(1000, 1, 0), 127)
expect("requant low", model.requantize(-1000, 1, 0), -128)
expect("requant scale 0", model.requantize(123456, 0, 4), 0)
# 1179648 * 65535 / 2^31 = 35.9995
expect("requant shift 31", model.requantize(1179648, 65535, 31), 36)

# Whole job
# pixels 2, mask 128 and no offset give samples of 1, so weights of 1 sum 72 per column
job = small_job(pixel_value=2)
expect("raw beats", model.output_beats(job), [72] * 32)
job.raw = False
expect("requantized beats", model.output_beats(job), [0x48484848] * 8)
job.columns = 3
job.scale = [1] * 3
job.shift = [0] * 3
expect("requantized beats, 3 columns", model.output_beats(job), [0x00484848] * 8)
job.weights[0][8] = -5
job.weights[0][24] = 99
# word 0 byte 8 is column 1, input channel 0, of tap 0: 72 - 1 - 5 = 66 (0x42)
# byte 24 is column 3, which 3 columns ignore
expect("weight byte order", model.output_beats(job)[0], 0x00484248)

# Packing
job = small_job()
job.strip_width = 64
job.x0 = -1
job.y0 = 11
job.blocks = 1
job.raw = False
job.scale = [0x1234, 1, 2, 3]
job.shift = [17, 0, 0, 31]
writes = model.register_writes(job)
expect("register strip", f"{writes[0]:011x}", "01000100040")
expect("register geometry", f"{writes[2]:011x}", "01800000bff")
expect("register mode", f"{writes[3]:011x}", "01c00000001")
expect("register quant 0", f"{writes[4]:011x}", "08000111234")
expect("register quant 3", f"{writes[7]:011x}", "08c001f0003")
expect("tap word", f"{model.tap_word(-1, 16, 255):08x}", "ff010fff")
job.taps = [(-1, 16, 255), (2047, -2048, 1)] * 36
expect("offset beat", f"{model.offset_beats(job)[0]:016x}", "018007ffff010fff")
job.strip[0][0] = (1, 2, 3, 4, 5, 6, 7, -1)
job.strip[0][1] = (-128,) * 8
expect("fill beat", f"{model.fill_beats(job)[0]:032x}", "8080808080808080ff07060504030201")
job.weights[0] = list(range(32))
job.weights[0][31] = -2
weights = model.weight_beats(job)
expect("weight beat low", f"{weights[0]:032x}", "0f0e0d0c0b0a09080706050403020100")
expect("weight beat high", f"{weights[1]:032x}", "fe1e1d1c1b1a19181716151413121110")

if failures:
    print(f"{len(failures)} check(s) failed")
    sys.exit(1)
print("all checks passed")
