# ----------------------------------------------------------------------
# test_model.py
# Self-tests of the reference model
# ----------------------------------------------------------------------

import math
import os
import sys

import numpy as np

if __package__ in (None, ""):
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import (ABORT_STATUS, ADDRESS_CONTROL, ADDRESS_ID, ADDRESS_STATUS, ADDRESS_WINDOW,
                   ADDRESS_WINDOWS, EVERY_FOURTH_BIN, ID_VALUE, TYPE_READ_DATA,
                   TYPE_WINDOW_REPORT, WINDOW_RESET, Registers, aborted_report, accumulate_bins,
                   accumulate_window, bank_entry, bank_location, bank_word, bin_data_words,
                   calibration_records, cordic_vector, cross_product, decode_packets,
                   decode_report, exact_bins, fft_bins, fit_skew, fit_window, float_estimates,
                   header, imbalance_records, moments, read_packet, round_away, round_shift,
                   sat32, split_factor, split_windows, stream_reports, tap_samples, tap_words,
                   trunc_div, twiddle, window_fit, window_moments, window_report, write_packet)

FFT_TOLERANCE = 4
ALPHA_TOLERANCE = 0.003
SIN_TOLERANCE = 0.003
DC_TOLERANCE = 0.06
SKEW_TOLERANCE = 0.02
SHIFT_AGREEMENT = 0.001


def _reference(samples):
    return np.fft.rfft(np.array(samples, dtype=float))[1:33]


def _fft_error(samples):
    bins = fft_bins(samples)
    for re, im in bins:
        assert -8192 <= re <= 8191 and -8192 <= im <= 8191
    reference = _reference(samples)
    return max(max(abs(re - ref.real), abs(im - ref.imag))
               for (re, im), ref in zip(bins, reference))


def _extreme_records():
    records = [[-128] * 64, [127] * 64, [127, -128] * 32, [-128, 127] * 32,
               [127] * 32 + [-128] * 32, [-128, -128, 127, 127] * 16]
    for position in (0, 1, 31, 63):
        impulse = [0] * 64
        impulse[position] = -128
        records.append(impulse)
    n = np.arange(64)
    for k in range(1, 33):
        records.append([int(v) for v in np.clip(np.rint(127.5 * np.cos(2 * np.pi * k * n / 64) - 0.5), -128, 127)])
        records.append([int(v) for v in np.clip(np.rint(127.5 * np.sin(2 * np.pi * k * n / 64 + 0.3) - 0.5), -128, 127)])
    return records


# ----------------------------------------------------------------------
# FFT
# ----------------------------------------------------------------------

def test_rounding_helpers():
    assert round_away(2.5) == 3 and round_away(-2.5) == -3 and round_away(-2.4) == -2
    assert twiddle(0.0) == (16384, 0)
    assert twiddle(math.pi / 2) == (0, 16384)
    assert split_factor(32) == (0, 16384)
    assert split_factor(16) == (-16384, 0)


def test_fft_structure_is_exact_with_float_twiddles():
    rng = np.random.default_rng(11)
    for _ in range(20):
        samples = [int(v) for v in rng.integers(-128, 128, 64)]
        exact = np.array([complex(*v) for v in exact_bins(samples)])
        assert np.max(np.abs(exact - _reference(samples))) < 1e-9


def test_fft_random_records_near_numpy():
    rng = np.random.default_rng(12)
    worst = max(_fft_error([int(v) for v in rng.integers(-128, 128, 64)]) for _ in range(200))
    assert worst <= FFT_TOLERANCE, worst


def test_fft_extreme_records_near_numpy():
    worst = max(_fft_error(samples) for samples in _extreme_records())
    assert worst <= FFT_TOLERANCE, worst


def test_fft_exact_cases():
    assert fft_bins([-128] * 64) == [(0, 0)] * 32
    assert fft_bins([127, -128] * 32)[31] == (8160, 0)
    rng = np.random.default_rng(13)
    for _ in range(20):
        samples = [int(v) for v in rng.integers(-128, 128, 64)]
        assert fft_bins(samples)[31] == (sum(samples[0::2]) - sum(samples[1::2]), 0)


def test_bin_data_layout():
    bins = [(k, -k) for k in range(1, 33)]
    beats = bin_data_words(bins)
    assert len(beats) == 16 and beats[1][0] == 2
    index, data = beats[1]
    assert data & 0x3FFF == 3 and (data >> 14) & 0x3FFF == 0x4000 - 3
    assert (data >> 28) & 0x3FFF == 4 and data >> 42 == 0x4000 - 4
    assert bin_data_words(bins, 2)[31] == (31, 32 | (0x4000 - 32) << 14)


def test_fft_rejects_wide_samples():
    for bad in ([128] + [0] * 63, [0] * 63):
        try:
            fft_bins(bad)
        except ValueError:
            continue
        raise AssertionError("an invalid record was accepted")


# ----------------------------------------------------------------------
# Moments, cross power and banks
# ----------------------------------------------------------------------

def test_moments_extremes():
    assert moments([-128] * 64) == (-8192, 1 << 20, 0)
    s1, s2, ac = moments([127, -128] * 32)
    assert (s1, s2, ac) == (-32, 32 * (127 * 127 + 128 * 128), 64 * s2 - 1024)
    assert ac < 1 << 27


def test_window_moments_follow_power_slots():
    records, _ = imbalance_records(7, seed=3)
    for tributary, power_slot in enumerate((0, 0, 1, 1)):
        dc_sum, power_sum = window_moments(records, tributary)
        assert dc_sum == sum(moments(r[tributary])[0] for r in records)
        assert power_sum == sum(moments(r[tributary])[2]
                                for i, r in enumerate(records) if i % 3 == power_slot)


def test_round_shift_is_half_up():
    assert [round_shift(v, 1) for v in (5, -5, 4, -3)] == [3, -2, 2, -1]
    assert [round_shift(v, 2) for v in (6, -6, 5, -7)] == [2, -1, 1, -2]
    assert round_shift(-12345, 0) == -12345


def test_sat32():
    assert sat32((1 << 31) - 1) == ((1 << 31) - 1, False)
    assert sat32(1 << 31) == ((1 << 31) - 1, True)
    assert sat32(-(1 << 31) - 1) == (-(1 << 31), True)


def test_bank_layout_and_words():
    assert bank_location(0, 1) == (1, 0)
    assert bank_location(0, 2) == (0, 0)
    assert bank_location(1, 32) == (0, 31)
    assert bank_location(2, 31) == (1, 47)
    for re, im in ((-1, 5), (-(1 << 31), (1 << 31) - 1), (0, -2)):
        assert bank_entry(bank_word(re, im)) == (re, im)
    assert bank_word(-1, 0) == 0x00000000FFFFFFFF


def test_first_record_of_slot_writes_without_reading():
    bins = [(k, -k) for k in range(1, 33)]
    bank = [[(12345, -999)] * 32 for _ in range(3)]
    accumulate_bins(bank, 1, bins, bins, 0, True)
    assert bank[1] == [(2 * k * k, 0) for k in range(1, 33)]
    accumulate_bins(bank, 1, bins, bins, 0, False)
    assert bank[1] == [(4 * k * k, 0) for k in range(1, 33)]
    assert bank[0][0] == (12345, -999)


def test_bank_accumulates_each_slot_pair():
    records, _ = imbalance_records(9, seed=4)
    shift = 3
    sums = accumulate_window(records, shift)
    for slot, (a, b) in enumerate(((0, 1), (2, 3), (0, 2))):
        expected = [[0, 0] for _ in range(32)]
        for record in records[slot::3]:
            for k, (bin_a, bin_b) in enumerate(zip(fft_bins(record[a]), fft_bins(record[b]))):
                re, im = cross_product(bin_a, bin_b)
                expected[k][0] += round_shift(re, shift)
                expected[k][1] += round_shift(im, shift)
        assert sums.bank[slot] == [tuple(v) for v in expected]
    stale = [[(123456 * (k + 1), -99 * slot) for k in range(32)] for slot in range(3)]
    assert accumulate_window(records, shift, stale).bank == sums.bank
    memory = sums.bank_memory()
    assert len(memory) == 96 and max(address for _, address in memory) == 47


def test_overflow_is_sticky_and_saturates():
    record = tuple([127, -128] * 32 for _ in range(4))
    result = window_fit([record] * 99, 99, 0, 3, False)
    assert result.overflow and result.status() & (1 << 5)
    sums = accumulate_window([record] * 99, 0)
    assert sums.bank[0][31] == ((1 << 31) - 1, 0)
    assert not window_fit([record] * 96, 96, 0, 3, False).overflow
    assert not window_fit([record] * 99, 99, 4, 3, False).overflow


# ----------------------------------------------------------------------
# Fit arithmetic
# ----------------------------------------------------------------------

def test_cordic_phase_and_magnitude():
    gain = math.prod(math.sqrt(1 + 2.0 ** (-2 * i)) for i in range(16))
    rng = np.random.default_rng(14)
    for _ in range(2000):
        angle = rng.uniform(0, 2 * math.pi)
        radius = 2.0 ** rng.uniform(16, 31)
        re, im = int(radius * math.cos(angle)), int(radius * math.sin(angle))
        magnitude, phase = cordic_vector(re, im)
        expected = math.atan2(im, re) / (2 * math.pi) * 65536
        assert abs((phase - expected + 32768) % 65536 - 32768) <= 4
        assert abs(magnitude / (gain * math.hypot(re, im)) - 1) < 1e-4
    assert cordic_vector(-(1 << 31), 0)[1] == -32768


def test_trunc_div():
    assert trunc_div(-7, 2) == -3 and trunc_div(7, -2) == -3 and trunc_div(7, 2) == 3


def test_dc_saturates_at_full_scale():
    low = tuple([-128] * 64 for _ in range(4))
    high = tuple([127] * 64 for _ in range(4))
    assert window_fit([low] * 5, 5, 0, 3, False).dc == [-32768] * 4
    assert window_fit([high] * 5, 5, 0, 3, False).dc == [127 * 256] * 4


def test_zero_power_marks_pair_invalid():
    records, _ = imbalance_records(6, seed=5)
    records = [(r[0], [7] * 64, r[2], r[3]) for r in records]
    result = window_fit(records, 6, 0, 3, False)
    assert result.imbalance_valid == [False, True]
    assert result.alpha[0] == 0 and result.sin_theta[0] == 0
    assert result.status() & 3 == 2


def test_imbalance_recovers_truth():
    for seed, count in ((1, 30), (2, 45), (3, 99)):
        records, truth = imbalance_records(count, seed=seed, noise=0.5 * (seed % 2))
        report = decode_report(window_report(records, count, 0, 3, False, seed)[1:])
        floating = float_estimates(records)
        assert report["imbalance_valid"] == [True, True]
        for pair in range(2):
            assert abs(report["alpha"][pair] - truth["alpha"][pair]) < ALPHA_TOLERANCE
            assert abs(report["sin_theta"][pair] - truth["sin_theta"][pair]) < SIN_TOLERANCE
            assert abs(report["alpha"][pair] - floating["alpha"][pair]) < 2.0 ** -13
            assert abs(report["sin_theta"][pair] - floating["sin_theta"][pair]) < 1e-3
        for tributary in range(4):
            assert abs(report["dc"][tributary] - truth["dc"][tributary]) < DC_TOLERANCE
        assert report["skew_valid"] == [False] * 3 and report["skew"] == [0.0] * 3


def test_product_shift_keeps_sin_theta():
    sine = math.sin(math.radians(3.0))
    records, truth = imbalance_records(45, sin_theta=(sine, -sine), seed=6)
    estimates = {}
    for shift in (0, 2, 4):
        report = decode_report(window_report(records, 45, shift, 3, False, 1)[1:])
        estimates[shift] = report["sin_theta"]
        assert report["product_shift"] == shift
        for pair in range(2):
            assert abs(report["sin_theta"][pair] - truth["sin_theta"][pair]) < SIN_TOLERANCE
    for shift in (2, 4):
        for pair in range(2):
            assert abs(estimates[shift][pair] - estimates[0][pair]) < SHIFT_AGREEMENT


def _skew_report(records, count, shift=0, threshold=3):
    return window_fit(records, count, shift, threshold, True)


def test_skew_flat_calibration_signal():
    for delays, noise in (((0.0, 0.25, 0.5, 1.0), 0.0), ((0.2, -0.05, 0.7, 0.45), 0.5),
                          ((0.0, 3.7, -1.0, -5.2), 0.5)):
        records, truth = calibration_records(30, delays=delays, noise=noise, seed=7)
        for shift in (0, 4):
            result = _skew_report(records, 30, shift)
            assert result.skew_valid == [True] * 3
            for slot in range(3):
                assert abs(result.skew[slot] / 256 - truth["skew"][slot]) < SKEW_TOLERANCE
            assert all(line.included == list(range(1, 32)) for line in result.skew_fits)


def test_skew_tones_on_every_fourth_bin():
    for delays in ((0.0, 0.25, 0.5, 1.0), (0.0, -2.5, 0.3, 3.1)):
        records, truth = calibration_records(30, delays=delays, bins=EVERY_FOURTH_BIN,
                                             noise=0.5, seed=8)
        result = _skew_report(records, 30)
        for slot in range(3):
            assert result.skew_valid[slot]
            assert abs(result.skew[slot] / 256 - truth["skew"][slot]) < SKEW_TOLERANCE
            assert result.skew_fits[slot].included == list(EVERY_FOURTH_BIN)


def test_bin_32_gets_no_weight():
    records, truth = calibration_records(30, delays=(0.0, 0.25, 0.25, 0.75), nyquist=6.0,
                                         noise=0.5, seed=9)
    result = _skew_report(records, 30)
    for slot in range(3):
        line = result.skew_fits[slot]
        assert 32 not in line.included and 32 not in line.weights
        assert line.magnitudes[31] > max(line.magnitudes[:31])
        assert abs(result.skew[slot] / 256 - truth["skew"][slot]) < SKEW_TOLERANCE

    words = accumulate_window(records, 0).bank[0]
    changed = words[:31] + [(-(1 << 31), 1 << 30)]
    assert fit_skew(changed, 3).value == fit_skew(words, 3).value


def test_skew_needs_two_bins():
    words = [(0, 0)] * 32
    words[4] = (1 << 20, 1 << 18)
    line = fit_skew(words, 3)
    assert line.included == [5] and not line.valid and line.value == 0


def test_calibration_flag_and_status_fields():
    records, _ = calibration_records(7, seed=10)
    sums = accumulate_window(records, 5)
    result = fit_window(sums.dc_sums, sums.power_sums, sums.bank, 4095, 5, 9, True, False)
    status = result.status()
    assert status & 0xFF == 0b10011111
    assert (status >> 8) & 0xF == 5 and (status >> 12) & 0xF == 9
    assert (status >> 16) & 0xFFF == 4095 and status >> 28 == 0
    assert result.payload()[11] == status


# ----------------------------------------------------------------------
# Windows, packets and registers
# ----------------------------------------------------------------------

def test_split_windows_and_tags():
    records, _ = imbalance_records(11, seed=15)
    windows = split_windows(records, 3)
    assert [w[0] for w in windows] == [0, 1, 0]
    assert windows[2][1] == records[6:9]
    assert len(split_windows(records, 1)) == 3
    packets = stream_reports(records, 3, 0, 3, False)
    assert [p[0] & 0xFFFF for p in packets] == [1, 2, 3]
    assert packets[1] == window_report(records[3:6], 3, 0, 3, False, 2)
    assert packets[2] == window_report(records[6:9], 3, 0, 3, False, 3)
    assert all(p[0] >> 16 == (TYPE_WINDOW_REPORT << 8) | 12 for p in packets)


def test_tap_words():
    samples = list(range(-32, 32))
    words = tap_words(samples)
    assert len(words) == 8 and words[0] & 0xFF == 0xE0 and (words[0] >> 56) == 0xE7
    assert tap_samples(words) == samples


def test_packet_encoders():
    assert header(0x80, 12, 0x1234) == 0x800C1234
    assert write_packet(2, [5]) == [0x01010002, 5]
    assert read_packet(3, 2) == [0x02010003, 2]
    packets = decode_packets(write_packet(1, [1, 2]) + read_packet(0, 5))
    assert [(p.type, p.tag, p.payload) for p in packets] == [(1, 1, [1, 2]), (2, 0, [5])]
    report = _report_words()
    cut = aborted_report(report, 5)
    assert cut[:5] == report[:5] and cut[5:12] == [0] * 7 and cut[12] == ABORT_STATUS
    assert aborted_report(report, 13) == report


def _report_words():
    records, _ = imbalance_records(3, seed=16)
    return window_report(records, 3, 0, 3, False, 7)


def test_registers():
    registers = Registers()
    assert registers.read(ADDRESS_ID) == ID_VALUE
    assert registers.read(ADDRESS_WINDOW) == WINDOW_RESET == 0x03000003
    assert registers.records() == 3 and registers.threshold_shift() == 3

    answers = registers.take(write_packet(ADDRESS_CONTROL, [0xFFFFFFFF, 0x0A0B0001, 0x55])
                             + read_packet(ADDRESS_ID, 6) + read_packet(ADDRESS_ID, 0)
                             + [0x7F000000])
    assert registers.read(ADDRESS_CONTROL) == 0x1F
    assert registers.records() == 3 and registers.product_shift() == 11
    assert registers.threshold_shift() == 10
    assert answers[0] == [(TYPE_READ_DATA << 24) | (6 << 16), ID_VALUE, 0x1F, 0x0A0B0001,
                          0, 0, 0]
    assert answers[1] == [(TYPE_READ_DATA << 24) | (1 << 16), ID_VALUE]
    assert registers.read(ADDRESS_STATUS) >> 16 & 0xFF == 1

    registers.take([0x7F000000] * 300)
    registers.windows_reported = 0x1234
    assert registers.read(ADDRESS_STATUS) >> 16 & 0xFF == 0xFF
    assert registers.read(ADDRESS_WINDOWS) == 0x1234
    assert registers.read(0x99) == 0


def _run_all():
    failures = 0
    tests = [(name, value) for name, value in sorted(globals().items())
             if name.startswith("test_") and callable(value)]
    for name, test in tests:
        try:
            test()
            print(f"PASS {name}")
        except Exception as error:
            failures += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}")
    print(f"{len(tests) - failures} of {len(tests)} tests passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(_run_all())
