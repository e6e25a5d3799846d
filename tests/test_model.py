# =============================================================================
# test_model.py  Hand-worked checks of the reference model
# =============================================================================

import filecmp
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import gen_cases
import tkr_model as model


def bf16(sign, exponent, mantissa):
    return (sign << 15) | (exponent << 7) | mantissa


def pack_block(values, selected=None):
    selected = selected or [False] * len(values)
    scale = model.block_scale(values, selected)
    codes = [model.element_code(value, flag, scale) for value, flag in zip(values, selected)]
    return scale, codes


def token_of(beats, placements, background=0):
    token = [[background] * model.CHANNELS_PER_BEAT for _ in range(beats)]
    for beat, partition, lane, value in placements:
        token[beat][model.LANES * partition + lane] = value
    return token


# -----------------------------------------------------------------------------
# FP4 rounding
# -----------------------------------------------------------------------------

# block maximum at exponent 130, so the scale is 128 and a = (1 + m/128) * 2^(e - 128)
ROUNDING = [
    ((126, 0), 0b000),    # 0.25 tie, to 0
    ((126, 1), 0b001),    # just above 0.25
    ((127, 0), 0b001),    # 0.5
    ((127, 64), 0b010),   # 0.75 tie, to 1
    ((128, 32), 0b010),   # 1.25 tie, to 1
    ((128, 96), 0b100),   # 1.75 tie, to 2
    ((129, 32), 0b100),   # 2.5 tie, to 2
    ((129, 64), 0b101),   # 3
    ((129, 96), 0b110),   # 3.5 tie, to 4
    ((130, 31), 0b110),   # 4.96875
    ((130, 32), 0b110),   # 5 tie, to 4
    ((130, 33), 0b111),   # 5.03125
    ((130, 64), 0b111),   # 6
    ((130, 80), 0b111),   # 6.5 saturates
    ((130, 127), 0b111),  # 7.96875 saturates
    ((110, 5), 0b000),    # far below the scale
]


@pytest.mark.parametrize("sign", [0, 1])
@pytest.mark.parametrize("fields, code", ROUNDING)
def test_rounding_ties_and_saturation(fields, code, sign):
    values = [bf16(0, 130, 0), bf16(sign, *fields)]
    scale, codes = pack_block(values)
    assert scale == 128
    assert codes[1] == (sign << 3) | code


def test_ratio_is_exact():
    assert model.element_ratio(bf16(0, 130, 32), 128) == model.Fraction(5)
    assert model.element_ratio(bf16(0, 1, 96), 252) == model.Fraction(7, 4) / 2 ** 251


# -----------------------------------------------------------------------------
# Block scale
# -----------------------------------------------------------------------------

def test_all_zero_block():
    values = [0x0000, 0x8000] * 16
    scale, codes = pack_block(values)
    assert scale == 0x00
    assert codes == [0b0000, 0b1000] * 16


def test_subnormals_take_no_part_in_the_maximum():
    values = [0x007F, 0x8001, bf16(0, 1, 32)] + [0x0000] * 29
    scale, codes = pack_block(values)
    assert scale == 0
    assert codes[:3] == [0b0000, 0b1000, 0b0100]


def test_largest_exponent_below_two():
    scale, codes = pack_block([bf16(1, 1, 96), bf16(0, 1, 0)])
    assert scale == 0
    assert codes == [0b1110, 0b0100]

    scale, codes = pack_block([bf16(0, 2, 32), bf16(0, 1, 32)])
    assert scale == 0
    assert codes == [0b0110, 0b0100]

    scale, _ = pack_block([bf16(0, 3, 0)])
    assert scale == 1


def test_special_block():
    values = [0x7F80, 0x0000, 0x8000, 0x0001, bf16(0, 130, 0), bf16(1, 120, 5), 0xFFC1, 0x7FC0]
    selected = [False] * 7 + [True]
    scale, codes = pack_block(values, selected)
    assert scale == 0xFF
    assert codes == [0b0111, 0b0111, 0b1111, 0b0111, 0b0111, 0b1111, 0b1111, 0b0000]


def test_selected_special_leaves_a_finite_block():
    values = [0x7FC0, bf16(0, 130, 0), bf16(1, 129, 96)]
    scale, codes = pack_block(values, [True, False, False])
    assert scale == 128
    assert codes == [0b0000, 0b0110, 0b1110]


def test_selected_channel_takes_no_part_in_the_maximum():
    values = [bf16(0, 140, 0), bf16(0, 130, 0), 0x8000]
    scale, codes = pack_block(values, [True, False, True])
    assert scale == 128
    assert codes == [0b0000, 0b0110, 0b0000]


# -----------------------------------------------------------------------------
# Survivors, ties and selection
# -----------------------------------------------------------------------------

def test_survivors_keep_lowest_lanes_on_ties():
    lanes = [0x4120, 0xC120, 0x4120, 0x3F80, 0xC120, 0x4120, 0x4120, 0x4130]
    assert model.beat_survivors(lanes, 2, 4) == [
        (0x4130, 23), (0x4120, 16), (0xC120, 17), (0x4120, 18)]
    assert model.beat_survivors(lanes, 2, 2) == [(0x4130, 23), (0x4120, 16)]


def test_nan_ranks_above_infinity_and_zeros_tie():
    lanes = [0x8000, 0x0000, 0xFF80, 0x7F81, 0x0001, 0x7F80, 0x0000, 0x0000]
    assert [local for _, local in model.beat_survivors(lanes, 0, 4)] == [3, 2, 5, 4]


def test_ties_across_partitions_and_beats():
    # equal magnitude at channels 8 (-x), 64 and 72 (+x), lower index first
    token = token_of(32, [
        (1, 0, 0, 0x4120),
        (0, 1, 0, 0xC120),
        (1, 1, 0, 0x4120),
        (5, 6, 3, 0x4200),
    ])
    result = model.process_token(token, 4, survivors=4)
    assert result["selection"] == [(0x4200, 5 * 64 + 51), (0xC120, 8), (0x4120, 64), (0x4120, 72)]
    assert result["counts"] == [1, 2, 0, 0, 0, 0, 1, 0]
    assert result["side"] == (4,
                              0x4120_4120_C120_4200,
                              (72 << 36) | (64 << 24) | (8 << 12) | 371)


def test_survivor_limit_decides_selection():
    # five equal values in one beat of partition 2: with four survivors the
    # fifth loses to a later beat, with two survivors three lose
    placements = [(0, 2, lane, 0x4120) for lane in range(5)] + [(3, 5, 0, 0x4120)]
    token = token_of(32, placements)
    four = model.process_token(token, 5, survivors=4)
    assert [channel for _, channel in four["selection"]] == [16, 17, 18, 19, 232]
    two = model.process_token(token, 5, survivors=2)
    assert [channel for _, channel in two["selection"]][:3] == [16, 17, 232]


def test_candidate_list_is_sorted_and_counts_take_its_head():
    token = token_of(32, [(beat, 4, beat % 8, bf16(0, 120 + beat % 5, beat)) for beat in range(32)])
    result = model.process_token(token, 16, survivors=4)
    keys = [model.local_rank_key(*entry) for entry in result["lists"][4]]
    assert keys == sorted(keys, reverse=True)
    assert result["counts"][4] == 16


def test_zero_token():
    result = model.process_token(token_of(32, []), 8, survivors=4)
    assert [channel for _, channel in result["selection"]] == [0, 1, 2, 3, 8, 9, 10, 11]
    assert all(scale == 0 and data == 0 for _, scale, data in result["fp4"])
    assert [last for last, _, _ in result["fp4"]] == [0] * 31 + [1]


def test_side_tile_is_zero_past_k():
    selection = [(0x4000 + slot, slot) for slot in range(16)]
    count, values, indices = model.side_tile(selection, 4)
    assert count == 4
    assert values >> 64 == 0
    assert indices >> 48 == 0


def test_fp4_bus_layout():
    token = token_of(32, [(0, 3, 5, bf16(1, 130, 0)), (1, 3, 5, bf16(0, 129, 96))],
                     background=bf16(0, 100, 0))
    result = model.process_token(token, 4, survivors=4)
    assert result["counts"][3] == 2
    last, scale, data = result["fp4"][0]
    assert (scale >> 24) & 0xFF == 98
    assert (data >> (4 * 29)) & 0xF == 0b0000
    assert (data >> (4 * 28)) & 0xF == 0b0110


# -----------------------------------------------------------------------------
# Weight rows and gather
# -----------------------------------------------------------------------------

def test_weight_location():
    assert model.weight_location(24) == (3, 0, 0)
    assert model.weight_location(4095) == (7, 1, 255)
    assert model.weight_location(0b000001_010_11_0) == (2, 0, 0b000001_11)


def test_gather_all_rows_in_one_bank():
    channels = [64 * beat + 2 * lane for beat in range(4) for lane in range(4)]
    assert model.gather_issue(channels) == list(range(28, 44))
    groups = model.row_groups([(0, channel) for channel in channels], list(range(4096)))
    assert [group["edge"] for group in groups] == [38, 42, 46, 50]
    assert [group["last"] for group in groups] == [0, 0, 0, 1]


def test_gather_distinct_banks_and_first_conflict():
    distinct = [8 * partition + parity for partition in range(8) for parity in range(2)]
    assert model.gather_issue(distinct) == [28] * 4 + [29] * 4 + [30] * 4 + [31] * 4

    # slot 2 shares a bank with slot 0, so the cycle stops there
    assert model.gather_issue([0, 1, 2, 8, 9, 16]) == [28, 28, 29, 29, 29, 29]


def test_row_groups_lanes():
    weights = list(range(4096))
    selection = [(0, channel) for channel in (5, 100, 7, 3000, 64, 9)]
    groups = model.row_groups(selection, weights)
    assert [group["valid"] for group in groups] == [0xF, 0x3]
    assert groups[1]["data"] == (9 << 128) | 64
    assert groups[0]["data"] >> 384 == 3000


# -----------------------------------------------------------------------------
# Framing
# -----------------------------------------------------------------------------

def beat(tag):
    return (tag,) * model.CHANNELS_PER_BEAT


def test_sync_drops_until_first():
    stream = [(0, beat(1)), (0, beat(2)), (1, beat(3))] + [(0, beat(4 + n)) for n in range(3)]
    tokens, error = model.frame_stream(stream, 4)
    assert not error
    assert [(token["first_index"], token["end_index"]) for token in tokens] == [(2, 5)]


def test_first_inside_token_pads_with_zero_beats():
    stream = [(1, beat(1)), (0, beat(2)), (1, beat(3)), (0, beat(4)), (0, beat(5)),
              (1, beat(6)), (0, beat(7)), (0, beat(8)), (0, beat(9))]
    tokens, error = model.frame_stream(stream, 4)
    assert error
    assert tokens[0]["beats"] == [beat(1), beat(2), model.ZERO_BEAT, model.ZERO_BEAT]
    assert (tokens[0]["first_index"], tokens[0]["end_index"], tokens[0]["padded"]) == (0, 2, True)
    assert (tokens[1]["first_index"], tokens[1]["end_index"]) == (5, 8)


def test_padding_drops_a_first_beat():
    # beat 0 of the next token arrives while the padding still runs
    stream = [(1, beat(1)), (0, beat(2)), (1, beat(3)), (1, beat(4)), (0, beat(5)),
              (0, beat(6)), (0, beat(7)), (1, beat(8))]
    tokens, _ = model.frame_stream(stream, 4)
    assert [token["first_index"] for token in tokens] == [0]


def test_missing_first_after_complete_token():
    stream = [(1, beat(1))] + [(0, beat(2))] * 3 + [(0, beat(5)), (0, beat(6)), (1, beat(7))] \
        + [(0, beat(8))] * 3
    tokens, error = model.frame_stream(stream, 4)
    assert error
    assert [(token["first_index"], token["end_index"]) for token in tokens] == [(0, 3), (6, 9)]


def test_padding_finishes_after_the_stream():
    tokens, _ = model.frame_stream([(1, beat(1)), (1, beat(2))], 4)
    assert tokens[0]["beats"] == [beat(1)] + [model.ZERO_BEAT] * 3
    assert tokens[0]["end_index"] == 1


def test_register_ranges():
    with pytest.raises(ValueError):
        model.run_stream([], 20, 4096)
    with pytest.raises(ValueError):
        model.run_stream([], 16, 1024)
    with pytest.raises(ValueError):
        model.run_stream([], 16, 2100)


# -----------------------------------------------------------------------------
# Survivor count and generated cases
# -----------------------------------------------------------------------------

def test_read_survivors(tmp_path):
    package = tmp_path / "tkr_pkg.sv"
    assert model.read_survivors(package) == 4
    package.write_text("package tkr_pkg;\n  localparam int SURVIVORS = 3;\nendpackage\n")
    assert model.read_survivors(package) == 3
    package.write_text("package tkr_pkg;\n  localparam SURVIVORS = 3;\nendpackage\n")
    with pytest.raises(ValueError):
        model.read_survivors(package)
    package.write_text("localparam int SURVIVORS = 5;\n")
    with pytest.raises(ValueError):
        model.read_survivors(package)


def test_cases_on_disk_match_a_fresh_generation(tmp_path):
    gen_cases.write_cases(tmp_path)
    for name in gen_cases.CASE_NAMES:
        fresh = sorted(path.name for path in (tmp_path / name).iterdir())
        stored = sorted(path.name for path in (gen_cases.CASES_DIR / name).iterdir())
        assert stored == fresh, name
        match, mismatch, errors = filecmp.cmpfiles(tmp_path / name, gen_cases.CASES_DIR / name,
                                                   fresh, shallow=False)
        assert mismatch == [] and errors == [], f"{name}: {mismatch + errors} differ"
