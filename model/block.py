from dataclasses import dataclass, field

import numpy as np

from .code import payload_of
from .decoder import decode
from .detector import detect, rank

DECODE_START = 9240
LAYER_CYCLES = 50
LAYER_END = 100


def trial_cycles(stop_layer):
    return DECODE_START + LAYER_CYCLES * stop_layer + LAYER_END


def trial_pins(ranked, pin_count, trial):
    return [(ranked[i][0], ranked[i][1] ^ (trial >> i & 1)) for i in range(pin_count)]


@dataclass
class Trial:
    number: int
    pins: list
    detection: object
    decoding: object

    @property
    def cycles(self):
        return trial_cycles(self.decoding.stop_layer)


@dataclass
class Outcome:
    config: object
    ranked: list
    trials: list = field(default_factory=list)

    @property
    def fail(self):
        return not self.trials[-1].decoding.converged

    @property
    def iterations(self):
        return self.trials[-1].decoding.iterations

    @property
    def longest(self):
        return max(trial.cycles for trial in self.trials)

    @property
    def payload(self):
        return payload_of(self.trials[-1].decoding.posterior < 0).astype(np.uint8)


def run_codeword(code, samples, config, dump_trial=None, dump_layers=()):
    outcome = None
    last = 1 << config.pin_count
    for number in range(last):
        pins = [] if number == 0 else trial_pins(outcome.ranked, config.pin_count, number)
        detection = detect(samples, config, pins)
        if number == 0:
            outcome = Outcome(config, rank(detection))
        layers = dump_layers if number == dump_trial else ()
        decoding = decode(code, detection.channel, config.iter_cap, config.offset, layers)
        outcome.trials.append(Trial(number, pins, detection, decoding))
        if decoding.converged:
            break
    return outcome
