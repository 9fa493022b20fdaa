# Search cycle model
from dataclasses import dataclass
from math import ceil

LTE_READ_CYCLES = 100 * 36
GAP_CYCLES = 100
OPEN_CYCLES = 2
HISTORY_CYCLES = 252 + 8
NR_REPORT_BASE = 8
TRAILER_CYCLES = 1
BUDGET_CYCLES = 168_750
WORST_NR_CELLS = 16


def nr_read_cycles(lanes):
    return 20 * max(24, lanes)


@dataclass
class SearchCycles:
    lte_passes: int
    lte: int
    history: int
    nr_passes: int
    nr: int
    ssb_passes: int
    ssb: int
    steps: int

    @property
    def total(self):
        return self.lte + self.history + self.nr + self.ssb + self.steps


def search_cycles(lte_ids, nr_ids, ssb, nr_cells, lanes, gap=GAP_CYCLES):
    """Return the search cycles of one subframe from its identity counts."""
    lte_passes = ceil(lte_ids / lanes)
    nr_passes = ceil(nr_ids / lanes) if ssb else 0
    ssb_passes = ceil(8 * nr_cells / lanes) if nr_passes else 0
    nr_pass = nr_read_cycles(lanes) + gap
    steps = OPEN_CYCLES + TRAILER_CYCLES
    if nr_passes:
        steps += NR_REPORT_BASE + 2 * nr_cells
    return SearchCycles(lte_passes, lte_passes * (LTE_READ_CYCLES + gap),
                        HISTORY_CYCLES if lte_passes else 0,
                        nr_passes, nr_passes * nr_pass, ssb_passes, ssb_passes * nr_pass, steps)


def descriptor_cycles(descriptor, nr_cells, lanes, gap=GAP_CYCLES):
    lte_ids = descriptor.lte_last - descriptor.lte_first + 1 if descriptor.lte_searched else 0
    nr_ids = descriptor.nr_last - descriptor.nr_first + 1 if descriptor.nr_searched else 0
    return search_cycles(lte_ids, nr_ids, descriptor.nr_searched, nr_cells, lanes, gap)


def stream_cycles(run, lanes, gap=GAP_CYCLES):
    """Return the search cycles of every searched subframe of a model run."""
    return [descriptor_cycles(r.descriptor, len(r.nr_list), lanes, gap).total for r in run.results]


def worst_case(lanes, gap=GAP_CYCLES):
    return search_cycles(504, 1008, True, WORST_NR_CELLS, lanes, gap)


def budget_table(lane_counts=(16, 32, 36), gap=GAP_CYCLES):
    """Return the worst-case budget table as text lines."""
    rows = [("", *(f"{lanes} lanes" for lanes in lane_counts))]
    cases = [worst_case(lanes, gap) for lanes in lane_counts]
    rows.append(("LTE passes", *(f"{c.lte_passes} x {LTE_READ_CYCLES + gap} = {c.lte:,}" for c in cases)))
    rows.append(("history step", *(f"{c.history:,}" for c in cases)))
    rows.append(("NR cell passes", *(f"{c.nr_passes} x {nr_read_cycles(l) + gap} = {c.nr:,}"
                                     for c, l in zip(cases, lane_counts))))
    rows.append(("SSB-index passes", *(f"{c.ssb_passes} x {nr_read_cycles(l) + gap} = {c.ssb:,}"
                                       for c, l in zip(cases, lane_counts))))
    rows.append(("report steps", *(f"{c.steps:,}" for c in cases)))
    rows.append(("total", *(f"{c.total:,}" for c in cases)))
    rows.append(("budget", *(f"{BUDGET_CYCLES:,}" for _ in cases)))
    rows.append(("margin", *(f"{BUDGET_CYCLES - c.total:,}" for c in cases)))
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    return ["  ".join(cell.rjust(width) if i else cell.ljust(width)
                      for i, (cell, width) in enumerate(zip(row, widths))) for row in rows]
