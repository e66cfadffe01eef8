"""Multipath channel, symbol sources and weight design for the IBDFE model."""

import math

import numpy as np

import ibdfe_model as model

TAPS = 24
DECAY = 6.0
SAMPLE_RMS = 724.0


# Symbols

def guard_sequence():
    rng = np.random.default_rng(64)
    signs = rng.choice([-1.0, 1.0], model.GUARD)
    return signs * (1j ** np.arange(model.GUARD))


def data_symbols(rng, modulation, count=model.POINTS - model.GUARD):
    if modulation == model.QPSK:
        return (rng.choice([-1.0, 1.0], count) + 1j * rng.choice([-1.0, 1.0], count)) / math.sqrt(2)
    if modulation == model.QAM16:
        levels = np.array([-3.0, -1.0, 1.0, 3.0])
        return (rng.choice(levels, count) + 1j * rng.choice(levels, count)) / math.sqrt(10)
    n = np.arange(model.GUARD, model.GUARD + count)
    return rng.choice([-1.0, 1.0], count) * (1j ** n)


def block_symbols(rng, modulation):
    return np.concatenate([guard_sequence(), data_symbols(rng, modulation)])


def symbol_levels(symbols, modulation):
    """Transmitted symbols in the decision levels of the slicer."""
    scale = {model.QPSK: model.QPSK_LEVEL * math.sqrt(2),
             model.QAM16: model.QAM16_INNER * math.sqrt(10)}.get(modulation, model.BPSK_LEVEL)
    levels = np.round(symbols * model.BPSK_LEVEL)
    data = np.round(symbols[model.GUARD:] * scale)
    levels[model.GUARD:] = data
    return levels


# Channel

def exponential_channel(rng, taps=TAPS, decay=DECAY):
    power = np.exp(-np.arange(taps) / decay)
    h = (rng.standard_normal(taps) + 1j * rng.standard_normal(taps)) * np.sqrt(power / 2)
    return h / np.sqrt(np.sum(np.abs(h) ** 2))


def noise_variance(snr_db):
    return 10.0 ** (-snr_db / 10.0)


def sample_gain(snr_db):
    # AGC target: 724 LSB rms per component, 9 dB below full scale
    return SAMPLE_RMS / math.sqrt((1.0 + noise_variance(snr_db)) / 2.0)


def receive(rng, symbols, h, snr_db):
    """Circular convolution (the next block's guard acts as cyclic prefix) plus noise.
    Returns 12-bit samples (512, 2) and the unquantized samples."""
    spectrum = np.fft.fft(h, model.POINTS)
    clean = np.fft.ifft(np.fft.fft(symbols) * spectrum)
    sigma = math.sqrt(noise_variance(snr_db) / 2)
    r = clean + sigma * (rng.standard_normal(model.POINTS) + 1j * rng.standard_normal(model.POINTS))
    analog = sample_gain(snr_db) * r
    samples = np.stack([np.clip(np.round(analog.real), -2048, 2047),
                        np.clip(np.round(analog.imag), -2048, 2047)], axis=1).astype(np.int64)
    return samples, analog


# Weights

def mmse_weights(h, snr_db):
    """Linear MMSE feedforward normalized to unit mean gain, feedback F H - 1."""
    spectrum = np.fft.fft(h, model.POINTS)
    variance = noise_variance(snr_db)
    ff = np.conj(spectrum) / (np.abs(spectrum) ** 2 + variance)
    ff = ff / np.mean(ff * spectrum).real
    fb = ff * spectrum - 1.0
    return ff, fb, spectrum


def fit_weights(ff, spectrum, snr_db, rounds=4):
    """Clip FF to the Q2.14 range at the sample gain, keep its mean gain at one,
    and take FB from the clipped FF so that the feedback still cancels its ISI."""
    gain = 1024.0 / sample_gain(snr_db)
    limit = 32767.0 / 16384.0 / gain
    for _ in range(rounds):
        ff = np.clip(ff.real, -limit, limit) + 1j * np.clip(ff.imag, -limit, limit)
        ff = ff / np.mean(ff * spectrum).real
    ff = np.clip(ff.real, -limit, limit) + 1j * np.clip(ff.imag, -limit, limit)
    return ff, ff * spectrum - 1.0


def quantize_weights(ff, fb, snr_db):
    """Q2.14 words FF.I, FF.Q, FB.I, FB.Q with FF scaled for the sample gain."""
    ff_scaled = ff * 1024.0 / sample_gain(snr_db)
    columns = [ff_scaled.real, ff_scaled.imag, fb.real, fb.imag]
    return np.stack([model.sat(model.round_away(16384.0 * c), 16) for c in columns], axis=1)


def q_function(x):
    return 0.5 * math.erfc(x / math.sqrt(2))


def reliability(sinr, modulation):
    """Correlation of decisions with symbols under a Gaussian error model."""
    if modulation == model.BPSK:
        return 1 - 2 * q_function(math.sqrt(2 * sinr))
    if modulation == model.QPSK:
        return 1 - 2 * q_function(math.sqrt(sinr))
    # 4-PAM per component, levels -3, -1, 1, 3 over sqrt(10)
    sigma = math.sqrt(1.0 / (2 * sinr))
    levels = np.array([-3.0, -1.0, 1.0, 3.0]) / math.sqrt(10)
    edges = [-np.inf, -2 / math.sqrt(10), 0.0, 2 / math.sqrt(10), np.inf]
    total = 0.0
    for a in levels:
        for j, b in enumerate(levels):
            upper = 1.0 if edges[j + 1] == np.inf else 1 - q_function((edges[j + 1] - a) / sigma)
            lower = 0.0 if edges[j] == -np.inf else 1 - q_function((edges[j] - a) / sigma)
            total += a * b * (upper - lower)
    return total / 4 / 0.5


def feedback_scales(ff, fb, spectrum, snr_db, modulation):
    """s_p = reliability of pass p - 1, predicted from its SINR."""
    noise = noise_variance(snr_db) * np.mean(np.abs(ff) ** 2)
    isi = np.mean(np.abs(fb) ** 2)
    scales = []
    rho = 0.0
    for _ in (2, 3):
        rho = reliability(1.0 / ((1 - rho ** 2) * isi + noise), modulation)
        scales.append(rho)
    return scales


def predictor_taps(ff, fb, snr_db, rho):
    """Two real taps that predict the slicer error from its two predecessors."""
    density = noise_variance(snr_db) * np.abs(ff) ** 2 + (1 - rho ** 2) * np.abs(fb) ** 2
    r = np.fft.ifft(density).real
    c = np.linalg.solve([[r[0], r[1]], [r[1], r[0]]], [r[1], r[2]])
    return c


def packet(rng, snr_db, modulation, taps=TAPS):
    """One channel: quantized weights and the configuration a driver would program."""
    h = exponential_channel(rng, taps)
    ff, fb, spectrum = mmse_weights(h, snr_db)
    ff, fb = fit_weights(ff, spectrum, snr_db)
    scale2, scale3 = feedback_scales(ff, fb, spectrum, snr_db, modulation)
    c1, c2 = predictor_taps(ff, fb, snr_db, scale2)
    config = {"passes": 3, "modulation": modulation,
              "fb_scale2": int(min(16384, round(16384 * scale2))),
              "fb_scale3": int(min(16384, round(16384 * scale3))),
              "tap1": int(model.sat(round(16384 * c1), 16)),
              "tap2": int(model.sat(round(16384 * c2), 16))}
    return h, quantize_weights(ff, fb, snr_db), config


def ideal_weights(h, snr_db):
    """Unclipped, unrounded weights in the same units as the Q2.14 words."""
    ff, fb, _ = mmse_weights(h, snr_db)
    ff = ff * 1024.0 / sample_gain(snr_db)
    return 16384.0 * np.stack([ff.real, ff.imag, fb.real, fb.imag], axis=1)
