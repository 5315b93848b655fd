#!/usr/bin/env python3
"""Self-tests of the coefficient generator and the reference model.

Runs under pytest or as a plain script.
"""

import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cfr_model as model  # noqa: E402
import coefficients  # noqa: E402
from make_cases import band_noise, case_fullscale, with_zero_block  # noqa: E402

BLOCK = model.BLOCK


def random_settings(rng, blocks):
    rows = []
    for _ in range(blocks):
        thresholds = rng.integers(8000, 40000, size=3)
        choice = rng.integers(6)
        if choice == 0:
            thresholds[rng.integers(3)] = 0
        elif choice == 1:
            thresholds[:] = 0x7FFFF
        rows.append(list(thresholds) + [int(rng.integers(0, 256))])
    return np.array(rows, np.int64)


def realistic_stream(seed, blocks):
    return band_noise(np.random.default_rng(seed), blocks * BLOCK, 5200)


# Coefficients

def test_csd_quantizer():
    rng = np.random.default_rng(7)
    for value in range(-5000, 5001):
        digits = coefficients.csd_digits(value)
        assert sum(d << i for i, d in enumerate(digits)) == value
        assert all(a == 0 or b == 0 for a, b in zip(digits, digits[1:]))

    # Brute force: no integer with three or fewer digits lies closer
    pool = np.arange(-9000, 9001)
    weights = np.array([coefficients.csd_weight(int(v)) for v in pool])
    allowed = pool[weights <= coefficients.CSD_DIGITS]
    targets = np.concatenate([rng.uniform(-8192, 8192, 3000),
                              np.arange(-300, 301) + 0.5])
    for target in targets:
        chosen = coefficients.quantize_csd(target)
        assert coefficients.csd_weight(chosen) <= coefficients.CSD_DIGITS
        assert abs(chosen - target) <= np.min(np.abs(allowed - target)) + 1e-9


def test_tables_follow_prototype():
    taps = coefficients.prototype()
    phase_sums = [taps[lane::8].sum() for lane in range(8)]
    assert abs(taps.sum() - 8) < 1e-9
    assert all(abs(value - 1) < 0.01 for value in phase_sums)
    assert np.allclose(taps, taps[::-1])

    quantized = coefficients.tables()
    for name, ideal in coefficients.ideal_tables().items():
        table = quantized[name]
        for value, target in zip(table.flat, ideal.flat):
            assert coefficients.csd_weight(int(value)) <= coefficients.CSD_DIGITS
            assert value == coefficients.quantize_csd(target)
        assert np.array_equal(table, getattr(model, name))

    # The generated package holds the same numbers
    path = os.path.join(coefficients.REPO, "rtl", "cfr_coef_pkg.sv")
    with open(path) as handle:
        text = handle.read()
    for name in quantized:
        body = text.split(f"localparam int {name} ")[1].split(";")[0]
        numbers = [int(v) for v in re.findall(r"-?\d+", body.split("=", 1)[1])]
        assert numbers == [int(v) for v in quantized[name].flat]


# Model

def test_forms_agree():
    rng = np.random.default_rng(11)
    for trial in range(4):
        blocks = 5
        stream = realistic_stream(100 + trial, blocks)

        # Full-scale bursts next to block edges
        for block in range(1, blocks):
            edge = block * BLOCK - int(rng.integers(1, 8))
            burst = rng.choice([-32768, 32767], size=(6, 4, 2))
            stream[edge:edge + 6] = burst
        settings = random_settings(rng, blocks)
        streamed = model.run_stream(stream, settings)
        blocked = model.run_blocks(stream, settings)
        assert np.array_equal(streamed, blocked), f"trial {trial}"
        assert np.any(streamed[12:] != stream[:-12])


def test_clip_counts():
    rng = np.random.default_rng(19)
    runs = []
    stream = realistic_stream(45, 4)
    for block in range(1, 4):
        edge = block * BLOCK - int(rng.integers(1, 8))
        stream[edge:edge + 6] = rng.choice([-32768, 32767], size=(6, 4, 2))
    runs.append((stream, random_settings(rng, 4)))

    # A 1 GHz tone on the edge of bands 1 and 2 leaves every odd composite sample
    # at a magnitude of 1 or less. With the phase off the zeros of the even ones
    # and no clipping, every even sample is a peak, which is the largest count.
    turn = np.exp(1j * (np.pi * np.arange(3 * BLOCK) + np.pi / 8)) * 20000
    stream = np.zeros((3 * BLOCK, 4, 2), np.int64)
    stream[:, 1, 0] = stream[:, 2, 0] = np.round(turn.real)
    stream[:, 1, 1] = np.round(turn.imag)
    stream[:, 2, 1] = -stream[:, 1, 1]
    runs.append((stream, np.array([[1000, 1000, 1000, 0]] * 3, np.int64)))

    largest = 0
    for stream, settings in runs:
        blocks = stream.shape[0] // BLOCK
        records = []
        model.run_stream(stream, settings, records)
        counts = model.clip_counts(records, blocks)
        peaks = []
        model.run_blocks(stream, settings, peaks=peaks)
        assert np.array_equal(counts, np.array(peaks))

        # Each sample but the stream's last is counted once, and never two neighbours
        for number, record in enumerate(records):
            peak = record["peak"].reshape(-1)
            assert counts[:, number].sum() == peak[:-1].sum()
            assert not np.any(peak[1:] & peak[:-1])
        largest = max(largest, int(counts.max()))
    print(f"  largest clip count of a pass: {largest}")
    assert largest == model.PEAKS_MAX


def test_zero_history():
    # A core reset leaves every pass in the state that a zero block gives
    rng = np.random.default_rng(13)
    stream = realistic_stream(41, 2)
    settings = random_settings(rng, 2)
    zero_settings = np.concatenate([[[0, 0, 0, 255]], settings])
    after_zeros = model.run_blocks(np.concatenate([np.zeros_like(stream[:BLOCK]), stream]),
                                   zero_settings)
    assert np.array_equal(after_zeros[BLOCK:], model.run_blocks(stream, settings))
    assert not np.any(after_zeros[:BLOCK])


def test_reset_settings_pass_through():
    # The reset values leave no sample above the threshold, so the output is the input
    # 12 positions late. The case reset_order relies on it for its first block.
    stream, _ = case_fullscale(np.random.default_rng(17))
    stream = np.concatenate([realistic_stream(43, 2), stream])
    settings = np.array([[0x7FFFF, 0x7FFFF, 0x7FFFF, 0x80]] * (stream.shape[0] // BLOCK), np.int64)
    output = model.run_stream(stream, settings)
    assert np.array_equal(output[12:], stream[:-12])
    assert not np.any(output[:12])


def test_tone_identity():
    taps = coefficients.prototype()
    ideal = coefficients.ideal_tables()
    rounded = coefficients.tables()
    cycles = 64
    sample = (23456, -17890)
    for band in range(4):
        stream = np.zeros((cycles, 4, 2), np.int64)
        stream[:, band] = sample
        unshifted = model.model_composite(stream).astype(float)
        sign = np.where(np.arange(cycles) % 2, -1.0, 1.0)[:, None]
        folded = (unshifted * sign).reshape(-1)
        reference = model.true_composite(stream, taps)

        # Coefficient rounding and the floor of y bound the difference
        bound = 1.0
        for tap in range(4):
            error_a = np.abs(rounded["INTERP_A"][band, tap] - ideal["INTERP_A"][band, tap])
            error_b = np.abs(rounded["INTERP_B"][band, tap] - ideal["INTERP_B"][band, tap])
            bound = bound + (error_a * abs(sample[0]) + error_b * abs(sample[1])) / 4096
        bound = np.tile(bound, cycles)
        steady = slice(4 * 8, None)
        difference = np.abs(folded - reference)
        assert np.all(difference[steady] <= bound[steady]), \
            f"band {band}: {difference[steady].max():.1f} against {bound[steady].min():.1f}"
        assert np.max(np.abs(reference[steady])) > 20000


def measure_extremes():
    extremes = model.Extremes()
    rng = np.random.default_rng(5)
    stream = realistic_stream(21, 4)
    model.run_stream(stream, random_settings(rng, 4), extremes=extremes)
    stream, settings = case_fullscale(np.random.default_rng(3))
    model.run_stream(stream, settings, extremes=extremes)
    stream = rng.choice([-32768, 32767], size=(4 * BLOCK, 4, 2))
    model.run_stream(stream, np.array([[0, 0, 0, 255]] * 4), extremes=extremes)
    return extremes


WIDTHS = {
    "interpolator sum": 29,
    "band lane y": 19,
    "composite before clamp": 20,
    "clip error": 12,
    "decimator sum": 26,
    "band error": 16,
    "corrected before clamp": 17,
}


def test_widths():
    extremes = measure_extremes()
    bounds = model.worst_case_bounds()
    for name, value in sorted(extremes.values.items()):
        print(f"  largest |{name}|: {value} seen, {bounds.get(name, '-')} possible")
    for name, bits in WIDTHS.items():
        assert extremes.values[name] < 2 ** (bits - 1), name
        if name in bounds:
            assert extremes.values[name] <= bounds[name] < 2 ** (bits - 1), name
    assert extremes.values["magnitude"] <= model.MAGNITUDE_MAX


def test_fullscale_does_not_wrap():
    stream, settings = case_fullscale(np.random.default_rng(3))
    records = []
    model.run_stream(stream, settings, records)
    composite = records[0]["composite"]
    unclamped = model.model_composite(stream)
    largest = int(np.max(np.abs(unclamped)))
    print(f"  largest full-scale composite: {largest}")
    assert 180000 <= largest < 2 ** 19
    assert np.array_equal(composite, unclamped)

    # The peaks keep the sign of the floating-point composite
    reference = model.true_composite(stream, coefficients.prototype())
    sign = np.where(np.arange(composite.shape[0]) % 2, -1, 1)[:, None]
    folded = (composite * sign).reshape(-1)
    strong = np.abs(reference) > 150000
    assert np.count_nonzero(strong) > 100
    assert np.all(np.sign(folded[strong]) == np.sign(reference[strong]))


def test_peak_to_average_falls():
    stream = with_zero_block(realistic_stream(31, 8))
    settings = np.array([[20000, 18500, 17500, 0xa0]] * 9, np.int64)
    before = model.model_composite(stream[:-BLOCK])
    output = model.run_stream(stream, settings)
    after = model.model_composite(output[:-BLOCK])
    papr_before = model.peak_to_average_db(before)
    papr_after = model.peak_to_average_db(after)
    print(f"  composite PAPR {papr_before:.2f} dB before, {papr_after:.2f} dB after three passes")
    assert papr_before - papr_after > 2.0


def main():
    failures = 0
    tests = [(name, value) for name, value in globals().items()
             if name.startswith("test_") and callable(value)]
    for name, test in tests:
        try:
            test()
            print(f"PASS {name}")
        except Exception as error:  # noqa: BLE001
            failures += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
    print(f"{len(tests) - failures} of {len(tests)} passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
