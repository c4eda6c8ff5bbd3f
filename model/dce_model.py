# Bit-exact reference model of Terek-DCE

from dataclasses import dataclass, field

CHANNELS = 8
KERNEL_TAPS = 9
BATCH_PIXELS = 8
STRIP_COLUMNS = 64
WINDOW_ROWS = 32
WINDOW_LEAD = 12
WEIGHT_BYTES = 32
OFFSET_MIN = -2048
OFFSET_MAX = 2047

REGISTER_STRIP = 0x010
REGISTER_OUTPUT = 0x014
REGISTER_GEOMETRY = 0x018
REGISTER_MODE = 0x01C
REGISTER_QUANT = 0x080


def sat8(value):
    return max(-128, min(127, value))


def round_half_even(value, shift):
    """Exact value / 2**shift, rounded to nearest with ties to even."""
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


@dataclass
class Job:
    """One job as the host sets it up.

    strip holds the fill image, strip_height rows of 64 pixels of 8 INT8
    channels, including the columns at and beyond strip_width that are sent
    but read as zero. weights holds the 9*blocks weight words as 32 INT8
    bytes each, byte 8c+i being output channel c, input channel i. taps
    holds (dx, dy, mask) in arrival order, dx and dy in sixteenths of a pixel.
    """

    strip_width: int
    strip_height: int
    out_batches: int
    out_height: int
    x0: int
    y0: int
    stride: int
    blocks: int
    raw: bool
    scale: list
    shift: list
    weights: list
    strip: list
    taps: list
    columns: int = 4

    def output_channels(self):
        return self.blocks * self.columns

    def window_top(self, row):
        return self.y0 + self.stride * row - WINDOW_LEAD

    def tap_count(self):
        return self.out_height * self.out_batches * BATCH_PIXELS * KERNEL_TAPS

    def check(self):
        limits = [
            ("columns", self.columns, 3, 4),
            ("strip_width", self.strip_width, 1, 64),
            ("strip_height", self.strip_height, 1, 2047),
            ("out_batches", self.out_batches, 1, 8),
            ("out_height", self.out_height, 1, 2047),
            ("x0", self.x0, -128, 127),
            ("y0", self.y0, -128, 127),
            ("stride", self.stride, 1, 2),
            ("blocks", self.blocks, 1, 7),
        ]
        for name, value, low, high in limits:
            if not low <= value <= high:
                raise ValueError(f"{name} = {value} outside {low}..{high}")
        if len(self.scale) != self.output_channels():
            raise ValueError("one scale per output channel is needed")
        if len(self.shift) != self.output_channels():
            raise ValueError("one shift per output channel is needed")
        for scale, shift in zip(self.scale, self.shift):
            if not 0 <= scale <= 0xFFFF or not 0 <= shift <= 31:
                raise ValueError(f"quant ({scale}, {shift}) out of range")
        if len(self.weights) != KERNEL_TAPS * self.blocks:
            raise ValueError("9 weight words per block are needed")
        for word in self.weights:
            if len(word) != WEIGHT_BYTES:
                raise ValueError("a weight word has 32 bytes")
            check_int8(word)
        if len(self.strip) != self.strip_height:
            raise ValueError("the strip image needs strip_height rows")
        for line in self.strip:
            if len(line) != STRIP_COLUMNS:
                raise ValueError("a strip row has 64 pixels")
            for pixel in line:
                if len(pixel) != CHANNELS:
                    raise ValueError("a pixel has 8 channels")
                check_int8(pixel)
        if len(self.taps) != self.tap_count():
            raise ValueError(f"{len(self.taps)} taps given, {self.tap_count()} needed")
        for dx, dy, mask in self.taps:
            if not OFFSET_MIN <= dx <= OFFSET_MAX or not OFFSET_MIN <= dy <= OFFSET_MAX:
                raise ValueError(f"offset ({dx}, {dy}) outside Q7.4")
            if not 0 <= mask <= 255:
                raise ValueError(f"mask {mask} outside 0..255")


def check_int8(values):
    for value in values:
        if not -128 <= value <= 127:
            raise ValueError(f"{value} is not INT8")


# Tap order and positions

def tap_order(job):
    """Yield (row, batch, pixel, k) in arrival order."""
    for row in range(job.out_height):
        for batch in range(job.out_batches):
            for k in range(KERNEL_TAPS):
                for pixel in range(BATCH_PIXELS):
                    yield row, batch, pixel, k


def base_position(job, row, column_index, k):
    """Kernel position of a tap in whole pixels, before its offset."""
    x = job.x0 + job.stride * column_index + k % 3
    y = job.y0 + job.stride * row + k // 3
    return x, y


def sample_position(job, row, column_index, k, dx, dy):
    """Return (x, fx, y, fy): top-left neighbor and fractions in sixteenths."""
    base_x, base_y = base_position(job, row, column_index, k)
    px = 16 * base_x + dx
    py = 16 * base_y + dy
    return px >> 4, px & 15, py >> 4, py & 15


def neighbor_weights(fx, fy):
    """Weights of (x, y), (x+1, y), (x, y+1), (x+1, y+1), adding to 256."""
    return (
        (16 - fx) * (16 - fy),
        fx * (16 - fy),
        (16 - fx) * fy,
        fx * fy,
    )


ZERO_PIXEL = (0,) * CHANNELS


def read_pixel(job, row, x, y):
    """Pixel that output row `row` sees at (x, y), zero outside strip or window."""
    top = job.window_top(row)
    if not 0 <= x < job.strip_width:
        return ZERO_PIXEL
    if not 0 <= y < job.strip_height:
        return ZERO_PIXEL
    if not top <= y <= top + WINDOW_ROWS - 1:
        return ZERO_PIXEL
    return tuple(job.strip[y][x])


# Interpolator

def interpolate(neighbors, fx, fy, mask):
    """Masked bilinear sample of four 8-channel neighbors, one rounding to INT8."""
    weights = neighbor_weights(fx, fy)
    sample = []
    for channel in range(CHANNELS):
        total = 0
        for weight, pixel in zip(weights, neighbors):
            total += weight * pixel[channel]
        product = total * mask
        sample.append(sat8(round_half_even(product, 16)))
    return sample


def tap_sample(job, row, column_index, k, tap):
    dx, dy, mask = tap
    x, fx, y, fy = sample_position(job, row, column_index, k, dx, dy)
    neighbors = (
        read_pixel(job, row, x, y),
        read_pixel(job, row, x + 1, y),
        read_pixel(job, row, x, y + 1),
        read_pixel(job, row, x + 1, y + 1),
    )
    return interpolate(neighbors, fx, fy, mask)


def im2col(job):
    """Im2col words of every tap, in arrival order (8 INT8 each)."""
    samples = []
    for tap, (row, batch, pixel, k) in zip(job.taps, tap_order(job)):
        column_index = BATCH_PIXELS * batch + pixel
        samples.append(tap_sample(job, row, column_index, k, tap))
    return samples


# Array and requantization

def weight(job, block, k, column, channel):
    return job.weights[KERNEL_TAPS * block + k][CHANNELS * column + channel]


def batch_accumulators(job):
    """Accumulators acc[pixel][column] for each (row, batch, block), in output order."""
    job.check()
    samples = im2col(job)
    taps_per_batch = BATCH_PIXELS * KERNEL_TAPS
    results = []
    for batch_index in range(job.out_height * job.out_batches):
        batch_samples = samples[batch_index * taps_per_batch:(batch_index + 1) * taps_per_batch]
        for block in range(job.blocks):
            accumulators = []
            for pixel in range(BATCH_PIXELS):
                line = []
                for column in range(job.columns):
                    total = 0
                    for k in range(KERNEL_TAPS):
                        sample = batch_samples[k * BATCH_PIXELS + pixel]
                        for channel in range(CHANNELS):
                            total += sample[channel] * weight(job, block, k, column, channel)
                    line.append(total)
                accumulators.append(line)
            results.append((block, accumulators))
    return results


def requantize(accumulator, scale, shift):
    return sat8(round_half_even(accumulator * scale, shift))


def output_beats(job):
    """Every 32-bit output beat of the job, in port order."""
    beats = []
    for block, accumulators in batch_accumulators(job):
        for pixel in range(BATCH_PIXELS):
            if job.raw:
                for column in range(job.columns):
                    beats.append(accumulators[pixel][column] & 0xFFFFFFFF)
                continue
            beat = 0
            for column in range(job.columns):
                channel = block * job.columns + column
                value = requantize(accumulators[pixel][column], job.scale[channel], job.shift[channel])
                beat |= (value & 0xFF) << (8 * column)
            beats.append(beat)
    return beats


def output_beat_count(job):
    beats = job.out_height * job.out_batches * job.blocks * BATCH_PIXELS
    if job.raw:
        beats *= job.columns
    return beats


# Stream and register packing

def pack_bytes(values):
    word = 0
    for index, value in enumerate(values):
        word |= (value & 0xFF) << (8 * index)
    return word


def tap_word(dx, dy, mask):
    return (dx & 0xFFF) | ((dy & 0xFFF) << 12) | ((mask & 0xFF) << 24)


def unpack_tap_word(word):
    return to_signed(word, 12), to_signed(word >> 12, 12), (word >> 24) & 0xFF


def offset_beats(job):
    beats = []
    for index in range(0, len(job.taps), 2):
        first = tap_word(*job.taps[index])
        second = tap_word(*job.taps[index + 1])
        beats.append(first | (second << 32))
    return beats


def fill_beats(job):
    beats = []
    for line in job.strip:
        for pair in range(STRIP_COLUMNS // 2):
            left = pack_bytes(line[2 * pair])
            right = pack_bytes(line[2 * pair + 1])
            beats.append(left | (right << 64))
    return beats


def weight_beats(job):
    beats = []
    for word in job.weights:
        value = pack_bytes(word)
        beats.append(value & ((1 << 128) - 1))
        beats.append(value >> 128)
    return beats


def register_writes(job):
    """The job's register writes as 44-bit {address[11:0], data[31:0]} words."""
    writes = [
        (REGISTER_STRIP, job.strip_width | (job.strip_height << 16)),
        (REGISTER_OUTPUT, job.out_batches | (job.out_height << 16)),
        (REGISTER_GEOMETRY, (job.x0 & 0xFF) | ((job.y0 & 0xFF) << 8) | ((job.stride - 1) << 16)),
        (REGISTER_MODE, job.blocks | (int(job.raw) << 8)),
    ]
    for channel in range(job.output_channels()):
        writes.append((REGISTER_QUANT + 4 * channel, job.scale[channel] | (job.shift[channel] << 16)))
    return [(address << 32) | data for address, data in writes]
