"""Reference model tests"""

import shutil
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))
import ldc_model as ldc  # noqa: E402
import make_cases  # noqa: E402

UNITY_GAIN = 0x8000


def single_class_tables(kernel):
    """Tables with unity gains and class 0 weights given as {(|dx|, |dy|): weight}."""
    gain_word = ldc.pack_word([UNITY_GAIN] * 8)
    gain_words = [[gain_word] * 256 for _ in range(3)]
    weight_words = [0] * 256
    for (dx, dy), weight in kernel.items():
        word, slot = ldc.weight_address(0, dx, dy)
        weight_words[word] |= weight << (16 * slot)
    return ldc.Tables(gain_words, weight_words)


def flat_beats(config, targets):
    return [ldc.stats_beat(y, x, targets[y][x], targets[y][x])
            for y in range(config.height) for x in range(config.width)]


# Zone arithmetic

def test_target_blends_mean_towards_peak():
    assert ldc.target(1000, 3000, 128) == 2000
    assert ldc.target(0, 65535, 255) == 65279


def test_target_rounds_negative_blend_down():
    # -1999 x 128 / 256 is -999.5, which floors to -1000
    assert ldc.target(3000, 1001, 128) == 2000


def test_light_scales_and_saturates():
    assert ldc.light(40000, 0x8000) == 40000
    assert ldc.light(40000, 0xC000) == 60000
    assert ldc.light(65535, 0xFFFF) == 65535
    assert ldc.light(3, 0x2AAB) == 1


def test_correction_rounds_down():
    assert ldc.correction(3, 0x0800) == 1
    assert ldc.correction(-3, 0x0800) == -2
    assert ldc.correction(-4096, 0x0001) == -1


def test_new_code_clamps():
    assert ldc.new_code(100, -1000, 0x1000, 0xFFFF) == 0
    assert ldc.new_code(60000, 10000, 0x1000, 0xF000) == 0xF000
    assert ldc.new_code(500, 100, 0x2000, 0xFFFF) == 700


# Address maps and packing

def test_gain_address():
    assert ldc.gain_address(19, 17) == (1, 14, 1)
    assert ldc.gain_address(53, 95) == (2, 215, 7)
    assert ldc.gain_address(0, 0) == (0, 0, 0)


def test_weight_address():
    assert ldc.weight_address(5, -6, 3) == (87, 2)
    assert ldc.weight_address(15, 7, -7) == (255, 3)


def test_zone_class():
    # Columns 12 to 23 form group 1 and columns 84 to 95 group 7 at 12 lanes
    assert ldc.LANES == 12
    config = ldc.Config(column_map=(3 << 2) | (2 << 14), row_maps=[2 << 2, 0, 0, 1 << 4])
    assert config.zone_class(1, 17) == 11
    assert config.zone_class(0, 5) == 0
    assert config.zone_class(50, 95) == 6
    assert config.zone_class(50, 83) == 4


def test_config_registers():
    config = ldc.Config(run=1, width=37, height=7, iterations=3, step=0x1400, code_max=0x9000, blend=0x40)
    registers = config.registers()
    assert registers["PANEL"] == 0x0725
    assert registers["SOLVE"] == 0x14000003
    assert registers["LIMITS"] == 0x00409000
    assert ldc.Config.from_registers(registers) == config


def test_pack_stream_pads_last_beat():
    assert ldc.pack_stream([1, 2, 3], 2) == [0x00020001, 0x00000003]
    assert ldc.pack_stream([1, 2, 3, 4, 5], 4) == [0x0004000300020001, 0x5]


def test_stats_beat_fields():
    assert ldc.stats_beat(53, 95, 0x1234, 0xABCD) == 0x0000355FABCD1234
    assert ldc.stats_beat(53, 95, 0x1234, 0xABCD, (1 << 64) - 1) == 0xFFFFF5DFABCD1234


# Solves worked by hand

def test_one_zone_solve_and_warm_start():
    config = ldc.Config(run=1, width=1, height=1, iterations=3, step=0x1000)
    solver = ldc.Solver(single_class_tables({(0, 0): 0x8000}))
    targets = ldc.frame_targets(config, flat_beats(config, [[1000]]))

    # Codes 0, 1000, 1500 predict 0, 500, 750; the final code 1750 predicts 875
    first = solver.solve(config, targets)
    assert first.drive_beats == [1750]
    assert first.pred_beats == [875]

    # Codes 1750, 1875, 1938 predict 875, 937, 969; the final code 1969 predicts 984
    second = solver.solve(config, targets)
    assert second.drive_beats == [1969]
    assert second.pred_beats == [984]

    solver.invalidate()
    assert solver.solve(config, targets).drive_beats == [1750]


def test_two_zone_solve():
    config = ldc.Config(run=1, width=2, height=1, iterations=2, step=0x1000)
    solver = ldc.Solver(single_class_tables({(0, 0): 0x8000, (1, 0): 0x4000}))
    targets = ldc.frame_targets(config, flat_beats(config, [[1000, 2000]]))

    # Pass 2 predicts 1000 and (65,536,000 + 16,384,000) / 65536 = 1250
    # The prediction pass gives 77,824,000 / 65536 = 1187.5 and 106,496,000 / 65536 = 1625
    result = solver.solve(config, targets)
    assert result.drive_beats == [(2750 << 16) | 1000]
    assert result.pred_beats == [(1625 << 16) | 1187]


def test_light_outside_panel_is_dark():
    config = ldc.Config(run=1, width=1, height=2, iterations=1, step=0x1000)
    solver = ldc.Solver(single_class_tables({(0, 0): 0x8000, (0, 1): 0x4000, (1, 0): 0x4000}))
    targets = ldc.frame_targets(config, flat_beats(config, [[4000], [2000]]))

    # Row 0 predicts 4000 / 2 + 2000 / 4 and row 1 predicts 2000 / 2 + 4000 / 4
    result = solver.solve(config, targets)
    assert result.drive_beats == [(2000 << 16) | 4000]
    assert result.pred_beats == [(2000 << 16) | 2500]


def test_frame_targets_take_the_last_beat_and_drop_outside():
    config = ldc.Config(width=2, height=1, blend=0)
    beats = [ldc.stats_beat(0, 0, 10, 0), ldc.stats_beat(0, 1, 20, 0),
             ldc.stats_beat(0, 5, 30, 0), ldc.stats_beat(3, 0, 40, 0), ldc.stats_beat(0, 0, 50, 0)]
    assert ldc.frame_targets(config, beats).tolist() == [[50, 20]]


# Checks that must fail on bad input

def test_weight_rule_rejects_a_full_kernel():
    tables = single_class_tables({(0, 0): 0xFFFF, (1, 0): 0x0001})
    with pytest.raises(ValueError, match="class 0"):
        ldc.check_weights(tables)


def test_frame_without_every_zone_is_rejected():
    config = ldc.Config(width=2, height=1)
    with pytest.raises(ValueError):
        ldc.frame_targets(config, [ldc.stats_beat(0, 0, 1, 1)])


def test_committed_cases_match_the_model():
    assert make_cases.check(make_cases.CASES) == []


def test_case_check_fails_on_a_changed_word(tmp_path):
    shutil.copytree(make_cases.CASES, tmp_path, dirs_exist_ok=True)
    drive = tmp_path / "workload_drive.hex"
    lines = drive.read_text().splitlines()
    lines[100] = f"{int(lines[100], 16) ^ 1:08x}"
    drive.write_text("\n".join(lines) + "\n")
    assert make_cases.check(tmp_path) == ["workload_drive.hex"]


def test_hex_reader_rejects_a_bad_line(tmp_path):
    path = tmp_path / "bad.hex"
    path.write_text("// header\n0001\n-0002\n")
    with pytest.raises(ValueError, match="not a hex word"):
        make_cases.read_hex(path)


def test_pack_word_keeps_high_slots():
    assert ldc.pack_word(np.full(8, 0xFFFF, dtype=np.int64)) == (1 << 128) - 1


def test_hex_writer_rejects_a_word_too_wide():
    with pytest.raises(ValueError, match="does not fit"):
        make_cases.hex_text([1 << 32], 32)


def test_model_cases_hold_the_weight_rule():
    gain_words = make_cases.read_hex(make_cases.CASES / "gains.hex")
    weight_words = make_cases.read_hex(make_cases.CASES / "weights.hex")
    tables = ldc.Tables([gain_words[256 * bank:256 * bank + 256] for bank in range(3)], weight_words)
    ldc.check_weights(tables)
    assert np.all([tables.class_weight_sum(c) > 32768 for c in range(16)])
