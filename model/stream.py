# Input stream and carrier registers
from dataclasses import dataclass, field

MARKER = 0x6C5D
TYPE_SUBFRAME = 1
TYPE_CONFIG = 2
DATA_BEATS = 8400
CARRIERS = 8
MAX_WRITES = 16
DROP_LIMIT = 0xFFFF

CONTROL, LTE_RANGE, NR_RANGE, SSB_POS, LTE_THRESHOLD, MBSFN_THRESHOLD, NR_THRESHOLD = range(7)
REGISTER_COUNT = 7
REGISTER_RESET = (0x0000_0054, 0x01F7_0000, 0x03EF_0000, 0x0000_0200,
                  0xFFFF_FFFF, 0xFFFF_FFFF, 0xFFFF_FFFF)
REGISTER_STORED = (0x0000_007F, 0x01FF_01FF, 0x03FF_03FF, 0x0000_0F7F,
                   0xFFFF_FFFF, 0xFFFF_FFFF, 0xFFFF_FFFF)
BANDWIDTH_RBS = (6, 15, 25, 50, 75, 100, 100, 100)


@dataclass
class Header:
    marker: int
    kind: int
    carrier: int
    frame: int
    subframe: int
    ssb: int
    writes: int

    @classmethod
    def decode(cls, data):
        return cls(marker=data >> 48,
                   kind=(data >> 46) & 3,
                   carrier=(data >> 43) & 7,
                   frame=(data >> 33) & 0x3FF,
                   subframe=(data >> 29) & 0xF,
                   ssb=(data >> 28) & 1,
                   writes=data & 0xFF)

    def legal(self):
        if self.marker != MARKER:
            return False
        if self.kind == TYPE_SUBFRAME:
            return self.subframe <= 9
        if self.kind == TYPE_CONFIG:
            return 1 <= self.writes <= MAX_WRITES
        return False


def header_word(kind, carrier, frame=0, subframe=0, ssb=0, writes=0, marker=MARKER):
    return ((marker & 0xFFFF) << 48 | (kind & 3) << 46 | (carrier & 7) << 43
            | (frame & 0x3FF) << 33 | (subframe & 0xF) << 29 | (ssb & 1) << 28 | (writes & 0xFF))


def write_word(address, value):
    return (address & 7) << 32 | (value & 0xFFFF_FFFF)


@dataclass
class Descriptor:
    carrier: int
    frame: int
    subframe: int
    ssb: int
    registers: tuple
    generation: int

    @property
    def lte_en(self):
        return self.registers[CONTROL] & 1

    @property
    def nr_en(self):
        return (self.registers[CONTROL] >> 1) & 1

    @property
    def cfi(self):
        return ((self.registers[CONTROL] >> 2) & 3) or 1

    @property
    def rbs(self):
        return BANDWIDTH_RBS[(self.registers[CONTROL] >> 4) & 7]

    @property
    def lte_first(self):
        return min(self.registers[LTE_RANGE] & 0x1FF, 503)

    @property
    def lte_last(self):
        return min((self.registers[LTE_RANGE] >> 16) & 0x1FF, 503)

    @property
    def nr_first(self):
        return min(self.registers[NR_RANGE] & 0x3FF, 1007)

    @property
    def nr_last(self):
        return min((self.registers[NR_RANGE] >> 16) & 0x3FF, 1007)

    @property
    def ssb_rb(self):
        return min(self.registers[SSB_POS] & 0x7F, 80)

    @property
    def ssb_symbol(self):
        return min((self.registers[SSB_POS] >> 8) & 0xF, 10)

    @property
    def lte_threshold(self):
        return self.registers[LTE_THRESHOLD]

    @property
    def mbsfn_threshold(self):
        return self.registers[MBSFN_THRESHOLD]

    @property
    def nr_threshold(self):
        return self.registers[NR_THRESHOLD]

    @property
    def lte_searched(self):
        return bool(self.lte_en) and self.lte_first <= self.lte_last

    @property
    def nr_searched(self):
        return bool(self.nr_en) and bool(self.ssb) and self.nr_first <= self.nr_last


@dataclass
class Packet:
    index: int
    first_beat: int
    beats: list
    header: Header
    legal_header: bool
    accepted: bool = False
    dropped: bool = False
    descriptor: Descriptor = None
    committed: bool = False

    @property
    def is_subframe(self):
        return self.header.kind == TYPE_SUBFRAME


def split_packets(beats):
    """Cut the stream at every tlast; a packet spans its header to the next tlast."""
    packets = []
    current = []
    start = 0
    for position, (last, data) in enumerate(beats):
        if not current:
            start = position
        current.append(data)
        if last:
            header = Header.decode(current[0])
            packets.append(Packet(len(packets), start, current, header, header.legal()))
            current = []
    return packets, len(current)


@dataclass
class Ingest:
    registers: list = field(default_factory=lambda: [list(REGISTER_RESET) for _ in range(CARRIERS)])
    generation: list = field(default_factory=lambda: [0] * CARRIERS)
    drops: int = 0

    def drop(self, packet):
        packet.dropped = True
        self.drops = min(self.drops + 1, DROP_LIMIT)

    def take(self, packet):
        """Handle one packet; return its descriptor when it is an accepted subframe."""
        header = packet.header
        body = packet.beats[1:]

        # drop bad headers and lone headers
        if not packet.legal_header or not body:
            self.drop(packet)
            return None

        # accept a subframe of exact length
        if header.kind == TYPE_SUBFRAME:
            if len(body) != DATA_BEATS:
                self.drop(packet)
                return None
            packet.accepted = True
            packet.descriptor = Descriptor(header.carrier, header.frame, header.subframe, header.ssb,
                                           tuple(self.registers[header.carrier]),
                                           self.generation[header.carrier])
            return packet.descriptor

        # stage and commit a configuration
        addresses = [(beat >> 32) & 7 for beat in body]
        if len(body) != header.writes or max(addresses) >= REGISTER_COUNT:
            self.drop(packet)
            return None
        staged = list(self.registers[header.carrier])
        for address, beat in zip(addresses, body):
            staged[address] = beat & REGISTER_STORED[address]
        self.registers[header.carrier] = staged
        self.generation[header.carrier] = (self.generation[header.carrier] + 1) & 0xF
        packet.committed = True
        return None


def drop_window(packets, position):
    """Return the least and greatest drop count that the trailer of packet `position` can show.

    Packets before the subframe are counted before its search. The ingest can
    run ahead while the search goes on, but stops at the second subframe after
    it that needs a bank, because that one waits for this subframe's bank.
    """
    def drops_before(end):
        return min(sum(1 for p in packets[:end] if p.dropped), DROP_LIMIT)

    least = drops_before(position)
    following = [p for p in packets[position + 1:] if p.accepted]
    if not following:
        return least, drops_before(len(packets))
    next_accepted = following[0].index
    for p in packets[next_accepted + 1:]:
        if p.is_subframe and p.legal_header and len(p.beats) > 1:
            return least, drops_before(p.index)
    return least, drops_before(len(packets))
