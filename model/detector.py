from dataclasses import dataclass

import numpy as np

from .code import BITS

STATES = 8
WINDOW = 32
HALF = BITS // 2
ENGINE_STEPS = HALF + 2 * WINDOW
ENGINE_STARTS = (0, HALF - WINDOW)
METRIC_MASK = (1 << 14) - 1
BRANCH_MAX = 1023
REL_MAX = 63
PINNED = 127
RANKS = 64

NEW_STATE = np.arange(STATES)
PRED_A = 2 * (NEW_STATE % 4)
PRED_B = PRED_A + 1
BRANCH_A = 8 * (NEW_STATE >> 2) + PRED_A
BRANCH_B = BRANCH_A + 1


@dataclass
class Detection:
    decision: np.ndarray
    reliability: np.ndarray
    channel: np.ndarray


def ideal_branches(taps):
    branch = np.arange(16)
    x = np.stack([1 - 2 * (branch >> (3 - k) & 1) for k in range(4)])
    return np.asarray(taps, dtype=np.int64) @ x


def branch_metrics(samples, taps, pins):
    steps = np.arange(ENGINE_STEPS)
    position = np.array(ENGINE_STARTS)[:, None] + steps[None, :]
    flush = position >= BITS
    clipped = np.minimum(position, BITS - 1)
    error = samples[:, clipped][:, :, :, None] - ideal_branches(taps)[:, None, None, :]
    metric = np.minimum((error[0] ** 2 + error[1] ** 2) >> 2, BRANCH_MAX)
    metric[flush] = 0
    top_bit = np.arange(16) >> 3
    for pin_position, value in pins:
        hit = position == pin_position
        metric[hit] = np.where(top_bit != value, BRANCH_MAX, metric[hit])
    return metric, position


def add_compare_select(metric):
    engines = metric.shape[0]
    difference = np.empty((engines, ENGINE_STEPS, STATES), dtype=np.int64)
    changed = np.empty((engines, ENGINE_STEPS, STATES), dtype=np.uint64)
    path = np.zeros((engines, STATES), dtype=np.int64)
    register = np.zeros((engines, STATES), dtype=np.uint64)
    top = (NEW_STATE >> 2).astype(np.uint64)
    mask = np.uint64(0xFFFF_FFFF)
    one = np.uint64(1)
    for step in range(ENGINE_STEPS):
        branch = metric[:, step]
        candidate_a = (path[:, PRED_A] + branch[:, BRANCH_A]) & METRIC_MASK
        candidate_b = (path[:, PRED_B] + branch[:, BRANCH_B]) & METRIC_MASK
        d = (candidate_b - candidate_a) & METRIC_MASK
        d -= (d >> 13) << 14
        win = d < 0
        path = np.where(win, candidate_b, candidate_a)
        register_a = register[:, PRED_A]
        register_b = register[:, PRED_B]
        difference[:, step] = d
        changed[:, step] = register_a ^ register_b
        register = ((np.where(win, register_b, register_a) << one) | top) & mask
    return difference, changed


def detect(samples, config, pins=()):
    """Both engines of one trial. pins holds (position, value) pairs."""
    samples = np.asarray(samples, dtype=np.int64)
    metric, position = branch_metrics(samples, config.taps, pins)
    difference, changed = add_compare_select(metric)
    winner_b = difference < 0
    rel = np.minimum(np.abs(difference) >> config.rel_shift, REL_MAX)

    # trace the survivor into state 0 back through the window
    engines = np.arange(2)[:, None]
    step = np.arange(WINDOW, ENGINE_STEPS)[None, :].repeat(2, axis=0)
    state = np.zeros_like(step)
    reliability = np.full(step.shape, REL_MAX, dtype=np.int64)
    for lag in range(WINDOW):
        at = step - lag
        bit = (changed[engines, at, state] >> np.uint64(WINDOW - 1 - lag)) & np.uint64(1)
        reliability = np.where(bit == 1, np.minimum(reliability, rel[engines, at, state]), reliability)
        state = PRED_A[state] + winner_b[engines, at, state]
    decision = state >> 2
    output_position = position[:, WINDOW:] - WINDOW

    keep = np.zeros(output_position.shape, dtype=bool)
    keep[0] = (output_position[0] >= 0) & (output_position[0] < HALF)
    keep[1] = (output_position[1] >= HALF) & (output_position[1] < BITS)
    out_decision = np.zeros(BITS, dtype=np.int64)
    out_reliability = np.zeros(BITS, dtype=np.int64)
    out_decision[output_position[keep]] = decision[keep]
    out_reliability[output_position[keep]] = reliability[keep]
    assert keep.sum() == BITS

    channel = np.where(out_decision == 0, out_reliability, -out_reliability)
    for pin_position, value in pins:
        channel[pin_position] = -PINNED if value else PINNED
    return Detection(out_decision, out_reliability, channel)


def rank(detection):
    order = np.lexsort((np.arange(BITS), detection.reliability))[:RANKS]
    return [(int(p), int(detection.decision[p]), int(detection.reliability[p])) for p in order]


def rank_word(entry):
    position, decision, reliability = entry
    return position | decision << 15 | reliability << 16
