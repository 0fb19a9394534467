from dataclasses import dataclass, field

import numpy as np

from .code import EDGES, LAYERS, SIZE

Q_MAX = 127
MESSAGE_MAX = 63


@dataclass
class Decoding:
    converged: bool
    stop_layer: int
    iterations: int
    posterior: np.ndarray
    layer_dumps: list = field(default_factory=list)


def messages(min1, min2, index, signs, offset):
    edge = np.arange(EDGES)[:, None]
    magnitude = np.maximum(np.where(edge == index[None, :], min2, min1) - offset, 0)
    parity = np.bitwise_xor.reduce(signs, axis=0)
    return np.where(signs ^ parity[None, :], -magnitude, magnitude)


def decode(code, channel, iter_cap, offset, dump_layers=(), on_layer=None):
    """Layered offset min-sum from the detector's channel values.

    dump_layers lists layer counts within the trial whose 36 columns are kept
    after the update. on_layer(layer, before, after) sees each layer's lane
    values before and after it.
    """
    posterior = np.asarray(channel, dtype=np.int64).copy()
    lanes = np.arange(SIZE)
    store_min1 = np.zeros((LAYERS, SIZE), dtype=np.int64)
    store_min2 = np.zeros((LAYERS, SIZE), dtype=np.int64)
    store_index = np.zeros((LAYERS, SIZE), dtype=np.int64)
    store_signs = np.zeros((LAYERS, EDGES, SIZE), dtype=np.int64)
    dumps = []
    wanted = set(dump_layers)

    for count in range(LAYERS * iter_cap):
        layer = count % LAYERS
        where = code.index[layer]
        if count < LAYERS:
            old = 0
        else:
            old = messages(store_min1[layer], store_min2[layer], store_index[layer],
                           store_signs[layer], offset)
        t = np.clip(posterior[where] - old, -Q_MAX, Q_MAX)
        magnitude = np.minimum(np.abs(t), MESSAGE_MAX)
        signs = (t < 0).astype(np.int64)
        index = np.argmin(magnitude, axis=0)
        min1 = magnitude[index, lanes]
        others = magnitude.copy()
        others[index, lanes] = MESSAGE_MAX + 1
        min2 = np.min(others, axis=0)
        new = messages(min1, min2, index, signs, offset)
        before = posterior[where]
        posterior[where] = np.clip(t + new, -Q_MAX, Q_MAX)
        if on_layer:
            on_layer(layer, before, posterior[where])
        store_min1[layer] = min1
        store_min2[layer] = min2
        store_index[layer] = index
        store_signs[layer] = signs

        if count in wanted:
            columns = code.column[layer]
            dumps.append((count, layer, columns.copy(), posterior.reshape(-1, SIZE)[columns].copy()))

        # checks of earlier layers still hold the last codeword until layer 31 of the first iteration
        if count >= LAYERS - 1 and not code.syndrome(posterior < 0).any():
            return Decoding(True, count, count // LAYERS + 1, posterior, dumps)
    return Decoding(False, LAYERS * iter_cap - 1, iter_cap, posterior, dumps)
