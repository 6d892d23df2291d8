# ==========================================================================
# test_rcm_model.py
# Hand-worked checks of the Bagan-RCM reference model
# ==========================================================================

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import rcm_model
from rcm_model import (Cluster, Cycle, Entry, ModelError, RcmModel, Record, build_clusters,
                       claim_order, decode_slot, encode_entry, encode_slot, match_layer,
                       pack_record, predicted_phi, table_index, unpack_record, word_records)

# ==========================================================================
# Planted fault
# ==========================================================================

# RCM_PLANTED_FAULT=swapped_tie runs the whole file against a model whose ties
# go to the higher cluster number, to show that the tie checks below fail.


def swapped_nearest(candidates, values, widths=None):
    best = None
    for number in candidates:
        if best is None or abs(values[number]) <= abs(values[best]):
            best = number
    return best


if os.environ.get("RCM_PLANTED_FAULT") == "swapped_tie":
    rcm_model.nearest = swapped_nearest

# ==========================================================================
# Helpers
# ==========================================================================

BX = 0x123


def layer_bits(phi_strips=(), eta_strips=()):
    bits = 0
    for strip in phi_strips:
        bits |= 1 << strip
    for strip in eta_strips:
        bits |= 1 << (96 + strip)
    return bits


def crossing(layers, stations, bx=BX):
    """Three stimulus cycles of a well-formed crossing."""
    slot_words = []
    for station in range(1, 5):
        slots = stations.get(station, (0, 0))
        slot_words.append(slots[0] | (slots[1] << 32))
    return [Cycle(1, 1, bx, layers[0] | (layers[1] << 128), 1, 1, bx, slot_words[0] | (slot_words[1] << 64)),
            Cycle(1, 0, bx, layers[2] | (layers[3] << 128), 1, 0, bx, slot_words[2] | (slot_words[3] << 64)),
            Cycle(1, 0, bx, layers[4] | (layers[5] << 128))]


def model_with(entries, phi_clusters=4, revision="base"):
    """Model whose six tables hold the same entries {index: value}."""
    model = RcmModel(phi_clusters, revision)
    for layer in range(6):
        for index, value in entries.items():
            model.write(0x1000 * (layer + 1) + index, value)
    return model


def layer_records(matches, layer):
    records = word_records(matches[layer // 2].word)
    half = layer % 2
    return [record for offset, slot, record in records if offset == half]


def single_layer(phi_clusters, eta_clusters, slots, entry):
    """Records of one layer where both slots read the same entry."""
    return match_layer(phi_clusters, eta_clusters, slots, [entry, entry], 0)


def segment(quality, phi, bend=0, valid=1):
    return decode_slot(encode_slot(valid, quality, phi, bend))


# ==========================================================================
# Clusters
# ==========================================================================

def test_cluster_centre_and_width():
    # Strips 3, 4, 5 and 10: centres 3+5 = 8 and 10+10 = 20, widths 3 and 1
    clusters, overflow = build_clusters(layer_bits((3, 4, 5, 10)), 96, 4)
    assert clusters == [Cluster(8, 3), Cluster(20, 1)]
    assert not overflow


def test_phi_95_and_eta_0_are_not_joined():
    # Bits 95 and 96 of the layer field: phi centre 190 width 1, eta centre 0 width 1
    bits = layer_bits((95,), (0,))
    phi, _ = build_clusters(bits & ((1 << 96) - 1), 96, 4)
    eta, _ = build_clusters(bits >> 96, 32, 2)
    assert phi == [Cluster(190, 1)]
    assert eta == [Cluster(0, 1)]


def test_overflow_keeps_first_runs():
    # Five phi runs at 0, 2, 4, 6, 8: four kept (centres 0, 4, 8, 12) and overflow;
    # with PHI_CLUSTERS 5 all five fit. Eta runs 0, 2, 4: two kept, overflow.
    clusters, overflow = build_clusters(layer_bits((0, 2, 4, 6, 8)), 96, 4)
    assert [c.centre for c in clusters] == [0, 4, 8, 12]
    assert overflow
    clusters, overflow = build_clusters(layer_bits((0, 2, 4, 6, 8)), 96, 5)
    assert len(clusters) == 5 and not overflow
    clusters, overflow = build_clusters(layer_bits((0, 2, 4)), 32, 2)
    assert [c.centre for c in clusters] == [0, 4]
    assert overflow


def test_all_strips_fired():
    # One phi run 0..95 (centre 95, width 96), one eta run 0..31 (centre 31, width 32)
    bits = (1 << 128) - 1
    assert build_clusters(bits & ((1 << 96) - 1), 96, 4) == ([Cluster(95, 96)], False)
    assert build_clusters(bits >> 96, 32, 2) == ([Cluster(31, 32)], False)


def test_mask_splits_run():
    # Strips 10..14 fired in layer 0 and strip 12 masked: runs 10-11 (centre 21)
    # and 13-14 (centre 27). Entry 0 (phi_extrap 20, window 10) predicts 80 at
    # phi 0: distances +4 and +28, so 21 / 2 is claimed. Unmasked it would be 24 / 5.
    model = model_with({0: encode_entry(20, 10, 0, 0)})
    model.write(0x0010, 0xFFFFEFFF)
    layers = [layer_bits(range(10, 15))] + [0] * 5
    matches = model.run(crossing(layers, {1: (encode_slot(1, 0, 0, 0), 0)}))
    record = layer_records(matches, 0)[0]
    assert (record.phi_centre, record.phi_width, record.phi_distance) == (21, 2, 4)
    assert model.read(0x0010) == 0xFFFFEFFF and model.read(0x0011) == 0xFFFFFFFF


# ==========================================================================
# Table index and prediction
# ==========================================================================

def test_table_index():
    # phi 0x9C5 = 39 * 64 + 5, bend -3 = 10'h3FD (bits 9:7 = 7): index 39*8+7 = 319
    assert table_index(segment(0, 0x9C5, -3)) == 319
    # bend +200 = 10'b0011001000 (bits 9:7 = 1): 313; bend -512 (bits 9:7 = 4): 316
    assert table_index(segment(0, 0x9C5, 200)) == 313
    assert table_index(segment(0, 0x9C5, -512)) == 316


def test_predicted_phi_offsets():
    # phi_extrap 102: 4*102 = 408, plus (low*3)>>4 for low 0, 5, 6, 22, 63 = 0, 0, 1, 4, 11
    assert [predicted_phi(102, low) for low in (0, 5, 6, 22, 63)] == [408, 408, 409, 412, 419]
    # Only phi[5:0] enters: 0x9FF has low bits 63
    assert predicted_phi(102, 0x9FF) == 419


def test_in_bin_offset_takes_106():
    # Entry covering half strips 102-105 (phi_extrap 102, window 8 = 32 eighths).
    # Clusters centred at 102 (strip 51) and 106 (strip 53). A segment at
    # phi[5:0] = 63 extrapolates to 104.9 half strips: predicted 408 + 11 = 419,
    # distances 408-419 = -11 and 424-419 = +5, so 106 is taken at +5.
    entry = Entry(102, 8, 0, 0)
    clusters = [Cluster(102, 1), Cluster(106, 1)]
    records = single_layer(clusters, [], [segment(3, 34 * 64 + 63), segment(0, 0, valid=0)], entry)
    assert (records[0].phi_found, records[0].phi_centre, records[0].phi_distance) == (1, 106, 5)
    # At phi[5:0] = 0 the prediction is 408 and 102 is taken at 0
    records = single_layer(clusters, [], [segment(3, 34 * 64), segment(0, 0, valid=0)], entry)
    assert (records[0].phi_centre, records[0].phi_distance) == (102, 0)


# ==========================================================================
# Windows and claims
# ==========================================================================

EDGE_ENTRY = Entry(40, 5, 16, 3)
NO_SEGMENT = segment(0, 0, valid=0)


def test_window_edge_and_one_beyond():
    # phi_extrap 40, window 5 = 20 eighths. phi[5:0] = 0: predicted 160,
    # cluster 45 gives +20, inside.
    records = single_layer([Cluster(45, 1)], [], [segment(1, 0), NO_SEGMENT], EDGE_ENTRY)
    assert (records[0].phi_found, records[0].phi_distance) == (1, 20)
    # Cluster 35 gives -20, inside
    records = single_layer([Cluster(35, 2)], [], [segment(1, 0), NO_SEGMENT], EDGE_ENTRY)
    assert (records[0].phi_found, records[0].phi_distance) == (1, -20)
    # phi[5:0] = 16: predicted 163; cluster 46 gives +21, cluster 35 gives -23: none
    records = single_layer([Cluster(35, 2), Cluster(46, 1)], [], [segment(1, 16), NO_SEGMENT],
                           EDGE_ENTRY)
    assert records[0].valid == 1 and records[0].phi_found == 0
    # phi[5:0] = 6: predicted 161; cluster 35 gives -21, outside
    records = single_layer([Cluster(35, 2)], [], [segment(1, 6), NO_SEGMENT], EDGE_ENTRY)
    assert records[0].phi_found == 0


def test_equal_distance_goes_to_lower_number():
    # Predicted 160, clusters 38 and 42: -8 and +8, cluster 0 (centre 38) wins
    records = single_layer([Cluster(38, 1), Cluster(42, 1)], [], [segment(2, 0), NO_SEGMENT],
                           EDGE_ENTRY)
    assert (records[0].phi_centre, records[0].phi_distance) == (38, -8)


def test_higher_quality_claims_first():
    # One cluster at 40 (distance 0). Slot 1 has quality 6, slot 0 quality 3:
    # slot 1 takes it, slot 0 is left with no phi cluster.
    records = single_layer([Cluster(40, 1)], [], [segment(3, 0), segment(6, 0)], EDGE_ENTRY)
    assert (records[1].phi_found, records[1].phi_centre) == (1, 40)
    assert (records[0].valid, records[0].quality, records[0].phi_found) == (1, 3, 0)


def test_equal_quality_slot_0_first():
    # Same case with both qualities 5: slot 0 takes cluster 40
    records = single_layer([Cluster(40, 1)], [], [segment(5, 0), segment(5, 0)], EDGE_ENTRY)
    assert records[0].phi_found == 1 and records[1].phi_found == 0
    assert claim_order([segment(5, 0), segment(5, 0)]) == [0, 1]


def test_absent_slot_claims_nothing():
    # Slot 0 absent with quality bits 7 ({0,7} = 7) and slot 1 present with
    # quality 0 ({1,0} = 8): slot 1 claims first and takes cluster 40; the
    # absent record is all zero.
    absent = segment(7, 0, valid=0)
    assert claim_order([absent, segment(0, 0)]) == [1, 0]
    records = single_layer([Cluster(40, 1)], [], [absent, segment(0, 0)], EDGE_ENTRY)
    assert pack_record(records[0]) == 0
    assert records[1].phi_centre == 40


def test_second_segment_takes_next_cluster_and_shares_eta():
    # Clusters 36 and 44 around predicted 160: -16 and +16. Slot 0 takes 36 on
    # the tie, slot 1 takes 44 at +16. Eta window centre 16, half 3: eta cluster
    # 15 (strips 7, 8, offset -1) goes into both records.
    phi = [Cluster(36, 1), Cluster(44, 1)]
    eta = [Cluster(15, 2)]
    records = single_layer(phi, eta, [segment(4, 0), segment(4, 0)], EDGE_ENTRY)
    assert (records[0].phi_centre, records[0].phi_distance) == (36, -16)
    assert (records[1].phi_centre, records[1].phi_distance) == (44, 16)
    assert (records[0].eta_found, records[0].eta_centre, records[0].eta_width) == (1, 15, 2)
    assert (records[1].eta_found, records[1].eta_centre, records[1].eta_width) == (1, 15, 2)


def test_no_phi_means_no_eta():
    # Window 0 and predicted 160: cluster 41 is at +4, outside. The eta cluster 16
    # is on the window centre, but no phi cluster was claimed.
    entry = Entry(40, 0, 16, 3)
    records = single_layer([Cluster(41, 2)], [Cluster(16, 1)], [segment(1, 0), NO_SEGMENT], entry)
    assert (records[0].phi_found, records[0].eta_found, records[0].eta_centre) == (0, 0, 0)


def test_eta_window_edge_and_tie():
    # Eta centre 16, half 3: cluster 13 (offset -3) inside, 20 (offset +4) outside
    records = single_layer([Cluster(40, 1)], [Cluster(13, 2), Cluster(20, 1)],
                           [segment(1, 0), NO_SEGMENT], EDGE_ENTRY)
    assert (records[0].eta_found, records[0].eta_centre) == (1, 13)
    # Eta clusters 14 and 18: offsets -2 and +2, the lower number (14) is chosen
    records = single_layer([Cluster(40, 1)], [Cluster(14, 1), Cluster(18, 1)],
                           [segment(1, 0), NO_SEGMENT], EDGE_ENTRY)
    assert records[0].eta_centre == 14


def test_final_revision_tie_to_narrower():
    # Predicted 160, cluster 36 (width 3) at -16 and 44 (width 1) at +16.
    # Base takes 36 (lower number), final takes 44 (narrower).
    phi = [Cluster(36, 3), Cluster(44, 1)]
    base = match_layer(phi, [], [segment(1, 0), NO_SEGMENT], [EDGE_ENTRY] * 2, 0, False)
    final = match_layer(phi, [], [segment(1, 0), NO_SEGMENT], [EDGE_ENTRY] * 2, 0, True)
    assert base[0].phi_centre == 36
    assert final[0].phi_centre == 44


# ==========================================================================
# Records
# ==========================================================================

def test_record_packing():
    # valid 1, quality 5, phi 106 / 1 at +5, eta 23 / 2, strip error:
    #   1<<47 | 5<<44 | 1<<43 | 106<<35      = 0xDB50_0000_0000
    #   1<<28 | 5<<17 | 1<<16 | 23<<10 | 2<<4 | 1 = 0x100B_5C21
    record = Record(1, 5, 1, 106, 1, 5, 1, 23, 2, 1)
    assert pack_record(record) == 0xDB50100B5C21
    assert unpack_record(0xDB50100B5C21) == record


def test_negative_distance_packing():
    # -11 is 11'h7F5 in bits 27:17: 1<<47 | 1<<43 | 102<<35 | 1<<28 | 0x7F5<<17
    #   = 0x8B30_0000_0000 + 0x1000_0000 + 0x0FEA_0000 = 0x8B30_1FEA_0000
    record = Record(1, 0, 1, 102, 1, -11, 0, 0, 0, 0)
    assert pack_record(record) == 0x8B301FEA0000
    assert unpack_record(0x8B301FEA0000).phi_distance == -11


# ==========================================================================
# Full crossings and framing
# ==========================================================================

# Entry 0x1A0: phi bin 52, bend bin 0; phi_extrap 40, window 5, eta 16 +- 3
ENTRY_INDEX = 52 * 8
ENTRY_PHI = 52 * 64


def edge_model():
    return model_with({ENTRY_INDEX: encode_entry(40, 5, 16, 3)})


def test_crossing_words_and_latency_cycle():
    # Crossing at stimulus cycles 5..7: words with in_cycle 5, 6, 7, match_first
    # on word 0 and match_bx 0x123. Station 1 slot 0 (quality 6) takes cluster
    # 40 in layer 0 (strip 20, distance 0) and eta 16 (strip 8); layer 1 is empty.
    model = edge_model()
    layers = [layer_bits((20,), (8,)), 0, 0, 0, 0, 0]
    cycles = [Cycle()] * 5 + crossing(layers, {1: (encode_slot(1, 6, ENTRY_PHI, 0), 0)})
    matches = model.run(cycles)
    assert [(m.in_cycle, m.first, m.bx) for m in matches] == [(5, 1, 0x123), (6, 0, 0x123), (7, 0, 0x123)]
    slot0, slot1 = layer_records(matches, 0)
    assert slot0 == Record(1, 6, 1, 40, 1, 0, 1, 16, 1, 0)
    assert pack_record(slot1) == 0
    assert layer_records(matches, 1)[0] == Record(1, 6, 0, 0, 0, 0, 0, 0, 0, 0)
    assert model.counters() == (1, 0, 0, 0)


def test_missing_position_1():
    # Strip word 1 absent: layers 2 and 3 have no strips, every record carries
    # the strip error, STRIP_ERRORS counts the crossing once.
    model = edge_model()
    layers = [layer_bits((20,))] * 6
    cycles = crossing(layers, {2: (encode_slot(1, 1, ENTRY_PHI, 0), 0)})
    cycles[1].strip_valid = 0
    matches = model.run(cycles)
    assert all(record.errors == 1 for m in matches for _, _, record in word_records(m.word))
    assert layer_records(matches, 2)[0].phi_found == 0
    assert model.counters() == (1, 1, 0, 0)


def test_strip_word_outside_frame():
    # A word 1 with no open frame is dropped and counted, and nothing leaves
    model = edge_model()
    matches = model.run([Cycle(1, 0, BX, 0xFF)])
    assert matches == []
    assert model.counters() == (0, 1, 0, 0)


def test_strip_first_inside_frame():
    # Word 0 at position 1 is dropped (position 1 missing) and opens no frame.
    # The next bx's word 1 at position 2 has another bx (position 2 missing), and
    # its word 2 comes with no frame open: STRIP_ERRORS = 1 crossing + 1 word.
    model = edge_model()
    cycles = [Cycle(1, 1, BX, layer_bits((20,))),
              Cycle(1, 1, BX + 1, layer_bits((30,))),
              Cycle(1, 0, BX + 1, layer_bits((40,))),
              Cycle(1, 0, BX + 1, layer_bits((50,)))]
    matches = model.run(cycles)
    assert len(matches) == 3
    assert [m.in_cycle for m in matches] == [0, 1, 2]
    assert model.counters() == (1, 2, 0, 0)


def test_segment_word_at_position_2():
    # A segment word at position 2 is dropped and flags the crossing; the
    # accepted words keep their segments.
    model = edge_model()
    layers = [layer_bits((20,))] * 6
    cycles = crossing(layers, {1: (encode_slot(1, 2, ENTRY_PHI, 0), 0)})
    cycles[2].seg_valid = 1
    cycles[2].seg_bx = BX
    matches = model.run(cycles)
    assert all(record.errors == 2 for m in matches for _, _, record in word_records(m.word))
    assert layer_records(matches, 0)[0].phi_centre == 40
    assert model.counters() == (1, 0, 1, 0)


def test_segment_word_with_other_bx():
    # Segment word 0 with bx + 1 is dropped: stations 1 and 2 absent, flag set
    model = edge_model()
    layers = [layer_bits((20,))] * 6
    slot = encode_slot(1, 2, ENTRY_PHI, 0)
    cycles = crossing(layers, {1: (slot, 0), 3: (slot, 0)})
    cycles[0].seg_bx = BX + 1
    matches = model.run(cycles)
    assert layer_records(matches, 0)[0] == Record(0, 0, 0, 0, 0, 0, 0, 0, 0, 2)
    assert layer_records(matches, 4)[0].phi_centre == 40
    assert model.counters() == (1, 0, 1, 0)


def test_realignment_after_gaps():
    # Crossings at cycles 0, 4 (gap 1) and 9 (gap 2): all enter, at every phase
    model = edge_model()
    layers = [0] * 6
    cycles = crossing(layers, {}, 1) + [Cycle()] + crossing(layers, {}, 2) + [Cycle()] * 2 \
        + crossing(layers, {}, 3)
    matches = model.run(cycles)
    assert [m.in_cycle for m in matches if m.first] == [0, 4, 9]
    assert model.counters() == (3, 0, 0, 0)


def test_final_revision_previous_crossing():
    # Final revision with the OR enabled in layer 0 only. Crossing 3563 fires
    # strip 20 in layers 0 and 1. Crossing 0 follows it (modulo 3,564) with no
    # strips, so layer 0 sees strip 20 again (cluster 40) and layer 1 does not.
    # Crossing 2 does not follow crossing 0 and sees nothing.
    model = RcmModel(4, "final", previous_or=0b000001)
    for layer in range(6):
        model.write(0x1000 * (layer + 1) + ENTRY_INDEX, encode_entry(40, 5, 16, 3))
    slots = {1: (encode_slot(1, 3, ENTRY_PHI, 0), 0)}
    cycles = crossing([layer_bits((20,))] * 2 + [0] * 4, slots, 3563) \
        + crossing([0] * 6, slots, 0) + crossing([0] * 6, slots, 2)
    matches = model.run(cycles)
    assert layer_records(matches[3:], 0)[0].phi_centre == 40
    assert layer_records(matches[3:], 1)[0].phi_found == 0
    assert layer_records(matches[6:], 0)[0].phi_found == 0


def test_counters_saturate_wrap_and_clear():
    # SEG_DROPS stays at 65,535, CROSSINGS wraps from 2^32-1 to 0, a write clears
    model = edge_model()
    model.seg_drops = 65535
    model.crossings = 0xFFFFFFFF
    model.run([Cycle(seg_valid=1)] + crossing([0] * 6, {}))
    assert model.counters() == (0, 0, 65535, 0)
    model.write(0x0004, 0x1234)
    assert model.read(0x0004) == 0


def test_unwritten_entry_is_an_error():
    model = RcmModel()
    try:
        model.run(crossing([0] * 6, {1: (encode_slot(1, 0, ENTRY_PHI, 0), 0)}))
    except ModelError:
        return
    assert False, "an unwritten table entry must not be read silently"


def test_stimulus_line_round_trip():
    cycle = Cycle(1, 1, 0xABC, (1 << 255) | 5, 1, 0, 0x123, (1 << 127) | 9)
    value = cycle.pack()
    assert value >> 412 == 0
    assert (value >> 411) & 1 == 1 and (value >> 398) & 0xFFF == 0xABC
    assert Cycle.unpack(value).__dict__ == cycle.__dict__


# ==========================================================================
# Fault detection
# ==========================================================================

TIE_CHECKS = (test_equal_distance_goes_to_lower_number, test_eta_window_edge_and_tie,
              test_second_segment_takes_next_cluster_and_shares_eta)


def test_swapped_tie_rule_is_detected():
    # With ties sent to the higher number every tie check must fail
    saved = rcm_model.nearest
    rcm_model.nearest = swapped_nearest
    try:
        for check in TIE_CHECKS:
            try:
                check()
            except AssertionError:
                continue
            raise RuntimeError("%s passed with the swapped tie rule" % check.__name__)
    finally:
        rcm_model.nearest = saved


# ==========================================================================
# Direct run
# ==========================================================================

if __name__ == "__main__":
    failures = 0
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    for name, function in tests:
        try:
            function()
            print("PASS %s" % name)
        except Exception as error:
            failures += 1
            print("FAIL %s: %s %s" % (name, type(error).__name__, error))
    print("%d passed, %d failed" % (len(tests) - failures, failures))
    sys.exit(1 if failures else 0)
