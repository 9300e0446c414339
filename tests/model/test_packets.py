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


@pytest.mark.parametrize("argument", [2, 3, 0x80, 0xFF])
def test_pass_start_beyond_column_dropped_and_counted(argument):
    model = tm.Calibrator()
    model.feed([tm.packet(tm.OP_PASS_START, argument=argument)])
    assert model.state == "IDLE" and model.dropped_packets == 1
    model.feed([tm.packet(tm.OP_PASS_START, argument=1)])
    assert model.state == "LOAD" and model.dropped_packets == 1
    assert model.group == 1


@pytest.mark.parametrize("slice_index", [8, 9, 0x80, 0xFF])
def test_loads_for_missing_slice_dropped_and_counted(slice_index):
    model = model_in("LOAD")
    model.feed(tm.offset_load_packets(slice_index, {0: 1234}))
    model.feed([tm.width_load_packet(slice_index, 0, [9] * 32)])
    assert model.dropped_packets == 2
    assert all(unit.offsets[0] == 0 and unit.table[0, 0] == 128 for unit in model.slices)


def test_load_with_far_pixel_skipped_not_counted():
    model = model_in("LOAD")
    model.feed([tm.width_load_packet(2, 64, [9] * 32)])
    model.feed(tm.offset_load_packets(2, {64: 1234, 127: 1234}))
    assert model.dropped_packets == 0
    assert (model.slices[2].offsets == 0).all() and (model.slices[2].table == 128).all()


def test_register_defaults():
    model = tm.Calibrator()
    assert model.register("THRESH_C") == 0x00C0
    assert model.register("ITER_LIMIT") == 0x0010
    assert {name: model.register(name) for name in ("TARGET", "THRESH_W", "M0_MIN", "N_MIN")} == \
        {"TARGET": 0x2000, "THRESH_W": 8, "M0_MIN": 0x40, "N_MIN": 0x100}


# ------------------------------------------------------------------------------
# Flashes without hits: every group fails, so ITER_LIMIT decides
# ------------------------------------------------------------------------------

FLASH = [tm.packet(tm.OP_FLASH_START), tm.packet(tm.OP_END_OF_FLASH)]


def test_beats_in_process_dropped_and_counted():
    model = tm.Calibrator()
    model.feed(tm.reg_write_packets([(tm.REGISTER_ADDRESS["ITER_LIMIT"], 2)]))
    model.feed([tm.packet(tm.OP_PASS_START)] + FLASH, hold=True)
    assert model.state == "PROCESS"
    assert [tm.unpack_record(word)["type"] for word in model.res] == ["PIXEL"] * 512

    late = [hit_beat({0: tm.hit_word(1, 10)}), tm.packet(tm.OP_FLASH_START),
            tm.packet(tm.OP_OFFSET_LOAD, 0), tm.packet(tm.OP_END_OF_FLASH),
            tm.reg_write_packets([(tm.REGISTER_ADDRESS["ITER_LIMIT"], 3)])[0]]
    model.feed(late, hold=True)
    assert model.state == "PROCESS"
    assert (model.dropped_beats, model.dropped_packets) == (1, 3)
    assert model.slices[0].fine.sum() + model.slices[0].density.sum() == 0
    assert model.register("ITER_LIMIT") == 3

    model.end_process()
    assert model.state == "LOAD"
    assert tm.unpack_record(model.res[-1]) == {"type": "READY", "iteration": 1, "frozen": 0}


def test_setup_and_writeback_finish_before_next_beat():
    model = tm.Calibrator()
    model.feed(tm.reg_write_packets([(tm.REGISTER_ADDRESS["ITER_LIMIT"], 1)]))
    model.feed([tm.packet(tm.OP_PASS_START), tm.packet(tm.OP_FLASH_START)])
    assert model.state == "COUNT" and model.dropped_packets == 0
    model.feed([tm.packet(tm.OP_END_OF_FLASH), tm.packet(tm.OP_PASS_START, argument=1)])
    assert model.state == "LOAD" and model.dropped_packets == 0
    kinds = [tm.unpack_record(word)["type"] for word in model.res]
    assert kinds == ["PIXEL"] * 512 + ["GROUP"] * 8 + ["PASS_DONE"]


def test_drop_counts_cleared_after_pass_done():
    model = tm.Calibrator()
    model.feed(tm.reg_write_packets([(tm.REGISTER_ADDRESS["ITER_LIMIT"], 1)]))
    model.feed([hit_beat({})] * 2 + [tm.packet(0x09)])
    model.feed([tm.packet(tm.OP_PASS_START)] + FLASH, hold=True)
    model.feed([hit_beat({}), tm.packet(tm.OP_FLASH_START)], hold=True)
    model.end_process()
    first = tm.unpack_record(model.res[-1])
    assert (first["dropped_beats"], first["dropped_packets"]) == (3, 2)
    assert (model.dropped_beats, model.dropped_packets) == (0, 0)

    # Drops between passes go into the next PASS_DONE
    model.feed([hit_beat({}), tm.packet(tm.OP_PASS_START, argument=4)])
    model.feed([tm.packet(tm.OP_PASS_START, argument=1)] + FLASH)
    second = tm.unpack_record(model.res[-1])
    assert (second["group"], second["dropped_beats"], second["dropped_packets"]) == (1, 1, 1)


def test_reset_clears_counts_and_registers():
    model = model_in("COUNT")
    model.feed(tm.reg_write_packets([(tm.REGISTER_ADDRESS["THRESH_C"], 5)]) + [tm.packet(0x09)])
    model.reset()
    assert model.state == "IDLE" and model.dropped_packets == 0
    assert model.register("THRESH_C") == 0x00C0


def test_beat_conversion_round_trip():
    rng = np.random.default_rng(3)
    lanes = rng.integers(0, 1 << 24, (20, 16))
    beats = tm.lanes_to_beats(lanes)
    assert beats[0] == tm.beat_from_lanes(lanes[0])
    assert (tm.beats_to_lanes(beats) == lanes).all()
