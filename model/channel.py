import numpy as np

SAMPLE_MIN = -32
SAMPLE_MAX = 31


def nrz(bits):
    return 1 - 2 * np.asarray(bits, dtype=np.int64)


def ideal_samples(bits, taps):
    # the bits before position 0 are taken as 0 (x = +1)
    x = np.concatenate([np.ones(3, dtype=np.int64), nrz(bits)])
    length = x.size - 3
    return np.stack([sum(reader[k] * x[3 - k:3 - k + length] for k in range(4)) for reader in taps])


def gaussian(rng, shape):
    # Box-Muller on uniform draws, so the noise does not rest on numpy's normal sampler
    first = 1.0 - rng.random(shape)
    second = rng.random(shape)
    return np.sqrt(-2.0 * np.log(first)) * np.cos(2.0 * np.pi * second)


def read_back(bits, taps, sigma, rng):
    ideal = ideal_samples(bits, taps)
    noisy = ideal + sigma * gaussian(rng, ideal.shape)
    return np.clip(np.floor(noisy + 0.5), SAMPLE_MIN, SAMPLE_MAX).astype(np.int64)
