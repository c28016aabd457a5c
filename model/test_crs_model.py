"""Hand-worked cases for the reference model."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import crs_model as m


def scenario(draws, masks, segments=None, stale=(), markers_before=None):
    """Send draws in order, all words at the stamped epoch unless stale, then records."""
    segments = segments or {}
    markers_before = markers_before or {}
    items = []
    epoch = 0
    stamps = []
    for number, draw in enumerate(draws):
        for _ in range(markers_before.get(number, 0)):
            items.append(m.marker_bits(reserved=0x5A5A))
            epoch += 1
        items.append(draw.encode(reserved=0x1234567))
        stamps.append(epoch % 256)

    words = []
    base = 0
    for number, draw in enumerate(draws):
        mask = masks[number]
        assert len(mask) == draw.words
        for w, data in enumerate(mask):
            epoch = stamps[number]
            if number in stale and w == len(mask) - 1:
                epoch = (epoch + 7) % 256
            words.append((number % m.WINDOW, (base + w) % m.RING_WORDS, data, epoch))
        base += draw.words

    records = []
    for number, draw in enumerate(draws):
        for j, (prim, index) in enumerate(segments.get(number, [])):
            last = j == len(segments[number]) - 1
            records.append((number % m.WINDOW, prim, index, last))
    return m.run(items, words, records)


def test_mask_layout_examples():
    assert (m.stride(12), m.word_count(12, 300)) == (16, 75)
    assert (m.stride(33), m.word_count(33, 10)) == (64, 10)
    assert (m.stride(200), m.word_count(200, 3)) == (256, 12)
    assert (m.stride(1), m.word_count(1, 1000)) == (1, 16)
    assert m.word_count(0, 5) == 1
    assert m.word_count(7, 0) == 1
    assert m.word_count(0, 65535) == 1
    assert m.word_count(262144, 0) == 1
    assert m.stride(64) == 64
    assert m.stride(65) == 128
    assert m.stride(3) == 4
    assert m.word_count(262144, 1) == 4096


def test_descriptor_round_trip():
    draw = m.Draw(topology=m.FAN, prim_count=262144, inst_count=65535,
                  first_inst=0xFFFE, index_base=0xDEADBEEF, draw_id=0xABC)
    assert m.decode_draw_port(draw.encode(reserved=(1 << 29) - 1)) == draw
    assert m.decode_draw_port(m.marker_bits(reserved=0x1234)) == m.MARKER


def test_list_offsets_and_instances():
    # 12 primitives, stride 16: instance 1 starts at bit 16 of word 0
    draw = m.Draw(topology=m.LIST, prim_count=12, inst_count=5, first_inst=0xFFFF,
                  index_base=0xFFFF_FFF0, draw_id=7)
    mask = [(1 << 3) | (1 << 16) | (1 << (48 + 11)), (1 << 11)]
    model = scenario([draw], [mask])
    out = [(p.instance, p.prim, p.instance_id, p.last) for p in model.output]
    assert out == [(0, 3, 0xFFFF, False), (1, 0, 0, False), (3, 11, 2, False), (4, 11, 3, True)]
    first = model.output[0]
    assert (first.index0, first.index1, first.index2) == (0xFFFF_FFF9, 0xFFFF_FFFA, 0xFFFF_FFFB)
    wrapped = model.output[2]
    assert (wrapped.index0, wrapped.index1, wrapped.index2) == (0x11, 0x12, 0x13)


def test_strip_odd_and_even():
    # two segments: primitives 0 to 2 from offset 100, 3 to 5 from offset 200
    draw = m.Draw(topology=m.STRIP, prim_count=6, inst_count=1, draw_id=3)
    model = scenario([draw], [[0b111111]], segments={0: [(0, 100), (3, 200)]})
    offsets = [(p.index0, p.index1, p.index2) for p in model.output]
    assert offsets == [
        (100, 101, 102),
        (102, 101, 103),
        (102, 103, 104),
        (200, 201, 202),
        (202, 201, 203),
        (202, 203, 204),
    ]
    assert [p.last for p in model.output] == [False] * 5 + [True]


def test_fan():
    draw = m.Draw(topology=m.FAN, prim_count=5, inst_count=2, first_inst=10, draw_id=9)
    # stride 8; instance 0 keeps primitive 4, instance 1 keeps 0 and 2
    mask = [(1 << 4) | (1 << 8) | (1 << 10)]
    model = scenario([draw], [mask], segments={0: [(0, 50), (2, 70)]})
    out = [(p.instance_id, p.index0, p.index1, p.index2) for p in model.output]
    assert out == [(10, 70, 73, 74), (11, 50, 51, 52), (11, 70, 71, 72)]


def test_replay_in_full():
    draws = [
        m.Draw(topology=m.LIST, prim_count=3, inst_count=2, index_base=0, draw_id=1),
        m.Draw(topology=m.LIST, prim_count=3, inst_count=2, index_base=0, draw_id=2),
    ]
    model = scenario(draws, [[0], [0]], stale={1}, markers_before={1: 2})
    assert [p.draw_id for p in model.output] == [2] * 6
    assert all(p.replay for p in model.output)
    assert [(p.instance, p.prim) for p in model.output] == [(0, 0), (0, 1), (0, 2),
                                                             (1, 0), (1, 1), (1, 2)]
    assert model.replays == 1
    assert model.retired == 2


def test_matching_epoch_after_markers():
    draw = m.Draw(topology=m.LIST, prim_count=2, inst_count=1, draw_id=4)
    model = scenario([draw], [[0b10]], markers_before={0: 300})
    assert model.epoch == 300 % 256
    assert [(p.prim, p.replay) for p in model.output] == [(1, False)]


def test_empty_draw():
    draws = [
        m.Draw(topology=m.STRIP, prim_count=0, inst_count=9, draw_id=1),
        m.Draw(topology=m.LIST, prim_count=9, inst_count=0, draw_id=2),
        m.Draw(topology=m.LIST, prim_count=1, inst_count=1, draw_id=3),
    ]
    model = scenario(draws, [[0], [0], [1]], stale={0, 1})
    assert [p.draw_id for p in model.output] == [3]
    assert model.replays == 0
    assert [(c.words, c.tag, c.segments) for c in model.credits] == [(1, 1, 0)] * 3


def test_marker_hold_back():
    model = m.CrsModel()
    draw = m.Draw(topology=m.LIST, prim_count=1, inst_count=1)
    assert model.draw_port(draw.encode())
    accepted = 0
    while model.draw_port(m.marker_bits()):
        accepted += 1
        assert accepted < 1000
    assert accepted == 254
    model.survivor(0, 0, 1, 0)
    model.retire()
    assert model.draw_port(m.marker_bits())


def test_beat_packing():
    draw = m.Draw(topology=m.LIST, prim_count=4, inst_count=1, index_base=8, draw_id=0xFFF)
    model = scenario([draw], [[0b1011]])
    beat = m.pack_beat(model.output)
    lanes = [m.decode_lane(value) for value in m.split_beat(beat)]
    assert [lane["valid"] for lane in lanes] == [1, 1, 1, 0]
    assert [lane["last"] for lane in lanes] == [0, 0, 1, 0]
    assert lanes[2]["index0"] == 8 + 9
    assert lanes[0]["draw_id"] == 0xFFF
    assert m.split_beat(beat)[3] == 0
    assert all(lane["spare"] == 0 for lane in lanes)


def test_protocol_errors():
    model = m.CrsModel()
    model.draw_port(m.Draw(topology=3, prim_count=2, inst_count=1, index_base=30).encode())
    model.draw_port(m.Draw(topology=m.LIST, prim_count=262144, inst_count=2).encode())
    model.segment(0, 0, 0, True)
    model.survivor(0, 0, 0b11, 0)
    model.survivor(0, 1, 0b11, 0)
    model.retire()
    assert model.error == m.ERROR_TOPOLOGY | m.ERROR_OVERSIZED | m.ERROR_SURPLUS_RECORD | m.ERROR_SURPLUS_WORD
    assert [p.index0 for p in model.output] == [30, 33]
    assert model.draws[1].words == m.RING_WORDS


def test_surplus_records():
    model = m.CrsModel()
    model.draw_port(m.Draw(topology=m.STRIP, prim_count=300, inst_count=1).encode())
    model.survivor(0, 0, 1, 0)
    for prim in range(m.SEG_RECORDS + 1):
        model.segment(0, prim, 10 * prim, prim == m.SEG_RECORDS)
    model.retire()
    assert model.error == m.ERROR_SURPLUS_RECORD
    assert not model.draws[0].complete
    assert model.output == []


def test_dropped_record_credits():
    # a record for a list draw, ahead of and after its descriptor, and one for an empty strip
    model = m.CrsModel()
    model.segment(0, 0, 0, True)
    model.draw_port(m.Draw(topology=m.LIST, prim_count=1, inst_count=1).encode())
    model.draw_port(m.Draw(topology=m.LIST, prim_count=1, inst_count=1).encode())
    model.draw_port(m.Draw(topology=m.STRIP, prim_count=0, inst_count=4).encode())
    model.segment(1, 0, 0, True)
    model.segment(2, 0, 0, True)
    model.segment(2, 5, 0, True)
    for tag in range(3):
        model.survivor(tag, tag, 0, 0)
    model.retire()
    assert model.error == m.ERROR_SURPLUS_RECORD
    assert [(c.tag, c.segments) for c in model.credits] == [(1, 1), (1, 1), (1, 2)]


def test_records_ahead_of_descriptor():
    # the error waits for the descriptor, and only a list, reserved or empty draw raises it
    draws = [
        (m.Draw(topology=m.LIST, prim_count=4, inst_count=2), m.ERROR_SURPLUS_RECORD),
        (m.Draw(topology=m.RESERVED_TOPOLOGY, prim_count=4, inst_count=2),
         m.ERROR_SURPLUS_RECORD | m.ERROR_TOPOLOGY),
        (m.Draw(topology=m.STRIP, prim_count=0, inst_count=3), m.ERROR_SURPLUS_RECORD),
        (m.Draw(topology=m.FAN, prim_count=6, inst_count=0), m.ERROR_SURPLUS_RECORD),
        (m.Draw(topology=m.STRIP, prim_count=4, inst_count=1), 0),
    ]
    for draw, error in draws:
        model = m.CrsModel()
        model.segment(0, 0, 0x40, False)
        model.segment(0, 2, 0x80, True)
        assert model.error == 0
        model.draw_port(draw.encode())
        assert model.error == error, (draw, model.error)
        model.survivor(0, 0, 0, 0)
        model.retire()
        assert [(c.words, c.segments) for c in model.credits] == [(1, 2)]


def test_record_for_next_draw_of_tag():
    # the record meets draw 0's tag credit going back, so it belongs to draw 32, a list
    model = m.CrsModel()
    for _ in range(m.WINDOW):
        model.draw_port(m.Draw(topology=m.LIST, prim_count=1, inst_count=1).encode())
    for tag in range(m.WINDOW):
        model.survivor(tag, tag, 0, 0)
    model.retire()
    model.segment(0, 0, 0, True)
    assert model.error == 0
    model.draw_port(m.Draw(topology=m.LIST, prim_count=1, inst_count=1).encode())
    assert model.error == m.ERROR_SURPLUS_RECORD
    model.survivor(0, m.WINDOW, 0, 0)
    model.retire()
    assert [c.segments for c in model.credits] == [0] * m.WINDOW + [1]


def test_record_after_last():
    # dropped, and its credit still goes back with the draw
    model = m.CrsModel()
    model.draw_port(m.Draw(topology=m.STRIP, prim_count=4, inst_count=1).encode())
    model.survivor(0, 0, 0b1111, 0)
    model.segment(0, 0, 100, True)
    model.segment(0, 2, 200, False)
    assert model.error == m.ERROR_SURPLUS_RECORD
    model.retire()
    offsets = [(p.index0, p.index1, p.index2) for p in model.output]
    assert offsets == [(100, 101, 102), (102, 101, 103), (102, 103, 104), (104, 103, 105)]
    assert [(c.tag, c.segments) for c in model.credits] == [(1, 2)]


def test_record_after_last_ahead_of_descriptor():
    # with one tag, draw 1 takes the tag once draw 0 retires
    model = m.CrsModel(window=1)
    model.segment(0, 0, 100, True)
    model.segment(0, 2, 200, True)
    assert model.error == m.ERROR_SURPLUS_RECORD
    model.draw_port(m.Draw(topology=m.STRIP, prim_count=4, inst_count=1).encode())
    model.survivor(0, 0, 0b1100, 0)
    model.retire()
    assert [p.index0 for p in model.output] == [102, 104]

    model.error = 0
    model.segment(0, 0, 300, False)
    model.segment(0, 2, 400, True)
    model.draw_port(m.Draw(topology=m.STRIP, prim_count=4, inst_count=1).encode())
    model.survivor(0, 1, 0b1100, 0)
    model.retire()
    assert model.error == 0
    assert [p.index0 for p in model.output] == [102, 104, 400, 402]
    assert [c.segments for c in model.credits] == [2, 2]


def test_surplus_record_credit():
    model = m.CrsModel()
    model.draw_port(m.Draw(topology=m.STRIP, prim_count=300, inst_count=1).encode())
    for w in range(5):
        model.survivor(0, w, int(w == 0), 0)
    for prim in range(m.SEG_RECORDS + 1):
        model.segment(0, prim, 10 * prim, prim == m.SEG_RECORDS - 1)
    model.retire()
    assert model.error == m.ERROR_SURPLUS_RECORD
    assert [p.index0 for p in model.output] == [0]
    assert [(c.words, c.tag, c.segments) for c in model.credits] == [(5, 1, m.SEG_RECORDS + 1)]


def test_control_register():
    model = m.CrsModel()
    assert model.read_control() == 0
    model.write_control(0xFFFF_FFFF)
    assert model.read_control() == m.CONTROL_FULL_REPLAY
    model.write_control(0)
    assert model.read_control() == 0
    model.write_control(1)
    model.reset()
    assert model.read_control() == 0


def test_full_replay():
    # culled, partly culled, stale and empty draws, all entering the window with the bit set
    model = m.CrsModel()
    model.write_control(m.CONTROL_FULL_REPLAY)
    draws = [
        m.Draw(topology=m.LIST, prim_count=3, inst_count=2, draw_id=1),
        m.Draw(topology=m.LIST, prim_count=2, inst_count=2, draw_id=2),
        m.Draw(topology=m.LIST, prim_count=0, inst_count=4, draw_id=3),
        m.Draw(topology=m.STRIP, prim_count=4, inst_count=1, draw_id=4),
    ]
    for draw in draws:
        model.draw_port(draw.encode())
    model.survivor(0, 0, 0, 0)
    model.survivor(1, 1, 0b0100, 5)
    model.survivor(2, 2, 0, 0)
    model.survivor(3, 3, 0b0010, 0)
    model.segment(3, 0, 100, True)
    model.retire()
    assert [(p.draw_id, p.instance, p.prim) for p in model.output] == [
        (1, 0, 0), (1, 0, 1), (1, 0, 2), (1, 1, 0), (1, 1, 1), (1, 1, 2),
        (2, 0, 0), (2, 0, 1), (2, 1, 0), (2, 1, 1),
        (4, 0, 0), (4, 0, 1), (4, 0, 2), (4, 0, 3),
    ]
    assert all(p.replay for p in model.output)
    assert model.replays == 3
    assert [(c.words, c.tag, c.segments) for c in model.credits] == [(1, 1, 0), (1, 1, 0), (1, 1, 0), (1, 1, 1)]


def test_full_replay_taken_at_window_entry():
    # with a window of two, draw 2 is accepted before the write but enters the window after it
    model = m.CrsModel(window=2)
    for number in range(3):
        model.draw_port(m.Draw(topology=m.LIST, prim_count=2, inst_count=1, draw_id=number).encode())
    model.write_control(m.CONTROL_FULL_REPLAY)
    model.draw_port(m.Draw(topology=m.LIST, prim_count=2, inst_count=1, draw_id=3).encode())
    for number in range(2):
        model.survivor(number, number, 0b01, 0)
    model.retire()
    assert [(p.draw_id, p.prim, p.replay) for p in model.output] == [(0, 0, False), (1, 0, False)]

    # cleared with draws 2 and 3 in the window: they keep the bit, draw 4 culls again
    model.write_control(0)
    model.draw_port(m.Draw(topology=m.LIST, prim_count=2, inst_count=1, draw_id=4).encode())
    for number in range(2, 4):
        model.survivor(number % 2, number, 0b10, 0)
    model.retire()
    model.survivor(0, 4, 0b10, 0)
    model.retire()
    assert model.error == 0
    assert [(p.draw_id, p.prim, p.replay) for p in model.output[2:]] == [
        (2, 0, True), (2, 1, True), (3, 0, True), (3, 1, True), (4, 1, False)]
    assert model.replays == 2


def test_full_replay_and_epochs():
    # a stale draw replays with the bit clear, and a culled one with the bit set
    draws = [
        m.Draw(topology=m.LIST, prim_count=2, inst_count=1, draw_id=1),
        m.Draw(topology=m.LIST, prim_count=2, inst_count=1, draw_id=2),
    ]
    model = m.CrsModel()
    model.draw_port(draws[0].encode())
    model.write_control(m.CONTROL_FULL_REPLAY)
    model.draw_port(draws[1].encode())
    model.survivor(0, 0, 0, 9)
    model.survivor(1, 1, 0, 0)
    model.retire()
    assert [(p.draw_id, p.prim, p.replay) for p in model.output] == [
        (1, 0, True), (1, 1, True), (2, 0, True), (2, 1, True)]
    assert model.replays == 2


def test_words_before_descriptor():
    model = m.CrsModel()
    model.survivor(0, 0, 0b1, 0)
    model.draw_port(m.Draw(topology=m.LIST, prim_count=1, inst_count=1, draw_id=5).encode())
    model.retire()
    assert [p.draw_id for p in model.output] == [5]


if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        test()
        print("ok", test.__name__)
    print(f"{len(tests)} passed")
