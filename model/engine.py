# Stream to expected outputs
from dataclasses import dataclass, field

from .grid import unpack_beats
from .search import SearchCore
from .stream import Ingest, drop_window, split_packets


@dataclass
class ModelRun:
    lanes: int
    packets: list
    results: list
    drops: int
    commits: int
    unterminated: int
    stimulus_beats: int
    notes: list = field(default_factory=list)

    def report_beats(self):
        """Return (tlast, data) of every report beat in output order."""
        beats = []
        for result in self.results:
            for position, data in enumerate(result.report):
                beats.append((int(position == len(result.report) - 1), data))
        return beats

    def grid_beats(self):
        """Return (tlast, data) of every annotated grid beat in output order."""
        beats = []
        for result in self.results:
            words = [int(w) for w in result.annotated]
            count = len(words) // 2
            for b in range(count):
                beats.append((int(b == count - 1), words[2 * b] | words[2 * b + 1] << 36))
        return beats


def run_stream(beats, lanes=32, junk_seed=None):
    """Run the engine over a list of (tlast, data) beats."""
    packets, unterminated = split_packets(beats)
    ingest = Ingest()
    core = SearchCore(lanes, junk_seed)
    results = []

    # take packets in stream order and search each accepted subframe
    for packet in packets:
        descriptor = ingest.take(packet)
        if descriptor is None:
            continue
        i_part, q_part = unpack_beats(packet.beats[1:])
        result = core.search(descriptor, i_part, q_part)
        result.packet_index = packet.index
        results.append(result)

    # put the least drop count into each trailer
    for result in results:
        result.drop_range = drop_window(packets, result.packet_index)
        result.report[-1] |= result.drop_range[0]

    run = ModelRun(lanes, packets, results, ingest.drops,
                   sum(1 for p in packets if p.committed), unterminated, len(beats))
    if unterminated:
        run.notes.append(f"{unterminated} beats after the last tlast were not taken")
    return run
