# Self-checks of the model
import numpy as np

from .cycles import BUDGET_CYCLES, worst_case
from .engine import run_stream
from .gold import STATE_MASK, X2_JUMP, GOLD_OFFSET, gold_bits, gold_serial, matrix_apply, x2_step
from .grid import SUBCARRIERS, SYMBOLS
from .search import SAT32, SUM_BITS, crs_flag_map, dmrs_metrics, lte_metrics, sss_metrics, wrap
from .sequences import (CRS_BITS, CRS_PORTS, CRS_SYMBOLS, SSS_FIRST, SSS_LENGTH, SSS_X0, SSS_X1,
                        crs_c_init, crs_qpsk, dmrs_c_init, dmrs_places, sss_table)
from .stream import CONTROL, NR_RANGE, SSB_POS, Descriptor, REGISTER_RESET


def check_gold_two_ways(log):
    seeds = [crs_c_init(0, 0, 0), crs_c_init(503, 9, 11), crs_c_init(251, 4, 7),
             dmrs_c_init(0, 0), dmrs_c_init(1007, 7), 0, 1, (1 << 31) - 1, 0x2AAA_AAAA]
    rng = np.random.default_rng(7)
    seeds += [int(x) for x in rng.integers(0, 1 << 31, 16)]
    jumped = gold_bits(seeds, CRS_BITS)
    for row, seed in enumerate(seeds):
        serial = gold_serial(seed, CRS_BITS)
        if list(jumped[row]) != serial:
            return f"c(n) of c_init {seed:#x} differs between the bit-serial and the jump generator"
    log(f"Gold c(0..{CRS_BITS - 1}) equal bit-serial and by the 1600-step matrix for {len(seeds)} seeds "
        f"(c_init {seeds[0]:#x} begins {''.join(str(b) for b in jumped[0][:16])})")

    # compare the matrix with 1600 single steps
    for seed in seeds[:8]:
        state = seed & STATE_MASK
        for _ in range(GOLD_OFFSET):
            state = x2_step(state)
        if state != matrix_apply(X2_JUMP, seed):
            return f"x2 jump of {seed:#x} differs from {GOLD_OFFSET} single steps"
    log("x2 jump matrix equals 1600 single steps")
    return None


def check_sss(log):
    for name, x, taps in (("x0", SSS_X0, (4, 0)), ("x1", SSS_X1, (1, 0))):
        extended = list(x)
        for i in range(SSS_LENGTH - 7, SSS_LENGTH):
            extended.append(extended[i + taps[0]] ^ extended[i + taps[1]])
        states = {tuple(extended[i:i + 7]) for i in range(SSS_LENGTH)}
        if len(states) != SSS_LENGTH or extended[SSS_LENGTH:SSS_LENGTH + 7] != x[:7]:
            return f"SSS {name} is not a period-127 m-sequence"
        if sum(x) != 64:
            return f"SSS {name} has {sum(x)} ones, not 64"
    table = sss_table()
    if len({row.tobytes() for row in table}) != table.shape[0]:
        return "two NR identities share an SSS sequence"
    correlation = table @ table.T
    off = correlation[~np.eye(table.shape[0], dtype=bool)]
    values = sorted(set(off.tolist()))
    if np.abs(off).max() > 17:
        return f"SSS cross-correlation reaches {np.abs(off).max()}"
    log(f"SSS: x0 and x1 are period-127 m-sequences, 1008 distinct sequences, "
        f"cross-correlation values {values}")
    return None


def check_layouts(log):
    for v in range(6):
        counts = [0] * 4
        for l in CRS_SYMBOLS:
            places = [(v + offset) % 6 for _, offset in CRS_PORTS[l]]
            if len(set(places)) != len(places):
                return f"CRS ports overlap in symbol {l} for v {v}"
            for port, _ in CRS_PORTS[l]:
                counts[port] += 2
        if counts != [8, 8, 4, 4]:
            return f"CRS pilots per RB {counts} for v {v}"
    for v in range(4):
        places = dmrs_places(v)
        if len(set(places)) != 144 or any(not 0 <= kk < 240 for _, kk in places):
            return f"DMRS places of v {v} are not 144 distinct SSB REs"
        if any(t == 2 and 48 <= kk < 192 for t, kk in places):
            return f"DMRS of v {v} falls in the SSS band"
    log("CRS: 8, 8, 4, 4 pilots per RB on ports 0..3, no overlap; DMRS: 144 places per v outside the SSS band")
    return None


def walk_lte(i_part, q_part, keep, subframe, identities):
    """Accumulate LTE lanes cycle by cycle along the read schedule."""
    bits = {(n, l): gold_serial(crs_c_init(n, subframe, l), CRS_BITS) for n in identities for l in CRS_SYMBOLS}
    metric = [[0] * 4 for _ in identities]
    for r in range(100):
        sums = [[[0, 0] for _ in range(4)] for _ in identities]
        for l in CRS_SYMBOLS:
            for j in range(6):
                for k in (12 * r + 2 * j, 12 * r + 2 * j + 1):
                    y_i, y_q = (int(i_part[l, k]), int(q_part[l, k])) if keep[l, k] else (0, 0)
                    for lane, n in enumerate(identities):
                        for port, offset in CRS_PORTS[l]:
                            if k % 6 != (n + offset) % 6:
                                continue
                            m = k // 6 + 10
                            a = 1 - 2 * bits[n, l][2 * m]
                            b = 1 - 2 * bits[n, l][2 * m + 1]
                            total = sums[lane][port]
                            total[0] = wrap(total[0] + a * y_i + b * y_q, SUM_BITS)
                            total[1] = wrap(total[1] + a * y_q - b * y_i, SUM_BITS)
        for lane in range(len(identities)):
            for port in range(4):
                s_i, s_q = sums[lane][port][0] >> 6, sums[lane][port][1] >> 6
                metric[lane][port] = min(metric[lane][port] + s_i * s_i + s_q * s_q, SAT32)
    return np.array(metric).T


def walk_nr(i_part, q_part, keep, descriptor, lanes):
    """Accumulate NR lanes cycle by cycle; each lane maps (t, kk) to its pilot weights."""
    metric = [0] * len(lanes)
    for r in range(20):
        reads = [(1, 12 * r + e) for e in range(12)] + [(3, 12 * r + e) for e in range(12)]
        reads += [(2, 12 * r + e) for e in range(12)]
        sums = [[0, 0] for _ in lanes]
        for t, kk in reads:
            l = descriptor.ssb_symbol + t
            k = 12 * descriptor.ssb_rb + kk
            y_i, y_q = (int(i_part[l, k]), int(q_part[l, k])) if keep[l, k] else (0, 0)
            for lane, pilots in enumerate(lanes):
                if (t, kk) not in pilots:
                    continue
                a, b = pilots[t, kk]
                sums[lane][0] = wrap(sums[lane][0] + a * y_i + b * y_q, SUM_BITS)
                sums[lane][1] = wrap(sums[lane][1] + a * y_q - b * y_i, SUM_BITS)
        for lane in range(len(lanes)):
            s_i, s_q = sums[lane][0] >> 6, sums[lane][1] >> 6
            metric[lane] = min(metric[lane] + s_i * s_i + s_q * s_q, SAT32)
    return np.array(metric)


def random_grid(rng, amplitude):
    i_part = rng.integers(-amplitude, amplitude + 1, (SYMBOLS, SUBCARRIERS))
    q_part = rng.integers(-amplitude, amplitude + 1, (SYMBOLS, SUBCARRIERS))
    return i_part, q_part


def check_schedule_walk(log):
    rng = np.random.default_rng(11)

    # use full-scale samples so that the 22-bit sums and the saturation are exercised
    i_part, q_part = random_grid(rng, 32767)
    i_part[0, :] = -32768
    q_part[0, :] = -32768

    # plant identity 0 on port 0 at full scale so that its metric saturates
    for l in CRS_SYMBOLS:
        a, b = crs_qpsk(0, l)
        for port, offset in CRS_PORTS[l]:
            if port == 0:
                k = 6 * np.arange(200) + offset
                i_part[l, k] = 32767 * a[0]
                q_part[l, k] = 32767 * b[0]
    keep = np.ones((SYMBOLS, SUBCARRIERS), dtype=bool)
    keep[:, :150] = False
    identities = [0, 1, 5, 6, 250, 503]
    for subframe in (0, 7):
        fast = lte_metrics(i_part, q_part, keep, subframe, identities)
        slow = walk_lte(i_part, q_part, keep, subframe, identities)
        if not np.array_equal(fast, slow):
            return f"LTE metrics of subframe {subframe} differ from the schedule walk"
        if subframe == 0 and fast[0, 0] != SAT32:
            return "the planted full-scale identity did not saturate"
    log("LTE metrics equal the cycle-by-cycle schedule walk, saturated metric included")

    # walk the NR passes with a random detected-CRS exclusion
    registers = list(REGISTER_RESET)
    registers[CONTROL] = 0x23
    registers[NR_RANGE] = 0x03EF_0000
    registers[SSB_POS] = 0x0000_0314
    descriptor = Descriptor(0, 0, 0, 1, tuple(registers), 0)
    i_part, q_part = random_grid(rng, 4000)
    crs_full = rng.random((4, 6)) < 0.3
    crs_ctrl = rng.random((4, 6)) < 0.3
    keep = ~crs_flag_map(crs_full, crs_ctrl)
    keep[:, :300] = False
    identities = [0, 3, 500, 1007]
    d = sss_table()
    lanes = [{(2, SSS_FIRST + n): (int(d[identity, n]), 0) for n in range(SSS_LENGTH)} for identity in identities]
    fast = sss_metrics(i_part, q_part, keep, descriptor, identities)
    if not np.array_equal(fast, walk_nr(i_part, q_part, keep, descriptor, lanes)):
        return "SSS metrics differ from the schedule walk"
    hypotheses = [(0, 0), (5, 3), (1006, 7), (1007, 1)]
    lanes = []
    for identity, ssb_index in hypotheses:
        bits = gold_serial(dmrs_c_init(identity, ssb_index), 288)
        lanes.append({place: (1 - 2 * bits[2 * m], 1 - 2 * bits[2 * m + 1])
                      for m, place in enumerate(dmrs_places(identity % 4))})
    fast = dmrs_metrics(i_part, q_part, keep, descriptor, hypotheses)
    if not np.array_equal(fast, walk_nr(i_part, q_part, keep, descriptor, lanes)):
        return "PBCH DMRS metrics differ from the schedule walk"
    log("SSS and PBCH DMRS metrics equal the schedule walk with guard and CRS exclusion")
    return None


def check_budget(log):
    worst = {lanes: worst_case(lanes).total for lanes in range(16, 37)}
    over = [lanes for lanes, cycles in worst.items() if cycles > BUDGET_CYCLES]
    if over:
        return f"worst-case search exceeds {BUDGET_CYCLES} cycles at {over} lanes"
    log(f"worst-case search fits {BUDGET_CYCLES:,} cycles at every NUM_LANES 16..36 "
        f"(largest {max(worst.values()):,} at {max(worst, key=worst.get)})")
    return None


SELF_CHECKS = (check_gold_two_ways, check_sss, check_layouts, check_schedule_walk, check_budget)


def run_self_checks(log=print):
    failures = 0
    for check in SELF_CHECKS:
        problem = check(log)
        if problem:
            failures += 1
            log(f"FAIL {check.__name__}: {problem}")
    log(f"self-checks: {len(SELF_CHECKS) - failures} passed, {failures} failed")
    return failures


def compare_runs(reference, other):
    """Return the first differences between two model runs of one stream."""
    problems = []
    if reference.report_beats() != other.report_beats():
        problems.append("report beats differ")
    if reference.grid_beats() != other.grid_beats():
        problems.append("grid beats differ")
    if [r.drop_range for r in reference.results] != [r.drop_range for r in other.results]:
        problems.append("drop ranges differ")
    return problems


def lanes_check(beats, lane_counts=(16, 32, 33, 36), log=print, name="stream"):
    """Run one stream at several NUM_LANES, each with its own stale macro contents."""
    runs = {lanes: run_stream(beats, lanes, junk_seed=lanes) for lanes in lane_counts}
    reference = runs[lane_counts[0]]
    failures = 0
    for lanes in lane_counts[1:]:
        problems = compare_runs(reference, runs[lanes])
        if problems:
            failures += 1
            log(f"FAIL {name}: NUM_LANES {lanes} against {lane_counts[0]}: {', '.join(problems)}")
    if not failures:
        passes = [sum(r.passes.get("lte", 0) + r.passes.get("nr", 0) + r.passes.get("ssb", 0)
                      for r in runs[lanes].results) for lanes in lane_counts]
        log(f"{name}: outputs equal at NUM_LANES {', '.join(map(str, lane_counts))} "
            f"(passes {', '.join(map(str, passes))})")
    return failures, runs
