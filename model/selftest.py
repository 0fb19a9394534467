import re
import subprocess
import sys
import time
from pathlib import Path

import numpy as np

from .block import run_codeword
from .cases import CASE_DIR, CASES, codeword
from .code import EDGES, LAYERS, PAYLOAD_BITS, SIZE, Code, payload_of
from .config import Config
from .decoder import MESSAGE_MAX, Q_MAX, decode
from .detector import (BRANCH_A, BRANCH_B, ENGINE_STARTS, ENGINE_STEPS, HALF, METRIC_MASK, PINNED, PRED_A,
                       PRED_B, REL_MAX, WINDOW, branch_metrics, detect)
from .stream import BEATS, decoded_beats, frames, read_hex, result_words, unpack_beats

ROOT = Path(__file__).resolve().parent.parent
RULES = ("structure", "girth", "odd_difference", "parity_rank", "slot", "detection_pairs")


class Checks:
    def __init__(self):
        self.failed = 0

    def expect(self, condition, text):
        print(("pass  " if condition else "FAIL  ") + text, flush=True)
        self.failed += not condition


def engine_by_register_exchange(metric, rel_shift):
    """One engine as plan.rst states it, with a decision and reliability register per state."""
    path = np.zeros(8, dtype=np.int64)
    decisions = np.zeros((8, WINDOW), dtype=np.int64)
    reliabilities = np.full((8, WINDOW), REL_MAX, dtype=np.int64)
    top = np.arange(8) >> 2
    out = []
    for branch in metric:
        candidate_a = (path[PRED_A] + branch[BRANCH_A]) & METRIC_MASK
        candidate_b = (path[PRED_B] + branch[BRANCH_B]) & METRIC_MASK
        d = (candidate_b - candidate_a) & METRIC_MASK
        d = np.where(d >= 1 << 13, d - (1 << 14), d)
        winner = np.where(d < 0, PRED_B, PRED_A)
        loser = np.where(d < 0, PRED_A, PRED_B)
        rel = np.minimum(np.abs(d) >> rel_shift, REL_MAX)
        kept = decisions[winner]
        updated = np.where(kept != decisions[loser], np.minimum(reliabilities[winner], rel[:, None]),
                           reliabilities[winner])
        out.append((kept[0, -1], updated[0, -1]))
        path = np.where(d < 0, candidate_b, candidate_a)
        decisions = np.concatenate([top[:, None], kept[:, :-1]], axis=1)
        reliabilities = np.concatenate([np.full((8, 1), REL_MAX), updated[:, :-1]], axis=1)
    return np.array(out)


def layers_by_lane(code, channel, layer_count, offset):
    """Layered offset min-sum one lane and edge at a time."""
    q = [int(v) for v in channel]
    stored = {}
    for count in range(layer_count):
        layer = count % LAYERS
        for lane in range(SIZE):
            where = [int(code.index[layer, j, lane]) for j in range(EDGES)]
            old = [0] * EDGES
            if count >= LAYERS:
                min1, min2, index, signs = stored[layer, lane]
                parity = sum(signs) % 2
                for j in range(EDGES):
                    magnitude = max((min2 if j == index else min1) - offset, 0)
                    old[j] = -magnitude if parity ^ signs[j] else magnitude
            t = [max(-Q_MAX, min(Q_MAX, q[w] - o)) for w, o in zip(where, old)]
            m = [min(abs(v), MESSAGE_MAX) for v in t]
            signs = [int(v < 0) for v in t]
            min1 = min(m)
            index = m.index(min1)
            min2 = min(m[:index] + m[index + 1:])
            parity = sum(signs) % 2
            for j in range(EDGES):
                magnitude = max((min2 if j == index else min1) - offset, 0)
                new = -magnitude if parity ^ signs[j] else magnitude
                q[where[j]] = max(-Q_MAX, min(Q_MAX, t[j] + new))
            stored[layer, lane] = (min1, min2, index, signs)
    return np.array(q)


def check_generator(checks):
    script = ROOT / "scripts" / "make_code.py"
    good = subprocess.run([sys.executable, script, "--check", ROOT / "model" / "code.json"],
                          capture_output=True, text=True)
    checks.expect(good.returncode == 0, "the committed matrix meets every rule")
    for rule in RULES:
        path = ROOT / "tests" / "cases" / "code" / f"{rule}.txt"
        if not path.exists():
            checks.expect(False, f"bad matrix for rule {rule} is missing")
            continue
        plain = subprocess.run([sys.executable, script, "--check", path], capture_output=True, text=True)
        exact = subprocess.run([sys.executable, script, "--check", path, "--expect", rule],
                               capture_output=True, text=True)
        checks.expect(plain.returncode != 0 and exact.returncode == 0,
                      f"{path.name} is rejected, by rule {rule} alone")


def check_encoder(checks, code):
    rng = np.random.default_rng(11)
    for _ in range(4):
        payload = rng.integers(0, 2, PAYLOAD_BITS)
        bits = code.encode(payload)
        checks.expect(not code.syndrome(bits).any() and (payload_of(bits) == payload).all(),
                      "random payload encodes to a zero syndrome")
    bits[int(rng.integers(bits.size))] ^= 1
    checks.expect(code.syndrome(bits).any(), "one flipped bit gives a nonzero syndrome")


def check_config(checks):
    config = Config.from_registers()
    checks.expect((config.pin_count, config.iter_cap, config.rel_shift, config.offset) == (3, 5, 2, 1)
                  and config.taps == ((6, 12, 6, 2), (5, 11, 7, 3)), "reset values decode to their fields")
    checks.expect(Config.from_registers(0x1253, 0x3F20_0001).taps[0] == (1, 0, -32, -1),
                  "signed taps decode")
    refused = 0
    for value in (0x1250, 0x1257, 0x1203):
        try:
            Config.from_registers(value)
        except ValueError:
            refused += 1
    checks.expect(refused == 3, "PIN_COUNT 0 and 7 and ITER_CAP 0 are refused")
    try:
        accepted = Config.from_registers(0x0253).offset == 0
    except ValueError:
        accepted = False
    checks.expect(accepted, "OFFSET 0 is accepted")


def check_framing(checks):
    beats = list(range(BEATS))
    good = list(frames([(b, b == BEATS - 1) for b in beats]))
    checks.expect([kind for kind, _ in good] == ["codeword"] and good[0][1] == beats, "a framed codeword passes")
    early = [(b, b == 100) for b in range(101)] + [(b, b == BEATS - 1) for b in beats]
    checks.expect([kind for kind, _ in frames(early)] == ["framing_error", "codeword"],
                  "an early smp_last is a framing error and the next frame decodes")
    missing = [(b, False) for b in beats] + [(0, False), (1, True)] + [(b, b == BEATS - 1) for b in beats]
    checks.expect([kind for kind, _ in frames(missing)] == ["framing_error", "codeword"],
                  "a missing smp_last discards through the next one")


def check_detector(checks, code):
    case = CASES["clean"]
    config = Config.from_registers(case["config"])
    _, samples = codeword(case["seed"], case["sigma"], config, code)
    pins = [(9200, 1), (18420, 0)]
    fast = detect(samples, config, pins)
    metric, _ = branch_metrics(samples, config.taps, pins)
    decision = np.zeros(fast.decision.size, dtype=np.int64)
    reliability = np.zeros(fast.decision.size, dtype=np.int64)
    for engine, start in enumerate(ENGINE_STARTS):
        out = engine_by_register_exchange(metric[engine], config.rel_shift)
        first = HALF * engine
        take = slice(first - start + WINDOW, first - start + WINDOW + HALF)
        decision[first:first + HALF] = out[take, 0]
        reliability[first:first + HALF] = out[take, 1]
    channel = np.where(decision == 0, reliability, -reliability)
    for position, value in pins:
        channel[position] = -PINNED if value else PINNED
    checks.expect(len(metric[0]) == ENGINE_STEPS and (fast.decision == decision).all()
                  and (fast.reliability == reliability).all() and (fast.channel == channel).all(),
                  "windowed traceback matches a register-exchange engine, with pins and flush")


def check_decoder(checks, code):
    case = CASES["never"]
    config = Config.from_registers(case["config"])
    _, samples = codeword(case["seed"], case["sigma"], config, code)
    channel = detect(samples, config).channel
    for offset in (config.offset, 0):
        fast = decode(code, channel, 2, offset)
        slow = layers_by_lane(code, channel, 2 * LAYERS, offset)
        checks.expect(not fast.converged and (fast.posterior == slow).all(),
                      f"vectorized layers match a lane-by-lane decoder over two iterations with OFFSET {offset}")


def table_entries(path):
    entries = {}
    for line in path.read_text().splitlines():
        match = re.match(r"\s*\{5'd(\d+), \d'd(\d+)\}: .* = \{(.*)\};", line)
        if match:
            values = [int(v.split("'")[1][1:], 16 if "'h" in v else 10) for v in match.group(3).split(", ")]
            entries[int(match.group(1)), int(match.group(2))] = values
    return entries


def check_tables(checks, code):
    schedule = table_entries(ROOT / "rtl" / "schedule_table.sv")
    checks.expect(len(schedule) == LAYERS * EDGES // 2
                  and all(schedule[l, i] == [code.pair[l, i], code.shift[l, 2 * i], code.shift[l, 2 * i + 1]]
                          for l in range(LAYERS) for i in range(EDGES // 2)),
                  "schedule_table.sv holds the pairs and shifts of code.json")

    # running syndrome kept the way the decoder keeps it, from syndrome_table.sv
    others = table_entries(ROOT / "rtl" / "syndrome_table.sv")
    case = CASES["never"]
    config = Config.from_registers(case["config"])
    _, samples = codeword(case["seed"], case["sigma"], config, code)
    channel = detect(samples, config).channel
    # check bits left by an earlier codeword
    running = np.random.default_rng(3).integers(0, 2, (LAYERS, SIZE))
    lanes = np.arange(SIZE)
    state = {"posterior": channel.copy(), "count": 0, "mismatch": 0, "compared": 0}

    def on_layer(layer, before, after):
        change = (before < 0) ^ (after < 0)
        running[layer] = np.bitwise_xor.reduce(after < 0, axis=0)
        for edge in range(EDGES):
            valid, layers, rotations = others[layer, edge]
            for k in range(4):
                if valid >> k & 1:
                    other = layers >> (5 * k) & 31
                    rotation = rotations >> (6 * k) & 63
                    running[other] ^= change[edge][(lanes + rotation) % SIZE]
        state["posterior"][code.index[layer]] = after
        if state["count"] >= LAYERS - 1:
            state["compared"] += 1
            state["mismatch"] += (running != code.syndrome(state["posterior"] < 0)).any()
        state["count"] += 1

    decode(code, channel, 3, config.offset, on_layer=on_layer)
    checks.expect(state["compared"] == 2 * LAYERS + 1 and state["mismatch"] == 0,
                  "a running syndrome from syndrome_table.sv equals the syndrome after every layer from 31 on")


def check_clean_case(checks, code):
    samples_file = CASE_DIR / "clean.samples.hex"
    if not samples_file.exists():
        checks.expect(False, "tests/cases/clean.samples.hex is missing")
        return
    result = read_hex(CASE_DIR / "clean.result.hex")
    config = Config.from_registers(*result[:3])
    outcome = run_codeword(code, unpack_beats(read_hex(samples_file)), config)
    payload, _ = codeword(CASES["clean"]["seed"], CASES["clean"]["sigma"], config, code)
    checks.expect(len(outcome.trials) == 1 and outcome.iterations <= 2 and not outcome.fail,
                  f"clean converges in trial 0, iteration {outcome.iterations}")
    checks.expect((outcome.payload == payload).all(), "clean decodes to its payload")
    checks.expect(decoded_beats(outcome.payload) == read_hex(CASE_DIR / "clean.decoded.hex")
                  and result_words(outcome) == result, "clean matches its decoded and result files")


def run_all():
    start = time.time()
    checks = Checks()
    code = Code()
    check_generator(checks)
    check_encoder(checks, code)
    check_config(checks)
    check_framing(checks)
    check_detector(checks, code)
    check_decoder(checks, code)
    check_tables(checks, code)
    check_clean_case(checks, code)
    print(f"selftest: {checks.failed} failed, {time.time() - start:.0f} s")
    return 1 if checks.failed else 0
