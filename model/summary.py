# Readable run summary
from .cycles import descriptor_cycles


def describe(run):
    """Return text lines that decode every report of a model run."""
    lines = [f"NUM_LANES {run.lanes}, {run.stimulus_beats} stimulus beats, {len(run.packets)} packets, "
             f"{len(run.results)} subframes searched, {run.commits} configurations committed, "
             f"{run.drops} packets dropped"]
    lines += run.notes
    dropped = [p for p in run.packets if p.dropped]
    for packet in dropped:
        h = packet.header
        lines.append(f"dropped packet {packet.index} at beat {packet.first_beat}: marker {h.marker:#06x} "
                     f"type {h.kind} carrier {h.carrier} subframe {h.subframe} W {h.writes}, "
                     f"{len(packet.beats)} beats")
    for number, result in enumerate(run.results):
        d = result.descriptor
        cycles = descriptor_cycles(d, len(result.nr_list), run.lanes)
        lines.append("")
        lines.append(f"subframe {number}: packet {result.packet_index}, carrier {d.carrier} frame {d.frame} "
                     f"subframe {d.subframe} ssb {d.ssb} generation {d.generation}")
        lines.append(f"  lte_en {d.lte_en} nr_en {d.nr_en} cfi {d.cfi} {d.rbs} RB, LTE {d.lte_first}..{d.lte_last}, "
                     f"NR {d.nr_first}..{d.nr_last}, SSB rb {d.ssb_rb} symbol {d.ssb_symbol}")
        lines.append(f"  thresholds LTE {d.lte_threshold:#010x} MBSFN {d.mbsfn_threshold:#010x} "
                     f"NR {d.nr_threshold:#010x}")
        lines.append(f"  passes {result.passes}, search cycles {cycles.total} at {run.lanes} lanes")
        for beat in result.lte_entries:
            lines.append(f"  LTE {(beat >> 50) & 0x1FF:4d} mbsfn {(beat >> 61) & 1} code {(beat >> 59) & 3} "
                         f"M0 {beat & 0xFFFF_FFFF:#010x}")
        for beat in result.nr_entries:
            lines.append(f"  NR {(beat >> 52) & 0x3FF:5d} ssb index {(beat >> 49) & 7} "
                         f"metric {(beat >> 36) & 0x1FFF:5d} SSS {beat & 0xFFFF:5d}")
        lines.append(f"  trailer mbsfn {result.mbsfn_declared} lte_total {result.lte_total} "
                     f"nr_total {result.nr_total} drops {result.drop_range[0]}..{result.drop_range[1]}")
    return lines
