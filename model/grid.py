# Grid words and static flags
import numpy as np

from .stream import DATA_BEATS

SYMBOLS = 14
SUBCARRIERS = 1200
RES = SYMBOLS * SUBCARRIERS
GRID_MACROS = 9


def unpack_beats(data_beats):
    """Return signed I and Q of shape (14, 1200) from the 8400 data beats."""
    words = np.array(data_beats, dtype=np.uint64)
    halves = np.empty(2 * DATA_BEATS, dtype=np.uint64)
    halves[0::2] = words & np.uint64(0xFFFF_FFFF)
    halves[1::2] = words >> np.uint64(32)
    i_part = (halves & np.uint64(0xFFFF)).astype(np.uint16).view(np.int16).astype(np.int64)
    q_part = ((halves >> np.uint64(16)) & np.uint64(0xFFFF)).astype(np.uint16).view(np.int16).astype(np.int64)
    return i_part.reshape(SYMBOLS, SUBCARRIERS), q_part.reshape(SYMBOLS, SUBCARRIERS)


def pack_beats(i_part, q_part):
    """Return the 8400 data beats of a subframe from I and Q of shape (14, 1200)."""
    i16 = (np.asarray(i_part).reshape(-1).astype(np.int64) & 0xFFFF).astype(np.uint64)
    q16 = (np.asarray(q_part).reshape(-1).astype(np.int64) & 0xFFFF).astype(np.uint64)
    re32 = i16 | (q16 << np.uint64(16))
    words = re32[0::2] | (re32[1::2] << np.uint64(32))
    return [int(w) for w in words]


def static_flags(descriptor):
    """Return s0..s6 as booleans of shape (7, 14, 1200)."""
    l = np.arange(SYMBOLS)[:, None]
    k = np.arange(SUBCARRIERS)[None, :]
    rbs = descriptor.rbs
    centre = (k >= 564) & (k <= 635)
    ssb = bool(descriptor.ssb)
    first = 12 * descriptor.ssb_rb
    in_ssb = ssb & (k >= first) & (k < first + 240)
    symbol = descriptor.ssb_symbol

    flags = np.zeros((7, SYMBOLS, SUBCARRIERS), dtype=bool)
    flags[0] = (k < 600 - 6 * rbs) | (k >= 600 + 6 * rbs)
    flags[1] = (descriptor.subframe in (0, 5)) & ((l == 5) | (l == 6)) & centre
    flags[2] = (descriptor.subframe == 0) & (l >= 7) & (l <= 10) & centre
    flags[3] = np.broadcast_to(l < descriptor.cfi, (SYMBOLS, SUBCARRIERS))
    flags[4] = (l == symbol) & in_ssb
    flags[5] = (l == symbol + 2) & in_ssb
    flags[6] = ((l == symbol + 1) | (l == symbol + 3)) & in_ssb
    return flags


def grid_words(descriptor, i_part, q_part):
    """Return the 39-bit grid word of every RE in RE order, shape (16800,)."""
    flags = static_flags(descriptor)
    static = np.zeros((SYMBOLS, SUBCARRIERS), dtype=np.uint64)
    for bit in range(7):
        static |= flags[bit].astype(np.uint64) << np.uint64(bit)
    i16 = (i_part.astype(np.int64) & 0xFFFF).astype(np.uint64)
    q16 = (q_part.astype(np.int64) & 0xFFFF).astype(np.uint64)
    return (static << np.uint64(32) | q16 << np.uint64(16) | i16).reshape(-1)


def grid_macro_image(words):
    """Place RE words as the bank holds them: macro n mod 9, address n div 9."""
    image = np.zeros((GRID_MACROS, (RES + GRID_MACROS - 1) // GRID_MACROS), dtype=np.uint64)
    n = np.arange(RES)
    image[n % GRID_MACROS, n // GRID_MACROS] = words
    return image
