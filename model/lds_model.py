from dataclasses import dataclass, field as dataclass_field

import numpy as np

# GEOMETRY
# Zone arrays are [zy][zx], fields [fy][fx], kernels [row][column] and
# subframe images [y][x][channel] with channels R, G, B.
ZONES_X = 32
ZONES_Y = 16
ZONES = ZONES_X * ZONES_Y
FIELD_X = 96
FIELD_Y = 54
FIELD_PITCH = 40
KERNEL_SIZE = 32
KERNEL_CENTRE = 16
TAP_RADIUS = 2
FIELD_BANKS = 6
PIXEL_MAX = 4095
POINT_MAX = 65535
UNITY_GAIN = 4096


@dataclass(frozen=True)
class Config:
    width: int = 3840
    height: int = 2160
    iterations: int = 8
    step: int = 64
    zone_limit: int = 4095
    total_limit: int = 4193280
    field_norm: int = 4096

    def check(self):
        assert 128 <= self.width <= 3840 and self.width % 128 == 0, self.width
        assert 16 <= self.height <= 2160 and self.height % 16 == 0, self.height
        assert 1 <= self.iterations <= 15, self.iterations
        assert 0 <= self.step < 1 << 8
        assert 0 <= self.zone_limit < 1 << 12
        assert 0 <= self.total_limit < 1 << 22
        assert 0 <= self.field_norm < 1 << 16

    @property
    def zone_width(self):
        return self.width // ZONES_X

    @property
    def zone_height(self):
        return self.height // ZONES_Y

    def values(self):
        return [self.width, self.height, self.iterations, self.step,
                self.zone_limit, self.total_limit, self.field_norm]


def clamp(value, low, high):
    return np.minimum(np.maximum(value, low), high)


# STATISTICS

def pixel_values(image):
    return np.asarray(image, dtype=np.int64).max(axis=2)


def mean_factor(cfg):
    return (1 << 26) // (cfg.zone_width * cfg.zone_height)


def statistics(image, cfg):
    """Peak and mean of every zone of one subframe (image H x W x 3)."""
    zone_width = cfg.zone_width
    zone_height = cfg.zone_height
    values = pixel_values(image)
    assert values.shape == (cfg.height, cfg.width)
    blocks = values.reshape(ZONES_Y, zone_height, ZONES_X, zone_width)
    peak = blocks.max(axis=(1, 3))
    total = blocks.sum(axis=(1, 3))
    mean = (total * mean_factor(cfg)) >> 26
    return peak, mean, total


# TARGETS AND START

def targets(peak, mean):
    return (peak + mean + 1) >> 1


def start_powers(target, cfg):
    return np.minimum(target, cfg.zone_limit)


# SOLVE

def coupling_taps(kernel):
    """Taps c(dx, dy) of one kernel as an array indexed [dy + 2][dx + 2]."""
    kernel = np.asarray(kernel, dtype=np.int64)
    taps = np.zeros((2 * TAP_RADIUS + 1, 2 * TAP_RADIUS + 1), dtype=np.int64)
    for dy in range(-TAP_RADIUS, TAP_RADIUS + 1):
        for dx in range(-TAP_RADIUS, TAP_RADIUS + 1):
            taps[dy + TAP_RADIUS][dx + TAP_RADIUS] = kernel[KERNEL_CENTRE + 7 * dy][KERNEL_CENTRE + 6 * dx]
    return taps


def _zone_window(values, dx, dy):
    """values[zy + dy][zx + dx] for every zone, 0 outside the grid."""
    padded = np.pad(values, TAP_RADIUS)
    row = TAP_RADIUS + dy
    column = TAP_RADIUS + dx
    return padded[row:row + ZONES_Y, column:column + ZONES_X]


def coupled_sum(powers, taps):
    """a_z = sum of c(dx, dy) p[zx - dx, zy - dy]."""
    total = np.zeros((ZONES_Y, ZONES_X), dtype=np.int64)
    for dy in range(-TAP_RADIUS, TAP_RADIUS + 1):
        for dx in range(-TAP_RADIUS, TAP_RADIUS + 1):
            total += taps[dy + TAP_RADIUS][dx + TAP_RADIUS] * _zone_window(powers, -dx, -dy)
    return total


def residual(powers, target, taps):
    coupled = coupled_sum(powers, taps)
    return clamp((coupled >> 16) - target, -32768, 32767)


def gradient_sum(residuals, taps):
    """b_z = sum of c(dx, dy) r[zx + dx, zy + dy]."""
    total = np.zeros((ZONES_Y, ZONES_X), dtype=np.int64)
    for dy in range(-TAP_RADIUS, TAP_RADIUS + 1):
        for dx in range(-TAP_RADIUS, TAP_RADIUS + 1):
            total += taps[dy + TAP_RADIUS][dx + TAP_RADIUS] * _zone_window(residuals, dx, dy)
    return total


def gradient_step(powers, residuals, taps, cfg):
    gradient = gradient_sum(residuals, taps) >> 16
    return clamp(powers - ((cfg.step * gradient) >> 8), 0, cfg.zone_limit)


def total_limit(powers, cfg):
    """Scale both subframes' powers when their sum exceeds the total limit."""
    total = int(sum(int(p.sum()) for p in powers))
    if total <= cfg.total_limit:
        return [p.copy() for p in powers], total, None
    scale = (cfg.total_limit << 16) // total
    assert scale < 1 << 16
    return [(p * scale) >> 16 for p in powers], total, scale


@dataclass
class SolveIteration:
    residuals: list          # per subframe, r after step 1
    stepped: list            # per subframe, p after step 2
    total: int               # T before the limit
    scale: object            # q, or None when T is within the limit
    powers: list             # per subframe, p after step 3


def solve_iteration(powers, target, taps, cfg):
    residuals = [residual(powers[s], target[s], taps[s]) for s in range(2)]
    stepped = [gradient_step(powers[s], residuals[s], taps[s], cfg) for s in range(2)]
    limited, total, scale = total_limit(stepped, cfg)
    return SolveIteration(residuals, stepped, total, scale, limited)


def solve(target, kernels, cfg):
    """Zone powers of both subframes and the record of every iteration."""
    taps = [coupling_taps(kernels[s]) for s in range(2)]
    powers = [start_powers(target[s], cfg) for s in range(2)]
    history = []
    for _ in range(cfg.iterations):
        iteration = solve_iteration(powers, target, taps, cfg)
        history.append(iteration)
        powers = iteration.powers
    return powers, history


# FIELD

def zone_anchor(zx, zy, cfg):
    """First field point (fx0, fy0) and first kernel sample (sc0, sr0) of a zone."""
    zone_width = cfg.zone_width
    zone_height = cfg.zone_height
    centre_x = zone_width * zx + zone_width // 2
    centre_y2 = 2 * zone_height * zy + zone_height
    qx = (centre_x + 10) // 20
    qy = (centre_y2 + 20) // 40
    fx0 = -((17 - qx) // 2)
    fy0 = -((17 - qy) // 2)
    sc0 = 2 * fx0 + 17 - qx
    sr0 = 2 * fy0 + 17 - qy
    assert sc0 in (0, 1) and sr0 in (0, 1)
    return fx0, fy0, sc0, sr0


def field(powers, kernel, cfg):
    """The 54 x 96 field of one subframe from its zone powers."""
    kernel = np.asarray(kernel, dtype=np.int64)
    points = np.zeros((FIELD_Y, FIELD_X), dtype=np.int64)
    for zy in range(ZONES_Y):
        for zx in range(ZONES_X):
            fx0, fy0, sc0, sr0 = zone_anchor(zx, zy, cfg)
            samples = kernel[sr0::2, sc0::2]
            contribution = (int(powers[zy][zx]) * samples) >> 16
            x_first = max(fx0, 0)
            x_last = min(fx0 + 16, FIELD_X)
            y_first = max(fy0, 0)
            y_last = min(fy0 + 16, FIELD_Y)
            if x_first >= x_last or y_first >= y_last:
                continue
            window = points[y_first:y_last, x_first:x_last]
            part = contribution[y_first - fy0:y_last - fy0, x_first - fx0:x_last - fx0]
            points[y_first:y_last, x_first:x_last] = np.minimum(POINT_MAX, window + part)
    return points


# COMPENSATION

def weight_table():
    return [(64 * i + 20) // 40 for i in range(FIELD_PITCH)]


def reciprocal_table():
    return [((1 << 31) // ((1 << 15) + 512 * i + 256) + 1) >> 1 for i in range(64)]


WT = np.array(weight_table(), dtype=np.int64)
RT = np.array(reciprocal_table(), dtype=np.int64)


def cell_weights(position, last):
    """Cell index, next cell index and weight along one axis for positions 0.."""
    offset = np.asarray(position, dtype=np.int64) - 20
    inside = offset >= 0
    cell = np.where(inside, offset // FIELD_PITCH, 0)
    weight = np.where(inside, WT[np.where(inside, offset, 0) % FIELD_PITCH], 0)
    beyond = cell >= last
    cell = np.where(beyond, last, cell)
    weight = np.where(beyond, 0, weight)
    following = np.minimum(cell + 1, last)
    return cell, following, weight


def interpolate(points, cfg):
    """Field level L of every pixel of one subframe (H x W)."""
    points = np.asarray(points, dtype=np.int64)
    fx, fx1, wx = cell_weights(np.arange(cfg.width), FIELD_X - 1)
    fy, fy1, wy = cell_weights(np.arange(cfg.height), FIELD_Y - 1)
    upper = points[fy]
    lower = points[fy1]
    h0 = upper[:, fx] * (64 - wx) + upper[:, fx1] * wx
    h1 = lower[:, fx] * (64 - wx) + lower[:, fx1] * wx
    return (h0 * (64 - wy)[:, None] + h1 * wy[:, None] + 2048) >> 12


def leading_one(level):
    level = np.asarray(level, dtype=np.int64)
    position = np.zeros_like(level)
    for bit in range(1, 16):
        position += (level >> bit) > 0
    return position


def reciprocal_gain(level, field_norm):
    """Gain G (4096 is unity) for field levels L, scalar or array."""
    level = np.asarray(level, dtype=np.int64)
    exponent = leading_one(level)
    mantissa = np.where(level > 0, level << (15 - exponent), 1 << 15)
    index = (mantissa >> 9) & 63
    y0 = RT[index]
    d = (1 << 31) - mantissa * y0
    y1 = (y0 * (d >> 15)) >> 15
    gain = np.minimum(POINT_MAX, (field_norm * y1) >> (3 + exponent))
    return np.where(level == 0, POINT_MAX, gain)


def gain_table(field_norm):
    return reciprocal_gain(np.arange(1 << 16), field_norm)


def apply_gain(image, gain):
    image = np.asarray(image, dtype=np.int64)
    return np.minimum(PIXEL_MAX, (image * np.asarray(gain)[..., None] + 2048) >> 12)


def compensate(image, points, cfg):
    """Compensated subframe image and the gain of every pixel."""
    level = interpolate(points, cfg)
    gain = gain_table(cfg.field_norm)[level]
    return apply_gain(image, gain), gain, level


def unity_pass(image):
    return apply_gain(image, np.full(np.asarray(image).shape[:2], UNITY_GAIN))


# FRAME

@dataclass
class FrameResult:
    cfg: Config
    peak: list
    mean: list
    target: list
    powers: list
    history: list
    fields: list = dataclass_field(default_factory=list)


def process_frame(images, kernels, cfg):
    """Statistics, solve and field of one complete frame (two subframe images)."""
    cfg.check()
    peak = []
    mean = []
    for s in range(2):
        zone_peak, zone_mean, _ = statistics(images[s], cfg)
        peak.append(zone_peak)
        mean.append(zone_mean)
    target = [targets(peak[s], mean[s]) for s in range(2)]
    powers, history = solve(target, kernels, cfg)
    fields = [field(powers[s], kernels[s], cfg) for s in range(2)]
    return FrameResult(cfg, peak, mean, target, powers, history, fields)


def compensate_frame(images, fields, cfg):
    """Both compensated subframes, or unity gain when fields is None."""
    if fields is None:
        return [unity_pass(images[s]) for s in range(2)]
    return [compensate(images[s], fields[s], cfg)[0] for s in range(2)]


# MEMORY LAYOUTS

def kernel_window_words(kernels):
    """The 1,024 words of the KERNEL register window."""
    words = []
    for k in range(1024):
        s = k // 512
        row = (k % 512) // 16
        column = 2 * (k % 16)
        words.append(int(kernels[s][row][column]) | int(kernels[s][row][column + 1]) << 16)
    return words


def kernel_memory_words(kernel):
    """The 64 words of 256 bits of one kernel memory copy."""
    words = []
    for w in range(64):
        row = w // 2
        first = 16 * (w % 2)
        word = 0
        for n in range(16):
            word |= int(kernel[row][first + n]) << (16 * n)
        words.append(word)
    return words


def statistics_words(peak, mean):
    """The 256 words of 64 bits of one statistics buffer after collection."""
    halves = (np.asarray(peak).reshape(-1) | (np.asarray(mean).reshape(-1) << 12)).tolist()
    return [halves[2 * w] | halves[2 * w + 1] << 32 for w in range(ZONES // 2)]


def power_words(powers, frame_index=None, subframe=None):
    """The 128 words of 64 bits of one power buffer, or link words with an index."""
    slots = np.asarray(powers).reshape(-1).tolist()
    if frame_index is not None:
        slots = [p | frame_index << 12 | subframe << 14 for p in slots]
    return [slots[4 * w] | slots[4 * w + 1] << 16 | slots[4 * w + 2] << 32 | slots[4 * w + 3] << 48
            for w in range(ZONES // 4)]


def laser_words(powers, frame_index):
    """The 256 link words of one frame, subframe 0 first."""
    return power_words(powers[0], frame_index, 0) + power_words(powers[1], frame_index, 1)


def field_bank_words(fields):
    """Words of the 12 field banks, index 6 g + k, 256 words of 64 bits each."""
    banks = [[0] * 256 for _ in range(2 * FIELD_BANKS)]
    for s in range(2):
        for fy in range(FIELD_Y):
            for fx in range(FIELD_X):
                group = fy % 2
                bank = (fx // 4) % FIELD_BANKS
                word = (27 * s + fy // 2) * 4 + fx // 24
                banks[FIELD_BANKS * group + bank][word] |= int(fields[s][fy][fx]) << (16 * (fx % 4))
    return banks


def pack_pixel(red, green, blue):
    return red << 24 | green << 12 | blue


def frame_beats(images):
    """Beats of a frame as 144-bit integers, subframe 0 then 1, pixel 0 in [35:0]."""
    beats = []
    for image in images:
        image = np.asarray(image, dtype=np.int64)
        pixels = (image[:, :, 0] << 24 | image[:, :, 1] << 12 | image[:, :, 2]).reshape(-1, 4).tolist()
        for group in pixels:
            beats.append(group[0] | group[1] << 36 | group[2] << 72 | group[3] << 108)
    return beats
