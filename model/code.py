import json
from functools import cached_property
from pathlib import Path

import numpy as np

SIZE = 64
LAYERS = 32
COLUMNS = 288
SLOTS = 18
EDGES = 2 * SLOTS
BITS = COLUMNS * SIZE
CHECKS = LAYERS * SIZE
PARITY_COLUMNS = np.arange(225, COLUMNS, 2)
PAYLOAD_COLUMNS = np.array([n if n < 224 else 224 + 2 * (n - 224) for n in range(256)])
PAYLOAD_BITS = PAYLOAD_COLUMNS.size * SIZE

CODE_FILE = Path(__file__).resolve().parent / "code.json"


def gf2_inverse(matrix):
    size = matrix.shape[0]
    words = 2 * size // 64
    augmented = np.concatenate([matrix.astype(np.uint8), np.eye(size, dtype=np.uint8)], axis=1)
    packed = np.packbits(augmented, axis=1, bitorder="little").view(np.uint64).copy()
    assert packed.shape[1] == words
    for column in range(size):
        word, bit = divmod(column, 64)
        bits = (packed[:, word] >> np.uint64(bit)) & np.uint64(1)
        candidates = np.flatnonzero(bits[column:]) + column
        if candidates.size == 0:
            raise ValueError("parity part is singular")
        pivot = candidates[0]
        if pivot != column:
            packed[[column, pivot]] = packed[[pivot, column]]
            bits[[column, pivot]] = bits[[pivot, column]]
        rows = bits.astype(bool)
        rows[column] = False
        packed[rows] ^= packed[column]
    unpacked = np.unpackbits(packed.view(np.uint8), axis=1, bitorder="little")
    return unpacked[:, size:]


class Code:
    def __init__(self, path=CODE_FILE):
        layers = json.loads(Path(path).read_text())["layers"]
        self.pair = np.array([[slot["pair"] for slot in row] for row in layers])
        self.column = np.stack([2 * self.pair, 2 * self.pair + 1], axis=2).reshape(LAYERS, EDGES)
        self.shift = np.array([[v for slot in row for v in (slot["shift_even"], slot["shift_odd"])]
                               for row in layers])
        lanes = np.arange(SIZE)
        # bit index that lane r of each layer edge reads
        self.index = (self.column[:, :, None] * SIZE
                      + (lanes[None, None, :] + self.shift[:, :, None]) % SIZE)

    def syndrome(self, bits):
        return np.bitwise_xor.reduce(np.asarray(bits, dtype=np.uint8)[self.index], axis=1)

    @cached_property
    def parity_inverse(self):
        position = {int(c): m for m, c in enumerate(PARITY_COLUMNS)}
        matrix = np.zeros((CHECKS, PARITY_COLUMNS.size * SIZE), dtype=np.uint8)
        lanes = np.arange(SIZE)
        for layer in range(LAYERS):
            for column, shift in zip(self.column[layer], self.shift[layer]):
                if int(column) in position:
                    matrix[layer * SIZE + lanes, position[int(column)] * SIZE + (lanes + shift) % SIZE] = 1
        return gf2_inverse(matrix)

    def encode(self, payload):
        payload = np.asarray(payload, dtype=np.uint8).reshape(PAYLOAD_COLUMNS.size, SIZE)
        bits = np.zeros((COLUMNS, SIZE), dtype=np.uint8)
        bits[PAYLOAD_COLUMNS] = payload
        syndrome = self.syndrome(bits.reshape(-1)).reshape(-1).astype(np.int32)
        parity = (self.parity_inverse.astype(np.int32) @ syndrome) & 1
        bits[PARITY_COLUMNS] = parity.reshape(PARITY_COLUMNS.size, SIZE)
        return bits.reshape(-1)


def payload_of(bits):
    return np.asarray(bits).reshape(COLUMNS, SIZE)[PAYLOAD_COLUMNS].reshape(-1)
