# Vector files
import os

from .cycles import stream_cycles

STIMULUS_DIGITS = 17
GRID_DIGITS = 19
REPORT_DIGITS = 17
WORD_DIGITS = 8

PARAMETER_NAMES = (
    "stimulus beats",
    "packets",
    "subframes searched",
    "grid beats",
    "report beats",
    "final drop count",
    "configurations committed",
    "search cycles at 16 lanes",
    "search cycles at 32 lanes",
    "search cycles at 36 lanes",
)


def write_lines(path, values, digits):
    with open(path, "w") as handle:
        handle.write("".join(f"{value:0{digits}x}\n" for value in values))


def read_beats(path, data_bits=64):
    """Return (tlast, data) per line of a beat file."""
    beats = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if not text:
                continue
            value = int(text, 16)
            beats.append(((value >> data_bits) & 1, value & ((1 << data_bits) - 1)))
    return beats


def write_stimulus(path, beats):
    write_lines(path, (last << 64 | data for last, data in beats), STIMULUS_DIGITS)


def parameters(run):
    cycles = {lanes: sum(stream_cycles(run, lanes)) for lanes in (16, 32, 36)}
    grid = sum(len(r.annotated) // 2 for r in run.results)
    report = sum(len(r.report) for r in run.results)
    return [run.stimulus_beats, len(run.packets), len(run.results), grid, report,
            run.drops, run.commits, cycles[16], cycles[32], cycles[36]]


def write_expected(run, folder):
    """Write grid.hex, rpt.hex, drops.hex and param.hex of one model run."""
    os.makedirs(folder, exist_ok=True)
    write_lines(os.path.join(folder, "grid.hex"),
                (last << 72 | data for last, data in run.grid_beats()), GRID_DIGITS)
    write_lines(os.path.join(folder, "rpt.hex"),
                (last << 64 | data for last, data in run.report_beats()), REPORT_DIGITS)
    write_lines(os.path.join(folder, "drops.hex"),
                (hi << 16 | lo for lo, hi in (r.drop_range for r in run.results)), WORD_DIGITS)
    write_lines(os.path.join(folder, "param.hex"), parameters(run), WORD_DIGITS)
