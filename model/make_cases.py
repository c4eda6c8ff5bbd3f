#!/usr/bin/env python3
# Generates the test cases in tests/cases from the reference model

import argparse
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import dce_model as model

DEFAULT_OUT = Path(__file__).resolve().parent.parent / "tests" / "cases"


# Random content

def random_strip(rng, height):
    strip = []
    for _ in range(height):
        line = []
        for _ in range(model.STRIP_COLUMNS):
            line.append(tuple(rng.randint(-128, 127) for _ in range(model.CHANNELS)))
        strip.append(line)
    return strip


def random_weights(rng, blocks):
    # Bytes of columns beyond COLUMNS are random as well, since the block must ignore them
    words = []
    for _ in range(model.KERNEL_TAPS * blocks):
        words.append([rng.randint(-128, 127) for _ in range(model.WEIGHT_BYTES)])
    return words


def random_mask(rng):
    roll = rng.random()
    if roll < 0.05:
        return 0
    if roll < 0.15:
        return 255
    return rng.randint(0, 255)


def near_offset(rng, limit):
    return rng.randint(-16 * limit, 16 * limit)


def targeted_offset(job, row, column_index, k, x, fx, y, fy):
    """Offset that puts the top-left neighbor at (x, y), or None outside Q7.4."""
    base_x, base_y = model.base_position(job, row, column_index, k)
    dx = 16 * (x - base_x) + fx
    dy = 16 * (y - base_y) + fy
    if not model.OFFSET_MIN <= dx <= model.OFFSET_MAX:
        return None
    if not model.OFFSET_MIN <= dy <= model.OFFSET_MAX:
        return None
    return dx, dy


def new_job(columns, **geometry):
    return model.Job(
        scale=[],
        shift=[],
        weights=[],
        strip=[],
        taps=[],
        columns=columns,
        **geometry,
    )


# Requantization settings

def channel_accumulators(job):
    """Every accumulator of each output channel, for choosing SCALE and SHIFT."""
    saved = (job.raw, job.scale, job.shift)
    job.raw = True
    job.scale = [0] * job.output_channels()
    job.shift = [0] * job.output_channels()
    values = [[] for _ in range(job.output_channels())]
    for block, accumulators in model.batch_accumulators(job):
        for line in accumulators:
            for column, value in enumerate(line):
                values[block * job.columns + column].append(value)
    job.raw, job.scale, job.shift = saved
    return values


def spread_quant(values, rng, target=44.0):
    """SCALE and SHIFT that bring the RMS of a channel to about `target`."""
    rms = math.sqrt(sum(value * value for value in values) / len(values))
    if rms == 0:
        return 1, 0
    factor = target * rng.uniform(0.8, 1.25) / rms
    for shift in range(31, -1, -1):
        scale = round(factor * (1 << shift))
        if scale <= 0xFFFF:
            return max(scale, 1), shift
    return 0xFFFF, 0


def set_spread_quant(job, rng, fixed=()):
    values = channel_accumulators(job)
    job.scale = []
    job.shift = []
    for channel in range(job.output_channels()):
        if channel < len(fixed):
            scale, shift = fixed[channel]
        else:
            scale, shift = spread_quant(values[channel], rng)
        job.scale.append(scale)
        job.shift.append(shift)


def set_random_quant(job, rng):
    job.scale = [rng.randint(0, 0xFFFF) for _ in range(job.output_channels())]
    job.shift = [rng.randint(0, 31) for _ in range(job.output_channels())]


# Cases

def case_workload(rng, columns):
    # T(v) = v - 1, so rows 31 to 35 are refilled between output rows 0 and 5
    job = new_job(columns, strip_width=64, strip_height=36, out_batches=8, out_height=6,
                  x0=-1, y0=11, stride=1, blocks=1, raw=False)
    job.strip = random_strip(rng, job.strip_height)
    job.weights = random_weights(rng, job.blocks)
    for _ in range(job.tap_count()):
        job.taps.append((near_offset(rng, 8), near_offset(rng, 8), rng.randint(0, 255)))
    set_spread_quant(job, rng)
    return job


def edges_tap(job, rng, row, column_index, k):
    top = job.window_top(row)
    columns = [-2, -1, 0, 1, job.strip_width - 2, job.strip_width - 1, job.strip_width,
               62, 63, 64]
    rows = [top - 1, top, top + 30, top + 31, -1, 0,
            job.strip_height - 2, job.strip_height - 1, job.strip_height]
    extremes = [model.OFFSET_MIN, model.OFFSET_MAX, -1, 0, 1]
    mode = rng.random()

    if mode < 0.3:
        if rng.random() < 0.2:
            return rng.choice(extremes), rng.choice(extremes), random_mask(rng)
        return (rng.randint(model.OFFSET_MIN, model.OFFSET_MAX),
                rng.randint(model.OFFSET_MIN, model.OFFSET_MAX), random_mask(rng))

    # Near an edge in x, in y, or both (corners)
    base_x, base_y = model.base_position(job, row, column_index, k)
    x = base_x + rng.randint(-8, 8)
    y = base_y + rng.randint(-8, 8)
    if mode < 0.5 or mode >= 0.7:
        x = rng.choice(columns)
    if mode >= 0.5:
        y = rng.choice(rows)
    fx = rng.choice([0, 0, 1, 8, 15, rng.randint(0, 15)])
    fy = rng.choice([0, 0, 1, 8, 15, rng.randint(0, 15)])
    offset = targeted_offset(job, row, column_index, k, x, fx, y, fy)
    if offset is None:
        return near_offset(rng, 8), near_offset(rng, 8), random_mask(rng)
    return offset[0], offset[1], random_mask(rng)


def case_edges(rng, columns):
    # T(v) = 2v - 15, so the strip's last rows lie outside the first windows
    job = new_job(columns, strip_width=40, strip_height=20, out_batches=2, out_height=4,
                  x0=-2, y0=-3, stride=2, blocks=2, raw=False)
    job.strip = random_strip(rng, job.strip_height)
    job.weights = random_weights(rng, job.blocks)
    for row, batch, pixel, k in model.tap_order(job):
        job.taps.append(edges_tap(job, rng, row, 8 * batch + pixel, k))
    set_spread_quant(job, rng)
    return job


EXTREME_HIGH_ROWS = range(4, 12)
EXTREME_LOW_ROWS = range(16, 24)


def extremes_tap(job, rng, row, pixel, k):
    # Pixel 0 samples only -128 rows at mask 255, pixel 1 only 127 rows, so with the
    # all -128 and all 127 weight blocks the accumulators reach their bounds
    x = rng.randint(0, 62)
    fx = rng.randint(0, 15)
    fy = rng.randint(0, 15)
    if pixel in (0, 3):
        y = rng.randint(EXTREME_LOW_ROWS.start, EXTREME_LOW_ROWS.stop - 2)
    elif pixel in (1, 2):
        y = rng.randint(EXTREME_HIGH_ROWS.start, EXTREME_HIGH_ROWS.stop - 2)
    elif pixel == 4:
        y = rng.choice([EXTREME_HIGH_ROWS.start - 1, EXTREME_HIGH_ROWS.stop - 1,
                        EXTREME_LOW_ROWS.start - 1, EXTREME_LOW_ROWS.stop - 1])
    else:
        # Small masks keep these accumulators small, so requantization ties show up
        return near_offset(rng, 8), near_offset(rng, 8), rng.randint(1, 3)
    mask = 255 if pixel in (0, 1, 4) else random_mask(rng)
    dx, dy = targeted_offset(job, row, pixel, k, x, fx, y, fy)
    return dx, dy, mask


def case_extremes(rng, columns):
    job = new_job(columns, strip_width=64, strip_height=33, out_batches=1, out_height=2,
                  x0=0, y0=12, stride=1, blocks=7, raw=False)
    job.strip = random_strip(rng, job.strip_height)
    for y in EXTREME_HIGH_ROWS:
        job.strip[y] = [(127,) * model.CHANNELS] * model.STRIP_COLUMNS
    for y in EXTREME_LOW_ROWS:
        job.strip[y] = [(-128,) * model.CHANNELS] * model.STRIP_COLUMNS
    job.weights = random_weights(rng, job.blocks)
    for k in range(model.KERNEL_TAPS):
        job.weights[k] = [-128] * model.WEIGHT_BYTES
        job.weights[model.KERNEL_TAPS + k] = [127] * model.WEIGHT_BYTES
    for row, batch, pixel, k in model.tap_order(job):
        job.taps.append(extremes_tap(job, rng, row, pixel, k))
    fixed = [(0xFFFF, 0), (0, 5), (0xFFFF, 31), (1, 31), (1, 1), (3, 2), (5, 3)]
    set_spread_quant(job, rng, fixed)
    return job


def case_raw(rng, columns):
    job = new_job(columns, strip_width=56, strip_height=31, out_batches=2, out_height=2,
                  x0=3, y0=10, stride=1, blocks=7, raw=True)
    job.strip = random_strip(rng, job.strip_height)
    job.weights = random_weights(rng, job.blocks)
    for _ in range(job.tap_count()):
        job.taps.append((near_offset(rng, 8), near_offset(rng, 8), rng.randint(0, 255)))
    set_random_quant(job, rng)
    return job


def case_small(rng, columns):
    job = new_job(columns, strip_width=16, strip_height=8, out_batches=1, out_height=2,
                  x0=-1, y0=2, stride=1, blocks=1, raw=False)
    job.strip = random_strip(rng, job.strip_height)
    job.weights = random_weights(rng, job.blocks)
    for _ in range(job.tap_count()):
        job.taps.append((near_offset(rng, 8), near_offset(rng, 8), rng.randint(0, 255)))
    set_spread_quant(job, rng)
    return job


def case_fillstall(rng, columns):
    # Fill row T(v) + 32 goes into the ring slot of row T(v) and is accepted as soon as the
    # last tap of output row v is, so its first beats arrive while the last taps of row v
    # still have to read the banks. Those beats carry columns 0 to about 15, and the even
    # ones use banks 0 and 1 of row class T(v) mod 2.
    #
    # Every tap of the last batch of a row therefore samples row T(v) alone (y = T(v) - 1
    # is above the window, fy > 0) at x = 0, 4, 8 or 12 with fx > 0, so it reads exactly
    # that bank pair, and the last 16 taps read columns 0 and 1, which the first fill beat
    # overwrites. One sample issues a cycle, and a fill row written before those taps have
    # read gives wrong samples. The k = 0 taps of the first batch read row T(v) + 31, the
    # row filled last before the row may start, and row T(v) + 32, which has already been
    # filled into the strip but lies outside the window and must read zero.
    job = new_job(columns, strip_width=64, strip_height=35, out_batches=2, out_height=3,
                  x0=0, y0=12, stride=1, blocks=1, raw=False)
    job.strip = random_strip(rng, job.strip_height)
    job.weights = random_weights(rng, job.blocks)
    last_batch = job.out_batches - 1
    for row, batch, pixel, k in model.tap_order(job):
        column_index = 8 * batch + pixel
        top = job.window_top(row)
        mask = rng.randint(1, 255)
        fx = rng.randint(1, 15)
        fy = rng.randint(1, 15)
        if batch == last_batch:
            x = 0 if k >= 7 else rng.choice([0, 4, 8, 12])
            offset = targeted_offset(job, row, column_index, k, x, fx, top - 1, fy)
        elif k == 0:
            offset = targeted_offset(job, row, column_index, k, 62, fx, top + 31, fy)
        else:
            offset = (near_offset(rng, 8), near_offset(rng, 8))
        job.taps.append((offset[0], offset[1], mask))
    set_spread_quant(job, rng)
    return job


CASES = {
    "workload": (case_workload, 1001),
    "edges": (case_edges, 1002),
    "extremes": (case_extremes, 1003),
    "raw": (case_raw, 1004),
    "small": (case_small, 1005),
    "fillstall": (case_fillstall, 1006),
}


# Output files

def write_hex(path, words, digits):
    lines = []
    for word in words:
        if word < 0 or word >> (4 * digits):
            raise ValueError(f"{path.name}: {word:#x} does not fit {digits} hex digits")
        lines.append(f"{word:0{digits}x}\n")
    path.write_text("".join(lines))


def write_case(folder, name, job, seed, columns):
    job.check()
    registers = model.register_writes(job)
    weights = model.weight_beats(job)
    fill = model.fill_beats(job)
    offsets = model.offset_beats(job)
    outputs = model.output_beats(job)

    # Stream rules
    expected = [
        ("weight beats", len(weights), 18 * job.blocks),
        ("fill beats", len(fill), 32 * job.strip_height),
        ("offset beats", len(offsets), job.out_height * job.out_batches * 36),
        ("output beats", len(outputs), model.output_beat_count(job)),
        ("register writes", len(registers), 4 + job.output_channels()),
    ]
    for label, count, wanted in expected:
        if count != wanted:
            raise RuntimeError(f"{name}: {count} {label}, expected {wanted}")

    folder.mkdir(parents=True, exist_ok=True)
    counts = [len(registers), len(weights), len(fill), len(offsets), len(outputs)]
    write_hex(folder / "counts.hex", counts, 8)
    write_hex(folder / "regs.hex", registers, 11)
    write_hex(folder / "weights.hex", weights, 32)
    write_hex(folder / "fill.hex", fill, 32)
    write_hex(folder / "offs.hex", offsets, 16)
    write_hex(folder / "out.hex", outputs, 8)
    (folder / "source.txt").write_text(
        f"Generated by model/make_cases.py --columns {columns} (case {name}, seed {seed}).\n"
        "Regenerate rather than edit.\n")
    return counts, outputs


def summarize(name, job, counts, outputs):
    labels = ["regs", "weights", "fill", "offs", "out"]
    print(f"{name:10s} " + "  ".join(f"{label} {count}" for label, count in zip(labels, counts)))
    if name != "workload":
        return
    values = []
    for beat in outputs:
        for column in range(job.columns):
            values.append(model.to_signed(beat >> (8 * column), 8))
    saturated = sum(1 for value in values if value in (-128, 127))
    print(f"           outputs {len(values)}, min {min(values)}, max {max(values)}, "
          f"mean {sum(values) / len(values):.1f}, at -128 or 127 {saturated}")
    bins = [0] * 8
    for value in values:
        bins[(value + 128) // 32] += 1
    for index, count in enumerate(bins):
        low = -128 + 32 * index
        print(f"           {low:5d} .. {low + 31:4d}  {count:4d}  " + "#" * (count // 8))


def main():
    parser = argparse.ArgumentParser(description="Write the Terek-DCE test cases.")
    parser.add_argument("--columns", type=int, default=3, choices=[3, 4])
    parser.add_argument("--out", type=Path, default=DEFAULT_OUT)
    arguments = parser.parse_args()

    for name, (builder, seed) in CASES.items():
        rng = random.Random(seed)
        job = builder(rng, arguments.columns)
        counts, outputs = write_case(arguments.out / name, name, job, seed, arguments.columns)
        summarize(name, job, counts, outputs)


if __name__ == "__main__":
    main()
