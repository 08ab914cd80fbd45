# ----------------------------------------------------------------------
# fit.py
# Fit engine arithmetic: DC, imbalance, skew
# ----------------------------------------------------------------------

import math
from dataclasses import dataclass, field

ANGLE_BITS = 16
CORDIC_STEPS = 16
CORDIC_ANGLES = tuple(
    int(math.floor(math.atan(2.0 ** -i) / (2.0 * math.pi) * 65536 + 0.5))
    for i in range(CORDIC_STEPS))
CORDIC_WIDTH = 34
LINE_LAST_BIN = 31
WEIGHT_BITS = 16

STATUS_X_VALID = 1 << 0
STATUS_Y_VALID = 1 << 1
STATUS_SKEW_XQ_XI_VALID = 1 << 2
STATUS_SKEW_YQ_YI_VALID = 1 << 3
STATUS_SKEW_YI_XI_VALID = 1 << 4
STATUS_OVERFLOW = 1 << 5
STATUS_ABORT = 1 << 6
STATUS_CALIBRATION = 1 << 7


# ----------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------

def sat16(value):
    """Saturate to the signed 16-bit range."""
    return max(-32768, min(32767, value))


def trunc_div(numerator, denominator):
    """Integer quotient truncated toward zero."""
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator >= 0) == (denominator >= 0) else -quotient


def to_signed16(value):
    """Read a value modulo 2^16 as signed 16 bit."""
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def _fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


# ----------------------------------------------------------------------
# CORDIC vectoring
# ----------------------------------------------------------------------

def cordic_vector(re, im):
    """Magnitude (gain 1.647) and phase (2^-16 turn, signed) of (re, im)."""
    x, y, z = re, im, 0
    if x < 0:
        x, y, z = -x, -y, 32768

    for i in range(CORDIC_STEPS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ANGLES[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ANGLES[i]
        assert _fits(x, CORDIC_WIDTH) and _fits(y, CORDIC_WIDTH)

    return x, to_signed16(z)


# ----------------------------------------------------------------------
# Skew line
# ----------------------------------------------------------------------

@dataclass
class SkewFit:
    """Outcome of one slot's phase line, with its intermediate values."""
    valid: bool
    value: int
    magnitudes: list = field(default_factory=list)
    phases: list = field(default_factory=list)
    included: list = field(default_factory=list)
    weights: dict = field(default_factory=dict)
    unwrapped: dict = field(default_factory=dict)
    numerator: int = 0
    denominator: int = 0


def fit_skew(words, threshold_shift):
    """Skew in Q8.8 samples from one slot's 32 bank words (re, im)."""
    magnitudes = []
    phases = []
    for re, im in words:
        magnitude, phase = cordic_vector(re, im)
        magnitudes.append(magnitude)
        phases.append(phase)

    # bin 32 never enters the line
    peak = max(magnitudes[:LINE_LAST_BIN])
    floor_level = peak >> threshold_shift
    included = [k for k in range(1, LINE_LAST_BIN + 1)
                if magnitudes[k - 1] >= floor_level and magnitudes[k - 1] > 0]
    scale = max(0, peak.bit_length() - WEIGHT_BITS)
    weights = {k: magnitudes[k - 1] >> scale for k in included}

    unwrapped = {}
    previous = None
    for k in included:
        phase = phases[k - 1]
        if previous is None:
            unwrapped[k] = phase
        else:
            unwrapped[k] = unwrapped[previous] + to_signed16(phase - phases[previous - 1])
        previous = k

    sum_w = sum(weights[k] for k in included)
    sum_k = sum(weights[k] * k for k in included)
    sum_kk = sum(weights[k] * k * k for k in included)
    sum_u = sum(weights[k] * unwrapped[k] for k in included)
    sum_ku = sum(weights[k] * k * unwrapped[k] for k in included)
    numerator = sum_w * sum_ku - sum_k * sum_u
    denominator = sum_w * sum_kk - sum_k * sum_k

    result = SkewFit(False, 0, magnitudes, phases, included, weights, unwrapped,
                     numerator, denominator)
    if len(included) >= 2 and denominator != 0:
        result.valid = True
        result.value = sat16(trunc_div(numerator, 4 * denominator))
    return result


# ----------------------------------------------------------------------
# DC and Gram-Schmidt imbalance
# ----------------------------------------------------------------------

def fit_dc(dc_sum, records):
    """DC in Q7.8 sample LSBs from a window's sum of s1."""
    return sat16(trunc_div(dc_sum * 4, records))


def fit_alpha(power_i, power_q):
    """Amplitude ratio sqrt(PQ/PI) in Q2.14, 0 when PI is 0."""
    if power_i == 0:
        return 0
    ratio = (power_q << 28) // power_i
    return min(math.isqrt(ratio), 65535)


def correlation(words, product_shift):
    """rho from a slot's bank words, scaled back by the product shift."""
    rho = 2 * sum(re for re, _ in words[:LINE_LAST_BIN]) + words[LINE_LAST_BIN][0]
    return rho << product_shift


def fit_sin_theta(power_i, power_q, words, product_shift):
    """Quadrature error sin(theta) in Q1.15 from powers and bank words."""
    geometric = math.isqrt(power_i * power_q)
    if geometric == 0:
        return 0
    return sat16(trunc_div(correlation(words, product_shift) << 15, geometric))


@dataclass
class FitResult:
    """Payload fields of one window report."""
    dc: list
    alpha: list
    sin_theta: list
    skew: list
    imbalance_valid: list
    skew_valid: list
    overflow: bool
    calibration: bool
    product_shift: int
    threshold_shift: int
    records: int
    skew_fits: list = field(default_factory=list)

    def status(self):
        """Status word (payload word 11)."""
        word = 0
        for bit, valid in enumerate(self.imbalance_valid + self.skew_valid):
            if valid:
                word |= 1 << bit
        if self.overflow:
            word |= STATUS_OVERFLOW
        if self.calibration:
            word |= STATUS_CALIBRATION
        word |= (self.product_shift & 0xF) << 8
        word |= (self.threshold_shift & 0xF) << 12
        word |= (self.records & 0xFFF) << 16
        return word

    def payload(self):
        """The twelve 32-bit payload words of the window report."""
        signed = [v & 0xFFFFFFFF for v in self.dc]
        signed += [v & 0xFFFF for v in self.alpha]
        signed += [v & 0xFFFFFFFF for v in self.sin_theta]
        signed += [v & 0xFFFFFFFF for v in self.skew]
        return signed + [self.status()]


def fit_window(dc_sums, power_sums, bank, records, product_shift, threshold_shift,
               calibration, overflow):
    """Fit of a closed window: moments of XI, XQ, YI, YQ and bank[slot][k-1]."""
    dc = [fit_dc(value, records) for value in dc_sums]

    alpha = []
    sin_theta = []
    imbalance_valid = []
    for slot, (i, q) in enumerate(((0, 1), (2, 3))):
        power_i, power_q = power_sums[i], power_sums[q]
        valid = power_i != 0 and power_q != 0
        imbalance_valid.append(valid)
        alpha.append(fit_alpha(power_i, power_q) if valid else 0)
        sin_theta.append(fit_sin_theta(power_i, power_q, bank[slot], product_shift)
                         if valid else 0)

    skew = [0, 0, 0]
    skew_valid = [False, False, False]
    skew_fits = []
    if calibration:
        for slot in range(3):
            line = fit_skew(bank[slot], threshold_shift)
            skew_fits.append(line)
            skew[slot] = line.value if line.valid else 0
            skew_valid[slot] = line.valid

    return FitResult(dc, alpha, sin_theta, skew, imbalance_valid, skew_valid,
                     bool(overflow), bool(calibration), product_shift,
                     threshold_shift, records, skew_fits)
