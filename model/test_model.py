"""Checks of the reference model (python3 -m model.test_model, or pytest)."""

import re
import sys
import time
import traceback
from fractions import Fraction

import numpy as np

from model import cordic, gen_slot_table, pca_model, schedule, slots, timing
from model.pca_model import PcaModel

IDENTITY = 0x400000


def random_frame(rng, pixels, factors=4, noise=200.0):
    """Bands driven by a few common factors plus noise, each about its own level."""
    scores = rng.normal(size=(pixels, factors))
    loads = rng.normal(size=(factors, pca_model.BANDS)) * 1500.0
    levels = rng.uniform(3000.0, 12000.0, size=pca_model.BANDS)
    samples = levels + scores @ loads + rng.normal(size=(pixels, pca_model.BANDS)) * noise
    return np.clip(np.rint(samples), 0, 16383).astype(np.int64)


def walsh_frame(level, scales, pixels=1024):
    """Bands level + scale * (+-1) on orthogonal Walsh patterns, so every a_pq is zero."""
    bits = np.array([[bin(n & w).count("1") & 1 for w in range(1, pca_model.BANDS + 1)]
                     for n in range(pixels)])
    return level + np.asarray(scales)[None, :] * (1 - 2 * bits)


def identity_angles(record):
    return all(angle == (pca_model.COS_ONE, 0, 0)
               for _, _, angles in record for angle in angles)


def configured(size):
    model = PcaModel()
    model.configure(size=size, enable=1, clear=0)
    return model


# Sources and tables

def test_angle_contract():
    rng = np.random.default_rng(7)
    for _ in range(200):
        a_pp, a_qq = (int(value) for value in rng.integers(0, 1 << 22, size=2))
        assert cordic.angle(a_pp, a_qq, 0) == (pca_model.COS_ONE, 0, 0)
        a_pq = int(rng.integers(-(1 << 21), 1 << 21))
        cos, sin_mag, _ = cordic.angle(a_pp, a_qq, a_pq)
        assert 0 <= sin_mag <= cos <= pca_model.COS_ONE, "angle beyond 45 degrees"


def test_pairs_rule():
    for step in range(pca_model.STEPS):
        pairs = schedule.pairs(step)
        assert len(pairs) == pca_model.PAIRS
        indices = sorted(index for pair in pairs for index in pair)
        assert indices == list(range(pca_model.BANDS)), f"step {step} does not cover every index"
        for p, q in pairs:
            assert p < q
            if p == 0:
                assert (2 * q) % pca_model.STEPS == step, f"step {step}: (0, {q})"
            else:
                assert (p + q) % pca_model.STEPS == step, f"step {step}: ({p}, {q})"


def test_slot_table():
    columns, rows = slots.table()
    slots.check(columns, rows)

    broken = [list(row) for row in rows]
    broken[8][3], broken[7][0] = broken[7][0], broken[8][3]
    try:
        slots.check(columns, broken)
    except AssertionError as error:
        print(f"  broken table rejected: {error}")
    else:
        raise AssertionError("slot check passed a table with a block moved")

    covered = set()
    for slot in range(slots.SLOTS):
        for tile in range(slots.TILES):
            for i, j in slots.block_elements(slot, tile):
                covered.add((min(i, j), max(i, j)))
    assert len(covered) == pca_model.BANDS * (pca_model.BANDS + 1) // 2

    path = gen_slot_table.OUTPUT
    assert path.exists(), f"{path} missing"
    assert path.read_text() == gen_slot_table.render(), f"{path} differs from its generator"


# Arithmetic

def test_rounding():
    def reference(value):
        exact = Fraction(value, pca_model.COS_ONE)
        floor = exact.numerator // exact.denominator
        fraction = exact - floor
        if fraction > Fraction(1, 2) or (fraction == Fraction(1, 2) and floor % 2 == 1):
            return floor + 1
        return floor

    half = pca_model.COS_ONE // 2
    ties = [k * pca_model.COS_ONE + half for k in range(-4, 4)]
    assert [pca_model.round_shift(v) for v in ties] == [-4, -2, -2, 0, 0, 2, 2, 4]

    rng = np.random.default_rng(3)
    values = np.concatenate([rng.integers(-(1 << 40), 1 << 40, size=20000),
                             np.array(ties, dtype=np.int64),
                             np.array(ties, dtype=np.int64) + 1,
                             np.array(ties, dtype=np.int64) - 1])
    rounded = pca_model.round_shift(values)
    for value, result in zip(values.tolist(), rounded.tolist()):
        assert result == reference(value), f"{value}: {result} != {reference(value)}"

    # c = s = 45 degrees on two full-scale entries: y' is 1.41 times 2^23
    cos = 0x5A82
    x, y, saturated = pca_model.rotate([pca_model.ENTRY_MAX], [pca_model.ENTRY_MAX], cos, cos)
    assert int(x[0]) == 0 and int(y[0]) == pca_model.ENTRY_MAX and saturated == 1
    x, y, saturated = pca_model.rotate([pca_model.ENTRY_MIN], [pca_model.ENTRY_MIN], cos, cos)
    assert int(y[0]) == pca_model.ENTRY_MIN and saturated == 1


def test_normalization():
    covariance = np.zeros((pca_model.BANDS, pca_model.BANDS), dtype=np.int64)
    np.fill_diagonal(covariance, 1 << 20)
    covariance[0, 1] = covariance[1, 0] = -3
    exponent, a = pca_model.normalize(covariance)
    assert exponent == 4 and (np.trace(covariance) >> 4) < (1 << 22) <= (np.trace(covariance) >> 3)
    assert a[0, 0] == 1 << 16 and a[0, 1] == -1, "arithmetic shift rounds towards minus infinity"

    exponent, a = pca_model.normalize(np.zeros_like(covariance))
    assert exponent == 0 and not a.any()


def test_timing():
    total = timing.frame_cycles(14)
    print(f"  frame_cycles at 2^14: {total}, limit 720000")
    assert total == sum(cycles for _, cycles in timing.phases(14))
    assert total <= 720000
    assert timing.PIXEL_CYCLES == 36
    assert timing.ANGLE_LATENCY <= 22 and timing.ROTATE_LATENCY <= 9
    assert timing.ROTATE_LATENCY % 2 == 1, "bank ports need an odd rotation latency"


def rtl_localparam(path, name):
    text = (gen_slot_table.OUTPUT.parent / path).read_text()
    match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
    assert match, f"rtl/{path} has no localparam {name}"
    return int(match.group(1))


def test_timing_matches_rtl():
    assert timing.FIRST_BLOCK == rtl_localparam("pca_front_pkg.sv", "BLOCK_BEATS")
    assert timing.FIRST_BLOCK + timing.ACCUM_START_LATENCY == rtl_localparam(
        "pca_front_pkg.sv", "FIRST_ACCUMULATE_EDGES")
    assert timing.BLOCK_CYCLES == rtl_localparam("pca_front_pkg.sv", "BLOCK_CYCLES")
    assert timing.ACCUM_DONE_LATENCY == rtl_localparam("pca_front_pkg.sv", "DONE_AFTER_LAST_ACCUMULATE")
    assert timing.DRAIN_WAIT == rtl_localparam("pca_matrix.sv", "DRAIN_WAIT")
    assert timing.NORMALIZE == rtl_localparam("pca_matrix.sv", "NORMALIZE_CYCLES")
    assert timing.OUTPUT_LATENCY == rtl_localparam("pca_matrix.sv", "OUTPUT_LATENCY")
    assert timing.ANGLE_LATENCY == schedule.ANGLE_LATENCY
    assert timing.ROTATE_LATENCY == schedule.ROTATE_LATENCY


# Frames

def test_diagonal_frame():
    # R3: uncorrelated bands pass the decomposition unchanged
    model = configured(10)
    model.frame(np.full((1024, pca_model.BANDS), 8192))
    scales = [100 + 250 * band for band in range(pca_model.BANDS)]
    result = model.frame(walsh_frame(8192, scales))

    normalized = np.array(result.normalized)
    assert not (normalized - np.diag(np.diag(normalized))).any(), "covariance not diagonal"
    assert result.eigenvalues == np.diag(normalized).tolist()
    assert result.vectors == (np.eye(pca_model.BANDS, dtype=np.int64) * IDENTITY).tolist()
    assert result.saturations == 0

    record = []
    pca_model.decompose(normalized, record=record)
    assert identity_angles(record)
    print(f"  exponent {result.exponent}, eigenvalues {result.eigenvalues[0]} to {result.eigenvalues[-1]}")


def test_constant_bands():
    # R13: no deviation, no rotation
    model = configured(10)
    levels = [1000 + 300 * band for band in range(pca_model.BANDS)]
    constant = np.tile(np.array(levels), (1024, 1))
    first = model.frame(constant)
    assert first.exponent > 0
    assert model.means == levels

    second = model.frame(constant)
    assert second.exponent == 0
    assert second.eigenvalues == [0] * pca_model.BANDS
    assert second.vectors == (np.eye(pca_model.BANDS, dtype=np.int64) * IDENTITY).tolist()
    record = []
    pca_model.decompose(second.normalized, record=record)
    assert identity_angles(record)


def accuracy(result):
    """Eigenvalue error and orthogonality error against a float decomposition of S / 2^x."""
    scaled = np.array(result.covariance, dtype=float) / 2.0 ** result.exponent
    expected = np.sort(np.linalg.eigvalsh(scaled))
    found = np.sort(np.array(result.eigenvalues, dtype=float))
    value_error = np.abs(expected - found).max() / expected.max()
    vectors = np.array(result.vectors, dtype=float) / IDENTITY
    orthogonality = np.abs(vectors @ vectors.T - np.eye(pca_model.BANDS)).max()
    return value_error, orthogonality


def test_random_correlated():
    rng = np.random.default_rng(2024)
    model = PcaModel()
    for size in (10, 10, 14, 14):
        model.configure(size=size, enable=1, clear=0)
        pixels = random_frame(rng, 1 << size).tolist()
        start = time.perf_counter()
        result = model.frame(pixels)
        seconds = time.perf_counter() - start

        value_error, orthogonality = accuracy(result)
        print(f"  2^{size}: exponent {result.exponent}, largest eigenvalue {max(result.eigenvalues)}, "
              f"eigenvalue error {value_error:.1e}, orthogonality {orthogonality:.1e}, "
              f"saturations {result.saturations}, frame_cycles {result.frame_cycles}, {seconds:.2f} s")

        # Q1.15 coefficients leave c^2 + s^2 off 1 by up to 4.3e-5 a rotation
        assert value_error < 2e-3, f"eigenvalue error {value_error:.2e}"
        assert orthogonality < 2e-3, f"orthogonality error {orthogonality:.2e}"
        assert result.saturations == 0


def test_size_change():
    # R2: a 2^14 frame then a 2^10 frame, band 5 held at 8,000
    rng = np.random.default_rng(5)
    model = configured(14)
    large = random_frame(rng, 1 << 14)
    large[:, 5] = 8000
    start = time.perf_counter()
    first = model.frame(large)
    seconds = time.perf_counter() - start
    assert model.means[5] == 8000
    print(f"  2^14 frame: {seconds:.2f} s, exponent {first.exponent}, frame_cycles {first.frame_cycles}")

    model.configure(size=10, enable=1, clear=0)
    small = random_frame(rng, 1 << 10)
    small[:, 5] = 8000
    second = model.frame(small)
    assert second.means[5] == 8000 and model.means[5] == 8000
    covariance = np.array(second.covariance)
    assert not covariance[5].any() and not covariance[:, 5].any(), "band 5 deviates"
    assert second.frame_cycles == timing.frame_cycles(10)


def test_full_scale():
    # R12: every band swings 0 to 16383
    model = configured(10)
    swing = np.zeros((1024, pca_model.BANDS), dtype=np.int64)
    swing[1::2, :] = 16383
    for frame in range(2):
        result = model.frame(swing)
        largest = max(abs(value) for value in result.eigenvalues)
        print(f"  frame {frame}: exponent {result.exponent}, largest eigenvalue {largest}, "
              f"saturations {result.saturations}")
        assert result.saturations == 0
    assert model.means == [8191] * pca_model.BANDS


def test_output_format():
    rng = np.random.default_rng(9)
    model = configured(10)
    pixels = random_frame(rng, 1024)
    beats_in = model.beats(pixels)
    assert len(beats_in) == 8 * 1024
    assert beats_in[1] == sum(int(pixels[0, 4 + lane]) << (16 * lane) for lane in range(4))
    assert model.beats(beats_in) == beats_in

    result = model.frame(beats_in)
    reference = configured(10).frame(pixels)
    assert result.beats == reference.beats

    def entries(beat):
        values = []
        for half in (beat & 0xFFFFFFFF, beat >> 32):
            value = half - (1 << 32) if half & (1 << 31) else half
            assert -(1 << 23) <= value < (1 << 23), "lane not a sign-extended 24-bit entry"
            values.append(value)
        return values

    assert len(result.beats) == pca_model.RESULT_BEATS
    values = [value for beat in result.beats[:16] for value in entries(beat)]
    assert values == result.eigenvalues
    assert result.beats[16] == result.exponent
    for k in range(pca_model.BANDS):
        row = [value for beat in result.beats[17 + 16 * k:33 + 16 * k] for value in entries(beat)]
        assert row == result.vectors[k]

    # lane bits 15:14 are ignored
    noisy = [beat | 0xC000C000C000C000 for beat in beats_in]
    assert configured(10).frame(noisy).beats == result.beats


def test_status():
    model = PcaModel()
    assert model.status_word() == 14
    try:
        model.frame(np.zeros((1 << 14, pca_model.BANDS), dtype=np.int64))
    except RuntimeError:
        pass
    else:
        raise AssertionError("frame accepted while disabled")

    model.configure(size=9, enable=1, clear=0)
    assert model.status()["size"] == 14 and model.status()["bad_size"] == 1
    model.configure(size=10, enable=1, clear=1)
    assert model.status()["bad_size"] == 0
    model.configure(size=15, enable=1, clear=1)
    assert model.status()["bad_size"] == 1, "a bad size in a clearing fetch is reported"
    model.configure(size=10, enable=1, clear=1)

    rng = np.random.default_rng(13)
    beats = model.beats(random_frame(rng, 1024))
    stream = [(0x1234, 0)] * 3 + [(beat, index == 0 or index == 40) for index, beat in enumerate(beats)]
    results = model.stream(stream)
    assert len(results) == 1
    status = model.status()
    assert status["lost"] == 1 and status["early"] == 1 and status["frames"] == 1
    expected = 10 | 1 << 4 | 1 << 8 | 1 << 25 | 1 << 26 | 21 << 32 | 7 << 40
    assert model.status_word() == expected, hex(model.status_word())

    model.core_reset()
    assert model.status_word() == 14 and model.means == [0] * pca_model.BANDS


# Held means

def band_frame(rng, level, band=5, pixels=1024):
    frame = random_frame(rng, pixels)
    frame[:, band] = level
    return frame


def test_held_means():
    # band 5 at 8,000 sets its mean, held frames at 9,000 deviate by 1,000 and keep it
    rng = np.random.default_rng(17)
    model = configured(10)
    model.frame(band_frame(rng, 8000))
    held = list(model.means)
    assert held[5] == 8000

    model.configure(size=10, enable=1, clear=0, hold_means=1)
    expected = 10 | 1 << 4 | 1 << 6 | 1 << 8 | timing.ANGLE_LATENCY << 32 | timing.ROTATE_LATENCY << 40
    assert model.status()["hold_means"] == 1
    assert model.status_word() == expected, hex(model.status_word())
    for frame in range(2):
        result = model.frame(band_frame(rng, 9000))
        assert result.means == held, f"held frame {frame} not centred on the held means"
        assert model.means == held, f"held frame {frame} loaded its means"
        assert result.covariance[5][5] == 1024 * 1000 ** 2

    # a frame keeps the value in force at its pix_tuser beat
    model.configure(size=10, enable=1, clear=0, hold_means=0)
    beats = model.beats(band_frame(rng, 9000))
    assert model.stream([(beat, index == 0) for index, beat in enumerate(beats[:100])]) == []
    model.configure(size=10, enable=1, clear=0, hold_means=1)
    results = model.stream([(beat, 0) for beat in beats[100:]])
    assert len(results) == 1 and results[0].means == held
    assert model.means[5] == 9000, "a fetch inside the frame changed its hold_means"
    assert model.status()["hold_means"] == 1

    loaded = list(model.means)
    beats = model.beats(band_frame(rng, 7000))
    model.stream([(beat, index == 0) for index, beat in enumerate(beats[:100])])
    model.configure(size=10, enable=1, clear=0, hold_means=0)
    results = model.stream([(beat, 0) for beat in beats[100:]])
    assert len(results) == 1 and results[0].means == loaded
    assert model.means == loaded, "a fetch inside a held frame changed its hold_means"
    assert model.status()["hold_means"] == 0


def test_held_means_clear():
    # the frame after the clear is still centred on the held means and loads its own
    rng = np.random.default_rng(19)
    model = configured(10)
    model.frame(band_frame(rng, 8000))
    held = list(model.means)
    model.configure(size=10, enable=1, clear=0, hold_means=1)
    model.frame(band_frame(rng, 9000))
    assert model.means == held

    model.configure(size=10, enable=1, clear=0)
    assert model.status()["hold_means"] == 0
    pixels = band_frame(rng, 9000)
    result = model.frame(pixels)
    assert result.means == held
    assert result.covariance[5][5] == 1024 * 1000 ** 2
    assert model.means == (pixels.sum(axis=0) >> 10).tolist()
    assert model.means[5] == 9000

    # a fetch with clear set or a bad size still takes hold_means
    model.configure(size=10, enable=1, clear=1, hold_means=1)
    assert model.status()["hold_means"] == 1
    model.configure(size=15, enable=1, clear=0, hold_means=0)
    assert model.status()["hold_means"] == 0 and model.status()["bad_size"] == 1


def test_held_means_reset():
    # a core reset clears the means and hold_means, so the next frame loads its means
    rng = np.random.default_rng(23)
    model = configured(10)
    model.frame(band_frame(rng, 8000))
    model.configure(size=10, enable=1, clear=0, hold_means=1)
    beats = model.beats(band_frame(rng, 9000))
    model.stream([(beat, index == 0) for index, beat in enumerate(beats[:100])])

    model.core_reset()
    assert model.status()["hold_means"] == 0 and model.status_word() == 14
    assert model.means == [0] * pca_model.BANDS

    model.configure(size=10, enable=1, clear=0)
    pixels = band_frame(rng, 9000)
    result = model.frame(pixels)
    assert result.means == [0] * pca_model.BANDS
    assert model.means == (pixels.sum(axis=0) >> 10).tolist()


TESTS = [value for name, value in list(globals().items()) if name.startswith("test_")]


def main():
    passed = failed = 0
    for test in TESTS:
        print(test.__name__)
        try:
            test()
        except Exception:
            failed += 1
            traceback.print_exc()
            print(f"FAIL {test.__name__}")
        else:
            passed += 1
            print(f"PASS {test.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
