# Subframe search
from dataclasses import dataclass, field

import numpy as np

from .grid import SUBCARRIERS, SYMBOLS, static_flags
from .sequences import (CRS_PILOTS_PER_SYMBOL, CRS_PORTS, CRS_SYMBOLS, LTE_IDENTITIES, SSB_INDICES,
                        SSB_RBS, SSS_FIRST, SSS_LENGTH, crs_qpsk, dmrs_places, dmrs_qpsk, sss_table)
from .stream import CARRIERS, MARKER

SUM_BITS = 22
METRIC_SHIFT = 6
SAT32 = 0xFFFF_FFFF
LTE_RBS = 100
NR_LIST_SIZE = 16
REPORT_ENTRIES = 16
HISTORY_WORDS = 32
NR_SSB_WORD = 252
MACRO_WORDS = 256


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) % (1 << bits)) - half


def rb_metric(sum_i, sum_q):
    """Square and accumulate per-RB sums along the last axis, as a metric unit does."""
    s_i = wrap(sum_i, SUM_BITS) >> METRIC_SHIFT
    s_q = wrap(sum_q, SUM_BITS) >> METRIC_SHIFT
    squares = s_i * s_i + s_q * s_q
    # a saturating sum of non-negative terms is the clipped total
    return np.minimum(squares.sum(axis=-1), SAT32)


def crs_flag_map(crs_full, crs_ctrl):
    """Return the detected-CRS flag of every RE, shape (14, 1200)."""
    flags = np.zeros((SYMBOLS, SUBCARRIERS), dtype=bool)
    k = np.arange(SUBCARRIERS)
    for l, ports in CRS_PORTS.items():
        for port, offset in ports:
            v = (k - offset) % 6
            flags[l] |= crs_full[port][v]
            if l in (0, 1):
                flags[l] |= crs_ctrl[port][v]
    return flags


def lte_metrics(i_part, q_part, keep, subframe, identities):
    """Return M of ports 0..3 for each identity, shape (4, n)."""
    identities = np.asarray(identities, dtype=np.int64)
    count = identities.size
    sum_i = np.zeros((4, count, LTE_RBS), dtype=np.int64)
    sum_q = np.zeros((4, count, LTE_RBS), dtype=np.int64)
    y_i = np.where(keep, i_part, 0)
    y_q = np.where(keep, q_part, 0)
    m = np.arange(CRS_PILOTS_PER_SYMBOL)

    # accumulate each port over its symbols
    for l in CRS_SYMBOLS:
        a_all, b_all = crs_qpsk(subframe, l)
        a = a_all[identities]
        b = b_all[identities]
        for port, offset in CRS_PORTS[l]:
            k = 6 * m[None, :] + ((identities + offset) % 6)[:, None]
            pilot_i = y_i[l][k]
            pilot_q = y_q[l][k]
            part_i = a * pilot_i + b * pilot_q
            part_q = a * pilot_q - b * pilot_i
            sum_i[port] += part_i.reshape(count, LTE_RBS, 2).sum(axis=-1)
            sum_q[port] += part_q.reshape(count, LTE_RBS, 2).sum(axis=-1)
    return rb_metric(sum_i, sum_q)


def ssb_rb_matrix(kk):
    matrix = np.zeros((len(kk), SSB_RBS), dtype=np.int64)
    matrix[np.arange(len(kk)), np.asarray(kk) // 12] = 1
    return matrix


def sss_metrics(i_part, q_part, keep, descriptor, identities):
    """Return the SSS metric of each NR identity, shape (n,)."""
    l = descriptor.ssb_symbol + 2
    kk = SSS_FIRST + np.arange(SSS_LENGTH)
    k = 12 * descriptor.ssb_rb + kk
    y_i = np.where(keep[l, k], i_part[l, k], 0)
    y_q = np.where(keep[l, k], q_part[l, k], 0)
    d = sss_table()[np.asarray(identities, dtype=np.int64)]
    per_rb = ssb_rb_matrix(kk)
    return rb_metric((d * y_i) @ per_rb, (d * y_q) @ per_rb)


def dmrs_metrics(i_part, q_part, keep, descriptor, hypotheses):
    """Return the PBCH DMRS metric of each (identity, ssb_index), shape (h,)."""
    if not hypotheses:
        return np.zeros(0, dtype=np.int64)
    a, b = dmrs_qpsk(hypotheses)
    y_i = np.where(keep, i_part, 0)
    y_q = np.where(keep, q_part, 0)
    pilot_i = np.zeros(a.shape, dtype=np.int64)
    pilot_q = np.zeros(a.shape, dtype=np.int64)
    for row, (identity, _) in enumerate(hypotheses):
        places = dmrs_places(identity % 4)
        l = np.array([descriptor.ssb_symbol + t for t, _ in places])
        k = 12 * descriptor.ssb_rb + np.array([kk for _, kk in places])
        pilot_i[row] = y_i[l, k]
        pilot_q[row] = y_q[l, k]

    # the RB of pilot m is the same for every v
    per_rb = ssb_rb_matrix([kk for _, kk in dmrs_places(0)])
    part_i = a * pilot_i + b * pilot_q
    part_q = a * pilot_q - b * pilot_i
    return rb_metric(part_i @ per_rb, part_q @ per_rb)


def sat(value, bits):
    return min(int(value), (1 << bits) - 1)


class MetricMemories:
    """The six 256x64 macros; every write is a read-modify-write of one word."""

    def __init__(self, junk_seed=None):
        # fill with junk to show that stale words never reach an output
        rng = np.random.default_rng(junk_seed)
        self.crs = [self.contents(rng, junk_seed) for _ in range(4)]
        self.history = self.contents(rng, junk_seed)
        self.nr = self.contents(rng, junk_seed)

    @staticmethod
    def contents(rng, junk_seed):
        if junk_seed is None:
            return [0] * MACRO_WORDS
        return [int.from_bytes(rng.bytes(8), "little") for _ in range(MACRO_WORDS)]

    @staticmethod
    def put(words, address, shift, width, value):
        mask = ((1 << width) - 1) << shift
        words[address] = (words[address] & ~mask) | ((value << shift) & mask)

    @staticmethod
    def get(words, address, shift, width):
        return (words[address] >> shift) & ((1 << width) - 1)

    def write_crs(self, port, identity, metric):
        self.put(self.crs[port], identity // 2, 32 * (identity % 2), 32, metric)

    def read_crs(self, port, identity):
        return self.get(self.crs[port], identity // 2, 32 * (identity % 2), 32)

    def write_nr(self, identity, metric):
        self.put(self.nr, identity // 4, 16 * (identity % 4), 16, sat(metric >> 8, 16))

    def read_nr(self, identity):
        return self.get(self.nr, identity // 4, 16 * (identity % 4), 16)

    def ssb_field(self, cell):
        return self.get(self.nr, NR_SSB_WORD + cell // 4, 16 * (cell % 4), 16)

    def write_ssb(self, cell, ssb_index, metric):
        value = (ssb_index & 7) << 13 | sat(metric >> 16, 13)
        self.put(self.nr, NR_SSB_WORD + cell // 4, 16 * (cell % 4), 16, value)


def report_header(descriptor):
    return (MARKER << 48 | 3 << 46 | descriptor.carrier << 43 | descriptor.frame << 33
            | descriptor.subframe << 29 | descriptor.ssb << 28)


def lte_entry(mbsfn, code, identity, metric):
    return 1 << 62 | mbsfn << 61 | code << 59 | identity << 50 | metric


def nr_entry(identity, ssb_index, ssb_metric, sss_metric):
    return 2 << 62 | identity << 52 | ssb_index << 49 | ssb_metric << 36 | sss_metric


def trailer(mbsfn_declared, nr_searched, lte_searched, lte_total, nr_total, drops):
    return (3 << 62 | mbsfn_declared << 61 | nr_searched << 60 | lte_searched << 59
            | lte_total << 50 | nr_total << 40 | drops)


@dataclass
class SubframeResult:
    descriptor: object
    passes: dict = field(default_factory=dict)
    lte_ids: list = field(default_factory=list)
    lte_m: object = None
    crs_full: object = None
    crs_ctrl: object = None
    mbsfn_declared: int = 0
    lte_entries: list = field(default_factory=list)
    lte_total: int = 0
    nr_ids: list = field(default_factory=list)
    nr_m: object = None
    nr_any: int = 0
    nr_list: list = field(default_factory=list)
    nr_total: int = 0
    ssb_m: object = None
    nr_entries: list = field(default_factory=list)
    report: list = field(default_factory=list)
    annotated: object = None
    packet_index: int = -1
    drop_range: tuple = (0, 0)


class SearchCore:
    def __init__(self, lanes=32, junk_seed=None):
        if not 16 <= lanes <= 36:
            raise ValueError("NUM_LANES must be 16..36")
        self.lanes = lanes
        self.memories = MetricMemories(junk_seed)
        self.hist_valid = [0] * CARRIERS
        self.hist_gen = [0] * CARRIERS

    def groups(self, items):
        return [items[start:start + self.lanes] for start in range(0, len(items), self.lanes)]

    def search(self, descriptor, i_part, q_part):
        result = SubframeResult(descriptor)
        flags = static_flags(descriptor)
        guard = flags[0]

        # clear the mask set and open the report
        crs_full = np.zeros((4, 6), dtype=bool)
        crs_ctrl = np.zeros((4, 6), dtype=bool)
        result.report.append(report_header(descriptor))

        if descriptor.lte_searched:
            self.lte_passes(result, descriptor, i_part, q_part, ~guard, crs_full)
            self.history_step(result, descriptor, crs_ctrl)

        if descriptor.nr_searched:
            keep = ~guard & ~crs_flag_map(crs_full, crs_ctrl)
            self.nr_passes(result, descriptor, i_part, q_part, keep)
            self.ssb_passes(result, descriptor, i_part, q_part, keep)
            self.nr_report(result)

        # close the report; the drop field is filled in by the caller
        result.report.append(trailer(result.mbsfn_declared, int(descriptor.nr_searched),
                                     int(descriptor.lte_searched), result.lte_total, result.nr_total, 0))
        result.crs_full = crs_full
        result.crs_ctrl = crs_ctrl
        result.annotated = self.annotate(result, flags, i_part, q_part, crs_full, crs_ctrl)
        return result

    def lte_passes(self, result, descriptor, i_part, q_part, keep, crs_full):
        identities = list(range(descriptor.lte_first, descriptor.lte_last + 1))
        metrics = lte_metrics(i_part, q_part, keep, descriptor.subframe, identities)
        column = {n: j for j, n in enumerate(identities)}
        threshold = descriptor.lte_threshold
        passes = self.groups(identities)
        result.passes["lte"] = len(passes)

        for group in passes:
            # compare every lane of the pass
            for identity in group:
                for port in range(4):
                    if metrics[port, column[identity]] >= threshold:
                        crs_full[port][identity % 6] = True

            # write back in the pass gap
            for identity in group:
                for port in range(4):
                    self.memories.write_crs(port, identity, int(metrics[port, column[identity]]))

        result.lte_ids = identities
        result.lte_m = metrics

    def history_step(self, result, descriptor, crs_ctrl):
        carrier = descriptor.carrier
        usable = self.hist_valid[carrier] and self.hist_gen[carrier] == descriptor.generation
        threshold = descriptor.lte_threshold
        words = self.memories.history
        for w in range(HISTORY_WORDS):
            address = HISTORY_WORDS * carrier + w
            old_word = words[address] if usable else 0
            new_word = 0
            for e in range(16):
                identity = 16 * w + e
                if identity >= LTE_IDENTITIES:
                    continue
                old = (old_word >> (4 * e)) & 0xF
                if not descriptor.lte_first <= identity <= descriptor.lte_last:
                    new_word |= old << (4 * e)
                    continue
                new = self.history_entry(result, descriptor, crs_ctrl, identity, old, threshold)
                new_word |= new << (4 * e)
            words[address] = new_word
        self.hist_valid[carrier] = 1
        self.hist_gen[carrier] = descriptor.generation

    def history_entry(self, result, descriptor, crs_ctrl, identity, old, threshold):
        m = [self.memories.read_crs(port, identity) for port in range(4)]
        detected = m[0] >= threshold
        if m[2] >= threshold and m[3] >= threshold:
            code = 2
        elif m[1] >= threshold:
            code = 1
        else:
            code = 0

        # classify the identity
        if detected:
            new = code << 1 | 1
            result.lte_total += 1
        elif old & 1 and m[0] >= descriptor.mbsfn_threshold:
            old_code = (old >> 1) & 3
            new = 8 | old_code << 1 | 1
            result.mbsfn_declared = 1
            v = identity % 6
            crs_ctrl[0][v] = True
            if old_code >= 1:
                crs_ctrl[1][v] = True
            if old_code == 2:
                crs_ctrl[2][v] = True
                crs_ctrl[3][v] = True
        else:
            new = 0

        # report survivors
        if new & 1 and len(result.lte_entries) < REPORT_ENTRIES:
            beat = lte_entry((new >> 3) & 1, (new >> 1) & 3, identity, m[0])
            result.lte_entries.append(beat)
            result.report.append(beat)
        return new

    def nr_passes(self, result, descriptor, i_part, q_part, keep):
        identities = list(range(descriptor.nr_first, descriptor.nr_last + 1))
        metrics = sss_metrics(i_part, q_part, keep, descriptor, identities)
        passes = self.groups(list(zip(identities, metrics.tolist())))
        result.passes["nr"] = len(passes)
        for group in passes:
            for identity, metric in group:
                if metric >= descriptor.nr_threshold:
                    result.nr_any = 1
                    result.nr_total = min(result.nr_total + 1, 1008)
                    if len(result.nr_list) < NR_LIST_SIZE:
                        result.nr_list.append(identity)
            for identity, metric in group:
                self.memories.write_nr(identity, metric)
        result.nr_ids = identities
        result.nr_m = metrics

    def ssb_passes(self, result, descriptor, i_part, q_part, keep):
        hypotheses = [(cell, i) for cell in range(len(result.nr_list)) for i in range(SSB_INDICES)]
        pairs = [(result.nr_list[cell], i) for cell, i in hypotheses]
        metrics = dmrs_metrics(i_part, q_part, keep, descriptor, pairs)
        passes = self.groups(list(zip(hypotheses, metrics.tolist())))
        result.passes["ssb"] = len(passes)

        # keep the first maximum in hypothesis order
        for group in passes:
            for (cell, i), metric in group:
                stored = self.memories.ssb_field(cell) & 0x1FFF
                if i == 0 or sat(metric >> 16, 13) > stored:
                    self.memories.write_ssb(cell, i, metric)
        result.ssb_m = metrics.reshape(-1, SSB_INDICES) if len(metrics) else metrics

    def nr_report(self, result):
        for cell, identity in enumerate(result.nr_list):
            field_value = self.memories.ssb_field(cell)
            beat = nr_entry(identity, field_value >> 13, field_value & 0x1FFF, self.memories.read_nr(identity))
            result.nr_entries.append(beat)
            result.report.append(beat)

    def annotate(self, result, flags, i_part, q_part, crs_full, crs_ctrl):
        """Return the 36-bit annotated RE words in RE order."""
        l = np.arange(SYMBOLS)[:, None]
        detected = crs_flag_map(crs_full, crs_ctrl)
        mbsfn = np.broadcast_to(bool(result.mbsfn_declared) & (l >= 2), detected.shape)
        rate_match = bool(result.nr_any) & (flags[4] | flags[5] | flags[6])
        reserved = flags[0] | flags[1] | flags[2] | flags[3]
        nibble = (detected.astype(np.uint64) | mbsfn.astype(np.uint64) << np.uint64(1)
                  | rate_match.astype(np.uint64) << np.uint64(2) | reserved.astype(np.uint64) << np.uint64(3))
        i16 = (i_part.astype(np.int64) & 0xFFFF).astype(np.uint64)
        q16 = (q_part.astype(np.int64) & 0xFFFF).astype(np.uint64)
        return (nibble << np.uint64(32) | q16 << np.uint64(16) | i16).reshape(-1)
