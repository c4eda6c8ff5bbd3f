--- a/model/dce_model.py
+++ b/model/dce_model.py
@@ -12,6 +12,9 @@
 OFFSET_MIN = -2048
 OFFSET_MAX = 2047
 
+IDENTITY_CODE = 0x7DCE
+REVISION = 0x02
+
 REGISTER_STRIP = 0x010
 REGISTER_OUTPUT = 0x014
 REGISTER_GEOMETRY = 0x018
@@ -247,13 +250,24 @@
     return results
 
 
+def requantize_flagged(accumulator, scale, shift):
+    """Requantized value and whether the clamp changed it.
+
+    The flag is taken on the value after rounding, so -128.5, which rounds to
+    -128, is not clamped although its quotient before rounding is -129.
+    """
+    rounded = round_half_even(accumulator * scale, shift)
+    return sat8(rounded), not -128 <= rounded <= 127
+
+
 def requantize(accumulator, scale, shift):
-    return sat8(round_half_even(accumulator * scale, shift))
+    return requantize_flagged(accumulator, scale, shift)[0]
 
 
-def output_beats(job):
-    """Every 32-bit output beat of the job, in port order."""
+def job_outputs(job):
+    """Output beats of the job in port order, and its STATUS.SATURATED."""
     beats = []
+    saturated = False
     for block, accumulators in batch_accumulators(job):
         for pixel in range(BATCH_PIXELS):
             if job.raw:
@@ -263,10 +277,22 @@
             beat = 0
             for column in range(job.columns):
                 channel = block * job.columns + column
-                value = requantize(accumulators[pixel][column], job.scale[channel], job.shift[channel])
+                value, clamped = requantize_flagged(accumulators[pixel][column], job.scale[channel],
+                                                    job.shift[channel])
+                saturated = saturated or clamped
                 beat |= (value & 0xFF) << (8 * column)
             beats.append(beat)
-    return beats
+    return beats, saturated
+
+
+def output_beats(job):
+    """Every 32-bit output beat of the job, in port order."""
+    return job_outputs(job)[0]
+
+
+def job_saturated(job):
+    """STATUS.SATURATED at the end of the job, never set in raw mode."""
+    return job_outputs(job)[1]
 
 
 def output_beat_count(job):
@@ -278,6 +304,11 @@
 
 # Stream and register packing
 
+def identity(columns):
+    """ID register: block code, COLUMNS and the revision of release 1.1."""
+    return (IDENTITY_CODE << 16) | (columns << 8) | REVISION
+
+
 def pack_bytes(values):
     word = 0
     for index, value in enumerate(values):
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -2,6 +2,7 @@
 # Generates the test cases in tests/cases from the reference model
 
 import argparse
+import dataclasses
 import math
 import random
 import sys
@@ -59,6 +60,16 @@
     return dx, dy
 
 
+def exact_tap(job, row, column_index, k, x, y):
+    """Tap that samples pixel (x, y) alone at mask 255, which gives the pixel's own values."""
+    dx, dy = targeted_offset(job, row, column_index, k, x, 0, y, 0)
+    return dx, dy, 255
+
+
+def tap_index(job, row, batch, k, pixel):
+    return ((row * job.out_batches + batch) * model.KERNEL_TAPS + k) * model.BATCH_PIXELS + pixel
+
+
 def new_job(columns, **geometry):
     return model.Job(
         scale=[],
@@ -119,6 +130,58 @@
     job.shift = [rng.randint(0, 31) for _ in range(job.output_channels())]
 
 
+def fitted_quant(values, top):
+    """SCALE and SHIFT that bring the largest magnitude of a channel to at most `top`."""
+    largest = max(abs(value) for value in values)
+    if largest == 0:
+        return 1, 0
+    for shift in range(31, -1, -1):
+        scale = int(top * (1 << shift)) // largest
+        if scale <= 0xFFFF:
+            return max(scale, 1), shift
+    return 1, 0
+
+
+def clamping_quant(values, index):
+    """SCALE and SHIFT with which values[index] is the only clamped value of the channel."""
+    target = values[index]
+    limit = 128 if target > 0 else 129
+    wanted = [position == index for position in range(len(values))]
+    for shift in range(31, -1, -1):
+        scale = -(-(limit << shift) // abs(target))
+        if scale > 0xFFFF:
+            continue
+        clamped = [model.requantize_flagged(value, scale, shift)[1] for value in values]
+        if clamped == wanted:
+            return scale, shift
+    raise RuntimeError(f"no quantization clamps value {index} ({target}) alone")
+
+
+def with_quant(job, changes):
+    """Copy of a job with QUANT changed for the channels in `changes`."""
+    scale = list(job.scale)
+    shift = list(job.shift)
+    for channel, (channel_scale, channel_shift) in changes.items():
+        scale[channel] = channel_scale
+        shift[channel] = channel_shift
+    return dataclasses.replace(job, scale=scale, shift=shift)
+
+
+def clamped_positions(job):
+    """(beat, column) of every clamped output value of a requantized job."""
+    positions = []
+    beat = 0
+    for block, accumulators in model.batch_accumulators(job):
+        for pixel in range(model.BATCH_PIXELS):
+            for column in range(job.columns):
+                channel = block * job.columns + column
+                if model.requantize_flagged(accumulators[pixel][column], job.scale[channel],
+                                            job.shift[channel])[1]:
+                    positions.append((beat, column))
+            beat += 1
+    return positions
+
+
 # Cases
 
 def case_workload(rng, columns):
@@ -220,26 +283,195 @@
     return job
 
 
+RAW_LOW_ROWS = range(4, 8)
+RAW_HIGH_ROWS = range(14, 18)
+
+
 def case_raw(rng, columns):
+    # Block 0 weighs every input with -128, and pixel 0 of each batch samples only -128 rows
+    # and pixel 1 only 127 rows at mask 255, so their block 0 accumulators reach 1,179,648
+    # and -1,170,432. QUANT would clamp many values, which raw mode must not report.
     job = new_job(columns, strip_width=56, strip_height=31, out_batches=2, out_height=2,
                   x0=3, y0=10, stride=1, blocks=7, raw=True)
     job.strip = random_strip(rng, job.strip_height)
+    for y in RAW_LOW_ROWS:
+        job.strip[y] = [(-128,) * model.CHANNELS] * model.STRIP_COLUMNS
+    for y in RAW_HIGH_ROWS:
+        job.strip[y] = [(127,) * model.CHANNELS] * model.STRIP_COLUMNS
     job.weights = random_weights(rng, job.blocks)
-    for _ in range(job.tap_count()):
-        job.taps.append((near_offset(rng, 8), near_offset(rng, 8), rng.randint(0, 255)))
+    for k in range(model.KERNEL_TAPS):
+        job.weights[k] = [-128] * model.WEIGHT_BYTES
+    for row, batch, pixel, k in model.tap_order(job):
+        if pixel < 2:
+            rows = RAW_LOW_ROWS if pixel == 0 else RAW_HIGH_ROWS
+            y = rng.randint(rows.start, rows.stop - 2)
+            x = rng.randint(0, job.strip_width - 2)
+            offset = targeted_offset(job, row, 8 * batch + pixel, k, x, rng.randint(0, 15), y,
+                                     rng.randint(0, 15))
+            job.taps.append((offset[0], offset[1], 255))
+        else:
+            job.taps.append((near_offset(rng, 8), near_offset(rng, 8), rng.randint(0, 255)))
     set_random_quant(job, rng)
+    values = [value for channel in channel_accumulators(job) for value in channel]
+    if max(values) != 1179648 or min(values) != -1170432:
+        raise RuntimeError(f"raw: accumulators reach {min(values)} and {max(values)}")
+    if not model.job_saturated(dataclasses.replace(job, raw=False)):
+        raise RuntimeError("raw: QUANT clamps nothing, so the job would not show that raw mode ignores it")
     return job
 
 
+def steer_pixel(job, row, pixel, column, sign):
+    """Points the nine taps of one pixel of batch 0 at the window pixels that drive the
+    accumulator of `column` furthest in the direction of `sign`."""
+    top = job.window_top(row)
+    rows = range(max(top, 0), min(top + model.WINDOW_ROWS, job.strip_height))
+    candidates = [(x, y) for y in rows for x in range(job.strip_width)]
+    for k in range(model.KERNEL_TAPS):
+        def drive(position):
+            x, y = position
+            return sign * sum(job.strip[y][x][i] * model.weight(job, 0, k, column, i)
+                              for i in range(model.CHANNELS))
+        x, y = max(candidates, key=drive)
+        job.taps[tap_index(job, row, 0, k, pixel)] = exact_tap(job, row, pixel, k, x, y)
+
+
 def case_small(rng, columns):
+    # Job 0 clamps nothing. Job 1 clamps only the last value of the job (pixel 7 of the last
+    # row, last column) and job 2 only the first, with QUANT of that one channel changed.
     job = new_job(columns, strip_width=16, strip_height=8, out_batches=1, out_height=2,
                   x0=-1, y0=2, stride=1, blocks=1, raw=False)
     job.strip = random_strip(rng, job.strip_height)
     job.weights = random_weights(rng, job.blocks)
     for _ in range(job.tap_count()):
         job.taps.append((near_offset(rng, 8), near_offset(rng, 8), rng.randint(0, 255)))
-    set_spread_quant(job, rng)
-    return job
+    steer_pixel(job, 0, 0, 0, -1)
+    steer_pixel(job, job.out_height - 1, model.BATCH_PIXELS - 1, columns - 1, 1)
+    values = channel_accumulators(job)
+    job.scale = []
+    job.shift = []
+    for channel in range(job.output_channels()):
+        scale, shift = fitted_quant(values[channel], rng.uniform(100, 126))
+        job.scale.append(scale)
+        job.shift.append(shift)
+    last = with_quant(job, {columns - 1: clamping_quant(values[columns - 1], len(values[0]) - 1)})
+    first = with_quant(job, {0: clamping_quant(values[0], 0)})
+    beats = model.output_beat_count(job)
+    expect_clamps("small", [(job, []), (last, [(beats - 1, columns - 1)]), (first, [(0, 0)])])
+    return [job, last, first]
+
+
+def expect_clamps(name, jobs):
+    for number, (job, wanted) in enumerate(jobs):
+        found = clamped_positions(job)
+        if found != wanted:
+            raise RuntimeError(f"{name} job {number}: clamped values at {found}, expected {wanted}")
+
+
+# Requantizer values near the clamp
+# Every tap samples one pixel alone at mask 255, so each sample equals its pixel, and the
+# weights of output channel n are CLAMP_WEIGHTS[k] on input channel n and zero elsewhere.
+# The pixels then set every accumulator exactly.
+CLAMP_WEIGHTS = [127] * 8 + [1]
+NEAR_CLEAR_TARGET = 127.4
+
+
+def near_clear_quant(largest):
+    """(accumulator, scale, shift) whose quotient lies nearest NEAR_CLEAR_TARGET."""
+    best = None
+    for shift in range(32):
+        for scale in range(1, 0x10000):
+            accumulator = round(NEAR_CLEAR_TARGET * (1 << shift) / scale)
+            if not 256 <= accumulator <= largest:
+                continue
+            error = abs(accumulator * scale - NEAR_CLEAR_TARGET * (1 << shift)) / (1 << shift)
+            if best is None or error < best[0]:
+                best = (error, accumulator, scale, shift)
+    return best[1:]
+
+
+def exact_samples(target):
+    """Nine samples whose sum weighted by CLAMP_WEIGHTS is target."""
+    rest = (target + 63) % 127 - 63
+    whole = (target - rest) // 127
+    samples = [whole // 8 + (1 if k < whole % 8 else 0) for k in range(8)] + [rest]
+    for sample in samples:
+        if not -128 <= sample <= 127:
+            raise ValueError(f"accumulator {target} is out of reach")
+    return samples
+
+
+def case_clamp(rng, columns):
+    job = new_job(columns, strip_width=64, strip_height=2, out_batches=1, out_height=1,
+                  x0=0, y0=12, stride=1, blocks=2, raw=False)
+    channels = job.output_channels()
+    first, middle, border, near, tiny, last = 0, 1, 2, columns, columns + 1, channels - 1
+
+    # accumulators by output channel and pixel
+    targets = [[rng.randint(-200, 200) for _ in range(model.BATCH_PIXELS)] for _ in range(channels)]
+    targets[first][0] = -259
+    targets[first][3] = -257
+    targets[first][5] = -256
+    targets[middle][1] = -255
+    targets[middle][4] = -260
+    targets[border] = [-257, -256, 254, 253, 251, -255, -253, 249]
+    near_accumulator, near_scale, near_shift = near_clear_quant(120000)
+    targets[near] = [rng.randint(-near_accumulator // 2, near_accumulator // 2)
+                     for _ in range(model.BATCH_PIXELS)]
+    targets[near][6] = near_accumulator
+    targets[tiny] = [-1, 0, -1, 0, 0, 0, 0, 0]
+    targets[last][5] = 253
+    targets[last][6] = 254
+    targets[last][7] = 255
+
+    job.weights = random_weights(rng, job.blocks)
+    for block in range(job.blocks):
+        for k in range(model.KERNEL_TAPS):
+            word = job.weights[model.KERNEL_TAPS * block + k]
+            for column in range(columns):
+                for i in range(model.CHANNELS):
+                    word[model.CHANNELS * column + i] = 0
+                word[model.CHANNELS * column + block * columns + column] = CLAMP_WEIGHTS[k]
+
+    # pixel 8k + r of the strip is the sample of tap k of pixel r
+    job.strip = [[list(pixel) for pixel in line] for line in random_strip(rng, job.strip_height)]
+    for pixel in range(model.BATCH_PIXELS):
+        for channel in range(channels):
+            for k, sample in enumerate(exact_samples(targets[channel][pixel])):
+                place = model.BATCH_PIXELS * k + pixel
+                job.strip[place // 64][place % 64][channel] = sample
+    job.strip = [[tuple(pixel) for pixel in line] for line in job.strip]
+    job.taps = [None] * job.tap_count()
+    for k in range(model.KERNEL_TAPS):
+        for pixel in range(model.BATCH_PIXELS):
+            place = model.BATCH_PIXELS * k + pixel
+            job.taps[tap_index(job, 0, 0, k, pixel)] = exact_tap(job, 0, pixel, k, place % 64, place // 64)
+    if channel_accumulators(job) != targets:
+        raise RuntimeError("clamp: accumulators differ from their targets")
+
+    # Job 0 has -128.5, -128, -127.5, 126.5, 127 and the value nearest 127.4 without a
+    # clamp. The others clamp -129.5 as the first value, 127.5 as the last, -130 in the
+    # middle, and -129.5 made from an accumulator of -1 with scale 259.
+    values = channel_accumulators(job)
+    job.scale = []
+    job.shift = []
+    for channel in range(channels):
+        scale, shift = fitted_quant(values[channel], 100)
+        job.scale.append(scale)
+        job.shift.append(shift)
+    exact = (1, 1)
+    beats = model.output_beat_count(job)
+    jobs = [
+        (with_quant(job, {border: exact, near: (near_scale, near_shift), tiny: (257, 1)}), []),
+        (with_quant(job, {first: exact, border: exact}), [(0, 0)]),
+        (with_quant(job, {last: exact, near: (near_scale, near_shift), tiny: (257, 1)}),
+         [(beats - 1, columns - 1)]),
+        (with_quant(job, {middle: exact}), [(4, 1)]),
+        (with_quant(job, {tiny: (259, 1)}), [(8, 1), (10, 1)]),
+    ]
+    expect_clamps("clamp", jobs)
+    print(f"clamp      nearest to {NEAR_CLEAR_TARGET}: {near_accumulator} x {near_scale} / 2^{near_shift} = "
+          f"{near_accumulator * near_scale / (1 << near_shift):.12f}")
+    return [job for job, _ in jobs]
 
 
 def case_fillstall(rng, columns):
@@ -278,6 +510,69 @@
     return job
 
 
+# Requantizer value whose quotient is 2^32 - 128.5
+# This is the example of the specification's requantizer section. The low 32 bits of the
+# quotient read -129, and it rounds up, so a flag that looks at those bits alone takes it for
+# -128.5. It rounds to 2^32 - 128 and saturates.
+ALIAS_ACCUMULATOR = 162605
+ALIAS_QUANT = (52827, 1)
+ALIAS_PIXEL = 3
+
+
+def balanced_samples(rng, target):
+    """72 samples, tap-major, whose sum is target when every weight is 127 but the last, 1."""
+    samples = [rng.randint(-20, 20) for _ in range(71)]
+    remaining = target - 127 * sum(samples)
+    last = (remaining + 63) % 127 - 63
+    whole = (remaining - last) // 127
+    for index in range(71):
+        samples[index] += whole // 71 + (1 if index < whole % 71 else 0)
+    samples.append(last)
+    if any(not -128 <= sample <= 127 for sample in samples):
+        raise ValueError(f"accumulator {target} is out of reach")
+    return samples
+
+
+def case_alias(rng, columns):
+    # Job 0 gives channel 0 the scale and shift of the example and an accumulator of 0 at every
+    # other pixel, so that value is the only clamp. Job 1 clamps nothing.
+    job = new_job(columns, strip_width=64, strip_height=2, out_batches=1, out_height=1,
+                  x0=0, y0=12, stride=1, blocks=1, raw=False)
+    job.weights = random_weights(rng, job.blocks)
+    for k in range(model.KERNEL_TAPS):
+        job.weights[k][:model.CHANNELS] = [127] * model.CHANNELS
+    job.weights[model.KERNEL_TAPS - 1][model.CHANNELS - 1] = 1
+
+    job.strip = [[list(pixel) for pixel in line] for line in random_strip(rng, job.strip_height)]
+    for pixel in range(model.BATCH_PIXELS):
+        target = ALIAS_ACCUMULATOR if pixel == ALIAS_PIXEL else 0
+        samples = balanced_samples(rng, target)
+        for k in range(model.KERNEL_TAPS):
+            place = model.BATCH_PIXELS * k + pixel
+            job.strip[place // 64][place % 64] = samples[model.CHANNELS * k:model.CHANNELS * (k + 1)]
+    job.strip = [[tuple(pixel) for pixel in line] for line in job.strip]
+    job.taps = [None] * job.tap_count()
+    for k in range(model.KERNEL_TAPS):
+        for pixel in range(model.BATCH_PIXELS):
+            place = model.BATCH_PIXELS * k + pixel
+            job.taps[tap_index(job, 0, 0, k, pixel)] = exact_tap(job, 0, pixel, k, place % 64, place // 64)
+
+    values = channel_accumulators(job)
+    if values[0] != [ALIAS_ACCUMULATOR if pixel == ALIAS_PIXEL else 0 for pixel in range(model.BATCH_PIXELS)]:
+        raise RuntimeError(f"alias: channel 0 accumulators are {values[0]}")
+    if model.round_half_even(ALIAS_ACCUMULATOR * ALIAS_QUANT[0], ALIAS_QUANT[1]) != (1 << 32) - 128:
+        raise RuntimeError("alias: the quotient does not round to 2^32 - 128")
+    job.scale = []
+    job.shift = []
+    for channel in range(job.output_channels()):
+        scale, shift = fitted_quant(values[channel], rng.uniform(100, 126))
+        job.scale.append(scale)
+        job.shift.append(shift)
+    jobs = [(with_quant(job, {0: ALIAS_QUANT}), [(ALIAS_PIXEL, 0)]), (job, [])]
+    expect_clamps("alias", jobs)
+    return [job for job, _ in jobs]
+
+
 CASES = {
     "workload": (case_workload, 1001),
     "edges": (case_edges, 1002),
@@ -285,6 +580,8 @@
     "raw": (case_raw, 1004),
     "small": (case_small, 1005),
     "fillstall": (case_fillstall, 1006),
+    "clamp": (case_clamp, 1007),
+    "alias": (case_alias, 1008),
 }
 
 
@@ -299,13 +596,26 @@
     path.write_text("".join(lines))
 
 
-def write_case(folder, name, job, seed, columns):
-    job.check()
-    registers = model.register_writes(job)
+SHARED_FIELDS = ["strip_width", "strip_height", "out_batches", "out_height", "x0", "y0", "stride",
+                 "blocks", "raw", "weights", "strip", "taps", "columns"]
+
+
+def write_case(folder, name, jobs, seed, columns):
+    # The jobs of a case share weights, streams and geometry and differ only in QUANT, so
+    # each has its own register writes, output beats and SATURATED.
+    job = jobs[0]
+    for other in jobs[1:]:
+        for field in SHARED_FIELDS:
+            if getattr(other, field) != getattr(job, field):
+                raise RuntimeError(f"{name}: the jobs differ in {field}")
+    for other in jobs:
+        other.check()
+    registers = [write for other in jobs for write in model.register_writes(other)]
     weights = model.weight_beats(job)
     fill = model.fill_beats(job)
     offsets = model.offset_beats(job)
-    outputs = model.output_beats(job)
+    results = [model.job_outputs(other) for other in jobs]
+    outputs = results[0][0]
 
     # Stream rules
     expected = [
@@ -313,29 +623,32 @@
         ("fill beats", len(fill), 32 * job.strip_height),
         ("offset beats", len(offsets), job.out_height * job.out_batches * 36),
         ("output beats", len(outputs), model.output_beat_count(job)),
-        ("register writes", len(registers), 4 + job.output_channels()),
+        ("register writes", len(registers), (4 + job.output_channels()) * len(jobs)),
     ]
     for label, count, wanted in expected:
         if count != wanted:
             raise RuntimeError(f"{name}: {count} {label}, expected {wanted}")
 
+    # counts.hex gives the register writes and output beats of one job
     folder.mkdir(parents=True, exist_ok=True)
-    counts = [len(registers), len(weights), len(fill), len(offsets), len(outputs)]
+    counts = [len(registers) // len(jobs), len(weights), len(fill), len(offsets), len(outputs)]
     write_hex(folder / "counts.hex", counts, 8)
     write_hex(folder / "regs.hex", registers, 11)
     write_hex(folder / "weights.hex", weights, 32)
     write_hex(folder / "fill.hex", fill, 32)
     write_hex(folder / "offs.hex", offsets, 16)
-    write_hex(folder / "out.hex", outputs, 8)
+    write_hex(folder / "out.hex", [beat for beats, _ in results for beat in beats], 8)
+    write_hex(folder / "saturated.hex", [int(saturated) for _, saturated in results], 1)
     (folder / "source.txt").write_text(
         f"Generated by model/make_cases.py --columns {columns} (case {name}, seed {seed}).\n"
         "Regenerate rather than edit.\n")
-    return counts, outputs
+    return counts, outputs, [saturated for _, saturated in results]
 
 
-def summarize(name, job, counts, outputs):
+def summarize(name, job, counts, outputs, saturated):
     labels = ["regs", "weights", "fill", "offs", "out"]
-    print(f"{name:10s} " + "  ".join(f"{label} {count}" for label, count in zip(labels, counts)))
+    print(f"{name:10s} " + "  ".join(f"{label} {count}" for label, count in zip(labels, counts))
+          + "  saturated " + " ".join(str(int(flag)) for flag in saturated))
     if name != "workload":
         return
     values = []
@@ -361,9 +674,11 @@
 
     for name, (builder, seed) in CASES.items():
         rng = random.Random(seed)
-        job = builder(rng, arguments.columns)
-        counts, outputs = write_case(arguments.out / name, name, job, seed, arguments.columns)
-        summarize(name, job, counts, outputs)
+        jobs = builder(rng, arguments.columns)
+        if not isinstance(jobs, list):
+            jobs = [jobs]
+        counts, outputs, saturated = write_case(arguments.out / name, name, jobs, seed, arguments.columns)
+        summarize(name, jobs[0], counts, outputs, saturated)
 
 
 if __name__ == "__main__":
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -124,6 +124,27 @@
 # 1179648 * 65535 / 2^31 = 35.9995
 expect("requant shift 31", model.requantize(1179648, 65535, 31), 36)
 
+# Saturation flag, taken on the value after rounding
+# -257 / 2 = -128.5 rounds to -128, so nothing is clamped although the quotient before
+# rounding is -129. -129.5 rounds to -130 and 127.5 to 128, which are clamped.
+expect("flag -128.5", model.requantize_flagged(-257, 1, 1), (-128, False))
+expect("flag -128", model.requantize_flagged(-256, 1, 1), (-128, False))
+expect("flag -129.5", model.requantize_flagged(-259, 1, 1), (-128, True))
+expect("flag -130", model.requantize_flagged(-260, 1, 1), (-128, True))
+expect("flag 126.5", model.requantize_flagged(253, 1, 1), (126, False))
+expect("flag 127", model.requantize_flagged(254, 1, 1), (127, False))
+expect("flag 127.5", model.requantize_flagged(255, 1, 1), (127, True))
+# 127.4 is no binary fraction: 1019 / 8 = 127.375, and 83817 * 25501 / 2^24 = 127.39999992
+expect("flag 127.375", model.requantize_flagged(1019, 1, 3), (127, False))
+expect("flag 127.4", model.requantize_flagged(83817, 25501, 24), (127, False))
+# the same quotients from an accumulator of -1
+expect("flag -1 x 257 / 2", model.requantize_flagged(-1, 257, 1), (-128, False))
+expect("flag -1 x 259 / 2", model.requantize_flagged(-1, 259, 1), (-128, True))
+expect("flag shift 0", model.requantize_flagged(128, 1, 0), (127, True))
+# 162605 * 52827 / 2 = 2^32 - 128.5, whose low 32 bits read as -129, rounds to 2^32 - 128
+expect("flag 2^32 - 128.5", model.requantize_flagged(162605, 52827, 1), (127, True))
+expect("flag scale 0", model.requantize_flagged(-1179648, 0, 0), (0, False))
+
 # Whole job
 # pixels 2, mask 128 and no offset give samples of 1, so weights of 1 sum 72 per column
 job = small_job(pixel_value=2)
@@ -140,6 +161,31 @@
 # byte 24 is column 3, which 3 columns ignore
 expect("weight byte order", model.output_beats(job)[0], 0x00484248)
 
+# SATURATED of a job
+# Pixel 7 takes mask 255 and samples of 2, so its accumulators are 144 and the others 72.
+# Column 3 alone keeps shift 0, so the last value of the job is its only clamp.
+taps = [(0, 0, 255 if index % 8 == 7 else 128) for index in range(72)]
+job = small_job(pixel_value=2, taps=taps)
+job.raw = False
+job.shift = [1, 1, 1, 1]
+expect("no clamp", model.job_outputs(job), ([0x24242424] * 7 + [0x48484848], False))
+job.shift = [1, 1, 1, 0]
+beats, saturated = model.job_outputs(job)
+expect("last value clamped", (beats[7], beats[6], saturated), (0x7F484848, 0x48242424, True))
+expect("job_saturated", model.job_saturated(job), True)
+job.raw = True
+expect("raw job", model.job_saturated(job), False)
+job.raw = False
+job.columns = 3
+job.scale = [1] * 3
+job.shift = [1, 1, 0]
+expect("last value clamped, 3 columns", model.job_outputs(job)[0][7], 0x007F4848)
+expect("job_saturated, 3 columns", model.job_saturated(job), True)
+
+# ID
+expect("ID with 3 columns", f"{model.identity(3):08x}", "7dce0302")
+expect("ID with 4 columns", f"{model.identity(4):08x}", "7dce0402")
+
 # Packing
 job = small_job()
 job.strip_width = 64
