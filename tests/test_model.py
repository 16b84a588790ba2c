import filecmp
import random
import sys
from pathlib import Path

import pytest

MODEL_DIR = Path(__file__).resolve().parent.parent / "model"
sys.path.insert(0, str(MODEL_DIR))

import gen_cases
import view_renderer_model as model
from view_renderer_model import Settings


def channels(rgb):
    return [(rgb >> shift) & 0x3FF for shift in (20, 10, 0)]


def frame_events(rows, frames=1):
    events = []
    for _ in range(frames):
        for r, row in enumerate(rows):
            for x, (rgb, depth) in enumerate(row):
                events.append((int(r == 0 and x == 0), int(x == 0), rgb, depth))
    events.append((1, 1, 0, 0))
    return events


def random_row(rng, depth=None):
    return [(rng.getrandbits(30), rng.randint(0, 255) if depth is None else depth) for _ in range(model.ROW_PIXELS)]


# disparity and target

def test_disparity_floors_negative_products():
    assert model.disparity(200, 3, 128, 2) == 54
    assert model.disparity(127, 1, 128, 4) == -1
    assert model.disparity(100, 5, 128, 3) == -18
    assert model.disparity(128, -128, 128, 0) == 0


def test_disparity_clamps():
    assert model.disparity(255, 16, 128, 4) == 127
    assert model.disparity(0, 16, 128, 4) == -128
    assert model.disparity(255, 127, 0, 0) == 127
    assert model.disparity(255, -128, 0, 0) == -128
    assert model.disparity(0, -128, 255, 0) == 127
    assert model.disparity(0, 127, 255, 7) == -128
    assert model.disparity(0, -128, 255, 15) == 0


def test_target_rounds_half_up():
    cases = {0: 0, 7: 0, 8: 1, 24: 2, -8: 0, -9: -1, -24: -1, -25: -2, 127: 8, -128: -8}
    for d, offset in cases.items():
        assert model.target(100, d) == 100 + offset


# lane warp

def test_forward_step_nearer_leaves_holes():
    row = model.scan_forward([0] * 5 + [32] * 7)
    assert row == [0] * 7 + [32] * 5


def test_forward_step_farther_hides_pixels():
    row = model.scan_forward([32] * 5 + [0] * 7)
    assert row == [32] * 7 + [0] * 5


def test_forward_holes_take_the_farther_neighbour():
    row = model.scan_forward([-32, -32, -32, 16, 16, 16, 16, 16])
    assert row == [-32, -32, -32, -32, 16, 16, 16, 16]


def test_reverse_step_nearer_leaves_holes():
    row = model.scan_reverse([-32] * 6 + [0] * 6)
    assert row == [-32] * 4 + [0] * 8


def test_reverse_step_farther_hides_pixels():
    row = model.scan_reverse([0] * 6 + [-32] * 6)
    assert row == [0] * 4 + [-32] * 8


def test_reverse_holes_take_the_farther_neighbour():
    row = model.scan_reverse([-16, -16, -16, -16, -16, 32, 32, 32])
    assert row == [-16, -16, -16, -16, 32, 32, 32, 32]


def test_forward_row_ends():
    row = model.scan_forward([16, 16, 0, 0, 0, -16, -16, -32])
    assert row == [16, 16, 16, 0, 0, -16, -16, -16]


def test_reverse_row_ends():
    row = model.scan_reverse([32, 16, -16, 0, 0, 0, -16, -16])
    assert row == [-16, -16, 0, 0, 0, -16, -16, -16]


def test_targets_beyond_the_row():
    assert model.scan_forward([0] * 6 + [32, 32]) == [0] * 8
    assert model.scan_forward([32] + [-128] * 6 + [16]) == [32, 32, 32, 16, 16, 16, 16, 16]
    assert model.scan_reverse([-32, -32] + [0] * 6) == [0] * 8
    assert model.scan_reverse([-16] + [127] * 6 + [-32]) == [-16] * 5 + [-32] * 3


def test_row_without_visible_pixel_is_zero():
    assert model.scan_forward([-128, -128, -128]) == [0, 0, 0]
    assert model.scan_reverse([127, 127, 127]) == [0, 0, 0]


def test_scan_direction_follows_gain_sign():
    depths = [200] * 6 + [128] * 6
    assert model.warp_view(depths, 2, 128, 2) == [36] * 8 + [0] * 4
    assert model.warp_view(depths, -2, 128, 2) == [-36] * 4 + [0] * 8


def test_full_row_step_both_directions():
    depths = [128] * 960 + [255] * 960
    forward = model.warp_view(depths, 16, 128, 4)
    assert forward == [0] * 968 + [127] * 952
    reverse = model.warp_view(depths, -16, 128, 4)
    assert reverse == [0] * 952 + [-127] * 968


# view map

def test_view_map_hand_values():
    plain = Settings()
    assert [model.view_of(0, 0, s, plain) for s in range(3)] == [0, 1, 2]
    assert [model.view_of(1, 0, s, plain) for s in range(3)] == [3, 4, 5]
    assert model.view_of(2, 0, 2, plain) == 0
    assert model.view_of(0, 1, 0, plain) == 1
    slanted = Settings(phase=0x1FFF, view_step=0x2AAB, line_step=0x1555)
    assert model.view_of(0, 0, 0, slanted) == 0
    assert model.view_of(0, 0, 1, slanted) == 2
    assert model.view_of(1, 0, 0, slanted) == 5
    assert model.view_of(1, 1, 0, slanted) == 5
    assert model.view_of(1, 2, 0, slanted) == 6
    assert model.view_of(0, 3, 0, Settings(phase=0xF000, line_step=0x8000)) == 3


def test_view_map_matches_incremental_form():
    settings = Settings(phase=0xBEEF, view_step=0x2AAB, line_step=0x1555)
    line_base = settings.phase
    for y in range(6):
        acc = line_base
        for x in range(model.PANEL_WIDTH):
            for s in range(3):
                assert model.view_of(x, y, s, settings) == acc >> 13
                acc = (acc + settings.view_step) & 0xFFFF
        line_base = (line_base + settings.line_step) & 0xFFFF


# sampling

def test_bilinear_rounds_half_up():
    assert model.bilinear(0, 1, 0, 1, 8, 0) == 1
    assert model.bilinear(0, 0, 1, 1, 0, 8) == 1
    assert model.bilinear(0, 1, 0, 0, 8, 8) == 0
    assert model.bilinear(0, 3, 0, 3, 5, 0) == 1
    assert model.bilinear(100, 200, 300, 400, 4, 8) == 225
    assert model.bilinear(1023, 1023, 1023, 1023, 15, 8) == 1023
    assert model.bilinear(1023, 0, 0, 1023, 8, 8) == 512


def test_sample_clamps_both_neighbours():
    upper = [10, 20, 30, 40]
    lower = [50, 60, 70, 80]
    assert model.sample(0, 0, 16, upper, lower) == 10
    assert model.sample(1, 0, 127, upper, lower) == 10
    assert model.sample(7, 0, -8, upper, lower) == 40
    assert model.sample(7, 1, -128, upper, lower) == 60
    assert model.sample(1, 0, 0, upper, lower) == 15


def test_flat_depth_upsamples_the_rows():
    rng = random.Random(1)
    rows = [random_row(rng, depth=rng.randint(0, 255)) for _ in range(2)]
    frame = model.render(frame_events(rows), [Settings(view_step=0x2AAB, line_step=0x1555)])[0]
    upper = [channels(rgb) for rgb, _ in rows[0]]
    lower = [channels(rgb) for rgb, _ in rows[1]]
    width = model.PANEL_WIDTH
    for x in range(width):
        p = x >> 1
        right = min(p + 1, model.ROW_PIXELS - 1)
        for s in range(3):
            even = upper[p][s] if x % 2 == 0 else (upper[p][s] + upper[right][s] + 1) >> 1
            assert channels(frame[x][2])[s] == even
            if x % 2 == 0:
                assert channels(frame[width + x][2])[s] == (upper[p][s] + lower[p][s] + 1) >> 1
    assert frame[3838][2] == rows[0][1919][0]
    assert frame[3839][2] == rows[0][1919][0]


def test_uniform_disparity_moves_each_row():
    rng = random.Random(2)
    rows = [random_row(rng, depth=127), random_row(rng, depth=128)]
    frame = model.render(frame_events(rows), [Settings(gain=(16,) * 8, depth_zero=127, shift=0)])[0]
    width = model.PANEL_WIDTH
    for p in range(model.ROW_PIXELS):
        assert frame[2 * p][2] == rows[0][p][0]
        assert frame[2 * width + 2 * p][2] == rows[1][max(p - 1, 0)][0]
        blend = [(a + b + 1) >> 1 for a, b in zip(channels(rows[0][p][0]), channels(rows[1][p][0]))]
        assert channels(frame[width + 2 * p][2]) == blend


# rows and frames

def test_rows_close_at_line_start_or_full_width():
    rng = random.Random(3)
    lines = [[(rng.getrandbits(30), rng.randint(0, 255)) for _ in range(length)] for length in (700, 1900, 2200, 1920)]
    events = [(0, int(x == 0), rgb, depth) for x, (rgb, depth) in enumerate(lines[0])]
    for r, line in enumerate(lines[1:]):
        events += [(int(r == 0 and x == 0), int(x == 0), rgb, depth) for x, (rgb, depth) in enumerate(line)]
    events += [(1, 1, 0, 0), (0, 1, 1, 1)]

    frames = model.assemble_frames(events)
    assert len(frames) == 1
    rows = frames[0]
    assert len(rows) == 3
    assert rows[0][0] == [rgb for rgb, _ in lines[1]] + [lines[1][-1][0]] * 20
    assert rows[0][1] == [depth for _, depth in lines[1]] + [lines[1][-1][1]] * 20
    assert rows[1][0] == [rgb for rgb, _ in lines[2][:1920]]
    assert rows[2][1] == [depth for _, depth in lines[3]]


def test_frame_start_ends_a_short_frame():
    rng = random.Random(4)
    one = [random_row(rng, depth=90)]
    two = [random_row(rng, depth=90), random_row(rng, depth=90)]
    events = frame_events(one)[:-1] + frame_events(two)
    frames = model.render(events, [Settings()])
    assert [len(frame) for frame in frames] == [7680, 15360]
    width = model.PANEL_WIDTH
    assert frames[0][width:] == [(0, int(x == 0), rgb) for x, (_, _, rgb) in enumerate(frames[0][:width])]
    assert frames[1][3 * width:] == [(0, int(x == 0), rgb) for x, (_, _, rgb) in enumerate(frames[1][2 * width:3 * width])]


def test_rows_past_the_last_frame_row_are_dropped():
    events = [(int(r == 0 and x == 0), int(x == 0), r, x & 0xFF) for r in range(model.FRAME_ROWS + 2) for x in (0, 1)]
    events.append((1, 1, 0, 0))
    rows = model.assemble_frames(events)[0]
    assert len(rows) == model.FRAME_ROWS
    assert rows[-1][0] == [model.FRAME_ROWS - 1] * model.ROW_PIXELS


def test_panel_markers():
    rng = random.Random(5)
    rows = [random_row(rng) for _ in range(2)]
    frames = model.render(frame_events(rows, frames=2), [Settings(gain=(5, -5, 9, -9, 0, 1, -1, 3))])
    assert len(frames) == 2
    for frame in frames:
        assert len(frame) == 4 * model.PANEL_WIDTH
        assert [i for i, pixel in enumerate(frame) if pixel[0]] == [0]
        assert [i for i, pixel in enumerate(frame) if pixel[1]] == [0, 3840, 7680, 11520]
        assert all(0 <= rgb < 1 << 30 for _, _, rgb in frame)


def test_settings_hold_for_their_frame():
    rng = random.Random(6)
    rows = [random_row(rng)]
    events = frame_events(rows, frames=3)
    first = Settings(gain=(40, -40, 40, -40, 40, -40, 40, -40), shift=3)
    second = Settings(gain=(-40, 40, -40, 40, -40, 40, -40, 40), shift=3, view_step=0x2AAB)
    frames = model.render(events, [first, second])
    alone = model.render(frame_events(rows), [second])[0]
    assert frames[0] != frames[1]
    assert frames[1] == alone
    assert frames[2] == alone
    assert model.render(events, [])[0] == model.render(frame_events(rows), [Settings()])[0]


# generated cases

@pytest.mark.parametrize("name", list(gen_cases.CASES))
def test_generated_cases_are_current(name, tmp_path):
    case = gen_cases.write_case(tmp_path, name)
    committed = Path(__file__).resolve().parent / "cases" / name
    for file_name in ("regs.hex", "video.hex", "panel.hex", "frames.hex"):
        assert filecmp.cmp(case / file_name, committed / file_name, shallow=False), file_name
