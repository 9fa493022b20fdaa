#!/usr/bin/env python3
# Test vector generator
import argparse
import os
import shutil
import sys
import time
from dataclasses import dataclass, field

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model.checks import lanes_check  # noqa: E402
from model.engine import run_stream  # noqa: E402
from model.grid import SUBCARRIERS, SYMBOLS, pack_beats, static_flags, unpack_beats  # noqa: E402
from model.hexio import write_expected, write_stimulus  # noqa: E402
from model.cycles import stream_cycles  # noqa: E402
from model.search import SearchCore, crs_flag_map, sss_metrics  # noqa: E402
from model.sequences import (CRS_PORTS, CRS_SYMBOLS, SSS_FIRST, SSS_LENGTH, crs_qpsk,  # noqa: E402
                             dmrs_places, dmrs_qpsk, sss_table)
from model.stream import (CONTROL, LTE_RANGE, LTE_THRESHOLD, MBSFN_THRESHOLD,  # noqa: E402
                          NR_RANGE, NR_THRESHOLD, BANDWIDTH_RBS, REGISTER_RESET, REGISTER_STORED, SSB_POS, TYPE_CONFIG,
                          TYPE_SUBFRAME, Descriptor, Ingest, header_word, split_packets, write_word)
from model.summary import describe  # noqa: E402

# signal levels, per I or Q component
CRS_AMPLITUDE = 1600

# Ports 2 and 3 have half the pilots of ports 0 and 1, and the CRS of ports 0
# and 1 leaves about 0.9 P^2 on every identity of the same v. The boost keeps
# one threshold between the two.
PORT23_BOOST = 1.4
DATA_AMPLITUDE = 500
MBSFN_DATA_AMPLITUDE = 200
GUARD_AMPLITUDE = 3000
NOISE_SIGMA = 30
SSS_AMPLITUDE = 2500
DMRS_AMPLITUDE = 2500
PSS_AMPLITUDE = 2500
SAMPLE_LIMIT = 1 << 14

# thresholds that separate the levels above, LTE for 100 RBs
LTE_LEVEL = 5_000_000
MBSFN_LEVEL = 500_000
NR_LEVEL = 1_500_000

CODE_PORTS = {0: 1, 1: 2, 2: 4}


def lte_level(bandwidth=5):
    return LTE_LEVEL * BANDWIDTH_RBS[bandwidth] // 100


def control(lte=1, nr=1, cfi=1, bandwidth=5):
    return lte | nr << 1 | cfi << 2 | bandwidth << 4


def span(first, last):
    return first | last << 16


def ssb_position(rb, symbol):
    return rb | symbol << 8


@dataclass
class LteCell:
    identity: int
    ports: int = 1
    mbsfn: bool = False
    amplitude: int = CRS_AMPLITUDE
    silent: tuple = ()

    # A port in silent sends no CRS, so a 4-port cell can lack port 2 or 3
    def sending(self):
        return [port for port in range(self.ports) if port not in self.silent]

    def code(self):
        sending = self.sending()
        return 2 if 2 in sending and 3 in sending else (1 if 1 in sending else 0)


@dataclass
class NrCell:
    identity: int
    ssb_index: int = 0
    amplitude: int = SSS_AMPLITUDE
    dmrs_amplitude: int = DMRS_AMPLITUDE


@dataclass
class Expect:
    lte: dict = field(default_factory=dict)
    nr: dict = field(default_factory=dict)
    mbsfn: int = 0
    nr_total: int = None
    ssb_checked: bool = True
    note: str = ""


def qpsk(rng, shape):
    return (1 - 2 * rng.integers(0, 2, shape)) + 1j * (1 - 2 * rng.integers(0, 2, shape))


def pss_pattern():
    # use the NR PSS of N2 = 0 as the fixed PSS
    x = [0, 1, 1, 0, 1, 1, 1]
    for i in range(SSS_LENGTH - 7):
        x.append(x[i + 4] ^ x[i])
    return 1 - 2 * np.array(x[:SSS_LENGTH])


def synthesize(rng, descriptor, lte_cells=(), nr_cells=()):
    """Return I and Q of one subframe with the given cells planted."""
    mbsfn = any(cell.mbsfn for cell in lte_cells)

    # fill data, quieter in an MBSFN region
    level = np.full((SYMBOLS, 1), float(DATA_AMPLITUDE))
    if mbsfn:
        level[2:] = MBSFN_DATA_AMPLITUDE
    grid = qpsk(rng, (SYMBOLS, SUBCARRIERS)) * level

    # put strong junk outside the carrier bandwidth
    outside = static_flags(descriptor)[0]
    grid[outside] = qpsk(rng, int(outside.sum())) * GUARD_AMPLITUDE

    # add the CRS of every LTE cell
    pilots = np.zeros((SYMBOLS, SUBCARRIERS), dtype=complex)
    used = np.zeros((SYMBOLS, SUBCARRIERS), dtype=bool)
    m = np.arange(200)
    for cell in lte_cells:
        phase = np.exp(2j * np.pi * rng.random())
        for l in CRS_SYMBOLS:
            if cell.mbsfn and l >= 2:
                continue
            a, b = crs_qpsk(descriptor.subframe, l)
            for port, offset in CRS_PORTS[l]:
                if port not in cell.sending():
                    continue
                k = 6 * m + (cell.identity + offset) % 6
                amplitude = cell.amplitude * (PORT23_BOOST if port >= 2 else 1)
                pilots[l, k] += amplitude * (a[cell.identity] + 1j * b[cell.identity]) * phase
                used[l, k] = True
    grid[used] = 0
    grid += pilots

    # build the SSB of every NR cell
    if descriptor.ssb and nr_cells:
        content = np.zeros((4, 240), dtype=complex)
        content[0, SSS_FIRST:SSS_FIRST + SSS_LENGTH] = PSS_AMPLITUDE * pss_pattern()
        d = sss_table()
        for cell in nr_cells:
            phase = np.exp(2j * np.pi * rng.random())
            content[2, SSS_FIRST:SSS_FIRST + SSS_LENGTH] += cell.amplitude * d[cell.identity] * phase
            a, b = dmrs_qpsk([(cell.identity, cell.ssb_index)])
            places = dmrs_places(cell.identity % 4)
            for index, (t, kk) in enumerate(places):
                content[t, kk] += cell.dmrs_amplitude * (a[0, index] + 1j * b[0, index]) * phase
            pbch = np.zeros((4, 240), dtype=bool)
            pbch[1, :] = True
            pbch[3, :] = True
            pbch[2, :48] = True
            pbch[2, 192:] = True
            for t, kk in places:
                pbch[t, kk] = False
            content[pbch] += qpsk(rng, int(pbch.sum())) * cell.dmrs_amplitude * phase
        l = descriptor.ssb_symbol + np.arange(4)[:, None]
        k = 12 * descriptor.ssb_rb + np.arange(240)[None, :]
        grid[l, k] = np.where(used[l, k], grid[l, k], 0) + content

    # add noise and round
    grid += NOISE_SIGMA * (rng.standard_normal(grid.shape) + 1j * rng.standard_normal(grid.shape))
    i_part = np.rint(grid.real).astype(np.int64)
    q_part = np.rint(grid.imag).astype(np.int64)
    peak = max(np.abs(i_part).max(), np.abs(q_part).max())
    if peak >= SAMPLE_LIMIT:
        raise ValueError(f"sample {peak} is not well inside 16 bits")
    return i_part, q_part


class Case:
    def __init__(self, name, seed, purpose):
        self.name = name
        self.purpose = purpose
        self.rng = np.random.default_rng(seed)
        self.beats = []
        self.expects = []
        self.registers = [list(REGISTER_RESET) for _ in range(8)]
        self.generation = [0] * 8
        self.checks = []

    def packet(self, words, tlast=True):
        """Append beats with tlast on the last one, or on none."""
        for position, word in enumerate(words):
            self.beats.append((int(tlast and position == len(words) - 1), word))

    def config(self, carrier, writes):
        """Append a legal configuration and track its commit."""
        words = [header_word(TYPE_CONFIG, carrier, writes=len(writes))]
        words += [write_word(address, value) for address, value in writes]
        self.packet(words)
        for address, value in writes:
            self.registers[carrier][address] = value & REGISTER_STORED[address]
        self.generation[carrier] = (self.generation[carrier] + 1) & 0xF

    def descriptor(self, carrier, frame, subframe, ssb):
        return Descriptor(carrier, frame, subframe, ssb, tuple(self.registers[carrier]), self.generation[carrier])

    def grid(self, carrier, frame, subframe, ssb, lte=(), nr=()):
        return synthesize(self.rng, self.descriptor(carrier, frame, subframe, ssb), lte, nr)

    def subframe(self, carrier, frame, subframe, ssb=1, lte=(), nr=(), expect=None, grid=None):
        """Append a legal subframe and what the search must find in it."""
        i_part, q_part = grid if grid is not None else self.grid(carrier, frame, subframe, ssb, lte, nr)
        header = header_word(TYPE_SUBFRAME, carrier, frame, subframe, ssb)
        self.packet([header] + pack_beats(i_part, q_part))
        if expect is None:
            expect = self.plain_expect(carrier, ssb, lte, nr)
        self.expects.append((expect, lte, nr))

    def plain_expect(self, carrier, ssb, lte, nr):
        d = self.descriptor(carrier, 0, 0, ssb)
        expect = Expect()
        if d.lte_searched:
            expect.lte = {c.identity: (0, c.code()) for c in lte
                          if not c.mbsfn and d.lte_first <= c.identity <= d.lte_last}
        if d.nr_searched:
            expect.nr = {c.identity: c.ssb_index for c in nr if d.nr_first <= c.identity <= d.nr_last}
        return expect

    def noise_body(self, count):
        words = self.rng.integers(0, 1 << 63, count, dtype=np.int64)
        return [int(w) for w in words]


def check_expectations(case, run):
    """Compare what the model found with what was planted; return problems."""
    problems = []
    if len(run.results) != len(case.expects):
        return [f"{len(run.results)} subframes searched, {len(case.expects)} expected"]
    for number, (result, (expect, lte, nr)) in enumerate(zip(run.results, case.expects)):
        where = f"subframe {number}"
        d = result.descriptor
        found = {(b >> 50) & 0x1FF: ((b >> 61) & 1, (b >> 59) & 3) for b in result.lte_entries}
        if found != expect.lte:
            problems.append(f"{where}: LTE {found} against {expect.lte}")
        detected = sum(1 for mbsfn, _ in expect.lte.values() if not mbsfn)
        if d.lte_searched and result.lte_total != detected:
            problems.append(f"{where}: lte_total {result.lte_total} against {detected}")
        if result.mbsfn_declared != expect.mbsfn:
            problems.append(f"{where}: mbsfn {result.mbsfn_declared} against {expect.mbsfn}")

        # compare the CRS mask with the detected cells and the ports they send
        wanted = np.zeros((4, 6), dtype=bool)
        sending = {cell.identity: cell.sending() for cell in lte if not cell.mbsfn}
        for identity, (mbsfn, code) in expect.lte.items():
            if not mbsfn:
                wanted[sending.get(identity, list(range(CODE_PORTS[code]))), identity % 6] = True
        if d.lte_searched and not np.array_equal(result.crs_full, wanted):
            problems.append(f"{where}: CRS mask {result.crs_full.astype(int).tolist()}")

        # compare the NR list
        listed = {(b >> 52) & 0x3FF: (b >> 49) & 7 for b in result.nr_entries}
        if expect.nr_total is not None:
            if result.nr_total != expect.nr_total or len(listed) != min(16, expect.nr_total):
                problems.append(f"{where}: nr_total {result.nr_total}, list {len(listed)}")
        elif set(listed) != set(expect.nr):
            problems.append(f"{where}: NR {sorted(listed)} against {sorted(expect.nr)}")
        elif expect.ssb_checked and listed != expect.nr:
            problems.append(f"{where}: SSB indices {listed} against {expect.nr}")
    return problems


def margins(case, run):
    """Return the worst planted and unplanted metrics over the thresholds."""
    planted_low = []
    unplanted_high = []
    for result, (expect, lte, nr) in zip(run.results, case.expects):
        d = result.descriptor
        if d.lte_searched and result.lte_m is not None:
            for column, identity in enumerate(result.lte_ids):
                if identity in expect.lte and not expect.lte[identity][0]:
                    ports = CODE_PORTS[expect.lte[identity][1]]
                    planted_low.append(min(result.lte_m[:ports, column]) / d.lte_threshold)
                else:
                    unplanted_high.append(max(result.lte_m[:, column]) / d.lte_threshold)
        if d.nr_searched and result.nr_m is not None and expect.nr_total is None:
            for identity, metric in zip(result.nr_ids, result.nr_m):
                (planted_low if identity in expect.nr else unplanted_high).append(metric / d.nr_threshold)
    return (min(planted_low) if planted_low else None, max(unplanted_high) if unplanted_high else None)


def case_smoke(seed):
    case = Case("smoke", seed, "one short subframe search for quick runs")

    # ten LTE identities leave lanes idle in the pass at every NUM_LANES
    case.config(0, [(CONTROL, control(cfi=1)), (LTE_RANGE, span(0, 9)), (NR_RANGE, span(0, 31)),
                    (SSB_POS, ssb_position(10, 7)), (LTE_THRESHOLD, LTE_LEVEL),
                    (MBSFN_THRESHOLD, MBSFN_LEVEL), (NR_THRESHOLD, NR_LEVEL)])
    case.subframe(0, 1, 3, 1, lte=[LteCell(5, 2)], nr=[NrCell(20, 3)])
    return case


def case_workload(seed):
    case = Case("workload", seed, "a full-range subframe with 17 NR cells between reduced ones on two other carriers")
    setups = {
        0: [(CONTROL, control(cfi=2, bandwidth=5)), (LTE_RANGE, span(0, 503)), (NR_RANGE, span(0, 1007)),
            (SSB_POS, ssb_position(40, 3))],
        1: [(CONTROL, control(cfi=1, bandwidth=3)), (LTE_RANGE, span(200, 215)), (NR_RANGE, span(300, 315)),
            (SSB_POS, ssb_position(20, 8))],
        2: [(CONTROL, control(cfi=3, bandwidth=4)), (LTE_RANGE, span(0, 15)), (NR_RANGE, span(900, 915)),
            (SSB_POS, ssb_position(45, 0))],
    }
    for carrier, writes in setups.items():
        bandwidth = (writes[0][1] >> 4) & 7
        case.config(carrier, writes + [(LTE_THRESHOLD, lte_level(bandwidth)), (MBSFN_THRESHOLD, MBSFN_LEVEL),
                                       (NR_THRESHOLD, NR_LEVEL)])

    # reduced search, SSB partly outside the 50 RBs
    case.subframe(1, 100, 0, 1, lte=[LteCell(210, 2)], nr=[NrCell(310, 5)])

    # full ranges with more NR cells than the list holds, so every step runs at its largest
    lte = [LteCell(101, 2), LteCell(250, 1), LteCell(402, 4)]
    identities = sorted(case.rng.choice(1008, 24, replace=False).tolist())
    nr = [NrCell(n, n % 8, 700, 700) for n in identities]
    grid = case.grid(0, 100, 1, 1, lte=lte, nr=nr)
    threshold = rank_threshold(case, grid, 0, 100, 1, 1008, 17)
    case.config(0, [(NR_THRESHOLD, threshold)])
    case.subframe(0, 100, 1, 1, lte=lte, nr=nr, grid=grid,
                  expect=Expect(lte={101: (0, 1), 250: (0, 0), 402: (0, 2)}, nr_total=17,
                                note="full LTE and NR ranges, NR list cut at 16, 8 SSB-index passes at 16 lanes"))

    # reduced search with a 4-port cell at 75 RBs
    case.subframe(2, 100, 2, 1, lte=[LteCell(7, 4)], nr=[NrCell(901, 2)])
    return case


def case_config_order(seed):
    case = Case("config_order", seed, "configuration between subframes, generation change and reset values")
    lte_setup = [(LTE_THRESHOLD, LTE_LEVEL), (MBSFN_THRESHOLD, MBSFN_LEVEL), (NR_THRESHOLD, NR_LEVEL)]

    # carrier 2 writes LTE_THRESHOLD twice in one packet
    case.config(2, [(CONTROL, control(nr=0)), (LTE_RANGE, span(64, 79)), (LTE_THRESHOLD, 0),
                    (MBSFN_THRESHOLD, MBSFN_LEVEL), (LTE_THRESHOLD, LTE_LEVEL)])
    case.config(6, [(CONTROL, control(nr=0)), (LTE_RANGE, span(0, 15))])
    case.config(3, [(CONTROL, control()), (LTE_RANGE, span(128, 143)), (NR_RANGE, span(0, 31)),
                    (SSB_POS, ssb_position(30, 3))] + lte_setup)
    case.subframe(2, 7, 0, 0, lte=[LteCell(70, 2)])

    # carrier 6 at reset thresholds would clear cell 70 if the history were not kept per carrier
    case.subframe(6, 7, 1, 0, lte=[LteCell(12, 2)], expect=Expect(note="thresholds at reset"))
    case.subframe(3, 7, 4, 1, lte=[LteCell(130, 2), LteCell(140, 1)], nr=[NrCell(7, 1)])

    # reconfigure carrier 3 before its subframe's history step
    case.config(3, [(LTE_RANGE, span(120, 135)), (NR_THRESHOLD, 0x7FFF_FFFF)])
    case.subframe(3, 7, 5, 1, lte=[LteCell(130, 2, mbsfn=True), LteCell(140, 1)], nr=[NrCell(7, 1)],
                  expect=Expect(note="history of an older generation is not used; new range without 140 "
                                     "and new NR threshold"))

    # search a carrier at reset values
    case.subframe(5, 7, 2, 1, lte=[LteCell(40, 2)], nr=[NrCell(9, 0)],
                  expect=Expect(note="carrier never configured"))

    # wrap the generation of carrier 2 after 16 commits
    for _ in range(16):
        case.config(2, [(MBSFN_THRESHOLD, MBSFN_LEVEL)])
    case.subframe(2, 8, 1, 0, lte=[LteCell(70, 2, mbsfn=True)],
                  expect=Expect(lte={70: (1, 1)}, mbsfn=1, note="generation wrapped to the same value"))
    return case


def case_malformed(seed):
    case = Case("malformed", seed, "every packet error between two good subframes")
    case.config(1, [(CONTROL, control()), (LTE_RANGE, span(0, 15)), (NR_RANGE, span(0, 31)),
                    (SSB_POS, ssb_position(50, 4)), (LTE_THRESHOLD, LTE_LEVEL), (MBSFN_THRESHOLD, MBSFN_LEVEL),
                    (NR_THRESHOLD, NR_LEVEL)])
    lte = [LteCell(9, 2)]
    nr = [NrCell(25, 6)]
    case.subframe(1, 3, 0, 1, lte=lte, nr=nr)
    zero_threshold = write_word(LTE_THRESHOLD, 0)

    # bad headers, each dropped up to its tlast whatever its length
    case.packet([header_word(TYPE_SUBFRAME, 1, 3, 1, 1, marker=0x6C5C)] + case.noise_body(20))
    case.packet([header_word(0, 1, 3, 1, 1)] + case.noise_body(5))
    case.packet([header_word(3, 1, 3, 1, 1)] + case.noise_body(5))
    case.packet([header_word(TYPE_SUBFRAME, 1, 3, 12, 1)] + case.noise_body(20))
    case.packet([header_word(TYPE_CONFIG, 1, writes=0), zero_threshold])
    case.packet([header_word(TYPE_CONFIG, 1, writes=17)] + [zero_threshold] * 17)

    # wrong lengths and addresses
    i_part, q_part = case.grid(1, 3, 1, 1, lte, nr)
    case.packet([header_word(TYPE_SUBFRAME, 1, 3, 1, 1)] + pack_beats(i_part, q_part)[:100])
    case.packet([header_word(TYPE_CONFIG, 1, writes=3)] + [zero_threshold] * 4)
    case.packet([header_word(TYPE_CONFIG, 1, writes=4)] + [zero_threshold] * 2)
    case.packet([header_word(TYPE_CONFIG, 1, writes=2), zero_threshold, write_word(7, 0)])
    case.packet([header_word(TYPE_CONFIG, 1, writes=2), write_word(7, 0), zero_threshold])
    case.packet([header_word(TYPE_SUBFRAME, 1, 3, 1, 1)])
    case.packet([header_word(TYPE_CONFIG, 1, writes=1)])

    # a missing tlast swallows the next configuration
    i_part, q_part = case.grid(1, 3, 2, 1, lte, nr)
    case.packet([header_word(TYPE_SUBFRAME, 1, 3, 2, 1)] + pack_beats(i_part, q_part), tlast=False)
    case.packet([header_word(TYPE_CONFIG, 1, writes=1), write_word(CONTROL, 0)])

    # the generation must be unchanged, so the cell is an MBSFN survivor
    case.subframe(1, 3, 3, 1, lte=[LteCell(9, 2, mbsfn=True)], nr=nr,
                  expect=Expect(lte={9: (1, 1)}, nr={25: 6}, mbsfn=1, note="no dropped configuration committed"))
    case.final_drops = 14
    return case


def case_mbsfn(seed):
    case = Case("mbsfn", seed, "MBSFN survivors and their control-region CRS")
    case.config(4, [(CONTROL, control(nr=0, cfi=2)), (LTE_RANGE, span(32, 47)),
                    (LTE_THRESHOLD, LTE_LEVEL), (MBSFN_THRESHOLD, MBSFN_LEVEL)])
    case.subframe(4, 20, 0, 0, lte=[LteCell(35, 2), LteCell(46, 4)])
    case.subframe(4, 20, 1, 0, lte=[LteCell(35, 2, mbsfn=True), LteCell(46, 4, mbsfn=True)],
                  expect=Expect(lte={35: (1, 1), 46: (1, 2)}, mbsfn=1))
    case.subframe(4, 20, 2, 0, lte=[LteCell(35, 2)], expect=Expect(lte={35: (0, 1)}, note="cell 46 gone"))
    return case


def case_mbsfn_reset(seed):
    case = Case("mbsfn_reset", seed, "the first subframe after a core reset that follows the mbsfn case")
    case.config(4, [(CONTROL, control(nr=0, cfi=2)), (LTE_RANGE, span(32, 47)),
                    (LTE_THRESHOLD, LTE_LEVEL), (MBSFN_THRESHOLD, MBSFN_LEVEL)])
    case.subframe(4, 21, 0, 0, lte=[LteCell(35, 2, mbsfn=True), LteCell(46, 4)],
                  expect=Expect(lte={46: (0, 2)}, note="history cleared by the reset, so cell 35 is no survivor"))

    # the mbsfn case comes just before this one in CASES
    case.before = case_mbsfn(seed - 1)
    case.checks.append(check_history_needs_reset)
    return case


def check_history_needs_reset(case, run):
    """Without the reset of the history valid bits the subframe would be MBSFN."""
    core = SearchCore(16)
    results = []
    generations = []
    for stream in (case.before.beats, case.beats):
        packets, _ = split_packets(stream)
        ingest = Ingest()
        for packet in packets:
            descriptor = ingest.take(packet)
            if descriptor is not None:
                i_part, q_part = unpack_beats(packet.beats[1:])
                results.append(core.search(descriptor, i_part, q_part))
        generations.append(ingest.generation[4])
    if generations[0] != generations[1] or not results[-1].mbsfn_declared:
        return ["the subframe after the reset would not be MBSFN with the old history"]
    return []


def case_nr_many(seed):
    case = Case("nr_many", seed, "more than 16 NR cells, so the list is cut and every SSB-index pass runs")
    case.config(1, [(CONTROL, control(lte=0)), (NR_RANGE, span(0, 63)), (SSB_POS, ssb_position(30, 6)),
                    (NR_THRESHOLD, NR_LEVEL)])

    # plant 24 cells and set the threshold so that 20 identities pass
    identities = sorted(case.rng.choice(64, 24, replace=False).tolist())
    nr = [NrCell(n, n % 8, 600, 600) for n in identities]
    grid = case.grid(1, 5, 0, 1, nr=nr)
    threshold = rank_threshold(case, grid, 1, 5, 0, 64, 20)
    case.config(1, [(NR_THRESHOLD, threshold)])
    case.subframe(1, 5, 0, 1, nr=nr, grid=grid,
                  expect=Expect(nr_total=20, note="list cut at 16, nr_total 20"))
    return case


def rank_threshold(case, grid, carrier, frame, subframe, identities, count):
    """Return an NR threshold that exactly count of the first identities meet.

    The ranking leaves out the detected-CRS mask, so with LTE on, the SSS symbol must carry no CRS.
    """
    descriptor = case.descriptor(carrier, frame, subframe, 1)
    if descriptor.lte_en and descriptor.ssb_symbol + 2 in CRS_SYMBOLS:
        raise ValueError("the SSS symbol carries CRS")
    keep = ~static_flags(descriptor)[0]
    ranked = sorted(sss_metrics(grid[0], grid[1], keep, descriptor, list(range(identities))).tolist(), reverse=True)
    if ranked[count] >= ranked[count - 1]:
        raise ValueError(f"identities {count - 1} and {count} of the ranking have equal metrics")
    return (ranked[count - 1] + ranked[count]) // 2 + 1


def case_mask_loop(seed):
    case = Case("mask_loop", seed, "CRS found in the last LTE pass masks the SSS and PBCH of the NR passes, "
                                   "then port sets that give code 1 in the other bank")
    case.config(2, [(CONTROL, control()), (LTE_RANGE, span(48, 63)), (NR_RANGE, span(288, 319)),
                    (SSB_POS, ssb_position(40, 6)), (LTE_THRESHOLD, LTE_LEVEL), (MBSFN_THRESHOLD, MBSFN_LEVEL),
                    (NR_THRESHOLD, 700_000)])
    case.subframe(2, 9, 1, 1, lte=[LteCell(53, 4)], nr=[NrCell(301, 5, 3500, 3000)])
    case.checks.append(check_exclusion_matters)

    # Search the other bank with cells that lack port 3 or port 2, so each takes code 1,
    # and a 4-port cell in the last lane of a pass at 19 lanes
    case.config(5, [(CONTROL, control(nr=0)), (LTE_RANGE, span(50, 81)), (LTE_THRESHOLD, LTE_LEVEL),
                    (MBSFN_THRESHOLD, MBSFN_LEVEL)])
    case.subframe(5, 9, 2, 0, lte=[LteCell(55, 4, silent=(3,)), LteCell(63, 4, silent=(2,)), LteCell(68, 4)])
    case.checks.append(check_silent_ports)
    return case


def check_silent_ports(case, run):
    """Each silent port of a planted cell must stay below the threshold and the others above it."""
    problems = []
    for result, (expect, lte, nr) in zip(run.results, case.expects):
        d = result.descriptor
        if not d.lte_searched or result.lte_m is None:
            continue
        for cell in lte:
            if not cell.silent:
                continue
            column = list(result.lte_ids).index(cell.identity)
            for port in range(cell.ports):
                above = result.lte_m[port, column] >= d.lte_threshold
                if above == (port in cell.silent):
                    problems.append(f"port {port} of cell {cell.identity} is on the wrong side of the threshold")
    return problems


def check_exclusion_matters(case, run):
    """The SSS metric of each planted cell must change without the CRS exclusion."""
    problems = []
    for result, (expect, lte, nr) in zip(run.results, case.expects):
        d = result.descriptor
        packet = run.packets[result.packet_index]
        i_part, q_part = unpack_beats(packet.beats[1:])
        guard = static_flags(d)[0]
        masked = ~guard & ~crs_flag_map(result.crs_full, result.crs_ctrl)
        for cell in nr:
            with_mask = sss_metrics(i_part, q_part, masked, d, [cell.identity])[0]
            without = sss_metrics(i_part, q_part, ~guard, d, [cell.identity])[0]
            if with_mask == without:
                problems.append(f"SSS metric of {cell.identity} does not depend on the CRS mask")
    return problems


def case_odd_lanes(seed):
    case = Case("odd_lanes", seed, "ranges off word boundaries for read-modify-write")
    case.config(6, [(CONTROL, control()), (LTE_RANGE, span(33, 97)), (NR_RANGE, span(5, 70)),
                    (SSB_POS, ssb_position(60, 7)), (LTE_THRESHOLD, LTE_LEVEL),
                    (MBSFN_THRESHOLD, MBSFN_LEVEL), (NR_THRESHOLD, NR_LEVEL)])

    # cells 48, 65 and 97 share a CRS word with an identity of another pass at 16 lanes,
    # and 97 is alone in the last pass at 16 and 32 lanes
    case.subframe(6, 11, 0, 1, lte=[LteCell(97, 1), LteCell(65, 2), LteCell(48, 4)],
                  nr=[NrCell(5, 4), NrCell(38, 1), NrCell(70, 7)])
    return case


LANE_COUNTS = (16, 19, 32, 33, 36)
TIMING_LANES = range(16, 37)

CASES = (case_smoke, case_workload, case_config_order, case_malformed, case_mbsfn, case_mbsfn_reset,
         case_nr_many, case_mask_loop, case_odd_lanes)


def folder_size(path):
    return sum(os.path.getsize(os.path.join(root, name)) for root, _, names in os.walk(path) for name in names)


def write_timing(run, path):
    """Write the last stimulus beat and the search cycles at every NUM_LANES of each searched subframe."""
    cycles = [stream_cycles(run, lanes) for lanes in TIMING_LANES]
    with open(path, "w") as handle:
        for number, result in enumerate(run.results):
            packet = run.packets[result.packet_index]
            handle.write(f"{packet.first_beat + len(packet.beats) - 1:08x}\n")
            handle.write("".join(f"{column[number]:08x}\n" for column in cycles))


def build(maker, seed, out):
    started = time.time()
    case = maker(seed)
    run = run_stream(case.beats, 16)
    problems = check_expectations(case, run)
    for check in case.checks:
        problems += check(case, run)
    expected_drops = getattr(case, "final_drops", 0)
    if run.drops != expected_drops:
        problems.append(f"{run.drops} drops against {expected_drops}")
    if run.notes:
        problems += run.notes

    # write the vectors and a readable summary
    folder = os.path.join(out, case.name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    write_stimulus(os.path.join(folder, "stim.hex"), case.beats)
    write_expected(run, folder)
    write_timing(run, os.path.join(folder, "timing.hex"))
    with open(os.path.join(folder, "summary.txt"), "w") as handle:
        handle.write(f"{case.name}: {case.purpose}\n")
        for number, (expect, _, _) in enumerate(case.expects):
            if expect.note:
                handle.write(f"subframe {number}: {expect.note}\n")
        handle.write("\n".join(describe(run)) + "\n")

    low, high = margins(case, run)
    margin_text = ""
    if low is not None and high is not None:
        margin_text = f", weakest planted {low:.2f} T, strongest other {high:.2f} T"
    print(f"{case.name}: {len(run.results)} subframes, {len(case.beats)} beats, {run.drops} drops, "
          f"{folder_size(folder) / 1e6:.2f} MB, {time.time() - started:.1f} s{margin_text}")
    for problem in problems:
        print(f"  FAIL {problem}")
    return case, problems


def main():
    parser = argparse.ArgumentParser(description="Generate the test vectors in tests/cases.")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--seed", type=int, default=2024)
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--skip-lanes", action="store_true", help="skip the NUM_LANES comparison")
    arguments = parser.parse_args()

    started = time.time()
    failed = 0
    built = []
    for number, maker in enumerate(CASES):
        name = maker.__name__[len("case_"):]
        if arguments.only and name not in arguments.only:
            continue
        case, problems = build(maker, arguments.seed + number, arguments.out)
        failed += bool(problems)
        built.append(case)

    # compare every case at several lane counts
    if not arguments.skip_lanes:
        for case in built:
            count, _ = lanes_check(case.beats, LANE_COUNTS, name=case.name)
            failed += bool(count)

    total = len(built) * (1 if arguments.skip_lanes else 2)
    print(f"tests/cases {folder_size(arguments.out) / 1e6:.2f} MB in {time.time() - started:.0f} s")
    print(f"generator: {total - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
