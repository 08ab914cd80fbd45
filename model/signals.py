# ----------------------------------------------------------------------
# signals.py
# Test signals with known imbalance and skew
# ----------------------------------------------------------------------

import math

import numpy as np

RECORD_LENGTH = 64
FULL_BAND = tuple(range(1, 32))
EVERY_FOURTH_BIN = tuple(range(4, 32, 4))


def _quantize(values, noise, rng):
    if noise:
        values = values + rng.normal(0.0, noise, values.shape)
    samples = np.rint(values).astype(int)
    if samples.min() < -128 or samples.max() > 127:
        raise ValueError("test signal clips at 8 bits")
    return [int(v) for v in samples]


def _scale(waves, peak, offsets):
    headroom = peak - max(abs(v) for v in offsets)
    if headroom <= 0:
        raise ValueError("DC leaves no room below the peak")
    return headroom / max(np.max(np.abs(w)) for w in waves)


def calibration_records(count, delays=(0.0, 0.25, 0.5, 0.375), bins=FULL_BAND,
                        peak=120.0, noise=0.0, nyquist=0.0, seed=1):
    """Multi-tone records with a fractional delay per tributary, and the skew truth.

    delays are in samples for XI, XQ, YI, YQ; bins lists the tones (1..31);
    nyquist adds a bin-32 tone of that amplitude relative to one tone."""
    rng = np.random.default_rng(seed)
    n = np.arange(RECORD_LENGTH)
    tones = np.array(bins, dtype=float)
    records = []
    for _ in range(count):
        phases = rng.uniform(0.0, 2.0 * math.pi, len(tones))
        waves = []
        for delay in delays:
            angle = 2.0 * math.pi * np.outer(n - delay, tones) / RECORD_LENGTH + phases
            wave = np.cos(angle).sum(axis=1)
            wave += nyquist * np.cos(math.pi * (n - delay))
            waves.append(wave)
        scale = _scale(waves, peak, (0.0,))
        records.append(tuple(_quantize(scale * w, noise, rng) for w in waves))

    truth = {
        "skew": [delays[1] - delays[0], delays[3] - delays[2], delays[2] - delays[0]],
        "alpha": [1.0, 1.0],
    }
    return records, truth


def imbalance_records(count, alpha=(1.12, 0.85), sin_theta=(0.0523, -0.0349),
                      dc=(1.5, -2.25, 0.75, 3.0), bins=FULL_BAND, peak=120.0,
                      noise=0.0, seed=1):
    """Records of two I/Q pairs with chosen alpha, sin(theta) and DC, and the truth.

    Each pair carries one-sided tones e^{j(2 pi k n / 64 + phi)}, so the ideal I and Q
    have equal power and no correlation over a record, then
    Q = alpha (cos(theta) Q + sin(theta) I)."""
    rng = np.random.default_rng(seed)
    n = np.arange(RECORD_LENGTH)
    tones = np.array(bins, dtype=float)
    records = []
    for _ in range(count):
        waves = []
        for pair in range(2):
            phases = rng.uniform(0.0, 2.0 * math.pi, len(tones))
            angle = 2.0 * math.pi * np.outer(n, tones) / RECORD_LENGTH + phases
            in_phase = np.cos(angle).sum(axis=1)
            quadrature = np.sin(angle).sum(axis=1)
            sine = sin_theta[pair]
            cosine = math.sqrt(1.0 - sine * sine)
            waves.append(in_phase)
            waves.append(alpha[pair] * (cosine * quadrature + sine * in_phase))
        scale = _scale(waves, peak, dc)
        records.append(tuple(_quantize(scale * w + offset, noise, rng)
                             for w, offset in zip(waves, dc)))

    truth = {"alpha": list(alpha), "sin_theta": list(sin_theta), "dc": list(dc)}
    return records, truth


def float_estimates(records, threshold_shift=3):
    """Floating-point estimates of the same window, for comparison."""
    data = np.array(records, dtype=float)
    count = data.shape[0]
    slots = [data[s::3] for s in range(3)]
    pairs = ((0, 1), (2, 3), (0, 2))

    def centred(block):
        return block - block.mean(axis=1, keepdims=True)

    result = {"dc": list(data.mean(axis=(0, 2))), "alpha": [], "sin_theta": [], "skew": []}
    for slot in range(2):
        i, q = pairs[slot]
        a = centred(slots[slot][:, i, :])
        b = centred(slots[slot][:, q, :])
        power_i = float((a * a).sum())
        power_q = float((b * b).sum())
        rho = float((a * b).sum())
        result["alpha"].append(math.sqrt(power_q / power_i))
        result["sin_theta"].append(rho / math.sqrt(power_i * power_q))

    for slot in range(3):
        a, b = pairs[slot]
        spectrum_a = np.fft.rfft(slots[slot][:, a, :], axis=1)[:, 1:32]
        spectrum_b = np.fft.rfft(slots[slot][:, b, :], axis=1)[:, 1:32]
        cross = (spectrum_a * np.conj(spectrum_b)).sum(axis=0)
        magnitude = np.abs(cross)
        keep = magnitude >= magnitude.max() / 2 ** threshold_shift
        k = np.arange(1, 32)[keep]
        phase = np.unwrap(np.angle(cross[keep]))
        slope = np.polyfit(k, phase, 1, w=np.sqrt(magnitude[keep]))[0]
        result["skew"].append(slope * RECORD_LENGTH / (2.0 * math.pi))
    result["records"] = count
    return result
