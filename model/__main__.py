# Model command line
import argparse
import os
import sys
import time

from .checks import lanes_check, run_self_checks
from .cycles import GAP_CYCLES, budget_table, descriptor_cycles
from .engine import run_stream
from .hexio import read_beats, write_expected
from .summary import describe


def command_run(arguments):
    started = time.time()
    beats = read_beats(arguments.stimulus)
    print(f"read {len(beats)} beats from {arguments.stimulus}")
    run = run_stream(beats, arguments.lanes)
    write_expected(run, arguments.out)
    with open(os.path.join(arguments.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(describe(run)) + "\n")
    print(f"wrote {len(run.results)} subframes to {arguments.out} in {time.time() - started:.1f} s")
    return 0


def command_check(arguments):
    return 1 if run_self_checks() else 0


def command_lanes(arguments):
    failures = 0
    for path in arguments.stimulus:
        count, _ = lanes_check(read_beats(path), tuple(arguments.counts), name=path)
        failures += count
    print(f"lane check: {len(arguments.stimulus) - min(failures, len(arguments.stimulus))} passed, "
          f"{min(failures, len(arguments.stimulus))} failed")
    return 1 if failures else 0


def command_budget(arguments):
    print(f"worst-case subframe search, gap {arguments.gap} cycles "
          f"(full ranges, SSB in every subframe, 16 NR cells)")
    for line in budget_table(tuple(arguments.counts), arguments.gap):
        print(line)
    return 0


def command_cycles(arguments):
    run = run_stream(read_beats(arguments.stimulus), arguments.lanes)
    for number, result in enumerate(run.results):
        d = result.descriptor
        cycles = descriptor_cycles(d, len(result.nr_list), arguments.lanes, arguments.gap)
        print(f"subframe {number} carrier {d.carrier} subframe {d.subframe}: {cycles.total} cycles "
              f"(LTE {cycles.lte}, history {cycles.history}, NR {cycles.nr}, SSB {cycles.ssb}, "
              f"steps {cycles.steps})")
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model")
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("run", help="write expected outputs of a stimulus file")
    run.add_argument("stimulus")
    run.add_argument("--out", required=True)
    run.add_argument("--lanes", type=int, default=32)
    run.set_defaults(handler=command_run)

    check = commands.add_parser("check", help="run the self-checks")
    check.set_defaults(handler=command_check)

    lanes = commands.add_parser("lanes", help="compare outputs at several NUM_LANES")
    lanes.add_argument("stimulus", nargs="+")
    lanes.add_argument("--counts", type=int, nargs="+", default=[16, 32, 33, 36])
    lanes.set_defaults(handler=command_lanes)

    budget = commands.add_parser("budget", help="print the worst-case cycle budget")
    budget.add_argument("--gap", type=int, default=GAP_CYCLES)
    budget.add_argument("--counts", type=int, nargs="+", default=[16, 32, 36])
    budget.set_defaults(handler=command_budget)

    cycles = commands.add_parser("cycles", help="print the search cycles of each subframe")
    cycles.add_argument("stimulus")
    cycles.add_argument("--lanes", type=int, default=32)
    cycles.add_argument("--gap", type=int, default=GAP_CYCLES)
    cycles.set_defaults(handler=command_cycles)

    arguments = parser.parse_args(argv)
    return arguments.handler(arguments)


if __name__ == "__main__":
    sys.exit(main())
