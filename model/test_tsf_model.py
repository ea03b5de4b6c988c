"""Hand-worked cases for the slice reference model."""

import pytest

from tsf_model import (
    CAPS_FAST,
    ERR_MASK,
    ERR_STATUS,
    ID,
    MODE,
    SEED_INNER_X,
    SEED_INNER_Y,
    SEED_OUTER_X,
    SEED_OUTER_Y,
    SLICE,
    STATUS,
    TIMEOUT,
    WIN_PAIR,
    WIN_X,
    WIN_Y3,
    X1,
    X2,
    X3,
    Y1,
    Y2,
    Y3,
    SliceModel,
    cluster_hits,
    decode_hit,
    offset_x_address,
    offset_y_address,
)

EVENT = 0x10
WIDE = 0x0FFF0FFF


def header(number):
    return 0b01 << 30 | number << 22


def trailer(number):
    return 0b11 << 30 | number << 22


def hit(number, column, row, chip_row=0, chip_column=0, tag=None):
    tag = number & 0x3F if tag is None else tag
    return tag << 24 | chip_row << 20 | chip_column << 16 | column << 8 | row << 4


def send(model, plane, edge, number, hits=(), trailer_edge=None):
    """Header at edge, one hit per edge after it, then the trailer; return the trailer edge."""
    model.word(edge, plane, header(number))
    for index, position in enumerate(hits):
        model.word(edge + 1 + index, plane, hit(number, *position))
    if trailer_edge is None:
        trailer_edge = edge + 1 + len(hits)
    model.word(trailer_edge, plane, trailer(number))
    return trailer_edge


def window(x, y):
    return x | y << 16


def box(low, high):
    return low | high << 16


def one_segment_event(model, edge, number, planes=(Y1, Y2, Y3, X1, X2, X3)):
    """Seed (10,4), y2 (12,6), projection (14,8); x1 and x2 confirm, x3 lies away."""
    positions = {Y1: (10, 4), Y2: (12, 6), Y3: (14, 8), X1: (10, 4), X2: (12, 6), X3: (20, 10)}
    for plane in planes:
        send(model, plane, edge, number, [positions[plane]])


def segment_model():
    model = SliceModel()
    model.write(WIN_PAIR, window(2, 2))
    model.write(WIN_X, window(1, 1))
    return model


# one event


def test_one_event_record_bits_and_release_edge():
    model = segment_model()
    one_segment_event(model, 0, EVENT)
    model.run(200)

    # event 10, seed 00A 004, y2 00C 006, sizes 0, x planes 011, last
    assert model.records == [(74, 0x1000A00400C00607)]
    assert model.flags == []
    event = model.events[0]
    assert (event["T"], event["C"], event["G"], event["S"], event["B"], event["N"]) == (2, 2, 6, 14, 24, 2)


def test_record_last_bit_and_contiguous_release():
    model = SliceModel()
    model.write(WIN_PAIR, WIDE)
    model.write(WIN_Y3, WIDE)
    model.write(WIN_X, WIDE)
    send(model, Y1, 0, EVENT, [(10, 4), (20, 4)])
    send(model, Y2, 0, EVENT, [(12, 6)])
    for plane in (Y3, X1, X2, X3):
        send(model, plane, 0, EVENT, [(14, 8)])
    model.run(200)

    # trailer of y1 at 3, so C = 3
    assert model.records == [(75, 0x1000A00400C0060E), (76, 0x1001400400C0060F)]
    assert [data & 1 for _, data in model.records] == [0, 1]


# clustering and mapping


def test_cluster_run_of_three_rows():
    model = segment_model()
    send(model, Y1, 0, EVENT, [(10, 3), (10, 4), (10, 5), (10, 6, 0, 1)])
    send(model, Y2, 0, EVENT, [(12, 6), (12, 7)])
    for plane in (Y3, X1, X2, X3):
        one_segment_event(model, 0, EVENT, planes=[plane])
    model.run(200)

    # seed (10,4) size 2, y2 (12,6) size 1; the hit on chip column 1 is a seed of its own
    assert model.records == [(77, 0x1000A00400C00697)]
    event = model.events[0]
    assert (event["C"], event["G"], event["S"], event["N"]) == (5, 9, 20, 4)


def test_cluster_row_rounding_and_size_saturation():
    hits = [decode_hit(hit(0, 30, row)) for row in (3, 4, 0, 1, 2, 3, 4, 9)]
    clusters = cluster_hits(hits)
    assert [(cluster.column, cluster.row, cluster.size) for cluster in clusters] == [(30, 3, 1), (30, 2, 3), (30, 9, 0)]


def test_mapping_with_offsets():
    model = SliceModel()
    model.write(WIN_PAIR, WIDE)
    model.write(WIN_Y3, WIDE)
    model.write(WIN_X, WIDE)
    model.write(offset_x_address(Y1, 2), 0x100)
    model.write(offset_y_address(Y1, 1), 0x050)
    model.write(offset_x_address(Y2, 15), 0xFA0)
    model.write(offset_y_address(Y2, 3), 0xFF5)

    # offsets that must not be selected
    model.write(offset_x_address(Y1, 1), 0x7FF)
    model.write(offset_y_address(Y1, 2), 0x7FF)
    model.write(offset_x_address(Y2, 2), 0x7FF)

    send(model, Y1, 0, EVENT, [(10, 4, 1, 2)])
    send(model, Y2, 0, EVENT, [(179, 15, 3, 15)])
    for plane in (Y3, X1, X2, X3):
        send(model, plane, 0, EVENT, [(0, 0)])
    model.run(200)

    # seed (0x100 + 10, 0x050 + 4), y2 ((0xFA0 + 179) mod 4096, (0xFF5 + 15) mod 4096), all x planes
    assert model.records == [(74, 0x1010A0540530040F)]


def test_seed_regions_inner_and_outer():
    model = SliceModel()
    model.write(WIN_PAIR, WIDE)
    model.write(WIN_Y3, WIDE)
    model.write(WIN_X, WIDE)
    model.write(SEED_INNER_X, box(100, 200))
    model.write(SEED_INNER_Y, box(100, 200))
    model.write(SEED_OUTER_X, box(50, 300))
    model.write(SEED_OUTER_Y, box(50, 300))
    for column, offset in ((1, 100), (2, 200), (3, 300)):
        model.write(offset_x_address(Y1, column), offset)
    for row, offset in ((1, 50), (2, 100), (3, 150), (4, 300)):
        model.write(offset_y_address(Y1, row), offset)
    model.write(offset_x_address(Y2, 0), 100)
    model.write(offset_y_address(Y2, 0), 190)

    y1_hits = [
        (50, 0, 3, 1),  # (150,150) inner box
        (60, 10, 1, 0),  # (60,60) between the boxes
        (100, 0, 3, 3),  # (400,150) outside the outer box
        (0, 0, 2, 2),  # (200,100) inner box, on its bounds
        (0, 0, 4, 3),  # (300,300) on the outer bounds
        (1, 10, 1, 3),  # (301,60) outside the outer box
    ]
    send(model, Y1, 0, EVENT, y1_hits)
    send(model, Y2, 0, EVENT, [(100, 10)])
    for plane in (Y3, X1, X2, X3):
        send(model, plane, 0, EVENT, [(100, 0)])
    model.run(200)

    # y2 at (200,200) = (0C8,0C8); trailer of y1 at 7
    assert model.records == [
        (79, 0x100960960C80C80E),
        (80, 0x101900960C80C80E),
        (81, 0x100C80640C80C80E),
        (82, 0x1012D03C0C80C80F),
    ]
    assert model.events[0]["N"] == 8


# word flags


def test_time_tag_mismatch_flag_edge():
    model = segment_model()
    send(model, Y1, 0, EVENT, [(10, 4), (10, 5, 0, 0, 0x11)])
    send(model, Y2, 0, EVENT, [(12, 6), (40, 0, 0, 0, 0x11)])
    one_segment_event(model, 0, EVENT, planes=(Y3, X1, X2, X3))
    model.run(200)

    # both mismatches at edge 2 give one pulse at 6; the dropped y1 hit does not join the seed's run
    assert model.flags == [(6, 0x01)]
    assert model.records == [(75, 0x1000A00400C00607)]


def test_hit_overflow():
    model = SliceModel()
    send(model, Y1, 0, EVENT, [(column, 0) for column in range(18)])
    for plane in (Y2, Y3, X1, X2, X3):
        send(model, plane, 0, EVENT)
    model.run(200)

    # hits 17 and 18 at edges 17 and 18; sixteen stored, so R = 16 and sixteen seed cycles
    assert model.flags == [(21, 0x02), (22, 0x02)]
    event = model.events[0]
    assert (event["C"], event["G"], event["S"], event["B"], event["N"]) == (19, 23, 46, 24, 16)
    assert model.records == []


def test_wrong_slice_index():
    model = SliceModel()
    send(model, Y1, 0, 0x11, [(10, 4)])
    model.word(3, Y1, header(EVENT))
    model.run(100)

    # the rejected packet's hit and trailer are dropped quietly, the next header is taken
    assert model.flags == [(4, 0x80)]
    assert model.events == []
    model.run(300)
    assert model.events[0]["T"] == 203


def test_protocol_errors_out_of_sequence():
    model = SliceModel()
    model.word(0, Y1, hit(EVENT, 10, 4))
    model.word(1, Y1, trailer(EVENT))
    model.word(2, Y1, header(EVENT))
    model.word(3, Y1, header(EVENT))
    model.word(4, Y1, 0b10 << 30)
    model.word(5, Y1, trailer(0x18))
    model.word(6, Y1, header(EVENT))
    model.word(7, Y1, trailer(EVENT))
    for plane in (Y2, Y3, X1, X2, X3):
        send(model, plane, 2, EVENT)
    model.run(100)

    # the trailer with another number still marks y1 done, so the event completes at 5
    assert model.flags == [(4, 0x80), (5, 0x80), (7, 0x80), (8, 0x80), (9, 0x80), (10, 0x80)]
    assert model.events[0]["T"] == 5


# close control


def test_late_packet():
    model = SliceModel()
    model.write(TIMEOUT, 20)
    for plane in (Y1, Y2, Y3, X1):
        send(model, plane, 0, EVENT)

    # timeout at 20 closes at C = 20, seen by the builders from 23; the slot is free again from 26
    send(model, X2, 23, EVENT, [(10, 4)])
    send(model, X3, 40, EVENT, [(10, 4)])
    model.run(200)

    assert model.flags == [(27, 0x04), (44, 0x04), (92, 0x08)]
    assert model.events[0]["G"] == 24


def test_trailer_at_timeout_edge_is_not_a_timeout():
    model = SliceModel()
    model.write(TIMEOUT, 20)
    for plane in (Y1, Y2, Y3, X1, X2):
        send(model, plane, 0, EVENT)
    send(model, X3, 19, EVENT)
    model.run(200)

    assert model.events[0]["T"] == 20
    assert model.flags == []


def test_event_numbers_wrap_after_thirty_two_events():
    model = SliceModel()
    for index in range(40):
        for plane in range(6):
            send(model, plane, 24 * index, 8 * index & 0xFF)
    model.run(24 * 40 + 100)

    # event 0 comes back as the 33rd event; slot 16 (event 128) opened in between
    assert model.flags == []
    assert [event["event"] for event in model.events] == [8 * index & 0xFF for index in range(40)]


def test_packet_open_at_close_is_slot_overrun():
    model = SliceModel()
    model.write(TIMEOUT, 20)
    for plane in (Y1, Y2, Y3, X1, X2):
        send(model, plane, 0, EVENT)
    send(model, X3, 22, EVENT, [(10, 4)])
    model.run(200)

    # header at C + 2 is taken, the hit and trailer at 23 and 24 are dropped with the packet
    assert model.flags == [(92, 0x0C)]


def test_trailer_at_close_plus_two_ends_packet_in_time():
    model = SliceModel()
    model.write(TIMEOUT, 20)
    for plane in (Y1, Y2, Y3, X1, X2):
        send(model, plane, 0, EVENT)
    send(model, X3, 21, EVENT)
    model.run(200)

    assert model.flags == [(92, 0x08)]


def test_slot_overrun_header():
    model = SliceModel()
    model.word(0, Y1, header(EVENT))
    model.word(1, Y1, trailer(EVENT))
    model.write(SLICE, 1)

    # event 0x11 maps to slot 2, which holds event 0x10
    send(model, Y2, 2, 0x11)
    model.run(400)

    assert model.flags == [(6, 0x04), (272, 0x08)]


def test_timeout_close_flag_with_records():
    model = segment_model()
    model.write(TIMEOUT, 30)
    one_segment_event(model, 5, EVENT, planes=(Y1, Y2, Y3, X1, X2))
    model.run(300)

    assert model.records == [(107, 0x1000A00400C00607)]
    assert model.flags == [(107, 0x08)]
    event = model.events[0]
    assert (event["T"], event["C"], event["G"], event["S"]) == (35, 35, 39, 47)


def test_timeout_zero_acts_as_one():
    model = SliceModel()
    model.write(TIMEOUT, 0)
    model.word(10, Y1, header(EVENT))
    model.run(200)

    # the y1 packet is still open at the close
    assert model.events[0]["T"] == 11
    assert model.flags == [(83, 0x0C)]


def two_events_completing_together(model):
    """Events 0x08 (slot 1) and 0x10 (slot 2) each get their last trailer at edge 10."""
    positions = {Y1: (10, 4), Y2: (12, 6), Y3: (14, 8), X1: (10, 4), X2: (12, 6), X3: (20, 10)}
    for plane, position in positions.items():
        first, second = (0x08, EVENT) if plane != Y2 else (EVENT, 0x08)
        send(model, plane, 0, first, [position])
        late = 10 if plane in (Y1, Y2) else None
        send(model, plane, 3, second, [position], trailer_edge=late)


def test_close_spacing_fast():
    model = segment_model()
    two_events_completing_together(model)
    model.run(300)

    assert model.records == [(82, 0x0800A00400C00607), (106, 0x1000A00400C00607)]
    first, second = model.events
    assert (first["event"], first["T"], first["C"], first["G"], first["S"]) == (0x08, 10, 10, 14, 22)
    assert (second["event"], second["T"], second["C"], second["G"], second["S"]) == (0x10, 10, 34, 38, 46)


def test_close_spacing_slow():
    model = segment_model()
    model.write(MODE, 1)
    two_events_completing_together(model)
    model.run(300)

    assert model.records == [(82, 0x0800A00400C00607), (98, 0x1000A00400C00607)]
    assert [event["C"] for event in model.events] == [10, 26]


def test_close_queue_overflow():
    model = SliceModel()
    for index in range(10):
        for plane in range(6):
            send(model, plane, 2 * index, 8 * index)
    model.run(400)

    # at edge 19 event 0 has left the queue (G = 5) and events 1 to 8 wait for their close
    assert model.flags == [(23, 0x40)]
    events = model.events
    assert [event["discarded"] for event in events] == [False] * 9 + [True]
    assert [event["C"] for event in events[:9]] == [1 + 24 * index for index in range(9)]
    assert events[9]["event"] == 0x48 and events[9]["C"] is None


# search engine


def array_case(model, far_entries):
    """Seed (10,4); far y2 entries first, then the one that pairs with the seed."""
    model.write(WIN_PAIR, window(2, 2))
    send(model, Y1, 0, EVENT, [(10, 4)])
    y2_hits = [(20 + 2 * index, 0) for index in range(far_entries)] + [(12, 6)]
    trailer_edge = send(model, Y2, 0, EVENT, y2_hits)
    one_segment_event(model, 0, EVENT, planes=(Y3, X1, X2, X3))
    model.run(300)
    return trailer_edge


def test_array_overflow():
    model = SliceModel(array_depth=10)
    array_case(model, 10)

    # the eleventh y2 cluster is not loaded, so the seed finds no pair
    assert model.records == []
    assert model.flags == [(84, 0x10)]
    assert model.events[0]["N"] == 1


def test_array_full_without_overflow():
    model = SliceModel(array_depth=10)
    array_case(model, 9)

    assert model.records == [(83, 0x1000A00400C00607)]
    assert model.flags == []


def caps_case(model, caps):
    model.write(WIN_PAIR, WIDE)
    model.write(WIN_Y3, WIDE)
    model.write(WIN_X, WIDE)
    model.write(CAPS_FAST, caps)
    send(model, Y1, 0, EVENT, [(10, 4), (20, 4), (30, 4)])
    send(model, Y2, 0, EVENT, [(12, 6), (22, 6)])
    for plane in (Y3, X1, X2, X3):
        send(model, plane, 0, EVENT, [(14, 8)])
    model.run(300)
    return model.events[0]


def test_pair_cap_truncation():
    model = SliceModel()
    event = caps_case(model, 0x0302)

    # seed, pair, pair, seed, pair, then the pair cap of 3 stops with one marked entry left
    assert event["N"] == 5
    assert model.records == [(76, 0x1000A00400C0060E), (77, 0x1000A0040160060E), (78, 0x1001400400C0060F)]
    assert model.flags == [(76, 0x20)]


def test_seed_cap_truncation():
    model = SliceModel()
    event = caps_case(model, 0x1F02)

    assert event["N"] == 6
    assert [edge for edge, _ in model.records] == [76, 77, 78, 79]
    assert model.records[3] == (79, 0x100140040160060F)
    assert model.flags == [(76, 0x20)]


def test_caps_reached_with_no_work_left():
    model = SliceModel()
    event = caps_case(model, 0x0603)

    assert event["N"] == 9
    assert len(model.records) == 6
    assert model.flags == []


def test_seed_cap_zero():
    model = SliceModel()
    event = caps_case(model, 0x1F00)

    assert event["N"] == 0
    assert model.records == []
    assert model.flags == [(76, 0x20)]


# core schedule under load


def sustained_event(model, number, first_edge, x3_edge):
    """Eight seeds, each paired with one y2 cluster; every plane but x3 sends 16 hits."""
    pairs = range(8)
    layout = {
        Y1: [(20 * i + 10, row) for i in pairs for row in (4, 5)],
        Y2: [(20 * i + 12, row) for i in pairs for row in (6, 7)],
        Y3: [(20 * i + 14, row) for i in pairs for row in (8, 9)],
        X1: [(20 * i + 10, row) for i in pairs for row in (4, 5)],
        X2: [(20 * i + 12, row) for i in pairs for row in (6, 7)],
    }
    for plane, hits in layout.items():
        send(model, plane, first_edge, number, hits)
    send(model, X3, x3_edge, number, [(20 * i + 14, row) for i in range(7) for row in (8, 9)])


def test_fast_sustained_budget():
    model = SliceModel()
    model.write(WIN_PAIR, window(2, 2))
    for index in range(10):
        sustained_event(model, 8 * index, 24 * index, 24 * index + 2)
    model.run(600)

    # closes every 24 cycles at the last trailer, grant at C + 4, bank complete at C + 27
    events = model.events
    assert [event["C"] for event in events] == [17 + 24 * index for index in range(10)]
    assert all(event["G"] - event["C"] == 4 for event in events)
    assert all(event["S"] - event["C"] == 27 for event in events)
    assert all(event["B"] == 24 and event["N"] == 16 for event in events)
    assert model.flags == []


def test_slow_budget_truncation_with_sixteen_hits():
    model = SliceModel()
    model.write(MODE, 1)
    model.write(TIMEOUT, 4095)
    model.write(WIN_PAIR, window(2, 2))

    # x3 paces the completions at one per 16 cycles from edge 100
    for index in range(20):
        sustained_event(model, 8 * index, 18 * index, 100 + 16 * index - 15)
    model.run(1000)

    events = model.events
    assert [event["C"] for event in events] == [100 + 16 * index for index in range(20)]
    grants = [104, 120, 139, 155, 174, 190, 209, 225, 244, 260, 279, 295, 314, 330, 349, 365, 383, 399, 415, 431]
    assert [event["G"] for event in events] == grants
    assert [event["B"] for event in events] == [16] * 14 + [15, 15] + [13] * 4
    assert [len(event["records"]) for event in events] == [8] * 14 + [7, 7] + [6] * 4
    assert model.flags == [(100 + 16 * index + 72, 0x20) for index in range(14, 20)]

    # records leave at C + 72 without a gap, last bit on each event's last record
    expected_edges = []
    for event in events:
        expected_edges.extend(event["C"] + 72 + i for i in range(len(event["records"])))
    assert [edge for edge, _ in model.records] == expected_edges
    assert [data & 1 for _, data in model.records] == [int(edge + 1 not in expected_edges) for edge in expected_edges]
    assert model.records[0] == (172, 0x0000A00400C0065E)
    assert model.records[7] == (179, 0x0009600409800657)


# registers and flags


def test_error_status_and_mask():
    model = SliceModel()
    model.write(ERR_MASK, 0xFF)
    model.word(0, Y1, hit(EVENT, 10, 4))
    model.run(10)

    # flags lists the causes before the mask; a masked cause leaves ERR_STATUS clear
    assert model.flags == [(4, 0x80)]
    assert model.read(ERR_STATUS) == 0x00

    model.write(ERR_MASK, 0x00)
    model.word(20, Y1, hit(EVENT, 10, 4))
    model.run(30)
    assert model.read(ERR_STATUS) == 0x80
    model.write(ERR_STATUS, 0x80)
    assert model.err_status == 0


def test_mask_at_the_port_edge_decides():
    model = SliceModel()
    model.word(0, Y1, 0b10 << 30)
    model.word(1, Y2, 0b10 << 30)
    model.run(3)

    # the mask written after the words but before their flags reach the port at 4 and 5
    model.write(ERR_MASK, 0x80)
    model.run(4)
    model.write(ERR_MASK, 0x00)
    model.run(10)
    assert model.flags == [(4, 0x80), (5, 0x80)]
    assert model.read(ERR_STATUS) == 0x80

    model.write(ERR_STATUS, 0xFF)
    model.word(20, Y1, 0b10 << 30)
    model.run(23)
    model.write(ERR_MASK, 0x80)
    model.run(30)
    assert model.read(ERR_STATUS) == 0x00


def test_clear_meets_masked_and_unmasked_causes():
    model = SliceModel()
    model.word(0, Y1, hit(EVENT, 10, 4))
    model.word(1, Y1, header(EVENT))
    model.word(2, Y1, hit(EVENT, 10, 4, tag=0x11))
    model.run(10)
    assert model.read(ERR_STATUS) == 0x81

    # mismatch and protocol error reach the port at 15 together, the clear is taken just before
    model.write(ERR_MASK, 0x01)
    model.word(11, Y1, hit(EVENT, 10, 5, tag=0x11))
    model.word(11, Y2, 0b10 << 30)
    model.run(14)
    model.write(ERR_STATUS, 0x81)
    model.run(20)
    assert (15, 0x81) in model.flags
    assert model.read(ERR_STATUS) == 0x80


def test_id_reads_release():
    model = SliceModel()
    assert model.read(ID) == 0x54534602


def test_switch_window_marks_open_packets():
    model = segment_model()
    model.set_mode(4, True)
    model.switch_window(3, 5)
    one_segment_event(model, 0, EVENT, planes=(Y1, Y2, Y3, X1, X2))
    send(model, X3, 2, EVENT, [(20, 10)])
    model.run(8)
    assert model.read(STATUS) == 1
    model.run(300)

    # x3 is open from 2 to its trailer at 4; the event closes in slow mode at 4
    assert model.records == [(76, 0x1000A00400C00607)]
    assert model.flags == [(76, 0x80)]
    assert model.events[0]["slow"] is True


def test_words_must_come_in_edge_order():
    model = SliceModel()
    model.word(5, Y1, header(EVENT))
    model.run(10)
    with pytest.raises(ValueError):
        model.word(8, Y2, header(EVENT))
