# ------------------------------------------------------------------------------
# test_formulas.py       Hand-computed cases of every formula
# ------------------------------------------------------------------------------

import pytest

import tcal_model as tm

# ------------------------------------------------------------------------------
# Sweep
# ------------------------------------------------------------------------------


def test_moments_small_histogram():
    counts = [0] * 64
    counts[3] = 2
    counts[5] = 2
    counts[10] = 1
    assert tm.moments(counts) == (5, 26, 168, 3)


def test_peak_tie_takes_lowest_bin():
    counts = [0] * 64
    counts[40] = 7
    counts[12] = 7
    counts[63] = 6
    assert tm.moments(counts)[3] == 12


def test_peak_of_empty_pixel_is_zero():
    assert tm.moments([0] * 64) == (0, 0, 0, 0)


def test_moments_at_field_limits():
    m0, m1, m2, peak = tm.moments([0xFFFF] * 64)
    assert m0 == 4194240 and m0 < 1 << 24
    assert m1 == 2016 * 0xFFFF and m1 < 1 << 28
    assert m2 == 85344 * 0xFFFF and m2 < 1 << 34
    assert peak == 0


# ------------------------------------------------------------------------------
# Code density
# ------------------------------------------------------------------------------


def test_width_and_residual_power_of_two_total():
    counts = [32] * 32
    counts[0] = 40
    counts[1] = 24
    result = tm.density(counts, [128] * 32, 256)
    assert result["n"] == 1024 and result["n_ok"]
    assert result["recip"] == 1 << 20
    assert result["width"][:3] == [160, 96, 128]
    assert result["residual"][:3] == [32, -32, 0]
    assert result["worst"] == 32


def test_width_floor_with_odd_total():
    counts = [31] * 32
    counts[7] = 33
    counts[8] = 29
    result = tm.density(counts, [128] * 32, 0)
    assert result["n"] == 992
    assert result["recip"] == 1082401
    assert result["width"][7] == 136
    assert result["width"][8] == 119
    assert result["width"][0] == 127
    assert tm.reciprocal(1000) == 1073741


def test_width_clamps_at_511():
    counts = [0] * 32
    counts[5] = 3
    result = tm.density(counts, [128] * 32, 1)
    assert result["recip"] == 357913941
    assert result["width"][5] == 511
    assert result["width"][0] == 0
    assert result["worst"] == 511 - 128


def test_density_minimum_edge():
    counts = [7] * 32
    result = tm.density(counts, [0] * 32, 225)
    assert result["n"] == 224 and not result["n_ok"] and result["worst"] == 0
    assert tm.density(counts, [0] * 32, 224)["n_ok"]


def test_density_zero_total_is_not_ok_with_zero_minimum():
    result = tm.density([0] * 32, [128] * 32, 0)
    assert not result["n_ok"] and result["worst"] == 0


def test_table_update_moves_by_fraction_of_magnitude():
    table = [128, 128, 128, 128]
    residual = [32, -32, 5, -5]
    assert tm.table_update(table, residual, 2) == [136, 120, 129, 127]
    assert tm.table_update(table, residual, 0) == [160, 96, 133, 123]
    assert tm.table_update(table, [3, -3, 7, -7], 3) == [128, 128, 128, 128]


def test_table_update_clamps_to_byte():
    assert tm.table_update([254, 3], [40, -40], 2) == [255, 0]


# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------


def test_centroid_and_spread_round_down():
    centroid, spread = tm.centroid_spread(5, 26, 168)
    assert centroid == 1331
    assert spread == 8601 - 6920


def test_centroid_rounds_down_from_above_half():
    assert tm.centroid_spread(3, 5, 9) == (426, 768 - 708)


def test_spread_of_single_bin_is_zero():
    for bin_index in (0, 17, 63):
        assert tm.centroid_spread(9, 9 * bin_index, 9 * bin_index ** 2) == (256 * bin_index, 0)


def test_spread_saturates_at_18_bits():
    assert tm.centroid_spread(1, 0, 4000) == (0, (1 << 18) - 1)


@pytest.mark.parametrize("residual, delta", [
    (0, 0), (127, 0), (128, 1), (383, 1), (384, 2),
    (-128, 0), (-129, -1), (-384, -1), (-385, -2), (-8192, -32),
])
def test_delta_rounds_half_up(residual, delta):
    assert tm.offset_delta(residual) == delta


@pytest.mark.parametrize("residual, n_ok, worst, passed", [
    (128, False, 400, True),
    (-128, True, 8, True),
    (129, False, 0, False),
    (0, True, 9, False),
    (-129, True, 0, False),
])
def test_pixel_pass_rule(residual, n_ok, worst, passed):
    assert tm.pixel_passes(residual, n_ok, worst, 128, 8) == passed


@pytest.mark.parametrize("residual, passed, moves", [
    (191, True, False), (192, True, False), (193, False, True),
    (-192, True, False), (-193, False, True), (-129, True, False),
])
def test_default_centroid_limit(residual, passed, moves):
    limit = tm.REGISTERS[tm.REGISTER_ADDRESS["THRESH_C"]][2]
    assert limit == 192
    assert tm.pixel_passes(residual, False, 0, limit, 8) == passed
    assert (abs(residual) > limit and tm.offset_delta(residual) != 0) == moves
