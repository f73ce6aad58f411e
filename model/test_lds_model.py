import math
import sys
import traceback
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import lds_model as model  # noqa: E402

SMALL = model.Config(width=256, height=32)
FULL = model.Config()


def peak_kernel(value=65535):
    kernel = np.zeros((model.KERNEL_SIZE, model.KERNEL_SIZE), dtype=np.int64)
    kernel[model.KERNEL_CENTRE][model.KERNEL_CENTRE] = value
    return kernel


def random_image(cfg, seed):
    generator = np.random.RandomState(seed)
    return generator.randint(0, 4096, size=(cfg.height, cfg.width, 3)).astype(np.int64)


# TABLES

def test_weight_table():
    table = model.weight_table()
    assert len(table) == 40
    assert table[0] == 0 and table[39] == 62
    assert all(b >= a for a, b in zip(table, table[1:]))


def test_reciprocal_table_range():
    table = model.reciprocal_table()
    assert len(table) == 64
    assert table[0] == 32514 and table[63] == 16448
    assert all(b < a for a, b in zip(table, table[1:]))
    assert all(value < 1 << 15 for value in table)


def test_newton_step_stays_positive():
    mantissa = np.arange(1 << 15, 1 << 16, dtype=np.int64)
    y0 = model.RT[(mantissa >> 9) & 63]
    d = (1 << 31) - mantissa * y0
    assert d.min() > 0
    assert d.max() < 1 << 31


def test_reciprocal_accuracy():
    level = np.arange(1, 1 << 16, dtype=np.int64)
    for field_norm in (4096, 40000, 65535):
        gain = model.reciprocal_gain(level, field_norm)
        exact = np.minimum(65535, field_norm * 4096 / level)
        assert np.all(gain <= exact + 1e-9)
        assert np.all(exact - gain < 2 + exact * 2.0 ** -13)


def test_gain_of_empty_field():
    assert int(model.reciprocal_gain(0, 4096)) == 65535
    assert int(model.reciprocal_gain(0, 0)) == 65535


# COMPENSATION

def test_unity_gain_passes_pixels():
    image = random_image(SMALL, 1)
    assert np.array_equal(model.unity_pass(image), image)
    outputs = model.compensate_frame([image, image], None, SMALL)
    assert all(np.array_equal(output, image) for output in outputs)


def test_field_equal_to_norm_is_near_unity():
    for level in (1000, 4096, 30000, 65535):
        points = np.full((model.FIELD_Y, model.FIELD_X), level, dtype=np.int64)
        cfg = model.Config(width=256, height=32, field_norm=level)
        _, gain, measured = model.compensate(random_image(cfg, 2), points, cfg)
        assert np.all(measured == level)
        assert np.all(np.abs(gain - 4096) <= 1)


def test_output_saturates():
    image = np.full((SMALL.height, SMALL.width, 3), 4095, dtype=np.int64)
    points = np.full((model.FIELD_Y, model.FIELD_X), 100, dtype=np.int64)
    output, gain, _ = model.compensate(image, points, SMALL)
    assert np.all(gain == 65535)
    assert np.all(output == 4095)


def test_interpolation_edges():
    points = np.arange(model.FIELD_Y * model.FIELD_X, dtype=np.int64).reshape(model.FIELD_Y, model.FIELD_X)
    level = model.interpolate(points, FULL)
    assert level[0][0] == points[0][0]
    assert level[20][20] == points[0][0]
    assert level[60][60] == points[1][1]
    assert level[-1][-1] == points[53][95]
    assert level[20][40] == (points[0][0] * 32 + points[0][1] * 32 + 32) >> 6


# STATISTICS

def test_statistics_of_flat_image():
    for cfg in (SMALL, FULL):
        image = np.full((cfg.height, cfg.width, 3), 4095, dtype=np.int64)
        peak, mean, _ = model.statistics(image, cfg)
        assert np.all(peak == 4095)
        assert np.all((mean == 4095) | (mean == 4094))


def test_statistics_takes_largest_channel():
    image = np.zeros((SMALL.height, SMALL.width, 3), dtype=np.int64)
    image[0, 0] = (1, 3000, 2)
    peak, mean, total = model.statistics(image, SMALL)
    assert peak[0][0] == 3000 and total[0][0] == 3000
    assert peak.sum() == 3000


# SOLVE

def test_solve_with_peak_kernel():
    # With c(0, 0) = 65535 alone, a zone sees (65535 p) >> 16 = p - 1.
    target = np.full((model.ZONES_Y, model.ZONES_X), 1000, dtype=np.int64)
    taps = model.coupling_taps(peak_kernel())
    residual = model.residual(target, target, taps)
    assert np.all(residual == -1)


def test_solve_limits():
    cfg = model.Config(width=256, height=32, total_limit=100000, zone_limit=3000)
    generator = np.random.RandomState(3)
    target = [generator.randint(0, 4096, size=(model.ZONES_Y, model.ZONES_X)) for _ in range(2)]
    kernel = np.full((model.KERNEL_SIZE, model.KERNEL_SIZE), 1000, dtype=np.int64)
    powers, history = model.solve(target, [kernel, kernel], cfg)
    assert len(history) == cfg.iterations
    for iteration in history:
        total = sum(int(p.sum()) for p in iteration.powers)
        assert total <= cfg.total_limit
        assert all(p.min() >= 0 and p.max() <= cfg.zone_limit for p in iteration.powers)
        assert all(r.min() >= -32768 and r.max() <= 32767 for r in iteration.residuals)
    assert history[0].scale is not None


def test_iteration_matches_direct_sums():
    cfg = model.Config(width=256, height=32, step=200, total_limit=1500000)
    generator = np.random.RandomState(4)
    kernels = [generator.randint(0, 4000, size=(32, 32)) for _ in range(2)]
    target = [generator.randint(0, 4096, size=(16, 32)) for _ in range(2)]
    powers = [generator.randint(0, 4096, size=(16, 32)) for _ in range(2)]
    iteration = model.solve_iteration(powers, target, [model.coupling_taps(k) for k in kernels], cfg)

    def tap(s, dx, dy):
        return int(kernels[s][16 + 7 * dy][16 + 6 * dx])

    def zone(values, zx, zy):
        inside = 0 <= zx < 32 and 0 <= zy < 16
        return int(values[zy][zx]) if inside else 0

    stepped = []
    for s in range(2):
        residual = [[0] * 32 for _ in range(16)]
        for zy in range(16):
            for zx in range(32):
                a = sum(tap(s, dx, dy) * zone(powers[s], zx - dx, zy - dy)
                        for dx in range(-2, 3) for dy in range(-2, 3))
                residual[zy][zx] = min(32767, max(-32768, (a >> 16) - int(target[s][zy][zx])))
        assert np.array_equal(iteration.residuals[s], residual)
        new = [[0] * 32 for _ in range(16)]
        for zy in range(16):
            for zx in range(32):
                b = sum(tap(s, dx, dy) * zone(residual, zx + dx, zy + dy)
                        for dx in range(-2, 3) for dy in range(-2, 3))
                value = int(powers[s][zy][zx]) - ((cfg.step * (b >> 16)) >> 8)
                new[zy][zx] = min(cfg.zone_limit, max(0, value))
        stepped.append(new)
    total = sum(sum(row) for p in stepped for row in p)
    assert iteration.total == total
    assert total > cfg.total_limit
    scale = cfg.total_limit * 65536 // total
    for s in range(2):
        expected = [[(value * scale) >> 16 for value in row] for row in stepped[s]]
        assert np.array_equal(iteration.powers[s], expected)


def test_coupling_taps_positions():
    kernel = np.arange(1024, dtype=np.int64).reshape(32, 32)
    taps = model.coupling_taps(kernel)
    assert taps[2][2] == kernel[16][16]
    assert taps[0][0] == kernel[2][4]
    assert taps[4][4] == kernel[30][28]


# FIELD

def test_zone_centred_peak():
    cfg = FULL
    centred = []
    for zy in range(model.ZONES_Y):
        for zx in range(model.ZONES_X):
            fx0, fy0, sc0, sr0 = model.zone_anchor(zx, zy, cfg)
            if sc0 == 0 and sr0 == 0:
                centred.append((zx, zy, fx0, fy0))
    assert len(centred) > 64
    for zx, zy, fx0, fy0 in centred[::9]:
        powers = np.zeros((model.ZONES_Y, model.ZONES_X), dtype=np.int64)
        powers[zy][zx] = 4095
        points = model.field(powers, peak_kernel(), cfg)
        assert points.sum() == (4095 * 65535) >> 16
        fy, fx = np.unravel_index(points.argmax(), points.shape)
        assert (fx, fy) == (fx0 + 8, fy0 + 8)
        centre_x = cfg.zone_width * zx + cfg.zone_width / 2
        centre_y = cfg.zone_height * zy + cfg.zone_height / 2
        assert abs(40 * fx + 20 - centre_x) <= 20
        assert abs(40 * fy + 20 - centre_y) <= 20


def test_field_matches_point_loop():
    cfg = model.Config(width=1280, height=480)
    generator = np.random.RandomState(5)
    kernel = generator.randint(0, 65536, size=(32, 32))
    powers = generator.randint(0, 300, size=(16, 32))
    expected = [[0] * 96 for _ in range(54)]
    for zy in range(16):
        for zx in range(32):
            centre_x = cfg.zone_width * zx + cfg.zone_width // 2
            centre_y2 = 2 * cfg.zone_height * zy + cfg.zone_height
            qx = (centre_x + 10) // 20
            qy = (centre_y2 + 20) // 40
            fx0 = math.ceil((qx - 17) / 2)
            fy0 = math.ceil((qy - 17) / 2)
            sc0 = 2 * fx0 + 17 - qx
            sr0 = 2 * fy0 + 17 - qy
            for j in range(16):
                for i in range(16):
                    fx = fx0 + i
                    fy = fy0 + j
                    if 0 <= fx <= 95 and 0 <= fy <= 53:
                        sample = int(kernel[sr0 + 2 * j][sc0 + 2 * i])
                        expected[fy][fx] = min(65535, expected[fy][fx] + ((int(powers[zy][zx]) * sample) >> 16))
    assert np.array_equal(model.field(powers, kernel, cfg), expected)


def test_field_saturates():
    powers = np.full((model.ZONES_Y, model.ZONES_X), 4095, dtype=np.int64)
    kernel = np.full((model.KERNEL_SIZE, model.KERNEL_SIZE), 65535, dtype=np.int64)
    points = model.field(powers, kernel, SMALL)
    assert points.max() == 65535
    assert points[0][0] == 65535


# MEMORY LAYOUTS

def test_field_banks_hold_every_point_once():
    points = np.arange(model.FIELD_Y * model.FIELD_X, dtype=np.int64).reshape(model.FIELD_Y, model.FIELD_X) + 1
    banks = model.field_bank_words([points, points + 10000])
    found = []
    for words in banks:
        for word in words:
            found.extend((word >> (16 * n)) & 0xFFFF for n in range(4))
    values = sorted(value for value in found if value)
    expected = sorted(points.reshape(-1).tolist() + (points + 10000).reshape(-1).tolist())
    assert values == expected
    assert all(words[216:] == [0] * 40 for words in banks)


def test_statistics_and_power_words():
    peak = np.arange(512).reshape(16, 32)
    mean = 4095 - peak
    words = model.statistics_words(peak, mean)
    assert words[0] == (0 | 4095 << 12) | (1 | 4094 << 12) << 32
    powers = np.arange(512).reshape(16, 32)
    assert model.power_words(powers)[1] == 4 | 5 << 16 | 6 << 32 | 7 << 48
    link = model.laser_words([powers, powers], 3)
    assert len(link) == 256
    assert link[128] & 0xFFFF == 0 | 3 << 12 | 1 << 14


def test_kernel_window_words():
    kernels = [np.arange(1024).reshape(32, 32), 60000 - np.arange(1024).reshape(32, 32)]
    words = model.kernel_window_words(kernels)
    assert words[0] == 0 | 1 << 16
    assert words[17] == kernels[0][1][2] | kernels[0][1][3] << 16
    assert words[512] == 60000 | 59999 << 16
    memory = model.kernel_memory_words(kernels[0])
    assert memory[3] & 0xFFFF == kernels[0][1][16]


def test_frame_beats_order():
    image = np.zeros((16, 128, 3), dtype=np.int64)
    image[0, 1] = (1, 2, 3)
    beats = model.frame_beats([image, image])
    assert len(beats) == 2 * 16 * 128 // 4
    assert beats[0] == model.pack_pixel(1, 2, 3) << 36


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    failed = 0
    for name, function in tests:
        try:
            function()
            print(f"pass  {name}")
        except Exception:
            failed += 1
            print(f"FAIL  {name}")
            traceback.print_exc()
    print(f"{len(tests) - failed} of {len(tests)} passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
