# ----------------------------------------------------------------------
# fft.py
# Fixed-point 64-point real FFT, bins 1 to 32
# ----------------------------------------------------------------------

import math

RECORD_LENGTH = 64
BIN_COUNT = 32
TWIDDLE_ONE = 16384
BIN_LIMIT = 1 << 13


def round_away(value):
    """Round a float to the nearest integer, ties away from zero."""
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


def twiddle(angle):
    """Quantized twiddle (C, S) of e^{-j angle}, scaled by 2^14."""
    return (round_away(TWIDDLE_ONE * math.cos(angle)),
            round_away(TWIDDLE_ONE * math.sin(angle)))


def rotate(value, factor):
    """Rounded product of a complex integer (a, b) by twiddle (C, S)."""
    a, b = value
    c, s = factor
    return ((a * c + b * s + 8192) >> 14, (b * c - a * s + 8192) >> 14)


def split_factor(k):
    """Quantized -j e^{-j 2 pi k / 64} of the split stage, as (re, im)."""
    angle = 2.0 * math.pi * k / RECORD_LENGTH
    return (round_away(-TWIDDLE_ONE * math.sin(angle)),
            round_away(-TWIDDLE_ONE * math.cos(angle)))


# ----------------------------------------------------------------------
# Complex helpers on integer pairs
# ----------------------------------------------------------------------

def _add(u, v):
    return (u[0] + v[0], u[1] + v[1])


def _sub(u, v):
    return (u[0] - v[0], u[1] - v[1])


def _minus_j_power(v, power):
    re, im = v
    for _ in range(power % 4):
        re, im = im, -re
    return (re, im)


def _butterfly_sign(v, q1, q2):
    # (-j)^q1 * (-1)^q2
    return _minus_j_power(v, q1 + 2 * q2)


def _exact_rotate(value, angle):
    c = math.cos(angle)
    s = math.sin(angle)
    a, b = value
    return (a * c + b * s, b * c - a * s)


def _fixed_rotate(value, angle):
    return rotate(value, twiddle(angle))


# ----------------------------------------------------------------------
# 32-point radix-2^2 decimation in frequency
# ----------------------------------------------------------------------

def _eight_point(c, multiply):
    # c[n3] for n3 = 4 m1 + 2 m2 + m3, returns z[k3] for k3 = q1 + 2 q2 + 4 q3
    d = {}
    for q1 in range(2):
        for m2 in range(2):
            for m3 in range(2):
                low = c[2 * m2 + m3]
                high = c[4 + 2 * m2 + m3]
                d[q1, m2, m3] = _add(low, high) if q1 == 0 else _sub(low, high)

    f = {}
    for q1 in range(2):
        for q2 in range(2):
            for m3 in range(2):
                e = _add(d[q1, 0, m3], _butterfly_sign(d[q1, 1, m3], q1, q2))
                exponent = m3 * (q1 + 2 * q2)
                if exponent != 0:
                    e = multiply(e, 2.0 * math.pi * exponent / 8)
                f[q1, q2, m3] = e

    out = [None] * 8
    for q1 in range(2):
        for q2 in range(2):
            for q3 in range(2):
                even = f[q1, q2, 0]
                odd = f[q1, q2, 1]
                out[q1 + 2 * q2 + 4 * q3] = _add(even, odd) if q3 == 0 else _sub(even, odd)
    return out


def _dif32(z, multiply):
    a = {}
    for k1 in range(2):
        for n2 in range(2):
            for n3 in range(8):
                low = z[8 * n2 + n3]
                high = z[16 + 8 * n2 + n3]
                a[k1, n2, n3] = _add(low, high) if k1 == 0 else _sub(low, high)

    spectrum = [None] * 32
    for k1 in range(2):
        for k2 in range(2):
            c = []
            for n3 in range(8):
                b = _add(a[k1, 0, n3], _butterfly_sign(a[k1, 1, n3], k1, k2))
                exponent = n3 * (k1 + 2 * k2)
                if exponent != 0:
                    b = multiply(b, 2.0 * math.pi * exponent / 32)
                c.append(b)
            for k3, value in enumerate(_eight_point(c, multiply)):
                spectrum[k1 + 2 * k2 + 4 * k3] = value
    return spectrum


def complex_fft32(z, multiply=_fixed_rotate):
    """Fixed-point 32-point DFT of complex integer pairs, as in the RTL.
    multiply(value, angle) does each twiddle rotation."""
    return _dif32(z, multiply)


def _pack(samples):
    if len(samples) != RECORD_LENGTH:
        raise ValueError("a record holds 64 samples")
    for sample in samples:
        if not -128 <= sample <= 127:
            raise ValueError(f"sample {sample} is outside 8-bit range")
    return [(int(samples[2 * n]), int(samples[2 * n + 1])) for n in range(32)]


# ----------------------------------------------------------------------
# Split stage
# ----------------------------------------------------------------------

def _split(spectrum, k):
    zk = spectrum[k % 32]
    zc = spectrum[(32 - k) % 32]
    conj = (zc[0], -zc[1])
    even = _add(zk, conj)
    odd = _sub(zk, conj)
    return even, odd


def fft_bins(samples):
    """Bins X[1..32] of a 64-sample record as (re, im) integer pairs."""
    spectrum = complex_fft32(_pack(samples))
    bins = []
    for k in range(1, BIN_COUNT + 1):
        even, odd = _split(spectrum, k)
        vr, vi = split_factor(k)
        pr = odd[0] * vr - odd[1] * vi
        pi = odd[0] * vi + odd[1] * vr
        re = (TWIDDLE_ONE * even[0] + pr + 16384) >> 15
        im = (TWIDDLE_ONE * even[1] + pi + 16384) >> 15
        if not (-BIN_LIMIT <= re < BIN_LIMIT and -BIN_LIMIT <= im < BIN_LIMIT):
            raise OverflowError(f"bin {k} leaves the 14-bit range")
        bins.append((re, im))
    return bins


def exact_bins(samples):
    """Float bins X[1..32] through the same structure with exact twiddles."""
    spectrum = _dif32([(float(re), float(im)) for re, im in _pack(samples)], _exact_rotate)
    bins = []
    for k in range(1, BIN_COUNT + 1):
        even, odd = _split(spectrum, k)
        angle = 2.0 * math.pi * k / RECORD_LENGTH
        vr, vi = -math.sin(angle), -math.cos(angle)
        pr = odd[0] * vr - odd[1] * vi
        pi = odd[0] * vi + odd[1] * vr
        bins.append(((even[0] + pr) / 2.0, (even[1] + pi) / 2.0))
    return bins
