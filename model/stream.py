import numpy as np

from .code import BITS, SIZE
from .detector import rank_word

POSITIONS_PER_BEAT = 4
BEATS = BITS // POSITIONS_PER_BEAT
DECODED_BEATS = 256
RESULT_WORDS = 72


def pack_beats(samples):
    samples = np.asarray(samples, dtype=np.int64) & 0x3F
    field = (samples[0] | samples[1] << 6).reshape(BEATS, POSITIONS_PER_BEAT)
    return [sum(int(v) << (12 * p) for p, v in enumerate(row)) for row in field]


def unpack_beats(beats):
    beats = np.array([int(b) for b in beats], dtype=np.int64)
    if beats.size != BEATS:
        raise ValueError(f"{beats.size} beats, expected {BEATS}")
    shifts = 12 * np.arange(POSITIONS_PER_BEAT)
    field = (beats[:, None] >> shifts[None, :]).reshape(-1)
    readers = np.stack([field & 0x3F, field >> 6 & 0x3F])
    return readers - ((readers >> 5) << 6)


def frames(beats):
    """Split (data, last) beats into codewords as the sample port frames them.

    Yields ("codeword", data list) or ("framing_error", None).
    """
    frame = []
    discarding = False
    for data, last in beats:
        if discarding:
            discarding = not last
            continue
        frame.append(data)
        if last:
            yield ("codeword", frame) if len(frame) == BEATS else ("framing_error", None)
            frame = []
        elif len(frame) == BEATS:
            yield ("framing_error", None)
            frame = []
            discarding = True


def decoded_beats(payload):
    rows = np.asarray(payload, dtype=np.uint64).reshape(DECODED_BEATS, SIZE)
    weights = np.uint64(1) << np.arange(SIZE, dtype=np.uint64)
    return [int(v) for v in (rows * weights).sum(axis=1, dtype=np.uint64)]


def result_words(outcome):
    config, target0, target1 = outcome.config.registers
    words = [config, target0, target1, len(outcome.trials), outcome.iterations,
             int(outcome.fail), outcome.longest, 0]
    words += [rank_word(entry) for entry in outcome.ranked]
    assert len(words) == RESULT_WORDS
    return words


def write_hex(path, words, digits, note):
    lines = [f"// {note}"] + [f"{w:0{digits}x}" for w in words]
    path.write_text("\n".join(lines) + "\n")


def read_hex(path):
    words = []
    for line in path.read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            words.append(int(line, 16))
    return words
