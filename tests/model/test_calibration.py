# ------------------------------------------------------------------------------
# test_calibration.py    Whole passes, convergence and output order
# ------------------------------------------------------------------------------

import numpy as np

import tcal_model as tm
import tcal_scenario as ts

ORIGIN = 4096
OFFSET_INIT = ORIGIN - 32


def records(result):
    return [tm.unpack_record(word) for word in result.res]


def pixel_records(result, slice_index=None, iteration=None):
    return [record for record in records(result) if record["type"] == "PIXEL"
            and (slice_index is None or record["slice"] == slice_index)
            and (iteration is None or record["iteration"] == iteration)]


def final_tables(result, group_count=1):
    """Offsets and rows per (slice, pixel) from the wb_ words."""
    offsets = {}
    rows = {}
    for word in result.wb:
        fields = tm.unpack_wb(word)
        key = (fields["slice"], fields["pixel"])
        if fields["kind"] == tm.WB_OFFSET:
            offsets[key] = fields["data"]
        else:
            row = rows.setdefault(key, [None] * 32)
            for lane in range(4):
                row[4 * fields["index"] + lane] = (fields["data"] >> (8 * lane)) & 0xFF
    return offsets, rows


def expected_offset(scenario, slice_index, pixel):
    return OFFSET_INIT + int(np.floor(scenario.skew[slice_index, pixel]))


# ------------------------------------------------------------------------------
# Pass sequence
# ------------------------------------------------------------------------------


def test_pass_sequence_order(generated):
    result = generated("smoke")
    kinds = [record["type"] for record in records(result)]
    assert kinds == (["PIXEL"] * 512 + ["READY"] + ["PIXEL"] * 512 + ["READY"] + ["PIXEL"] * 128
                     + ["GROUP"] * 8 + ["PASS_DONE"])

    # Only groups not frozen before a flash report it
    frozen = 0
    for iteration in (1, 2, 3):
        reported = pixel_records(result, iteration=iteration)
        active = [s for s in range(8) if not frozen >> s & 1]
        assert [(record["slice"], record["pixel"]) for record in reported] == \
            [(s, p) for s in active for p in range(64)]
        ready = [record for record in records(result) if record["type"] == "READY"]
        if iteration <= len(ready):
            frozen = ready[iteration - 1]["frozen"]
    assert frozen == 0xCF

    groups = [record for record in records(result) if record["type"] == "GROUP"]
    assert [record["slice"] for record in groups] == list(range(8))
    assert records(result)[-1] == {"type": "PASS_DONE", "group": 0, "converged": 0xFF,
                                   "dropped_beats": 0, "dropped_packets": 0}


def test_wb_layout(generated):
    result = generated("smoke")
    assert len(result.wb) == 8 * 64 * 9
    for index, word in enumerate(result.wb):
        fields = tm.unpack_wb(word)
        slice_index, rest = divmod(index, 64 * 9)
        pixel, position = divmod(rest, 9)
        assert (fields["slice"], fields["pixel"]) == (slice_index, pixel)
        assert fields["kind"] == (tm.WB_OFFSET if position == 0 else tm.WB_WIDTH)
        assert fields["index"] == max(0, position - 1)
        assert word & (0xFFFF << 32) == 0


def test_model_replays_beats(generated):
    result = generated("smoke")
    assert tm.run(result.beats) == (result.wb, result.res)
    assert tm.run(result.beats, waits=result.waits) == (result.wb, result.res)


def test_replay_needs_waits_for_beats_in_process(generated):
    result = generated("mixed_packets")
    assert tm.run(result.beats, waits=result.waits) == (result.wb, result.res)
    assert tm.run(result.beats) != (result.wb, result.res)


def test_pixel_order_between_slices_is_free(generated):
    result = generated("smoke")
    res = list(result.res)
    assert tm.canonical_order(res) == res

    # Interleave the slices of the first flash
    first = res[:512]
    interleaved = [first[64 * s + p] for p in range(64) for s in range(8)]
    assert tm.canonical_order(interleaved + res[512:]) == res

    swapped = list(res)
    swapped[0], swapped[1] = swapped[1], swapped[0]
    assert tm.canonical_order(swapped) != res

    crossed = list(res)
    crossed[511], crossed[512] = crossed[512], crossed[511]
    assert tm.canonical_order(crossed) != res


def test_command_line_files(tmp_path):
    assert tm.main(["--scenario", "failed_flash", "--out", str(tmp_path)]) == 0
    beats = (tmp_path / "beats.hex").read_text().split()
    wb = (tmp_path / "wb.hex").read_text().split()
    res = (tmp_path / "res.hex").read_text().split()
    waits = [int(line) for line in (tmp_path / "waits.txt").read_text().split()]
    assert {len(line) for line in beats} == {96} and {len(line) for line in wb} == {16}
    assert tm.run([int(line, 16) for line in beats], waits=waits) == (
        [int(line, 16) for line in wb], [int(line, 16) for line in res])
    assert waits[-1] == len(beats)
    assert tm.lanes_from_beat(int(beats[waits[0] - 1], 16))[1] >> 16 == tm.OP_END_OF_FLASH


# ------------------------------------------------------------------------------
# R1: two groups per column group
# ------------------------------------------------------------------------------


def test_r1_every_pixel_written_and_reported(generated):
    result = generated("two_groups")
    scenario = ts.two_groups()
    assert len(result.wb) == 2 * 8 * 64 * 9
    offsets, rows = final_tables(result)
    assert sorted(offsets) == [(s, p) for s in range(8) for p in range(128)]
    for (slice_index, pixel), offset in offsets.items():
        assert offset == expected_offset(scenario, slice_index, pixel)
        assert rows[(slice_index, pixel)] == [128] * 32

    done = [record for record in records(result) if record["type"] == "PASS_DONE"]
    assert [record["group"] for record in done] == [0, 1]
    reported = {(record["slice"], record["pixel"]) for record in pixel_records(result)}
    assert reported == set(offsets)
    # Sums cover every flash of the pass, also those after the group froze
    flashes = [sum(1 for entry in result.model.history if entry["group"] == group) for group in (0, 1)]
    groups = [record for record in records(result) if record["type"] == "GROUP"]
    assert len(groups) == 16
    assert [record["outside"] for record in groups] == [100 * flashes[0]] * 8 + [100 * flashes[1]] * 8
    assert any(record["used"] < flashes[index // 8] for index, record in enumerate(groups))
    assert all(record["marked"] > 0 for record in groups)


# ------------------------------------------------------------------------------
# R2: wide fine code, frozen group
# ------------------------------------------------------------------------------


def test_r2_width_converges_and_group_freezes(generated):
    result = generated("wide_code")
    worst = {}
    for iteration in range(1, 17):
        reported = pixel_records(result, 0, iteration)
        if reported:
            worst[iteration] = max(record["worst"] for record in reported)
    frozen_at = max(worst)
    assert sorted(worst) == list(range(1, frozen_at + 1)) and frozen_at < 16
    assert worst[1] >= 20 and worst[frozen_at] <= 8
    assert all(worst[iteration] > 8 for iteration in range(1, frozen_at))

    ready = [record for record in records(result) if record["type"] == "READY"]
    assert [record["iteration"] for record in ready] == list(range(1, 16))
    assert [record["frozen"] & 1 for record in ready] == [0] * (frozen_at - 1) + [1] * (16 - frozen_at)

    offsets, rows = final_tables(result)
    history = result.model.history
    for entry in history[frozen_at:]:
        assert (entry["tables"][0] == history[frozen_at - 1]["tables"][0]).all()
        assert (entry["offsets"][0] == history[frozen_at - 1]["offsets"][0]).all()
    assert all(rows[(0, p)] == list(history[frozen_at - 1]["tables"][0][p]) for p in range(64))
    assert all(rows[(0, p)][9] >= 140 for p in range(64))

    assert len(pixel_records(result, 3)) == 16 * 64
    groups = {record["slice"]: record for record in records(result) if record["type"] == "GROUP"}
    assert groups[0]["converged"] == 1 and groups[0]["used"] == frozen_at
    assert groups[0]["outside"] == 16 * 20
    assert groups[3]["converged"] == 0 and groups[3]["used"] == 16

    # The loads sent to slice 0 after it froze are ignored and not counted
    assert frozen_at < 10
    assert offsets[(0, 0)] != 1234 and rows[(0, 1)] != [7] * 32
    assert records(result)[-1]["dropped_packets"] == 0


# ------------------------------------------------------------------------------
# R3: dead pixel and LAST_PIXEL
# ------------------------------------------------------------------------------


def test_r3_invalid_pixels_keep_offsets(generated):
    result = generated("dead_pixel")
    scenario = ts.dead_pixel()
    offsets, rows = final_tables(result)
    for record in pixel_records(result):
        invalid = record["pixel"] > 120 or (record["slice"], record["pixel"]) == (2, 69)
        assert record["m0_ok"] == (0 if invalid else 1)
        if invalid:
            assert (record["centroid"], record["spread"], record["passed"]) == (0, 0, 0)
    for (slice_index, pixel), offset in offsets.items():
        if pixel > 120 or (slice_index, pixel) == (2, 69):
            assert offset == OFFSET_INIT
        else:
            assert offset == expected_offset(scenario, slice_index, pixel)
    done = records(result)[-1]
    assert done["converged"] == 0xFF and done["group"] == 1


# ------------------------------------------------------------------------------
# Failed flash and code density below minimum
# ------------------------------------------------------------------------------


def test_failed_flash_leaves_groups_unconverged(generated):
    result = generated("failed_flash")
    assert all(record["m0_ok"] == 0 for record in pixel_records(result, iteration=2))
    groups = [record for record in records(result) if record["type"] == "GROUP"]
    assert all(record["converged"] == 0 and record["used"] == 2 for record in groups)
    assert records(result)[-1]["converged"] == 0


def test_failed_flash_restarts_revision_b_count():
    scenario = ts.Scenario("blank_b", revision="B", skew=ts.skews(21, 8),
                           blank=frozenset({(0, 3)}), registers={"ITER_LIMIT": 6})
    result = ts.generate(scenario)
    ready = [record["frozen"] for record in records(result) if record["type"] == "READY"]
    assert ready == [0, 0, 0, 0]
    groups = [record for record in records(result) if record["type"] == "GROUP"]
    assert all(record["converged"] == 1 and record["used"] == 5 for record in groups)


def test_low_density_rows_unchanged(generated):
    result = generated("low_density")
    offsets, rows = final_tables(result)
    for (slice_index, pixel), row in rows.items():
        if pixel < 32:
            assert row == [128] * 32
        else:
            assert row[4] > 128
    for record in pixel_records(result):
        assert record["n_ok"] == (record["pixel"] >= 32)
        if record["pixel"] < 32:
            assert record["worst"] == 0


# ------------------------------------------------------------------------------
# Convergence rules on crafted records
# ------------------------------------------------------------------------------


def craft(centroids, worst=0, n_ok=False):
    """Slice records whose centroid in 6.8 is exactly as given (None: invalid)."""
    words = []
    for centroid in centroids:
        if centroid is None:
            words.extend(tm.moment_words(False, n_ok, 0, 0, 0, 0, worst, 0))
        else:
            words.extend(tm.moment_words(True, n_ok, 0, 256, centroid, 0, worst, 300 if n_ok else 0))
    return words + [tm.trailer_word(0, 0)]


def converged_model(revision="A", **registers):
    model = tm.Calibrator(revision)
    model.feed(tm.reg_write_packets([(tm.REGISTER_ADDRESS[name], value) for name, value in registers.items()]))
    model.feed([tm.packet(tm.OP_PASS_START)])
    return model


def test_offset_moves_only_outside_threshold():
    model = converged_model(THRESH_C=50, OFFSET_INIT=100)
    target = 0x2000
    centroids = [target - 100, target + 200, target - 200, target + 600, target - 385] + [target] * 59
    model.converge([craft(centroids)] * 8)
    assert list(model.slices[0].offsets[:5]) == [100, 101, 99, 102, 98]


def test_threshold_blocks_small_moves():
    model = converged_model(THRESH_C=200)
    model.converge([craft([0x2000 + 150] + [0x2000] * 63)] * 8)
    assert model.slices[0].offsets[0] == 0
    assert model.frozen == [True] * 8


def test_offset_wraps_modulo_15_bits():
    model = converged_model(OFFSET_INIT=0)
    model.converge([craft([0x2000 - 512] + [0x2000] * 63)] * 8)
    assert model.slices[0].offsets[0] == 0x7FFE


def test_min_tested_and_zero_acts_as_one():
    model = converged_model(MIN_TESTED=9)
    model.converge([craft([0x2000] * 8 + [None] * 56)] * 8)
    assert model.frozen == [False] * 8
    model = converged_model(MIN_TESTED=0)
    model.converge([craft([None] * 64)] * 7 + [craft([0x2000] + [None] * 63)])
    assert model.frozen == [False] * 7 + [True]


def test_worst_counts_only_with_density():
    model = converged_model()
    model.converge([craft([0x2000] * 64, worst=9, n_ok=True)] * 4 + [craft([0x2000] * 64, worst=9)] * 4)
    assert model.frozen == [False] * 4 + [True] * 4


def test_revision_b_needs_two_passing_iterations():
    model = converged_model("B")
    model.converge([craft([0x2000] * 64)] * 8)
    assert model.frozen == [False] * 8
    model.converge([craft([0x2000] * 63 + [0x2000 + 193])] * 4 + [craft([0x2000] * 64)] * 4)
    assert model.frozen == [False] * 4 + [True] * 4
    model.converge([craft([0x2000] * 64)] * 8)
    assert model.frozen == [False] * 4 + [True] * 4
    model.converge([craft([0x2000] * 64)] * 8)
    assert model.frozen == [True] * 8


def test_pixel_record_for_invalid_pixel():
    model = converged_model()
    model.iteration = 3
    model.converge([craft([None, 0x2000 + 10] + [0x2000] * 62, worst=5, n_ok=True)] * 8)
    first, second = [tm.unpack_record(word) for word in model.res[:2]]
    assert first == {"type": "PIXEL", "slice": 0, "pixel": 0, "iteration": 3, "m0_ok": 0, "n_ok": 1,
                     "centroid": 0, "spread": 0, "worst": 5, "passed": 0}
    assert second["centroid"] == 0x2000 + 10 and second["passed"] == 1 and second["m0_ok"] == 1


def test_frozen_group_drops_records_and_loads():
    model = converged_model()
    model.converge([craft([0x2000] * 64)] + [craft([0x2000 + 300] * 64)] * 7)
    assert model.frozen == [True] + [False] * 7
    before = len(model.res)
    model.converge([craft([0x2000 + 300] * 64)] * 8)
    assert {tm.unpack_record(word)["slice"] for word in model.res[before:]} == set(range(1, 8))
    model.feed(tm.offset_load_packets(0, {4: 777}) + tm.offset_load_packets(1, {4: 777}))
    model.feed([tm.width_load_packet(0, 4, [9] * 32), tm.width_load_packet(1, 4, [9] * 32)])
    assert model.slices[0].offsets[4] == 0 and model.slices[1].offsets[4] == 777
    assert list(model.slices[0].table[4]) == [128] * 32 and list(model.slices[1].table[4]) == [9] * 32
    assert model.dropped_packets == 0


# ------------------------------------------------------------------------------
# Limits and counters
# ------------------------------------------------------------------------------


def test_iteration_limit_ends_pass():
    drift = np.full(8, 3.0)
    scenario = ts.Scenario("drift", skew=ts.skews(22, 4), drift=drift, returns=np.full((8, 128), 64),
                           registers={"ITER_LIMIT": 3})
    result = ts.generate(scenario)
    kinds = [record["type"] for record in records(result)]
    assert kinds.count("READY") == 2 and kinds.count("PASS_DONE") == 1
    assert all(record["used"] == 3 for record in records(result) if record["type"] == "GROUP")


def test_iteration_limit_zero_acts_as_one():
    scenario = ts.Scenario("limit_zero", skew=ts.skews(23, 4), returns=np.full((8, 128), 64),
                           registers={"ITER_LIMIT": 0})
    result = ts.generate(scenario)
    assert [record["type"] for record in records(result)].count("READY") == 0
    assert len(result.model.history) == 1
    assert all(record["used"] == 1 for record in records(result) if record["type"] == "GROUP")


def test_drop_counters_reported_and_cleared(generated):
    result = generated("mixed_packets")
    done = records(result)[-1]
    assert (done["dropped_beats"], done["dropped_packets"]) == (3, 12)
    model = result.model
    assert (model.dropped_beats, model.dropped_packets) == (0, 0)


def test_register_write_amid_hits_used_by_sweep(generated):
    result = generated("mixed_packets")
    assert all(unit.m0_min == 32 for unit in result.model.slices)
    offsets, _ = final_tables(result)
    scenario = ts.mixed_packets()
    assert offsets[(1, 0)] == expected_offset(scenario, 1, 0)


# ------------------------------------------------------------------------------
# Windows below code 0
# ------------------------------------------------------------------------------


def test_window_below_code_0_converges():
    # Returns around code 24 with OFFSET_INIT 0: the first move takes every
    # window about 8 codes below code 0, to offset 7FF8 give or take the
    # returns' spread, and the next flash must still count the returns there
    # (d modulo 2^15).
    scenario = ts.Scenario("window_wrap", origin=24, registers={"OFFSET_INIT": 0})
    result = ts.generate(scenario)
    offsets, _ = final_tables(result)
    assert offsets and all(0x7FF7 <= offset <= 0x7FF9 for offset in offsets.values())
    assert all(record["m0_ok"] for record in pixel_records(result))
    assert [record["type"] for record in records(result)][-1] == "PASS_DONE"
