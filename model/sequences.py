# LTE and NR reference sequences
from functools import lru_cache

import numpy as np

from .gold import gold_bits

LTE_IDENTITIES = 504
NR_IDENTITIES = 1008
CRS_SYMBOLS = (0, 1, 4, 7, 8, 11)
CRS_PILOTS_PER_SYMBOL = 200
CRS_BITS = 2 * (CRS_PILOTS_PER_SYMBOL + 10)

# ports and v offsets of each CRS symbol
CRS_PORTS = {
    0: ((0, 0), (1, 3)),
    7: ((0, 0), (1, 3)),
    4: ((0, 3), (1, 0)),
    11: ((0, 3), (1, 0)),
    1: ((2, 0), (3, 3)),
    8: ((2, 3), (3, 0)),
}

SSS_LENGTH = 127
SSS_FIRST = 56
SSB_SUBCARRIERS = 240
SSB_RBS = 20
DMRS_PILOTS = 144
SSB_INDICES = 8


def crs_c_init(identity, subframe, symbol):
    ns = 2 * subframe + (1 if symbol >= 7 else 0)
    ls = symbol % 7
    value = (1 << 10) * (7 * (ns + 1) + ls + 1) * (2 * identity + 1) + 2 * identity + 1
    return value % (1 << 31)


@lru_cache(maxsize=None)
def crs_qpsk(subframe, symbol):
    """Return (a, b) of shape (504, 200) for pilot m = floor(k/6) of one CRS symbol."""
    seeds = [crs_c_init(n, subframe, symbol) for n in range(LTE_IDENTITIES)]
    bits = gold_bits(seeds, CRS_BITS).astype(np.int64)
    first = 2 * 10
    a = 1 - 2 * bits[:, first::2]
    b = 1 - 2 * bits[:, first + 1::2]
    return a, b


def crs_position(identity, symbol, port):
    """Return the k mod 6 of a port in a symbol, or None where the port has no pilot."""
    v = identity % 6
    for p, offset in CRS_PORTS.get(symbol, ()):
        if p == port:
            return (v + offset) % 6
    return None


def m_sequence(taps):
    # start 1,0,0,0,0,0,0 and extend to one period
    x = [1, 0, 0, 0, 0, 0, 0]
    for i in range(SSS_LENGTH - 7):
        value = 0
        for tap in taps:
            value ^= x[i + tap]
        x.append(value)
    return x


SSS_X0 = m_sequence((4, 0))
SSS_X1 = m_sequence((1, 0))


def sss_shifts(identity):
    n1, n2 = divmod(identity, 3)
    m0 = 15 * (n1 // 112) + 5 * n2
    m1 = n1 % 112
    return m0, m1


@lru_cache(maxsize=None)
def sss_table():
    """Return d(n) as +1/-1 for every NR identity, shape (1008, 127)."""
    table = np.zeros((NR_IDENTITIES, SSS_LENGTH), dtype=np.int64)
    x0 = np.array(SSS_X0)
    x1 = np.array(SSS_X1)
    n = np.arange(SSS_LENGTH)
    for identity in range(NR_IDENTITIES):
        m0, m1 = sss_shifts(identity)
        table[identity] = (1 - 2 * x0[(n + m0) % SSS_LENGTH]) * (1 - 2 * x1[(n + m1) % SSS_LENGTH])
    return table


def dmrs_c_init(identity, ssb_index):
    v = identity % 4
    return (1 << 11) * (ssb_index + 1) * (identity // 4 + 1) + (1 << 6) * (ssb_index + 1) + v


def dmrs_places(v):
    """Return (t, kk) of DMRS m = 0..143 for one v."""
    places = []
    for m in range(DMRS_PILOTS):
        if m < 60:
            places.append((1, 4 * m + v))
        elif m < 72:
            places.append((2, 4 * (m - 60) + v))
        elif m < 84:
            places.append((2, 192 + 4 * (m - 72) + v))
        else:
            places.append((3, 4 * (m - 84) + v))
    return places


def dmrs_qpsk(hypotheses):
    """Return (a, b) of shape (h, 144) for (identity, ssb_index) pairs."""
    seeds = [dmrs_c_init(n, i) for n, i in hypotheses]
    bits = gold_bits(seeds, 2 * DMRS_PILOTS).astype(np.int64)
    return 1 - 2 * bits[:, 0::2], 1 - 2 * bits[:, 1::2]

