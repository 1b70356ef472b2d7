import numpy

IMAGE_ROWS = 32
IMAGE_COLUMNS = 256
STRIPE_FIRST = 8
STRIPE_LAST = 247
WEIGHT_LIMIT = 2047
COUNTER_LIMIT = 0xFFFF

DCT = numpy.array([
    [64, 64, 64, 64, 64, 64, 64, 64],
    [89, 75, 50, 18, -18, -50, -75, -89],
    [83, 36, -36, -83, -83, -36, 36, 83],
    [75, -18, -89, -50, 50, 89, 18, -75],
    [64, -64, -64, 64, 64, -64, -64, 64],
    [50, -89, 18, 75, -75, -18, 89, -50],
    [36, -83, 83, -36, -36, 83, -83, 36],
    [18, -50, 75, -89, 89, -75, 50, -18],
], dtype=numpy.int64)


class Settings:
    """Frame settings latched at patch_sof."""

    def __init__(self, noise, factor, height):
        self.noise = noise & 0x3FF
        self.factor = factor & 0xFF
        self.height = clamp_height(height)

    def thresholds(self):
        base = (self.factor * self.noise) >> 3
        return ((base * 23) >> 4, (base * 32) >> 4, (base * 45) >> 4)


def clamp_height(value):
    value &= 0xFFF
    return max(8, value)


# PATCHES

def patch_pixels(images, image, x, y):
    """8x8 pixels of a patch, addressed modulo the stored image size."""
    rows = (y + numpy.arange(8)) % IMAGE_ROWS
    columns = (x + numpy.arange(8)) % IMAGE_COLUMNS
    return images[image][numpy.ix_(rows, columns)].astype(numpy.int64)


# DISTANCE AND SELECTION

def select_slots(patches):
    """Slot list: patch 0, then the seven closest candidates (ties to the lower number)."""
    reference = patches[0]
    distances = [int(((patches[p] - reference) ** 2).sum()) for p in range(1, 16)]
    order = sorted(range(1, 16), key=lambda p: (distances[p - 1], p))
    return [0] + order[:7], distances


# TRANSFORMS

def forward_2d(pixels):
    rows = (pixels @ DCT.T + 4) >> 3
    assert numpy.all(rows >= -(1 << 16)) and numpy.all(rows < (1 << 16))
    coefficients = (DCT @ rows + 1024) >> 11
    assert numpy.all(coefficients >= -(1 << 15)) and numpy.all(coefficients < (1 << 15))
    return coefficients


def inverse_2d(coefficients):
    columns = (DCT.T @ coefficients + 64) >> 7
    assert numpy.all(columns >= -(1 << 17)) and numpy.all(columns < (1 << 17))
    pixels = (columns @ DCT + 256) >> 9
    return numpy.clip(pixels, 0, 1023)


def keep(values, threshold):
    kept = numpy.abs(values) >= threshold
    return numpy.where(kept, values, 0), int(kept.sum())


def stack_filter(stack, thresholds):
    """Haar along the stack of eight slots, threshold, inverse; returns (stack, survivors)."""
    t1, t2, t3 = thresholds
    h = [stack[s] for s in range(8)]
    a = [h[2 * k] + h[2 * k + 1] for k in range(4)]
    d1 = [h[2 * k] - h[2 * k + 1] for k in range(4)]
    b = [a[2 * k] + a[2 * k + 1] for k in range(2)]
    d2 = [a[2 * k] - a[2 * k + 1] for k in range(2)]
    c = b[0] + b[1]
    d3 = b[0] - b[1]

    survivors = 0
    d1_kept = []
    for value in d1:
        value, count = keep(value, t1)
        d1_kept.append(value)
        survivors += count
    d2_kept = []
    for value in d2:
        value, count = keep(value, t2)
        d2_kept.append(value)
        survivors += count
    c, count = keep(c, t3)
    survivors += count
    d3, count = keep(d3, t3)
    survivors += count

    b = [(c + d3) >> 1, (c - d3) >> 1]
    a = [None] * 4
    for k in range(2):
        a[2 * k] = (b[k] + d2_kept[k]) >> 1
        a[2 * k + 1] = (b[k] - d2_kept[k]) >> 1
    out = [None] * 8
    for k in range(4):
        out[2 * k] = (a[k] + d1_kept[k]) >> 1
        out[2 * k + 1] = (a[k] - d1_kept[k]) >> 1
    out = numpy.clip(numpy.array(out), -32768, 32767)
    return out, survivors


def group_weight(survivors):
    return max(1, 128 // max(survivors, 1))


# GROUP

def filter_group(images, patches_descriptor, settings):
    """Returns the selected slots, their estimates, the survivor count and the weight."""
    patches = [patch_pixels(images, d[3], d[4], d[5]) for d in patches_descriptor]
    slots, distances = select_slots(patches)
    stack = numpy.array([forward_2d(patches[p]) for p in slots])
    filtered, survivors = stack_filter(stack, settings.thresholds())
    estimates = [inverse_2d(filtered[s]) for s in range(8)]
    return slots, estimates, survivors, group_weight(survivors), distances


class Frame:
    """Accumulator state of one frame and its counter events."""

    def __init__(self, feed, settings):
        self.feed = feed
        self.settings = settings
        height = settings.height
        self.sums = numpy.zeros((height, IMAGE_COLUMNS), dtype=numpy.int64)
        self.weights = numpy.zeros((height, IMAGE_COLUMNS), dtype=numpy.int64)
        self.saturated = 0
        self.skipped = 0
        self.zero_weight = 0
        self.survivor_counts = []
        self.updates = 0

    def aggregate(self, images, patches_descriptor):
        slots, estimates, survivors, weight, _ = filter_group(images, patches_descriptor, self.settings)
        self.survivor_counts.append(survivors)
        height = self.settings.height
        reference_y = patches_descriptor[0][1]
        low = max(0, reference_y - 6)
        high = min(height - 8, reference_y + 6)
        for slot, patch in enumerate(slots):
            x, y, current = patches_descriptor[patch][:3]
            if not current:
                continue
            if y < low or y > high or x > 248:
                self.skipped += 1
                continue
            region = (slice(y, y + 8), slice(x, x + 8))
            old_weights = self.weights[region]
            full = old_weights + weight > WEIGHT_LIMIT
            self.saturated += int(full.sum())
            self.updates += 64
            self.sums[region] = numpy.where(full, self.sums[region], self.sums[region] + estimates[slot] * weight)
            self.weights[region] = numpy.where(full, old_weights, old_weights + weight)
        assert self.sums.max() < (1 << 21)

    def output_rows(self):
        """Pixels of rows 0 to H-1, own columns only, as a (H, 240) array."""
        sums = self.sums[:, STRIPE_FIRST:STRIPE_LAST + 1]
        weights = self.weights[:, STRIPE_FIRST:STRIPE_LAST + 1]
        safe = numpy.maximum(weights, 1)
        pixels = numpy.where(weights == 0, 0, (sums + (weights >> 1)) // safe)
        self.zero_weight = int((weights == 0).sum())
        assert pixels.max() <= 1023
        return pixels


def run_frame(images, feed, settings, groups):
    """groups: lists of 16 patches (x, y, current, image, source_x, source_y)."""
    frame = Frame(feed, settings)
    for patches_descriptor in groups:
        frame.aggregate(images, patches_descriptor)
    frame.pixels = frame.output_rows()
    return frame


def pack_beats(pixels):
    """Pixel bus beats of a frame: 60 a row, pixel m in bits 10m+9 to 10m."""
    beats = []
    for row in pixels:
        for beat in range(60):
            word = 0
            for m in range(4):
                word |= int(row[4 * beat + m]) << (10 * m)
            beats.append(word)
    return beats
