# ----------------------------------------------------------------------
# nabeul_model.py
# Record, window and report reference model
# ----------------------------------------------------------------------

from dataclasses import dataclass

from .fft import BIN_COUNT, RECORD_LENGTH, fft_bins
from .fit import fit_window
from .packets import MINIMUM_RECORDS, window_report_packet

TRIBUTARIES = ("xi", "xq", "yi", "yq")
SLOT_PAIRS = ((0, 1), (2, 3), (0, 2))
POWER_SLOT = (0, 0, 1, 1)
SLOT_COUNT = 3
MAXIMUM_SHIFT = 15

DC_SUM_BITS = 26
POWER_SUM_BITS = 39
PRODUCT_BITS = 29
WORD_MIN = -(1 << 31)
WORD_MAX = (1 << 31) - 1


# ----------------------------------------------------------------------
# Tap words
# ----------------------------------------------------------------------

def tap_words(samples):
    """The eight 64-bit tap words of a record, sample 0 in bits [7:0]."""
    if len(samples) != RECORD_LENGTH:
        raise ValueError("a record holds 64 samples")
    words = []
    for w in range(8):
        word = 0
        for i in range(8):
            word |= (samples[8 * w + i] & 0xFF) << (8 * i)
        words.append(word)
    return words


def tap_samples(words):
    """The 64 signed samples carried by eight tap words."""
    samples = []
    for word in words:
        for i in range(8):
            byte = (word >> (8 * i)) & 0xFF
            samples.append(byte - 256 if byte & 0x80 else byte)
    return samples


# ----------------------------------------------------------------------
# Bin outputs
# ----------------------------------------------------------------------

def bin_data_words(bins, lanes=4):
    """(bin_index, bin_data) per bin_valid cycle of a record's bins X[1..32]."""
    def lane(value):
        return value & 0x3FFF

    beats = []
    if lanes == 4:
        for j in range(BIN_COUNT // 2):
            (re_odd, im_odd), (re_even, im_even) = bins[2 * j], bins[2 * j + 1]
            data = (lane(re_odd) | lane(im_odd) << 14
                    | lane(re_even) << 28 | lane(im_even) << 42)
            beats.append((2 * j, data))
    elif lanes == 2:
        for k in range(1, BIN_COUNT + 1):
            re, im = bins[k - 1]
            beats.append((k - 1, lane(re) | lane(im) << 14))
    else:
        raise ValueError("FFT lanes are 2 or 4")
    return beats


# ----------------------------------------------------------------------
# Moments
# ----------------------------------------------------------------------

def moments(samples):
    """Per-record (s1, s2, ac) with ac = 64 s2 - s1^2."""
    s1 = sum(samples)
    s2 = sum(x * x for x in samples)
    return s1, s2, RECORD_LENGTH * s2 - s1 * s1


def window_moments(records, tributary):
    """Window (dc_sum, power_sum) of one tributary (0..3) over its records."""
    dc_sum = 0
    power_sum = 0
    for index, record in enumerate(records):
        s1, _, ac = moments(record[tributary])
        dc_sum += s1
        if index % SLOT_COUNT == POWER_SLOT[tributary]:
            power_sum += ac
    assert -(1 << (DC_SUM_BITS - 1)) <= dc_sum < (1 << (DC_SUM_BITS - 1))
    assert 0 <= power_sum < (1 << POWER_SUM_BITS)
    return dc_sum, power_sum


# ----------------------------------------------------------------------
# Cross power and banks
# ----------------------------------------------------------------------

def cross_product(bin_a, bin_b):
    """Exact S = Xa conj(Xb) of two bins as (re, im)."""
    ar, ai = bin_a
    br, bi = bin_b
    return ar * br + ai * bi, ai * br - ar * bi


def round_shift(value, shift):
    """Product shift with rounding half up; shift 0 passes the value."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat32(value):
    """Saturate to 32-bit signed; returns (value, saturated)."""
    if value > WORD_MAX:
        return WORD_MAX, True
    if value < WORD_MIN:
        return WORD_MIN, True
    return value, False


def bank_location(slot, k):
    """(parity, address) of bin k of a slot: odd bins in parity bank 1."""
    j = (k - 1) // 2
    parity = 1 if k % 2 == 1 else 0
    return parity, slot * 16 + j


def bank_word(re, im):
    """64-bit bank word {im[31:0], re[31:0]}."""
    return ((im & 0xFFFFFFFF) << 32) | (re & 0xFFFFFFFF)


def bank_entry(word):
    """Split a 64-bit bank word into signed (re, im)."""
    def signed(value):
        return value - (1 << 32) if value & 0x80000000 else value
    return signed(word & 0xFFFFFFFF), signed(word >> 32)


@dataclass
class WindowSums:
    """Accumulated state of one window as the fit engine takes it."""
    dc_sums: list
    power_sums: list
    bank: list
    overflow: bool
    records: int

    def bank_memory(self):
        """Bank contents as {(parity, address): 64-bit word}."""
        memory = {}
        for slot in range(SLOT_COUNT):
            for k in range(1, BIN_COUNT + 1):
                memory[bank_location(slot, k)] = bank_word(*self.bank[slot][k - 1])
        return memory


def accumulate_bins(bank, slot, bins_a, bins_b, product_shift, first):
    """One record's read-modify-write of a slot; returns True on saturation."""
    saturated = False
    for k in range(BIN_COUNT):
        re, im = cross_product(bins_a[k], bins_b[k])
        assert -(1 << (PRODUCT_BITS - 1)) <= re < (1 << (PRODUCT_BITS - 1))
        assert -(1 << (PRODUCT_BITS - 1)) <= im < (1 << (PRODUCT_BITS - 1))
        re = round_shift(re, product_shift)
        im = round_shift(im, product_shift)
        if not first:
            re += bank[slot][k][0]
            im += bank[slot][k][1]
        re, re_saturated = sat32(re)
        im, im_saturated = sat32(im)
        saturated |= re_saturated or im_saturated
        bank[slot][k] = (re, im)
    return saturated


def _check_record(record):
    if len(record) != 4:
        raise ValueError("a record holds four tributaries (XI, XQ, YI, YQ)")


def empty_bank():
    """Bank set contents [slot][k - 1] = (re, im), all zero."""
    return [[(0, 0)] * BIN_COUNT for _ in range(SLOT_COUNT)]


def accumulate_window(records, product_shift, previous=None):
    """Moments and bank words of a window of records (XI, XQ, YI, YQ).

    previous is the set's contents left by an earlier window; the first record
    of each slot overwrites it without reading."""
    if len(records) < MINIMUM_RECORDS:
        raise ValueError("a window holds at least three records")
    if not 0 <= product_shift <= MAXIMUM_SHIFT:
        raise ValueError("product shift is 0 to 15")

    bank = [list(words) for words in (previous or empty_bank())]
    overflow = False
    for index, record in enumerate(records):
        _check_record(record)
        slot = index % SLOT_COUNT
        a, b = SLOT_PAIRS[slot]
        overflow |= accumulate_bins(bank, slot, fft_bins(record[a]), fft_bins(record[b]),
                                    product_shift, index < SLOT_COUNT)

    sums = [window_moments(records, t) for t in range(4)]
    return WindowSums([s[0] for s in sums], [s[1] for s in sums], bank, overflow,
                      len(records))


# ----------------------------------------------------------------------
# Window reports
# ----------------------------------------------------------------------

def effective_records(records_field):
    """Records per window taken from the 12-bit field (below 3 acts as 3)."""
    return max(MINIMUM_RECORDS, records_field & 0xFFF)


def window_fit(records, records_per_window, product_shift, threshold_shift, calibration,
               previous=None):
    """FitResult of one complete window; previous is the set's earlier contents."""
    count = effective_records(records_per_window)
    if len(records) != count:
        raise ValueError(f"window holds {len(records)} records, expected {count}")
    sums = accumulate_window(records, product_shift, previous)
    return fit_window(sums.dc_sums, sums.power_sums, sums.bank, count, product_shift,
                      threshold_shift, calibration, sums.overflow)


def window_report(records, records_per_window, product_shift, threshold_shift,
                  calibration, sequence, previous=None):
    """WINDOW_REPORT packet words (header and 12 payload words) of one window."""
    result = window_fit(records, records_per_window, product_shift, threshold_shift,
                        calibration, previous)
    return window_report_packet(sequence, result.payload())


def split_windows(records, records_per_window):
    """Complete windows of a record stream as (set, records); a partial tail is dropped."""
    count = effective_records(records_per_window)
    windows = []
    for start in range(0, len(records) - count + 1, count):
        windows.append((len(windows) % 2, records[start:start + count]))
    return windows


def stream_reports(records, records_per_window, product_shift, threshold_shift,
                   calibration, first_sequence=1):
    """Report packets of every complete window in a stream of accepted records."""
    sets = [empty_bank(), empty_bank()]
    packets = []
    for number, (bank_set, window) in enumerate(split_windows(records, records_per_window)):
        count = effective_records(records_per_window)
        sums = accumulate_window(window, product_shift, sets[bank_set])
        sets[bank_set] = sums.bank
        result = fit_window(sums.dc_sums, sums.power_sums, sums.bank, count, product_shift,
                            threshold_shift, calibration, sums.overflow)
        packets.append(window_report_packet((first_sequence + number) & 0xFFFF,
                                            result.payload()))
    return packets


# ----------------------------------------------------------------------
# Report decoding
# ----------------------------------------------------------------------

def _signed32(word):
    return word - (1 << 32) if word & 0x80000000 else word


def decode_report(payload):
    """Report payload as values in samples and plain units, with flags."""
    status = payload[11]
    return {
        "dc": [_signed32(w) / 256.0 for w in payload[0:4]],
        "alpha": [w / 16384.0 for w in payload[4:6]],
        "sin_theta": [_signed32(w) / 32768.0 for w in payload[6:8]],
        "skew": [_signed32(w) / 256.0 for w in payload[8:11]],
        "imbalance_valid": [bool(status & 1), bool(status & 2)],
        "skew_valid": [bool(status & (1 << b)) for b in (2, 3, 4)],
        "overflow": bool(status & (1 << 5)),
        "abort": bool(status & (1 << 6)),
        "calibration": bool(status & (1 << 7)),
        "product_shift": (status >> 8) & 0xF,
        "threshold_shift": (status >> 12) & 0xF,
        "records": (status >> 16) & 0xFFF,
    }
