# =============================================================================
# channel.py    Optical read channel stimulus for the datapath
# =============================================================================

from dataclasses import dataclass
from math import erf

import numpy as np

# run lengths 2 to 8 drawn with the maxentropic weights of the constraint
RUN_MIN = 2
RUN_MAX = 8


def run_weights():
    # largest root of sum(x^-L, L = 2..8) = 1
    low, high = 1.0, 2.0
    for _ in range(60):
        mid = (low + high) / 2
        if sum(mid ** -length for length in range(RUN_MIN, RUN_MAX + 1)) > 1:
            low = mid
        else:
            high = mid
    weights = np.array([low ** -length for length in range(RUN_MIN, RUN_MAX + 1)])
    return weights / weights.sum()


@dataclass
class Channel:
    density: float = 4.0
    amplitude: float = 72.0
    snr_db: float = 22.0
    asymmetry: float = 0.0
    span: int = 8

    def sigma(self):
        if self.snr_db is None:
            return 0.0
        return self.amplitude / 10 ** (self.snr_db / 20)

    def bit_response(self):
        # Gaussian spot over one bit cell of unit length
        scale = self.density / 2
        return np.array([0.5 * (erf((k + 0.5) / scale) - erf((k - 0.5) / scale))
                         for k in range(-self.span, self.span + 1)])


def rll_bits(count, rng, runs=None):
    weights = run_weights()
    lengths = np.arange(RUN_MIN, RUN_MAX + 1)
    bits = []
    level = int(rng.integers(0, 2))
    while len(bits) < count:
        length = int(rng.choice(lengths, p=weights)) if runs is None else runs(rng)
        bits.extend([level] * length)
        level ^= 1
    return np.array(bits[:count], dtype=np.int64)


def short_mark_mask(bits):
    mask = np.zeros(len(bits), dtype=bool)
    n = 0
    while n < len(bits):
        end = n
        while end < len(bits) and bits[end] == bits[n]:
            end += 1
        if bits[n] == 1 and end - n == 2 and n > 0 and end < len(bits):
            mask[n:end] = True
        n = end
    return mask


def read_signal(bits, channel, rng):
    """Noisy ADC samples, one per channel bit, rounded and clipped to 8 bits."""
    symbols = 2.0 * bits - 1.0
    response = channel.bit_response()
    analog = channel.amplitude * np.convolve(symbols, response, mode="same")
    if channel.asymmetry:
        analog = analog + channel.asymmetry * short_mark_mask(bits)
    if channel.sigma() > 0:
        analog = analog + rng.normal(0.0, channel.sigma(), len(bits))
    return np.clip(np.round(analog), -128, 127).astype(np.int64)


def ideal_samples(bits):
    """Noiseless PR(1,2,2,2,1) FIR-output levels (8 * t) for the self-test."""
    symbols = 2 * np.asarray(bits) - 1
    target = np.array([1, 2, 2, 2, 1])
    return 8 * np.convolve(symbols, target, mode="same")

