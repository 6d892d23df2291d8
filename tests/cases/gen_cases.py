#!/usr/bin/env python3
# ==========================================================================
# gen_cases.py
# Stimulus and expected files of the bench cases
# ==========================================================================

import os
import random
import sys
from collections import Counter

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from rcm_model import (CFG_DIGITS, LAYERS, LAYER_STATION, STATION_LAYERS, STIM_DIGITS, Cycle,
                       build_clusters, decode_entry, decode_slot, encode_entry, encode_slot,
                       expected_matches, match_layer, predicted_phi, table_index, word_records,
                       write_expected, write_hex_file)

PHI_CLUSTERS = 3
TAIL = 12
ORBIT = 3564
ALL_ONES = 0xFFFFFFFF


def next_bx(bx, step=1):
    return (bx + step) % ORBIT


# ==========================================================================
# Crossings and stimulus
# ==========================================================================

class Crossing:
    """Strip maps and segment slots of one crossing, before framing."""

    def __init__(self, bx):
        self.bx = bx
        self.layers = [0] * LAYERS
        self.slots = [[0, 0] for _ in range(4)]

    def fire(self, layer, first, last, eta=False):
        base = 96 if eta else 0
        for strip in range(first, last + 1):
            self.layers[layer] |= 1 << (base + strip)

    def place(self, layer, centre, width, eta=False):
        """Run of about `width` strips whose centre (first + last) is `centre`."""
        strips = 32 if eta else 96
        centre = max(0, min(2 * strips - 2, centre))
        width = max(1, min(strips, width))
        if (centre - width + 1) % 2:
            width = width + 1 if width < strips else width - 1
        first = max(0, (centre - width + 1) // 2)
        last = min(strips - 1, first + width - 1)
        self.fire(layer, first, last, eta)

    def cycles(self):
        strip_words = [self.layers[2 * k] | (self.layers[2 * k + 1] << 128) for k in range(3)]
        stations = [self.slots[s][0] | (self.slots[s][1] << 32) for s in range(4)]
        seg_words = [stations[0] | (stations[1] << 64), stations[2] | (stations[3] << 64)]
        return [Cycle(1, 1, self.bx, strip_words[0], 1, 1, self.bx, seg_words[0]),
                Cycle(1, 0, self.bx, strip_words[1], 1, 0, self.bx, seg_words[1]),
                Cycle(1, 0, self.bx, strip_words[2])]


class Case:

    def __init__(self, name):
        self.name = name
        self.writes = []
        self.middle_writes = None
        self.cycles = []
        self.crossings = []

    def idle(self, count=1):
        self.cycles.extend(Cycle() for _ in range(count))

    def add(self, crossing, cycles=None):
        self.crossings.append(crossing)
        self.cycles.extend(cycles if cycles is not None else crossing.cycles())


# ==========================================================================
# Geometry tables
# ==========================================================================

class Geometry:
    """A few (phi bin, bend bin) pairs, with an entry for each in all six
    tables. Every segment word sent, at any position, then reads written
    entries only. Entry 0 is written too, for all-zero slots."""

    def __init__(self, rng, pairs_per_table):
        pairs = set()
        while len(pairs) < pairs_per_table:
            pairs.add((rng.randrange(64), rng.randrange(8)))
        self.pairs = sorted(pairs)
        self.entries = [dict() for _ in range(LAYERS)]
        for layer in range(LAYERS):
            for phi_bin, bend_bin in self.pairs:
                self.entries[layer][8 * phi_bin + bend_bin] = self.make_entry(rng, layer, phi_bin, bend_bin)
            self.entries[layer].setdefault(0, encode_entry(0, 4, 16, 4))

    @staticmethod
    def make_entry(rng, layer, phi_bin, bend_bin):
        signed_bin = bend_bin - 8 if bend_bin >= 4 else bend_bin
        shift = (signed_bin * (layer + 2)) // 2 + rng.randrange(-1, 2)
        phi_extrap = max(0, min(200, 3 * phi_bin + 1 + shift))
        return encode_entry(phi_extrap,
                            rng.choice((2, 3, 4, 5, 6, 8, 10, 12)),
                            rng.randrange(4, 60),
                            rng.choice((2, 3, 4, 5, 6, 8)),
                            rng.randrange(128))

    def entry(self, layer, phi_bin, bend_bin):
        return decode_entry(self.entries[layer][8 * phi_bin + bend_bin])

    def writes(self):
        return [(0x1000 * (layer + 1) + index, self.entries[layer][index])
                for layer in range(LAYERS) for index in sorted(self.entries[layer])]


# ==========================================================================
# Crossing content
# ==========================================================================

PHI_WIDTHS = (1, 1, 1, 2, 2, 3, 4)
ETA_WIDTHS = (1, 1, 2, 3)


def random_runs(crossing, rng, layer, count, eta=False):
    """`count` separate one-strip runs at random even strips."""
    strips = 32 if eta else 96
    for strip in rng.sample(range(0, strips, 2), count):
        crossing.fire(layer, strip, strip, eta)


def fill_realistic(crossing, rng, geometry, overflow_rate=0.008, empty_rate=0.04):
    """Segments from the geometry, clusters near their predictions and noise."""
    for station in range(1, 5):
        draw = rng.random()
        used = [0, 1] if draw < 0.55 else [rng.randrange(2)] if draw < 0.88 else []
        pairs = rng.sample(geometry.pairs, 2)
        if rng.random() < 0.08:
            pairs[1] = pairs[0]
        qualities = [rng.randrange(8), rng.randrange(8)]
        if rng.random() < 0.25:
            qualities[1] = qualities[0]

        for slot in used:
            phi_bin, bend_bin = pairs[slot]
            phi = 64 * phi_bin + rng.randrange(64)
            bend = (bend_bin << 7) | rng.randrange(128)
            crossing.slots[station - 1][slot] = encode_slot(1, qualities[slot], phi, bend)

            for layer in STATION_LAYERS[station]:
                entry = geometry.entry(layer, phi_bin, bend_bin)
                if rng.random() < 0.8:
                    spread = 1.4 * entry.phi_window + 1
                    centre = predicted_phi(entry.phi_extrap, phi) / 4 + rng.uniform(-spread, spread)
                    crossing.place(layer, round(centre), rng.choice(PHI_WIDTHS))
                if rng.random() < 0.65:
                    offset = rng.randint(-entry.eta_half - 2, entry.eta_half + 2)
                    crossing.place(layer, entry.eta_centre + offset, rng.choice(ETA_WIDTHS), eta=True)

    for layer in range(LAYERS):
        for _ in range(rng.choice((0, 0, 0, 1, 1, 2))):
            crossing.place(layer, rng.randrange(191), rng.choice(PHI_WIDTHS))
        for _ in range(rng.choice((0, 0, 0, 0, 1))):
            crossing.place(layer, rng.randrange(63), rng.choice(ETA_WIDTHS), eta=True)
        if rng.random() < overflow_rate:
            random_runs(crossing, rng, layer, rng.randint(5, 12))
        if rng.random() < overflow_rate:
            random_runs(crossing, rng, layer, rng.randint(3, 6), eta=True)
        if rng.random() < empty_rate:
            crossing.layers[layer] = 0


def fill_random(crossing, rng, geometry):
    """Dense random strips and segments, valid or not, from the geometry."""
    for layer in range(LAYERS):
        density = rng.choice((0.02, 0.05, 0.1, 0.3))
        for bit in range(128):
            if rng.random() < density:
                crossing.layers[layer] |= 1 << bit
    for station in range(1, 5):
        for slot in range(2):
            phi_bin, bend_bin = rng.choice(geometry.pairs)
            crossing.slots[station - 1][slot] = encode_slot(
                int(rng.random() < 0.7), rng.randrange(8), 64 * phi_bin + rng.randrange(64),
                (bend_bin << 7) | rng.randrange(128), rng.randrange(64))


def realistic_stream(name, seed, crossings, pairs, bx):
    rng = random.Random(seed)
    geometry = Geometry(rng, pairs)
    case = Case(name)
    case.writes = geometry.writes()
    for _ in range(crossings):
        crossing = Crossing(bx)
        fill_realistic(crossing, rng, geometry)
        case.add(crossing)
        bx = next_bx(bx)
    case.idle(TAIL)
    return case


# ==========================================================================
# Workload and reset
# ==========================================================================

def case_workload():
    # Starts near the end of the orbit so that the crossing number wraps
    return realistic_stream("workload", 1001, 640, 24, 3300)


def case_reset():
    return realistic_stream("reset", 1002, 800, 16, 0)


# ==========================================================================
# Framing
# ==========================================================================

def case_framing():
    rng = random.Random(1003)
    geometry = Geometry(rng, 12)
    case = Case("framing")
    case.writes = geometry.writes()
    bx = 100

    def crossing():
        nonlocal bx
        item = Crossing(bx)
        fill_realistic(item, rng, geometry, overflow_rate=0.0, empty_rate=0.0)
        bx = next_bx(bx)
        return item

    def send(item, change=None):
        cycles = item.cycles()
        if change:
            change(cycles, item)
        case.add(item, cycles)

    def garbage():
        return rng.getrandbits(256)

    # Normal crossings
    case.idle(2)
    for _ in range(3):
        send(crossing())
    case.idle(2)

    # Missing strip words
    def drop_strip(*positions):
        def change(cycles, item):
            for position in positions:
                cycles[position].strip_valid = 0
                cycles[position].strip_word = garbage()
        return change

    send(crossing(), drop_strip(1))
    send(crossing(), drop_strip(2))
    send(crossing(), drop_strip(1, 2))

    # Strip words with another bx
    def other_strip_bx(position, step):
        def change(cycles, item):
            cycles[position].strip_bx = next_bx(item.bx, step)
        return change

    send(crossing(), other_strip_bx(1, 1))
    send(crossing(), other_strip_bx(2, ORBIT - 1))
    case.idle(1)

    # strip_first inside an open frame
    def first_inside(position, step):
        def change(cycles, item):
            cycles[position].strip_first = 1
            cycles[position].strip_bx = next_bx(item.bx, step)
        return change

    send(crossing(), first_inside(1, 0))
    send(crossing(), first_inside(2, 1))

    # Next crossing starts one cycle early: its word 0 lands at position 2 of
    # a truncated frame, its words 1 and 2 then arrive with no frame open
    truncated = crossing()
    late = crossing()
    truncated_cycles = truncated.cycles()[:2]
    case.add(truncated, truncated_cycles + late.cycles())
    case.idle(1)

    # Strip words outside frames, and words with strip_valid low
    case.cycles.append(Cycle(1, 0, bx, garbage()))
    case.cycles.append(Cycle(0, 1, bx, garbage()))
    case.cycles.append(Cycle(1, 0, next_bx(bx, 7), garbage(), 0, 1, bx, 0))
    case.cycles.append(Cycle(0, 0, 0, garbage()))
    send(crossing())
    case.cycles.append(Cycle(1, 0, bx, garbage()))

    # Realignment: word 0 after gaps of 0 to 7 cycles, so at every phase
    for gap in (0, 1, 2, 3, 4, 5, 7, 0):
        case.idle(gap)
        send(crossing())

    # Segment words out of place
    def segment_first(position, value):
        def change(cycles, item):
            cycles[position].seg_first = value
        return change

    def segment_at_2(first, step=0):
        def change(cycles, item):
            cycles[2].seg_valid = 1
            cycles[2].seg_first = first
            cycles[2].seg_bx = next_bx(item.bx, step)
            cycles[2].seg_word = cycles[0].seg_word
        return change

    send(crossing(), segment_first(0, 0))
    send(crossing(), segment_first(1, 1))
    send(crossing(), segment_at_2(0))
    send(crossing(), segment_at_2(1))
    send(crossing(), segment_at_2(0, 1))

    # Segment word 1 sent one cycle early in place of word 0
    def early_word_1(cycles, item):
        cycles[0].seg_first = 0
        cycles[0].seg_word = cycles[1].seg_word
        cycles[1].seg_valid = 0
        cycles[1].seg_word = 0
    send(crossing(), early_word_1)

    # Segment words with another bx
    def other_segment_bx(position, step):
        def change(cycles, item):
            cycles[position].seg_bx = next_bx(item.bx, step)
        return change

    send(crossing(), other_segment_bx(0, 1))
    send(crossing(), other_segment_bx(1, ORBIT - 1))
    send(crossing(), other_segment_bx(0, 2048))

    # Missing segment words
    def drop_segment(*positions):
        def change(cycles, item):
            for position in positions:
                cycles[position].seg_valid = 0
        return change

    send(crossing(), drop_segment(0))
    send(crossing(), drop_segment(1))
    send(crossing(), drop_segment(0, 1))

    # Segment words outside frames, and seg_first with seg_valid low
    case.cycles.append(Cycle(seg_valid=1, seg_first=1, seg_bx=bx, seg_word=crossing().cycles()[0].seg_word))
    case.cycles.append(Cycle(seg_valid=1, seg_first=0, seg_bx=bx))
    send(crossing())
    case.cycles.append(Cycle(seg_valid=0, seg_first=1, seg_bx=bx))
    send(crossing())
    case.cycles.append(Cycle(seg_valid=1, seg_first=1, seg_bx=bx))

    # Dropped strip word 0 together with segment word 0
    def first_with_segment(cycles, item):
        cycles[1].strip_first = 1
        cycles[1].seg_first = 1
    send(crossing(), first_with_segment)

    # Strip and segment errors in one crossing, then back to back normal
    def both_errors(cycles, item):
        cycles[2].strip_valid = 0
        cycles[1].seg_bx = next_bx(item.bx, 5)
    send(crossing(), both_errors)
    for _ in range(4):
        send(crossing())

    case.idle(TAIL)
    return case


# ==========================================================================
# Edges
# ==========================================================================

# Entries written in all six tables:    bin  bend  extrap  window  eta  half  spare
EDGE_ENTRIES = {
    "edge":     (10, 0,  40,  5, 16,  3, 0x55),
    "negative": (12, 5,  30,  6, 10,  4, 0x00),
    "low":      ( 0, 0,   0,  4,  0,  2, 0x7F),
    "high":     (63, 3, 188,  4, 62,  2, 0x00),
    "sweep_a":  (33, 1, 100,  3, 20,  5, 0x00),
    "sweep_b":  (40, 2, 140,  2, 40,  5, 0x2A),
    "bin":      (34, 0, 102,  8, 30,  4, 0x00),
    "wide":     (20, 6,  95, 63, 31, 31, 0x00),
    "zero":     (21, 0,  60,  0, 30,  0, 0x00),
    "far":      (22, 7, 250, 63, 31,  2, 0x01),
    "maximum":  (23, 0,   0, 63, 31, 31, 0x00),
}


def edge_slot(name, low, quality, valid=1, bend_low=0, reserved=0):
    phi_bin, bend_bin = EDGE_ENTRIES[name][:2]
    return encode_slot(valid, quality, 64 * phi_bin + low, (bend_bin << 7) | bend_low, reserved)


def strips(*ranges):
    """Strip list from (first, last) pairs and single strips."""
    result = []
    for item in ranges:
        if isinstance(item, tuple):
            result.extend(range(item[0], item[1] + 1))
        else:
            result.append(item)
    return result


# Each scenario gives one station: the content of its first and second layer
# as (phi strips, eta strips), and its two slots.
EDGE_SCENARIOS = [
    # Both clusters exactly at the window edge (-20, +20): tie to 35, then 45
    ([(strips((17, 18), (22, 23)), strips((6, 7), 10))],
     (edge_slot("edge", 0, 3, reserved=0x2B), edge_slot("edge", 0, 2))),
    # One beyond the edge on both sides (+21/-23 and -21/+23)
    ([(strips((17, 18), 23), strips(8))],
     (edge_slot("edge", 16, 5), edge_slot("edge", 6, 5))),
    # Equal distances -8 and +8: lower number first; slot 1 better quality
    ([(strips(19, 21), strips(8)), (strips(19, 21), [])],
     (edge_slot("edge", 0, 4), edge_slot("edge", 22, 6))),
    # Two segments wanting one cluster: slot 1 has the higher quality
    ([(strips((45, 49)), strips((14, 16)))],
     (edge_slot("wide", 0, 2), edge_slot("wide", 5, 6))),
    # Quality tie on one cluster: slot 0 takes it
    ([(strips((45, 49)), strips((14, 16)))],
     (edge_slot("wide", 9, 5), edge_slot("wide", 0, 5))),
    # Two segments sharing one eta cluster
    ([(strips(18, 22), strips((7, 8), 20))],
     (edge_slot("edge", 0, 4), edge_slot("edge", 0, 4))),
    # Absent slot 0 with quality bits set, present slot 1 of quality 0
    ([(strips(20), strips(8))],
     (edge_slot("edge", 0, 7, valid=0), edge_slot("edge", 3, 0))),
    # Absent slot 1
    ([(strips(20, 40), strips(8))],
     (edge_slot("edge", 63, 1), 0)),
    # Clusters but no segments
    ([(strips(20), strips(8))], (0, 0)),
    # Negative bends (bend -300 and -260), different entries in one station
    ([(strips(14, (16, 17), 20), strips((4, 5), 10))],
     (edge_slot("negative", 40, 3, bend_low=84), edge_slot("edge", 0, 3, bend_low=127))),
    # Runs touching strip 0, centres near 0, eta strip 0
    ([(strips((0, 1), (4, 5)), strips(0, 2)), (strips((0, 3), (92, 95)), strips((0, 2), (29, 31)))],
     (edge_slot("low", 63, 3), edge_slot("low", 0, 3))),
    # Centres near 190, phi 95 and eta 31
    ([(strips((92, 93), 95), strips(0, 31))],
     (edge_slot("high", 0, 4), edge_slot("high", 63, 1))),
    # Phi 95 and eta 0 both fired, never joined
    ([(strips(0, 95), strips(0)), (strips(95), strips(0))],
     (edge_slot("high", 0, 6), edge_slot("low", 0, 2))),
    # All strips fired
    ([(strips((0, 95)), strips((0, 31)))],
     (edge_slot("wide", 0, 7), edge_slot("wide", 63, 7))),
    # Empty layers with both segments present
    ([([], [])],
     (edge_slot("edge", 0, 4), edge_slot("wide", 0, 4))),
    # Window 0: only distance 0 is inside
    ([(strips(30, 32), strips(15))],
     (edge_slot("zero", 0, 5), edge_slot("zero", 6, 4))),
    # Largest window: +252 inside, +253 outside
    ([(strips((31, 32), 34), strips(0, 31)), (strips(32), strips(5))],
     (edge_slot("maximum", 0, 7), edge_slot("maximum", 16, 1))),
    # Largest negative distances: -240 and -252 inside, -253 outside. Strip 1
    # is at -992, which a 10-bit difference would wrap to +32.
    ([(strips(1, (93, 94)), strips(15)), (strips(1, 95), strips(16))],
     (edge_slot("far", 0, 2), edge_slot("far", 6, 1))),
    # In-bin offset: half strips 102-105, clusters 102 and 106
    ([(strips(51, 53), strips(15)), (strips(51, 53), [])],
     (edge_slot("bin", 63, 5), edge_slot("bin", 0, 4))),
    # Eta window edges (-3 and +3, tie to lower) and both outside (-4, +4)
    ([(strips(20), strips((6, 7), (9, 10))), (strips(20), strips(6, 10))],
     (edge_slot("edge", 0, 3), 0)),
    # Eta overflow: the ignored third run would be the best match
    ([(strips(20), strips(2, 5, 8)), (strips(20), strips(8, 10, 12))],
     (edge_slot("edge", 0, 3), edge_slot("edge", 0, 2))),
    # Phi overflow: the ignored fifth run would be the best match
    ([(strips(0, 3, 6, 9, 20), strips(8)), (strips(0, 3, 6, 9, 20, 22), strips(8))],
     (edge_slot("edge", 0, 3), edge_slot("maximum", 0, 2))),
]


def apply_scenario(crossing, station, scenario):
    contents, slots = scenario
    for number, layer in enumerate(STATION_LAYERS[station]):
        phi, eta = contents[number % len(contents)]
        for strip in phi:
            crossing.fire(layer, strip, strip)
        for strip in eta:
            crossing.fire(layer, strip, strip, eta=True)
    crossing.slots[station - 1] = list(slots)


# ==========================================================================
# Cluster numbering and tie sweeps
# ==========================================================================

# Every phi bin has a sweep entry at bend bin 4 whose lower edge is at three
# half strips a bin, so a slot of that entry can aim at any eighth strip.
SWEEP_BEND = 4
SWEEP_WINDOW = 10


def sweep_entry(phi_bin):
    return encode_entry(3 * phi_bin, SWEEP_WINDOW, sweep_eta_centre(phi_bin), 31)


def sweep_eta_centre(phi_bin):
    return (2 * phi_bin) % 63


def aim_slot(predicted, quality, bend_low=0):
    """Slot of a sweep entry that predicts `predicted` eighth strips."""
    phi_bin, offset = divmod(predicted, 12)
    low = (16 * offset + 2) // 3
    assert 0 <= phi_bin < 64 and (low * 3) >> 4 == offset
    return encode_slot(1, quality, 64 * phi_bin + low, (SWEEP_BEND << 7) | bend_low)


def case_tables(case):
    tables = [dict() for _ in range(LAYERS)]
    for address, data in case.writes:
        if 0x1000 <= address < 0x7000:
            tables[(address >> 12) - 1][address & 0x1FF] = data
    return tables


def cluster_choices(crossing, tables):
    """(view, builder, cluster number, end, strip) of every phi cluster claimed
    and every eta cluster chosen in the crossing, from the model."""
    found = set()
    for layer in range(LAYERS):
        bits = crossing.layers[layer]
        phi, _ = build_clusters(bits & ((1 << 96) - 1), 96, PHI_CLUSTERS)
        eta, _ = build_clusters(bits >> 96, 32, 2)
        slots = [decode_slot(value) for value in crossing.slots[LAYER_STATION[layer] - 1]]
        entries = [decode_entry(tables[layer][table_index(slot)]) if slot.valid else None for slot in slots]
        for record in match_layer(phi, eta, slots, entries, 0):
            views = []
            if record.phi_found:
                views.append(("phi", phi, record.phi_centre, record.phi_width))
            if record.eta_found:
                views.append(("eta", eta, record.eta_centre, record.eta_width))
            for view, clusters, centre, width in views:
                number = clusters.index((centre, width))
                first = (centre - width + 1) // 2
                found.add((view, layer % 2, number, "first", first))
                found.add((view, layer % 2, number, "last", first + width - 1))
    return found


def run_positions(rng, target, number, runs, strips):
    """Single-strip runs, `runs` in all, with run `number` at strip `target`
    and the others at random gaps of two to five strips."""
    positions = [target]
    for _ in range(number):
        room = positions[0] - 2 * (number - len(positions) + 1)
        positions.insert(0, positions[0] - 2 - rng.randint(0, min(3, room)))
    while len(positions) < runs:
        room = strips - 1 - positions[-1] - 2 * (runs - len(positions))
        positions.append(positions[-1] + 2 + rng.randint(0, min(3, room)))
    return positions


def cluster_sweep(case, rng, bx):
    """Each phi cluster number starting and ending at every strip it can
    reach, and likewise each eta cluster number, claimed or chosen in both
    builders. Crossings are added until the model shows all of them."""
    tables = case_tables(case)
    wanted = set()
    for builder in range(2):
        for view, clusters, strips in (("phi", PHI_CLUSTERS, 96), ("eta", 2, 32)):
            for number in range(clusters):
                for strip in range(2 * number, strips - 2 * (clusters - 1 - number)):
                    for end in ("first", "last"):
                        wanted.add((view, builder, number, end, strip))
    seen = set()

    def open_target(view, builders, rng):
        targets = sorted({(number, strip) for kind, builder, number, end, strip in wanted - seen
                          if kind == view and builder in builders})
        return rng.choice(targets) if targets else None

    def eta_layout(rng, builders, middle):
        """Eta runs whose chosen one for a window centred on `middle` is an open target."""
        targets = sorted({(number, strip) for kind, builder, number, end, strip in wanted - seen
                          if kind == "eta" and builder in builders})
        rng.shuffle(targets)
        for number, strip in targets:
            offset = abs(2 * strip - middle)
            if offset > 31:
                continue
            others = range(strip + 2, 32) if number == 0 else range(0, strip - 1)
            others = [other for other in others
                      if abs(2 * other - middle) > offset or (number == 0 and abs(2 * other - middle) == offset)]
            if others:
                return sorted([strip, rng.choice(others)])
        return sorted(rng.sample(range(0, 32, 2), 2))

    for _ in range(400):
        if wanted <= seen:
            break
        crossing = Crossing(bx)
        for station, layers in STATION_LAYERS.items():
            builders = {layer % 2 for layer in layers}
            target = open_target("phi", builders, rng)
            if target is None:
                target = (rng.randrange(PHI_CLUSTERS), rng.randrange(2 * PHI_CLUSTERS, 96 - 2 * PHI_CLUSTERS))
            number, strip = target
            runs = PHI_CLUSTERS + (rng.random() < 0.15 and strip < 88)
            positions = run_positions(rng, strip, number, runs, 96)
            other = rng.choice([n for n in range(PHI_CLUSTERS) if n != number])
            lead = aim_slot(8 * strip, rng.randint(4, 7))
            follow = aim_slot(8 * positions[other], rng.randint(0, 3))
            eta = eta_layout(rng, builders, sweep_eta_centre((8 * strip) // 12))
            for layer in layers:
                for position in positions:
                    crossing.fire(layer, position, position)
                for position in eta:
                    crossing.fire(layer, position, position, eta=True)
            crossing.slots[station - 1] = [lead, follow] if rng.random() < 0.5 else [follow, lead]
        seen |= cluster_choices(crossing, tables)
        case.add(crossing)
        bx = next_bx(bx)
    require(wanted <= seen, "edges claims every cluster number at every strip (%d missing)" % len(wanted - seen))
    return bx


def prefix_patterns(pairs, limit):
    """Every join of the builder's run-count prefix over `pairs` strip pairs:
    (low pairs, high pairs) with one run starting in each, where the two
    blocks hold exactly as many runs as make that join the only one to set
    its count bit."""
    patterns = set()
    level = 1
    while (1 << (level - 1)) < pairs:
        span = 1 << (level - 1)
        for pair in range(pairs):
            base = (pair // span) * span
            if (pair // span) % 2 != 1:
                continue
            for low in range(1, span + 1):
                for high in range(1, pair - base + 2):
                    if low + high <= limit:
                        patterns.add((tuple(range(base - low, base)), tuple(range(pair - high + 1, pair + 1))))
        level += 1
    return sorted(patterns)


def prefix_sweep(case, rng, bx):
    """Phi and eta runs for every join of the run-count prefix, in both
    builders, with the run whose number the join decides claimed or chosen
    next to the run numbered just below it."""
    phi_patterns = prefix_patterns(48, PHI_CLUSTERS + 1)
    eta_patterns = prefix_patterns(16, 3)

    # Phi: stations 1 and 2 give both builders a pattern, stations 3 and 4 share one
    lanes = ((1,), (2,), (3, 4))
    for start in range(0, len(phi_patterns), len(lanes)):
        crossing = Crossing(bx)
        for lane, stations in enumerate(lanes):
            low, high = phi_patterns[(start + lane) % len(phi_patterns)]
            parity = rng.randrange(2)
            runs = [2 * pair + parity for pair in low + high]
            number = len(runs) - 1
            lead = runs[min(number, PHI_CLUSTERS - 1)]
            follow = runs[number - 1] if number < PHI_CLUSTERS else runs[number]
            for station in stations:
                for layer in STATION_LAYERS[station]:
                    for strip in runs:
                        crossing.fire(layer, strip, strip)
                slots = [aim_slot(8 * lead, rng.randint(4, 7)), aim_slot(8 * follow, rng.randint(0, 3))]
                crossing.slots[station - 1] = slots if rng.random() < 0.5 else slots[::-1]
        case.add(crossing)
        bx = next_bx(bx)

    # Eta: each slot claims a phi run in the bin whose eta window is centred
    # on its target, which is the second run and the first
    for start in range(0, len(eta_patterns), len(lanes)):
        crossing = Crossing(bx)
        for lane, stations in enumerate(lanes):
            low, high = eta_patterns[(start + lane) % len(eta_patterns)]
            parity = rng.randrange(2)
            runs = [2 * pair + parity for pair in low + high]
            slots = []
            for target, quality in ((runs[1], rng.randint(4, 7)), (runs[0], rng.randint(0, 3))):
                centre = 3 * target
                first = centre // 2 - centre % 2
                slots.append((aim_slot(4 * centre, quality), first, centre - first))
            for station in stations:
                for layer in STATION_LAYERS[station]:
                    for strip in runs:
                        crossing.fire(layer, strip, strip, eta=True)
                    for _, first, last in slots:
                        crossing.fire(layer, first, last)
                pair = [slot for slot, _, _ in slots]
                crossing.slots[station - 1] = pair if rng.random() < 0.5 else pair[::-1]
        case.add(crossing)
        bx = next_bx(bx)
    return bx


def tie_sweep(case, rng, bx):
    """Predictions at and next to the midpoint of two phi clusters, for the
    first and the second claim and every pair of cluster numbers."""
    scenarios = []
    for second in (False, True):
        pairs = ((0, 1), (0, 2), (1, 2)) if second else ((0, 1), (1, 2))
        for pair in pairs:
            for delta in (-2, -1, 0, 1, 2):
                scenarios.append((second, pair, delta))
    for turn in range(len(scenarios)):
        crossing = Crossing(bx)
        for station, layers in STATION_LAYERS.items():
            second, (i, j), delta = scenarios[(turn + 7 * station) % len(scenarios)]
            third = 3 - i - j
            gaps = [rng.randint(2, 4), rng.randint(2, 4)]
            if not second:
                gaps[0 if third == 0 else 1] = 12
            first = rng.randint(2, 90 - sum(gaps))
            starts = [first, first + gaps[0], first + gaps[0] + gaps[1]]
            widths = [rng.randint(1, 2) for _ in range(3)]
            centres = [2 * starts[n] + widths[n] - 1 for n in range(3)]
            qualities = [rng.randint(5, 7), rng.randint(1, 3)]
            if second:
                qualities.reverse()
            tie = aim_slot(2 * (centres[i] + centres[j]) + delta, qualities[0])
            other = aim_slot(4 * centres[third], qualities[1])
            for layer in layers:
                for n in range(3):
                    crossing.fire(layer, starts[n], starts[n] + widths[n] - 1)
                crossing.fire(layer, 3 + station, 3 + station, eta=True)
            crossing.slots[station - 1] = [tie, other] if turn % 2 else [other, tie]
        case.add(crossing)
        bx = next_bx(bx)
    return bx


# Layouts whose unclaimed clusters carry the high bits of centre and width,
# as (phi runs, eta runs). No cluster centre is within 27 half strips of 100.
WIDE_LAYOUTS = [
    ([(0, 63), (66, 66), (70, 70)], [(0, 29), (31, 31)]),
    ([(0, 0), (2, 65), (70, 70)], [(0, 31)]),
    ([(0, 0), (2, 2), (32, 95)], [(20, 20), (22, 31)]),
    ([(0, 0), (2, 2), (33, 95)], [(0, 0), (2, 31)]),
    ([(64, 64), (70, 88), (91, 91)], [(16, 16), (31, 31)]),
    ([(10, 11), (66, 66), (95, 95)], [(1, 30)]),
]


def wide_clusters(case, bx):
    """Every layout in every layer, first with both slots absent, then with
    one slot claiming the narrowest run and the other claiming nothing."""
    count = len(WIDE_LAYOUTS)
    for turn in range(2 * count):
        crossing = Crossing(bx)
        for layer in range(LAYERS):
            phi, eta = WIDE_LAYOUTS[(turn + layer) % count]
            for first, last in phi:
                crossing.fire(layer, first, last)
            for first, last in eta:
                crossing.fire(layer, first, last, eta=True)
        if turn >= count:
            for station, layers in STATION_LAYERS.items():
                phi, _ = WIDE_LAYOUTS[(turn + layers[0]) % count]
                first, last = min(phi, key=lambda run: run[1] - run[0])
                crossing.slots[station - 1] = [aim_slot(4 * (first + last), 6), aim_slot(4 * 100, 2)]
        case.add(crossing)
        bx = next_bx(bx)
    return bx


def case_edges():
    case = Case("edges")
    for layer in range(LAYERS):
        for phi_bin, bend_bin, extrap, window, eta, half, spare in EDGE_ENTRIES.values():
            case.writes.append((0x1000 * (layer + 1) + 8 * phi_bin + bend_bin,
                                encode_entry(extrap, window, eta, half, spare)))
        for phi_bin in range(64):
            case.writes.append((0x1000 * (layer + 1) + 8 * phi_bin + SWEEP_BEND, sweep_entry(phi_bin)))
    bx = 3550

    # Every scenario at every station
    count = len(EDGE_SCENARIOS)
    for turn in range(count):
        crossing = Crossing(bx)
        for station in range(1, 5):
            apply_scenario(crossing, station, EDGE_SCENARIOS[(turn + 5 * station) % count])
        case.add(crossing)
        bx = next_bx(bx)
    case.idle(3)

    # Phi overflow from 5 to 48 runs and eta overflow from 3 to 16 runs
    phi_counts = list(range(5, 49)) + [4, 5, 6, 48]
    eta_counts = list(range(3, 17)) + [2, 16] * 17
    for turn in range(8):
        crossing = Crossing(bx)
        for layer in range(LAYERS):
            runs = phi_counts[6 * turn + layer]
            spacing = 2 if runs > 32 else 3
            for run in range(runs):
                crossing.fire(layer, spacing * run, spacing * run + (spacing - 2))
            eta_runs = eta_counts[6 * turn + layer]
            for run in range(eta_runs):
                crossing.fire(layer, 2 * run, 2 * run, eta=True)
        for station in range(1, 5):
            crossing.slots[station - 1] = [edge_slot("maximum", (7 * turn) % 64, 3),
                                           edge_slot("low", (11 * turn) % 64, 3)]
        case.add(crossing)
        bx = next_bx(bx)
    case.idle(2)

    # Every value of phi[5:0] at every station, against two cluster pairs
    for value in range(64):
        crossing = Crossing(bx)
        for layer in range(LAYERS):
            for strip in (49, 51, 52, 70, 72):
                crossing.fire(layer, strip, strip)
            crossing.fire(layer, 10 + layer, 10 + layer, eta=True)
        for station in range(1, 5):
            low = (value + 16 * station) % 64
            crossing.slots[station - 1] = [edge_slot("sweep_a", low, 4),
                                           edge_slot("sweep_b", 63 - low, 4 if value % 2 else 5)]
        case.add(crossing)
        bx = next_bx(bx)
    case.idle(2)

    # Cluster numbers at every strip, every join of the run count, ties, and
    # wide clusters left unclaimed
    rng = random.Random(1006)
    bx = cluster_sweep(case, rng, bx)
    case.idle(2)
    bx = prefix_sweep(case, rng, bx)
    case.idle(2)
    bx = tie_sweep(case, rng, bx)
    case.idle(2)
    wide_clusters(case, bx)

    case.idle(TAIL)
    return case


# ==========================================================================
# Mask
# ==========================================================================

MIDDLE_LAYER = 2
MIDDLE_WORD = 1


def mask_words(rng):
    """Per layer: four mask words with some phi and eta strips disabled."""
    masks = []
    for layer in range(LAYERS):
        field = (1 << 128) - 1
        for strip in rng.sample(range(96), rng.randint(4, 8)):
            field &= ~(1 << strip)
        for strip in rng.sample(range(32), rng.randint(1, 3)):
            field &= ~(1 << (96 + strip))
        if layer == MIDDLE_LAYER:
            field &= ~(0xF << 36)
        masks.append(field)
    return masks


def overflow_flags(layers, masks):
    flags = []
    for layer in range(LAYERS):
        bits = layers[layer] & masks[layer]
        flags.append((build_clusters(bits & ((1 << 96) - 1), 96, PHI_CLUSTERS)[1],
                      build_clusters(bits >> 96, 32, 2)[1]))
    return flags


def case_mask():
    rng = random.Random(1004)
    geometry = Geometry(rng, 20)
    masks = mask_words(rng)
    case = Case("mask")
    case.writes = geometry.writes()
    for layer in range(LAYERS):
        for word in range(4):
            case.writes.append((0x0010 + 4 * layer + word, (masks[layer] >> (32 * word)) & ALL_ONES))

    # During traffic: layer 2 phi strips 32-63 enabled again except 52-57
    middle_value = ALL_ONES & ~(0x3F << 20)
    case.middle_writes = [(0x0010 + 4 * MIDDLE_LAYER + MIDDLE_WORD, middle_value)]
    middle_masks = list(masks)
    keep = ~(ALL_ONES << (32 * MIDDLE_WORD)) & ((1 << 128) - 1)
    middle_masks[MIDDLE_LAYER] = (masks[MIDDLE_LAYER] & keep) | (middle_value << (32 * MIDDLE_WORD))

    # Station 2 segments predicting into layer 2 strips 32-63 meet the changed
    # mask word, with a run drawn across their prediction
    targets = [pair for pair in geometry.pairs
               if 64 <= geometry.entry(MIDDLE_LAYER, *pair).phi_extrap <= 124]
    assert targets

    # The overflow flags must not depend on when the middle write lands, so a
    # crossing whose flags differ between the two masks is drawn again.
    bx = 1200
    case.idle(2)
    for _ in range(800):
        while True:
            crossing = Crossing(bx)
            fill_realistic(crossing, rng, geometry)
            if rng.random() < 0.7:
                phi_bin, bend_bin = rng.choice(targets)
                phi = 64 * phi_bin + rng.randrange(64)
                crossing.slots[1][rng.randrange(2)] = encode_slot(1, rng.randrange(8), phi,
                                                                  (bend_bin << 7) | rng.randrange(128))
                entry = geometry.entry(MIDDLE_LAYER, phi_bin, bend_bin)
                centre = predicted_phi(entry.phi_extrap, phi) // 4 + rng.randint(-4, 4)
                crossing.place(MIDDLE_LAYER, centre, rng.choice((2, 3, 5, 8)))
            for _ in range(rng.randint(0, 2)):
                crossing.place(rng.randrange(LAYERS), rng.randrange(191), rng.choice((3, 5, 8)))
            if overflow_flags(crossing.layers, masks) == overflow_flags(crossing.layers, middle_masks):
                break
        case.add(crossing)
        bx = next_bx(bx)
    case.idle(TAIL)
    return case


# ==========================================================================
# Random
# ==========================================================================

def case_random():
    rng = random.Random(1005)
    geometry = Geometry(rng, 20)
    case = Case("random")
    case.writes = geometry.writes()
    bx = rng.randrange(ORBIT)

    while len(case.cycles) < 1490:
        # Gap, with stray words and data under a low valid
        for _ in range(rng.choice((0, 0, 0, 0, 0, 1, 1, 2, 3, 4, 6, 9))):
            draw = rng.random()
            cycle = Cycle(strip_word=rng.getrandbits(256) if rng.random() < 0.3 else 0)
            if draw < 0.06:
                cycle = Cycle(1, 0, bx, rng.getrandbits(256))
            elif draw < 0.11:
                cycle.seg_valid = 1
                cycle.seg_first = rng.randrange(2)
                cycle.seg_bx = bx
            elif draw < 0.13:
                lone = Crossing(bx)
                fill_realistic(lone, rng, geometry)
                cycle = lone.cycles()[0]
                bx = next_bx(bx)
            case.cycles.append(cycle)

        # Crossing content
        crossing = Crossing(bx)
        draw = rng.random()
        if draw < 0.7:
            fill_realistic(crossing, rng, geometry, overflow_rate=0.04, empty_rate=0.06)
        elif draw < 0.85:
            fill_random(crossing, rng, geometry)
        elif draw < 0.92:
            fill_realistic(crossing, rng, geometry)
            crossing.layers = [0] * LAYERS
        else:
            for layer in range(LAYERS):
                crossing.layers[layer] = rng.getrandbits(128)
        cycles = crossing.cycles()

        # Framing faults
        if rng.random() < 0.3:
            for _ in range(rng.randint(1, 2)):
                fault = rng.randrange(9)
                if len(cycles) < 3:
                    break
                position = rng.randrange(1, 3)
                if fault == 0:
                    cycles[position].strip_valid = 0
                elif fault == 1:
                    cycles[position].strip_bx = next_bx(bx, rng.randrange(1, ORBIT))
                elif fault == 2:
                    cycles[position].strip_first = 1
                elif fault == 3:
                    cycles[position - 1].seg_valid = 0
                elif fault == 4:
                    cycles[position - 1].seg_bx = next_bx(bx, rng.randrange(1, ORBIT))
                elif fault == 5:
                    cycles[position - 1].seg_first ^= 1
                elif fault == 6:
                    cycles[2].seg_valid = 1
                    cycles[2].seg_first = rng.randrange(2)
                    cycles[2].seg_bx = bx
                    cycles[2].seg_word = cycles[0].seg_word
                elif fault == 7:
                    cycles = cycles[:position]
                else:
                    cycles[position].strip_first = 1
                    cycles[position].strip_bx = next_bx(bx)
        case.add(crossing, cycles)
        bx = next_bx(bx, 1 if rng.random() < 0.9 else rng.randrange(2, 40))

    case.idle(TAIL)
    return case


# ==========================================================================
# Checks and summary
# ==========================================================================

def check_table_coverage(case):
    """Every slot of every segment word sent, valid or not and at any position,
    reads a written entry in all six tables."""
    written = [set() for _ in range(LAYERS)]
    for address, _ in case.writes:
        if 0x1000 <= address < 0x7000:
            written[(address >> 12) - 1].add(address & 0x1FF)
    for number, cycle in enumerate(case.cycles):
        for slot in range(4):
            index = table_index(decode_slot(cycle.seg_word >> (32 * slot)))
            for layer in range(LAYERS):
                if index not in written[layer]:
                    raise SystemExit("%s line %d: layer %d entry %d is not written"
                                     % (case.name, number, layer, index))


def content_coverage(case, masks):
    """Features of the crossings' content, before framing faults."""
    tables = [dict() for _ in range(LAYERS)]
    for address, data in case.writes:
        if 0x1000 <= address < 0x7000:
            tables[(address >> 12) - 1][address & 0x1FF] = data
    seen = Counter()
    low_bits = set()
    phi_runs = Counter()
    eta_runs = Counter()
    for crossing in case.crossings:
        for layer in range(LAYERS):
            bits = crossing.layers[layer] & masks[layer]
            phi, phi_overflow = build_clusters(bits & ((1 << 96) - 1), 96, 96)
            eta, eta_overflow = build_clusters(bits >> 96, 32, 32)
            phi_runs[min(len(phi), PHI_CLUSTERS + 1)] += 1
            eta_runs[min(len(eta), 3)] += 1
            seen["phi 95 and eta 0 fired"] += (bits >> 95) & 3 == 3
            seen["all strips fired"] += bits == (1 << 128) - 1
            seen["strip 0 fired"] += bits & 1
            seen["strip 95 fired"] += (bits >> 95) & 1
            seen["phi overflow"] += len(phi) > PHI_CLUSTERS
            seen["eta overflow"] += len(eta) > 2
            if len(phi) > PHI_CLUSTERS:
                seen["phi runs %d" % len(phi)] = 1
            if len(eta) > 2:
                seen["eta runs %d" % len(eta)] = 1
            phi = phi[:PHI_CLUSTERS]
            eta = eta[:2]

            slots = [decode_slot(value) for value in crossing.slots[LAYER_STATION[layer] - 1]]
            if slots[0].valid and slots[1].valid:
                seen["both slots present"] += 1
                seen["equal qualities"] += slots[0].quality == slots[1].quality
                seen["different entries"] += table_index(slots[0]) != table_index(slots[1])
            elif slots[0].valid or slots[1].valid:
                seen["slot %d absent" % (0 if slots[1].valid else 1)] += 1
            if any(slot.valid for slot in slots) and not phi:
                seen["empty phi view, segment present"] += 1

            wanted = []
            for slot in slots:
                if not slot.valid:
                    continue
                entry = decode_entry(tables[layer][table_index(slot)])
                low_bits.add(slot.phi & 0x3F)
                seen["negative bend"] += slot.bend >= 512
                window = 4 * entry.phi_window
                distances = [4 * cluster.centre - predicted_phi(entry.phi_extrap, slot.phi)
                             for cluster in phi]
                inside = [abs(d) for d in distances if abs(d) <= window]
                seen["phi at window edge"] += window in map(abs, distances)
                seen["phi one beyond edge"] += window + 1 in map(abs, distances)
                seen["phi inside"] += bool(inside)
                seen["phi all outside"] += bool(phi) and not inside
                seen["phi equal distances inside"] += len(inside) != len(set(inside))
                if inside:
                    wanted.append(distances.index(min(distances, key=lambda d: (abs(d) > window, abs(d)))))
                offsets = [abs(cluster.centre - entry.eta_centre) for cluster in eta]
                eta_inside = [o for o in offsets if o <= entry.eta_half]
                seen["eta at window edge"] += entry.eta_half in offsets
                seen["eta one beyond edge"] += entry.eta_half + 1 in offsets
                seen["eta equal offsets inside"] += len(eta_inside) != len(set(eta_inside))
            seen["two segments want one cluster"] += len(wanted) == 2 and wanted[0] == wanted[1]
    return seen, low_bits, phi_runs, eta_runs


def record_coverage(matches):
    seen = Counter()
    for match in matches:
        records = word_records(match.word)
        for half in range(2):
            pair = [record for offset, _, record in records if offset == half]
            seen["records present"] += sum(record.valid for record in pair)
            seen["phi claimed"] += sum(record.phi_found for record in pair)
            seen["eta chosen"] += sum(record.eta_found for record in pair)
            seen["shared eta"] += (pair[0].eta_found and pair[1].eta_found
                                   and pair[0].eta_centre == pair[1].eta_centre)
            for record in pair:
                if record.phi_found:
                    seen["centre <= 3 claimed"] += record.phi_centre <= 3
                    seen["centre >= 187 claimed"] += record.phi_centre >= 187
                    seen["negative distance"] += record.phi_distance < 0
            seen["strip error"] += pair[0].errors & 1
            seen["segment error"] += (pair[0].errors >> 1) & 1
    return seen


def summary(case, matches, counters, alternative, masks):
    print("%-9s %5d lines %4d crossings %5d words   CROSSINGS %d STRIP_ERRORS %d SEG_DROPS %d "
          "OVERFLOWS %d" % ((case.name, len(case.cycles), len(matches) // 3, len(matches)) + counters))
    seen, low_bits, phi_runs, eta_runs = content_coverage(case, masks)
    seen.update(record_coverage(matches))
    per_layer = [0] * LAYERS
    for index, match in enumerate(matches):
        for half, _, record in word_records(match.word):
            per_layer[2 * (index % 3) + half] += record.phi_found
    print("    claims per layer %s, phi[5:0] values %d, phi runs per layer %s, eta runs %s"
          % (per_layer, len(low_bits), dict(sorted(phi_runs.items())), dict(sorted(eta_runs.items()))))
    names = sorted(name for name in seen if not name.startswith(("phi runs ", "eta runs ")))
    print("    " + ", ".join("%s %d" % (name, seen[name]) for name in names))
    overflow_runs = sorted(int(name.split()[2]) for name in seen if name.startswith("phi runs "))
    if overflow_runs:
        print("    phi overflow run counts %d to %d (%d values)"
              % (overflow_runs[0], overflow_runs[-1], len(overflow_runs)))
    if alternative is not None:
        changed = sum(1 for a, b in zip(matches, alternative) if a.word != b.word)
        print("    words changed by .mid %d" % changed)
    return seen, low_bits, per_layer


def case_masks(case):
    masks = [(1 << 128) - 1] * LAYERS
    for address, data in case.writes:
        if 0x0010 <= address < 0x0028:
            layer, word = divmod(address - 0x0010, 4)
            masks[layer] = (masks[layer] & ~(ALL_ONES << (32 * word))) | (data << (32 * word))
    return masks


def write_case(directory, case):
    check_table_coverage(case)
    write_hex_file(os.path.join(directory, case.name + ".cfg"),
                   [(address << 32) | data for address, data in case.writes], CFG_DIGITS)
    write_hex_file(os.path.join(directory, case.name + ".stim"),
                   [cycle.pack() for cycle in case.cycles], STIM_DIGITS)
    if case.middle_writes is not None:
        write_hex_file(os.path.join(directory, case.name + ".mid"),
                       [(address << 32) | data for address, data in case.middle_writes], CFG_DIGITS)
    matches, counters, alternative = write_expected(directory, case.name, case.writes, case.cycles,
                                                    case.middle_writes, PHI_CLUSTERS)
    if alternative is not None:
        _, alternative_counters = expected_matches(case.writes + case.middle_writes, case.cycles,
                                                   PHI_CLUSTERS)
        if alternative_counters != counters:
            raise SystemExit("%s: counters depend on the time of the .mid writes" % case.name)
    return summary(case, matches, counters, alternative, case_masks(case))


def require(condition, text):
    if not condition:
        raise SystemExit("case requirement not met: " + text)


def check_workload(seen, low_bits, per_layer, case):
    require(len(case.crossings) >= 600, "workload has at least 600 crossings")
    require(all(per_layer), "workload claims in every layer")
    for name in ("phi overflow", "eta overflow", "both slots present", "equal qualities",
                 "different entries", "phi inside", "phi all outside", "shared eta",
                 "empty phi view, segment present"):
        require(seen[name] > 0, "workload has " + name)


def check_edges(seen, low_bits, per_layer, case):
    require(len(low_bits) == 64, "edges has all 64 values of phi[5:0]")
    require(all(seen["phi runs %d" % runs] for runs in range(5, 49)), "edges has 5 to 48 phi runs")
    require(all(seen["eta runs %d" % runs] for runs in range(3, 17)), "edges has 3 to 16 eta runs")
    for name in ("phi 95 and eta 0 fired", "all strips fired", "strip 0 fired", "strip 95 fired",
                 "phi at window edge", "phi one beyond edge", "phi equal distances inside",
                 "eta at window edge", "eta one beyond edge", "eta equal offsets inside",
                 "two segments want one cluster", "shared eta", "slot 0 absent", "slot 1 absent",
                 "equal qualities", "negative bend", "centre <= 3 claimed",
                 "centre >= 187 claimed", "empty phi view, segment present", "negative distance"):
        require(seen[name] > 0, "edges has " + name)


CASES = (case_workload, case_framing, case_edges, case_mask, case_reset, case_random)


CHECKS = {"workload": check_workload, "edges": check_edges}


def main(arguments):
    directory = arguments[0] if arguments else os.path.dirname(os.path.abspath(__file__))
    os.makedirs(directory, exist_ok=True)
    for build in CASES:
        case = build()
        seen, low_bits, per_layer = write_case(directory, case)
        if case.name in CHECKS:
            CHECKS[case.name](seen, low_bits, per_layer, case)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
