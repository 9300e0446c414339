# ------------------------------------------------------------------------------
# test_slice.py          Windows, bank mapping, counting and slice records
# ------------------------------------------------------------------------------

import numpy as np

import tcal_model as tm


def armed(revision="A", base=0):
    unit = tm.Slice(0, revision)
    unit.pass_base = base
    unit.init(1000)
    unit.arm()
    return unit


# ------------------------------------------------------------------------------
# Window and mapping
# ------------------------------------------------------------------------------


def test_hit_word_fields():
    word = tm.hit_word(0x55, 0x6ABC, mark=1, spare=1)
    assert word == 0xEAEABC
    assert tm.hit_fields(word) == {"mark": 1, "pixel": 0x55, "code": 0x6ABC,
                                   "coarse": 0x355, "fine": 0x1C}


def test_window_edges():
    assert tm.window(1000, 1000) == (True, 0)
    assert tm.window(1063, 1000) == (True, 63)
    assert tm.window(999, 1000) == (False, 0x7FFF)
    assert tm.window(1064, 1000) == (False, 64)


def test_window_below_code_0():
    # A window whose start moved below code 0 holds the codes above it:
    # d = code - offset modulo 2^15
    assert tm.window(5, 0x7FF0) == (True, 21)
    assert tm.window(24, 0x7FF8) == (True, 32)
    assert tm.window(0x7FF8, 0x7FF8) == (True, 0)
    assert tm.window(56, 0x7FF8) == (False, 64)
    assert tm.window(0x7FF7, 0x7FF8) == (False, 0x7FFF)


def test_fine_mapping_examples():
    assert tm.fine_location(0, 0) == (0, 0, 0)
    assert tm.fine_location(0x2D, 0x27) == (1, 0xB9, 3)
    assert tm.fine_location(63, 63) == (3, 0xFF, 3)


def test_density_mapping_examples():
    assert tm.density_location(0, 0) == (4, 0, 0)
    assert tm.density_location(0x2D, 0x16) == (5, 0xB5, 2)
    assert tm.density_location(63, 31) == (5, 0xFF, 3)


def test_width_mapping():
    assert tm.width_location(17, 9) == (6, 17, 72)


def test_mappings_are_one_to_one():
    fine = {tm.fine_location(p, b) for p in range(64) for b in range(64)}
    cd = {tm.density_location(p, c) for p in range(64) for c in range(32)}
    assert len(fine) == 64 * 64 and {bank for bank, _, _ in fine} == {0, 1, 2, 3}
    assert len(cd) == 64 * 32 and {bank for bank, _, _ in cd} == {4, 5}
    assert max(address for _, address, _ in fine | cd) == 255


# ------------------------------------------------------------------------------
# Counting
# ------------------------------------------------------------------------------


def test_return_and_ambient_split():
    unit = armed()
    words = [tm.hit_word(3, 1000), tm.hit_word(3, 1063), tm.hit_word(3, 999), tm.hit_word(3, 1064)]
    unit.count(words)
    assert unit.fine[3, 0] == 1 and unit.fine[3, 63] == 1
    assert unit.fine.sum() == 2
    assert unit.density[3, 999 & 31] == 1 and unit.density[3, 8] == 1
    assert unit.density.sum() == 2


def test_pixel_relative_to_base_and_outside_hits():
    unit = armed(base=64)
    unit.count([tm.hit_word(64 + 9, 1010), tm.hit_word(9, 1010), tm.hit_word(127, 1010)])
    assert unit.fine[9, 10] == 1 and unit.fine[63, 10] == 1
    assert unit.fine.sum() == 2
    assert unit.outside == 1


def test_hits_dropped_outside_count():
    unit = tm.Slice(0)
    unit.count([tm.hit_word(1, 10)])
    assert unit.fine.sum() == 0 and unit.density.sum() == 0 and unit.outside == 0


def test_count_saturates():
    unit = armed()
    unit.count(np.full(70000, tm.hit_word(2, 1005)))
    unit.count([tm.hit_word(2, 1005)])
    assert unit.fine[2, 5] == 0xFFFF


def test_merge_mark_by_revision():
    words = [tm.hit_word(4, 1001, mark=1), tm.hit_word(4, 1001), tm.hit_word(4, 7, mark=1)]
    first = armed("A")
    first.count(words)
    second = armed("B")
    second.count(words)
    assert first.fine[4, 1] == 2 and first.density[4, 7] == 1 and first.marked == 2
    assert second.fine[4, 1] == 3 and second.density[4, 7] == 2 and second.marked == 2


def test_spare_bit_ignored():
    unit = armed()
    unit.count([tm.hit_word(6, 1020, spare=1)])
    assert unit.fine[6, 20] == 1
    assert unit.marked == 0 and unit.outside == 0


# ------------------------------------------------------------------------------
# Sweep records
# ------------------------------------------------------------------------------


def test_sweep_record_fields_and_clear():
    unit = armed()
    unit.m0_min = 5
    unit.n_min = 32
    unit.count([tm.hit_word(0, 1003)] * 2 + [tm.hit_word(0, 1005)] * 2 + [tm.hit_word(0, 1010)])
    unit.count([tm.hit_word(0, 2000 + code) for code in range(32)])
    unit.count([tm.hit_word(1, 1003)] * 4)
    words = unit.sweep()
    assert len(words) == 64 * 4 + 1
    fields = tm.unpack_moments(words[0:4])
    assert fields == {"m0_ok": 1, "n_ok": 1, "peak": 3, "m0": 5, "m1": 26, "m2": 168,
                      "worst": 0, "n": 32}
    assert tm.unpack_moments(words[4:8])["m0_ok"] == 0
    assert unit.fine.sum() == 0 and unit.density.sum() == 0
    assert unit.state == "IDLE"


def test_high_moment_bits_in_word_one():
    unit = armed()
    unit.count(np.repeat([tm.hit_word(0, 1000 + bin_index) for bin_index in range(30, 64)], 0x10000))
    unit.count([tm.hit_word(0, 1000)])
    words = unit.sweep()
    m2 = 0xFFFF * sum(bin_index * bin_index for bin_index in range(30, 64))
    assert m2 >> 32 == 1
    assert words[1] >> 30 == 1
    assert words[2] == m2 & 0xFFFFFFFF
    assert tm.unpack_moments(words[:4])["peak"] == 30


def test_trailer_counts_saturate():
    unit = armed()
    unit.count([tm.hit_word(100, 5, mark=1)] * 300 + [tm.hit_word(1, 1001, mark=1)] * 3)
    trailer = unit.sweep()[-1]
    assert trailer == (3 << 8) | 255


def test_last_pixel_makes_pixel_invalid():
    unit = armed(base=64)
    unit.last_pixel = 100
    unit.count([tm.hit_word(100, 1001)] * 70 + [tm.hit_word(101, 1001)] * 70)
    words = unit.sweep()
    assert tm.unpack_moments(words[36 * 4:37 * 4])["m0_ok"] == 1
    assert tm.unpack_moments(words[37 * 4:38 * 4])["m0_ok"] == 0


def test_zero_m0_never_valid_even_with_zero_minimum():
    unit = armed()
    unit.m0_min = 0
    words = unit.sweep()
    assert tm.unpack_moments(words[:4])["m0_ok"] == 0


# ------------------------------------------------------------------------------
# Width table
# ------------------------------------------------------------------------------


def density_hits(pixel, counts):
    return [tm.hit_word(pixel, 3008 + code) for code, number in enumerate(counts) for _ in range(number)]


def test_row_moves_only_with_both_minimums():
    counts = [32] * 32
    counts[0] = 40
    counts[1] = 24
    unit = armed()
    unit.count(density_hits(0, counts) + density_hits(1, counts) + density_hits(2, [7] * 32))
    unit.count([tm.hit_word(0, 1030)] * 64 + [tm.hit_word(2, 1030)] * 64)
    words = unit.sweep()
    assert list(unit.table[0, :3]) == [136, 120, 128]
    assert list(unit.table[1]) == [128] * 32
    assert list(unit.table[2]) == [128] * 32
    assert tm.unpack_moments(words[4:8])["worst"] == 32
    assert tm.unpack_moments(words[8:12])["n_ok"] == 0


def test_frozen_slice_keeps_rows():
    counts = [32] * 32
    counts[0] = 40
    unit = armed()
    unit.frozen = True
    unit.count(density_hits(0, counts) + [tm.hit_word(0, 1030)] * 64)
    words = unit.sweep()
    assert list(unit.table[0]) == [128] * 32
    assert tm.unpack_moments(words[:4])["worst"] > 0


def test_readback_layout():
    unit = tm.Slice(0)
    unit.offsets[1] = 0x1234
    unit.table[1, 4:8] = [1, 2, 3, 4]
    words = unit.readback()
    assert len(words) == 64 * 9
    assert words[9] == 0x1234
    assert words[9 + 2] == 0x04030201
