# ------------------------------------------------------------------------------
# test_packets.py        Packet legality, decoding and registers
# ------------------------------------------------------------------------------

import numpy as np
import pytest

import tcal_model as tm

LEGAL = {
    0x01: {"IDLE", "SETUP", "LOAD", "COUNT", "PROCESS", "WRITEBACK"},
    0x02: {"IDLE"},
    0x03: {"LOAD"},
    0x04: {"LOAD"},
    0x05: {"LOAD"},
    0x06: {"COUNT"},
}


@pytest.mark.parametrize("state", tm.STATES)
@pytest.mark.parametrize("opcode", [0x00, 0x01, 0x02, 0x03, 0x04, 0x05, 0x06, 0x07, 0xFF])
def test_legality_table(opcode, state):
    assert tm.packet_legal(opcode, state) == (state in LEGAL.get(opcode, set()))


def model_in(state):
    model = tm.Calibrator()
    if state in ("LOAD", "COUNT"):
        model.feed([tm.packet(tm.OP_PASS_START)])
    if state == "COUNT":
        model.feed([tm.packet(tm.OP_FLASH_START)])
    assert model.state == state
    return model


@pytest.mark.parametrize("state", ["IDLE", "LOAD", "COUNT"])
@pytest.mark.parametrize("opcode", [0x00, 0x02, 0x03, 0x04, 0x05, 0x06, 0x09])
def test_illegal_packets_dropped_and_counted(opcode, state):
    model = model_in(state)
    model.feed([tm.packet(opcode)])
    legal = state in LEGAL.get(opcode, set())
    assert model.dropped_packets == (0 if legal else 1)
    if not legal:
        assert model.state == state


def hit_beat(words):
    lanes = [tm.LANE_EMPTY] * 16
    for index, word in words.items():
        lanes[index] = word
    return tm.beat_from_lanes(lanes)


def test_hit_beats_outside_count_dropped():
    model = model_in("LOAD")
    model.feed([hit_beat({0: tm.hit_word(1, 10)}), hit_beat({})])
    assert model.dropped_beats == 2
    assert model.slices[0].fine.sum() + model.slices[0].density.sum() == 0


def test_empty_lane_and_packet_marker():
    model = model_in("COUNT")
    beat = hit_beat({1: tm.hit_word(0, 0x1014), 5: tm.LANE_PACKET})
    model.feed([beat])
    assert model.dropped_packets == 0
    assert model.slices[0].density[0, 20] == 1
    assert model.slices[2].outside == 1
    assert model.slices[1].density.sum() + model.slices[1].fine.sum() == 0


def test_lanes_belong_to_their_slice():
    model = model_in("COUNT")
    words = {lane: tm.hit_word(lane, 0x1007) for lane in range(16)}
    model.feed([hit_beat(words)])
    for unit in model.slices:
        assert unit.density[2 * unit.index, 7] == 1
        assert unit.density[2 * unit.index + 1, 7] == 1
        assert unit.density.sum() == 2


def test_reg_write_fields():
    model = tm.Calibrator()
    writes = [(0x00, 0x1111), (0x07, 0xFFFF), (0x0A, 0x0155), (0x0B, 0x3333), (0x01, 0xFFFF), (0x04, 3)]
    model.feed(tm.reg_write_packets(writes))
    assert model.register("GAIN_SHIFT") == 7
    assert model.register("LAST_PIXEL") == 0x55
    assert model.register("TARGET") == 0x3FFF
    assert model.register("ITER_LIMIT") == 3
    assert all(unit.gain_shift == 7 and unit.last_pixel == 0x55 for unit in model.slices)
    assert model.dropped_packets == 0


def test_offset_load_lanes():
    model = model_in("LOAD")
    payload = [(1 << 23) | (5 << 16) | 0x7ABC, (0 << 23) | (6 << 16) | 0x1111,
               (1 << 23) | (64 << 16) | 0x2222, (1 << 23) | (7 << 16) | (1 << 15) | 0x0333]
    model.feed([tm.packet(tm.OP_OFFSET_LOAD, 3, payload=payload)])
    offsets = model.slices[3].offsets
    assert offsets[5] == 0x7ABC and offsets[6] == 0 and offsets[7] == 0x0333
    assert model.slices[2].offsets[5] == 0


def test_width_load_lanes():
    model = model_in("LOAD")
    row = list(range(100, 132))
    model.feed([tm.width_load_packet(6, 9, row)])
    assert list(model.slices[6].table[9]) == row
    lanes = tm.lanes_from_beat(tm.width_load_packet(6, 9, row))
    assert lanes[13] == (131 << 8) | 130
    assert lanes[3] == (102 << 16) | (101 << 8) | 100


def test_pass_start_sets_base_and_tables():
    model = tm.Calibrator()
    model.feed(tm.reg_write_packets([(0x09, 0x1ABC)]))
    model.feed([tm.packet(tm.OP_PASS_START, argument=1)])
    for unit in model.slices:
        assert unit.pass_base == 64
        assert set(unit.offsets) == {0x1ABC}
        assert set(unit.table.reshape(-1)) == {128}


def test_beat_conversion_round_trip():
    rng = np.random.default_rng(3)
    lanes = rng.integers(0, 1 << 24, (20, 16))
    beats = tm.lanes_to_beats(lanes)
    assert beats[0] == tm.beat_from_lanes(lanes[0])
    assert (tm.beats_to_lanes(beats) == lanes).all()
