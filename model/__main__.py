import argparse
import sys
import time
from pathlib import Path

from .block import run_codeword
from .code import LAYERS, Code
from .config import CONFIG_RESET, TARGET0_RESET, TARGET1_RESET, Config
from .detector import rank_word
from .stream import decoded_beats, read_hex, result_words, unpack_beats, write_hex


def hex_word(text):
    return int(text, 16)


def layer_range(text):
    first, _, last = text.partition(":")
    return range(int(first), int(last or first) + 1)


def command_run(args):
    if len(args.config) > 3:
        sys.exit("model: --config takes CONFIG, TARGET0 and TARGET1 at most")
    registers = list(args.config) + [CONFIG_RESET, TARGET0_RESET, TARGET1_RESET][len(args.config):]
    try:
        config = Config.from_registers(*registers)
    except ValueError as error:
        sys.exit(f"model: {error}")
    samples = unpack_beats(read_hex(Path(args.samples)))
    code = Code()
    layers = layer_range(args.layers) if args.layers else range(LAYERS * config.iter_cap)
    start = time.time()
    outcome = run_codeword(code, samples, config, args.trial, layers if args.dump_layers else ())
    elapsed = time.time() - start

    for trial in outcome.trials:
        pins = " ".join(f"{p}={v}" for p, v in trial.pins) or "none"
        state = "converged" if trial.decoding.converged else "failed"
        print(f"trial {trial.number}: pins {pins}, {state} after layer {trial.decoding.stop_layer} "
              f"(iteration {trial.decoding.iterations}), cycles {trial.cycles}")
    print(f"trials {len(outcome.trials)}, iterations {outcome.iterations}, fail {int(outcome.fail)}, "
          f"longest trial {outcome.longest} cycles, model time {elapsed:.1f} s")

    if args.decoded:
        write_hex(Path(args.decoded), decoded_beats(outcome.payload), 16, "decoded beats from the model")
    if args.result:
        write_hex(Path(args.result), result_words(outcome), 8, "result words from the model")
    if args.dump_detector:
        with open(args.dump_detector, "w") as out:
            out.write("# trial position decision reliability channel\n")
            for trial in outcome.trials:
                d = trial.detection
                for position in range(d.decision.size):
                    out.write(f"{trial.number} {position} {d.decision[position]} "
                              f"{d.reliability[position]} {d.channel[position]}\n")
    if args.dump_rank:
        with open(args.dump_rank, "w") as out:
            out.write("# rank position decision reliability word\n")
            for index, entry in enumerate(outcome.ranked):
                out.write(f"{index + 1} {entry[0]} {entry[1]} {entry[2]} {rank_word(entry):08x}\n")
    if args.dump_layers:
        trials = [t for t in outcome.trials if t.number == args.trial]
        with open(args.dump_layers, "w") as out:
            out.write("# trial count layer edge column posterior of rows 0 to 63\n")
            for trial in trials:
                for count, layer, columns, values in trial.decoding.layer_dumps:
                    for edge, (column, row) in enumerate(zip(columns, values)):
                        out.write(f"{trial.number} {count} {layer} {edge} {column} "
                                  + " ".join(str(v) for v in row) + "\n")
    return 0


def command_cases(args):
    from .cases import CASE_DIR, CASES, write_case
    code = Code()
    directory = Path(args.directory) if args.directory else CASE_DIR
    for name in args.names or CASES:
        start = time.time()
        _, outcome = write_case(name, directory, code)
        print(f"{name}: trials {len(outcome.trials)}, iterations {outcome.iterations}, "
              f"fail {int(outcome.fail)}, stop layers "
              f"{[t.decoding.stop_layer for t in outcome.trials]}, longest trial {outcome.longest} cycles "
              f"({time.time() - start:.1f} s)")
    return 0


def command_search(args):
    from .cases import search
    for found in search(args.kind, args.sigma, args.first, args.count, args.jobs):
        print(" ".join(f"{k}={v}" for k, v in found.items()), flush=True)
    return 0


def command_selftest(args):
    from .selftest import run_all
    return run_all()


def main():
    parser = argparse.ArgumentParser(prog="python3 -m model", description="Bit-exact model of the retry decoder.")
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("run", help="decode one codeword from a samples file")
    run.add_argument("--samples", required=True, help="samples file, one 48-bit beat a line")
    run.add_argument("--config", type=hex_word, nargs="+", default=[], metavar="HEX",
                     help="CONFIG, then optionally TARGET0 and TARGET1")
    run.add_argument("--decoded", help="write the decoded beats here")
    run.add_argument("--result", help="write the result words here")
    run.add_argument("--dump-detector", help="write every trial's engine outputs here")
    run.add_argument("--dump-rank", help="write the 64 ranked entries here")
    run.add_argument("--dump-layers", help="write posteriors after chosen layers here")
    run.add_argument("--trial", type=int, default=0, help="trial for --dump-layers")
    run.add_argument("--layers", help="layer counts within the trial for --dump-layers, as N or FIRST:LAST")
    run.set_defaults(handler=command_run)

    cases = commands.add_parser("cases", help="write the test cases")
    cases.add_argument("names", nargs="*")
    cases.add_argument("--directory")
    cases.set_defaults(handler=command_cases)

    find = commands.add_parser("search", help="look for seeds that give a case its behaviour")
    find.add_argument("kind", choices=["clean", "retry", "late", "never", "clean2", "custom", "plain", "flips"])
    find.add_argument("--sigma", type=float, required=True)
    find.add_argument("--first", type=int, default=0)
    find.add_argument("--count", type=int, default=30)
    find.add_argument("--jobs", type=int, default=3)
    find.set_defaults(handler=command_search)

    selftest = commands.add_parser("selftest", help="quick checks of the code, encoder and model")
    selftest.set_defaults(handler=command_selftest)

    args = parser.parse_args()
    return args.handler(args)


if __name__ == "__main__":
    sys.exit(main())
