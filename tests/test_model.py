import json
import sys
from pathlib import Path

import numpy as np
import pytest

REPOSITORY = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPOSITORY / "model"))

import bilateral  # noqa: E402
import scenes  # noqa: E402
import streams  # noqa: E402
import vectors  # noqa: E402

C = 16


def tile_zeros():
    return np.zeros((bilateral.TILE_HEIGHT, bilateral.TILE_WIDTH), dtype=np.int64)


def grid_zeros(candidates=C):
    return np.zeros((16, 8, 8, candidates + 1), dtype=np.int64)


def records(sums, counts, candidates=C):
    grid = np.full((len(sums), candidates + 1), 0, dtype=np.int64)
    for row, (values, count) in enumerate(zip(sums, counts)):
        padded = list(values) + [60] * (candidates - len(values))
        grid[row, :candidates] = padded
        grid[row, candidates] = count
    return grid


def check_equal(actual, expected):
    np.testing.assert_array_equal(np.asarray(actual), np.asarray(expected))


# cost

def test_cost_clamp_and_left_edge():
    left = tile_zeros()
    right = tile_zeros()
    left[0, 0] = 100
    left[0, 3] = 50
    left[0, 5] = 100
    left[0, 7] = 200
    right[0, :8] = [30, 52, 45, 50, 136, 137, 136, 137]
    volume = bilateral.costs(left, right, C)

    check_equal(volume[0, 0], [63] * 16)
    check_equal(volume[0, 3], [0, 5, 2, 20] + [20] * 12)
    check_equal(volume[0, 5], [37, 36, 50, 55, 48] + [63] * 11)
    check_equal(volume[0, 7], [63] * 16)


def test_splat_max_cost_tile():
    left = tile_zeros()
    right = np.full_like(left, 255)
    grid = bilateral.splat(left, right, C)
    check_equal(grid[:, :, 0, :C], np.full((16, 8, C), 16128))
    check_equal(grid[:, :, 0, C], np.full((16, 8), 256))
    check_equal(grid[:, :, 1:, :], 0)


def test_splat_vertex_of_one_pixel():
    left = tile_zeros()
    left[70, 37] = 200
    grid = bilateral.splat(left, left.copy(), C)
    assert grid[2, 4, 6, C] == 1
    check_equal(grid[2, 4, 6, :C], [0] + [63] * 15)


# blur

def test_blur_pass_x_replicated_ends_round_half_up():
    grid = grid_zeros()
    grid[:, 2, 3, C] = [2, 4, 1, 7] + [0] * 10 + [0, 9]
    result = bilateral.blur_pass(grid, bilateral.AXIS_X)
    check_equal(result[:, 2, 3, C], [3, 3, 3, 4, 2, 0, 0, 0, 0, 0, 0, 0, 0, 0, 2, 7])
    result[:, 2, 3, C] = 0
    check_equal(result, 0)


def test_blur_pass_z_line_of_eight():
    grid = grid_zeros()
    grid[7, 5, :, 0] = [6, 0, 0, 0, 0, 0, 0, 1]
    result = bilateral.blur_pass(grid, bilateral.AXIS_Z)
    check_equal(result[7, 5, :, 0], [5, 2, 0, 0, 0, 0, 0, 1])


def test_blur_iteration_runs_x_then_y_then_z():
    grid = grid_zeros()
    grid[5, 3, 4, C] = 2
    result = bilateral.blur(grid, 1)
    expected = grid_zeros()
    expected[4:7, 3, 4, C] = 1
    check_equal(result, expected)


def test_blur_nine_but_not_one_reaches_luma_neighbours():
    grid = grid_zeros()
    grid[5, 3, 2, C] = 9
    result = bilateral.blur(grid, 1)
    check_equal(result[5, 3, 1:4, C], [1, 2, 1])
    grid[5, 3, 2, C] = 1
    result = bilateral.blur(grid, 1)
    check_equal(result[5, 3, 1:4, C], [0, 1, 0])


# decide

def test_decide_tie_takes_lowest_index():
    sums = [[9, 5, 3, 3, 7], [9, 3, 7, 3, 9], [3] + [9] * 14 + [3]]
    disparity, valid = bilateral.decide(records(sums, [4, 4, 4]), 10, True, C)
    check_equal(disparity, [16 * 12 + 8, 16 * 11 + 1, 16 * 10])
    check_equal(valid, [True] * 3)


def test_decide_offset_truncates_toward_zero():
    sums = [
        [40, 40, 40, 40, 11, 10, 26],
        [40, 40, 40, 40, 12, 10, 13],
        [40, 40, 40, 40, 15, 10, 12],
        [40, 40, 40, 40, 11, 10, 10],
    ]
    disparity, valid = bilateral.decide(records(sums, [1, 1, 1, 1]), 10, True, C)
    check_equal(disparity, [240 - 7, 240 - 1, 240 + 3, 240 + 8])
    check_equal(valid, [True] * 4)


def test_decide_range_ends_count_and_base():
    sums = [[5] + [9] * 15, [9] * 15 + [5], [9] * 15 + [5]]
    disparity, valid = bilateral.decide(records(sums, [1, 1, 0]), 4080, True, C)
    check_equal(disparity, [65280, 65520, 0])
    check_equal(valid, [True, True, False])

    disparity, valid = bilateral.decide(records(sums, [1, 1, 1]), 4081, True, C)
    check_equal(valid, [False] * 3)
    check_equal(disparity, [0] * 3)

    disparity, valid = bilateral.decide(records(sums, [1, 1, 1]), 100, False, C)
    check_equal(valid, [False] * 3)


def test_decide_twelve_candidates():
    sums = [[9] * 11 + [5], [9, 9, 6, 4, 8] + [9] * 7]
    disparity, valid = bilateral.decide(records(sums, [1, 1], 12), 4084, True, 12)
    check_equal(disparity, [16 * 4095, 16 * 4087 - 2])
    check_equal(valid, [True, True])
    _, valid = bilateral.decide(records(sums, [1, 1], 12), 4085, True, 12)
    check_equal(valid, [False, False])


# result table and slice

def test_table_word_layout():
    disparity, valid = bilateral.empty_table()
    disparity[5, 3, 6] = 0x1234
    valid[5, 3, 6] = True
    valid[0, 0, 0] = True
    words = bilateral.table_words(disparity, valid)
    assert words[107] == 0x11234 << 64
    assert words[0] == 1 << 16
    assert sum(1 for w in words if w) == 2
    back_disparity, back_valid = bilateral.table_from_words(words)
    check_equal(back_disparity, disparity)
    check_equal(back_valid, valid)


def slice_one(disparity, valid, luma, cx, cy):
    depth, depth_valid = bilateral.slice_pixels(disparity, valid, [luma], [16 * cx + 5], [16 * cy + 9])
    return int(depth[0]), bool(depth_valid[0])


def test_slice_weights_at_luma_edges():
    disparity, valid = bilateral.empty_table()
    for b, value in ((0, 100), (1, 300), (2, 1000), (6, 1000), (7, 1100)):
        disparity[3, 2, b] = value
        valid[3, 2, b] = True
    assert slice_one(disparity, valid, 15, 3, 2) == (100, True)
    assert slice_one(disparity, valid, 16, 3, 2) == (100, True)
    assert slice_one(disparity, valid, 48, 3, 2) == (300, True)
    assert slice_one(disparity, valid, 239, 3, 2) == (1097, True)
    assert slice_one(disparity, valid, 240, 3, 2) == (1100, True)
    assert slice_one(disparity, valid, 255, 3, 2) == (1100, True)
    assert slice_one(disparity, valid, 112, 3, 2) == (0, False)


def test_slice_valid_bin_combinations():
    disparity, valid = bilateral.empty_table()
    for cx, low_valid, high_valid in ((0, True, True), (1, True, False), (2, False, True), (3, False, False)):
        if low_valid:
            disparity[cx, 0, 2] = 1000
            valid[cx, 0, 2] = True
        if high_valid:
            disparity[cx, 0, 3] = 1100
            valid[cx, 0, 3] = True
    assert slice_one(disparity, valid, 90, 0, 0) == (1031, True)
    assert slice_one(disparity, valid, 90, 1, 0) == (1000, True)
    assert slice_one(disparity, valid, 90, 2, 0) == (1100, True)
    assert slice_one(disparity, valid, 90, 3, 0) == (0, False)


# scene kinds

def test_lone_runs_nine_hits_per_run():
    left, right, _ = scenes.tile_images("lone_runs", 5)
    runs = (left >> 5).reshape(bilateral.TILE_HEIGHT, 16, 16)
    marked = runs[runs.min(axis=-1) != runs.max(axis=-1)]
    assert len(marked) == 2 * 16 * 8
    check_equal(marked[:, :8], np.repeat(marked[:, :1], 8, axis=1))
    check_equal((marked == marked[:, :1]).sum(axis=1), np.full(len(marked), 9))
    ninth = 8 + np.argmax(marked[:, 8:] == marked[:, :1], axis=1)
    assert set(ninth % 2) == {0, 1}

    counts = bilateral.splat(left, right, C)[..., C]
    lows = []
    for band in range(4):
        cells = counts[4 * band:4 * band + 4]
        low = int(np.argmax(cells[0, 0] == 9))
        expected = np.zeros(8, dtype=np.int64)
        expected[[low, low + 4]] = 9
        expected[7 if low < 2 else 0] = 256 - 18
        check_equal(cells, np.broadcast_to(expected, cells.shape))
        lows.append(low)
    assert sorted(lows) == [0, 1, 2, 3]


# ports and tag rule

def pixel_stream(beats):
    data = [d for d, _, _ in beats]
    user = [u for _, u, _ in beats]
    last = [l for _, _, l in beats]
    return streams.PixelStream(np.array(data, dtype=np.int64), np.array(user, dtype=np.int64),
                               np.array(last, dtype=np.int64))


def full_tile(last=True, extra=0):
    beats = [(0, 0, 0)] * (streams.TILE_BEATS + extra)
    if last:
        beats[-1] = (0, 0, 1)
    return beats


def test_pixel_port_faults():
    header = (streams.header_word(7, 3, 0xBEEF), 1, 0)
    early = [header, (0, 0, 0), (0, 0, 0), (0, 0, 1), (0, 0, 0), (0, 0, 0)]
    tiles, framing = streams.pixel_port(pixel_stream(early + [header] + full_tile()))
    assert framing
    assert [(t.beats, t.framing_ok, t.finished) for t in tiles] == [(3, False, True), (16384, True, True)]
    assert (tiles[1].base, tiles[1].tag) == (7, 3)

    middle = [header] + [(0, 0, 0)] * 5
    tiles, framing = streams.pixel_port(pixel_stream(middle + [header] + full_tile()))
    assert framing
    assert [(t.beats, t.framing_ok) for t in tiles] == [(5, False), (16384, True)]

    tiles, framing = streams.pixel_port(pixel_stream([header] + full_tile(extra=1)))
    assert framing
    assert [(t.beats, t.framing_ok) for t in tiles] == [(16384, False)]

    tiles, framing = streams.pixel_port(pixel_stream([header] + full_tile()))
    assert not framing
    assert [(t.beats, t.framing_ok) for t in tiles] == [(16384, True)]


def guide_stream(beats):
    user = np.array([u for u, _ in beats], dtype=np.int64)
    last = np.array([l for _, l in beats], dtype=np.int64)
    return streams.GuideStream(np.zeros(len(beats), dtype=np.int64), user, last)


def test_guide_port_faults():
    start = (5 << 1 | 1, 0)
    plain = (6 << 1, 0)
    tiles, framing = streams.guide_port(guide_stream([start, plain, plain, start] + [plain] * 16382 + [(0, 1)]))
    assert framing
    assert [(t.tag, t.beats, t.closed_by_last) for t in tiles] == [(5, 3, False), (5, 16384, True)]

    tiles, framing = streams.guide_port(guide_stream([plain, (0, 1), start, (0, 1)]))
    assert framing
    assert [(t.beats, t.closed_by_last) for t in tiles] == [(2, True)]

    tiles, framing = streams.guide_port(guide_stream([start] + [plain] * 16384 + [(0, 1)]))
    assert framing
    assert [(t.beats, t.closed_by_last) for t in tiles] == [(16384, True)]


def test_tag_rule():
    assert streams.match_tags([1, 5, 9], [2, 5, 9]) == ([-1, 1, 2], 3, False)
    assert streams.match_tags([7], [0, 7]) == ([1], 2, False)
    assert streams.match_tags([0, 8], [8]) == ([-1, 0], 1, False)
    assert streams.match_tags([3], []) == ([], 0, True)


def test_beat_packing():
    left = tile_zeros()
    right = tile_zeros()
    left[0, :2] = [1, 3]
    right[0, :2] = [2, 4]
    left[1, 2] = 5
    data = streams.pack_pixel_beats(left, right)
    assert data[0] == 0x04030201 and data[129] == 5
    luma = tile_zeros()
    luma[0, :2] = [0x12, 0x34]
    assert streams.pack_guide_beats(luma)[0] == 0x3412


def test_run_max_cost_tile_one_iteration():
    pixels = streams.pack_pixel_beats(tile_zeros(), np.full_like(tile_zeros(), 255))
    last = np.zeros(streams.TILE_BEATS + 1, dtype=np.int64)
    last[-1] = 1
    user = np.zeros_like(last)
    user[0] = 1
    pixel = streams.PixelStream(np.concatenate([[streams.header_word(5, 9, 0xFFFF)], pixels]), user, last)
    guide_user = np.zeros(streams.TILE_BEATS, dtype=np.int64)
    guide_user[0] = 9 << 1 | 1
    guide = streams.GuideStream(np.full(streams.TILE_BEATS, 10 | 200 << 8, dtype=np.int64), guide_user, last[1:])

    result = streams.run(pixel, guide, [1], C)
    words = result.depth.words()
    check_equal(words[:-1], np.full(streams.TILE_BEATS - 1, 1 << 32 | 80))
    assert words[-1] == 1 << 34 | 1 << 32 | 80
    assert result.tables_released == 1 and not result.pix_framing and not result.lum_framing


# vectors

def single_case(tmp_path, **fields):
    tile = {"seed": 9, "kind": "scene", "base": 300, "tag": 6}
    tile.update(fields)
    case = tmp_path / "single.json"
    case.write_text(json.dumps({"iterations": 2, "tiles": [tile]}))
    return case


def read_lines(path):
    return path.read_text().split()


def test_vectors_files_agree(tmp_path):
    case = single_case(tmp_path, lum_fault="early_last", lum_fault_beat=100)
    output = tmp_path / "out"
    vectors.render(case, output, 12)

    pix = read_lines(output / "pix.hex")
    lum = read_lines(output / "lum.hex")
    dep = read_lines(output / "dep.hex")
    assert read_lines(output / "counts.txt") == ["pix", str(len(pix)), "lum", str(len(lum)), "dep", str(len(dep))]
    assert (len(pix), len(lum), len(dep)) == (16385, 101, 101)
    assert {len(w) for w in pix} == {9} and {len(w) for w in lum} == {6} and {len(w) for w in dep} == {9}
    assert int(pix[0], 16) >> 32 == 1 and int(pix[0], 16) & 0xFFFF == 6 << 12 | 300
    assert int(pix[-1], 16) >> 33 == 1
    assert int(lum[0], 16) >> 16 & 0x1F == 6 << 1 | 1
    assert (output / "tiles.txt").read_text() == "6 0 101 2\n"
    assert [int(w, 16) >> 34 for w in dep] == [0] * 100 + [1]
    assert all(int(w, 16) >> 32 & 3 == 3 for w in dep)


def test_every_case_file_renders(tmp_path):
    cases = sorted((REPOSITORY / "tests" / "cases").glob("*.json"))
    assert len(cases) == 10
    for case in cases:
        result = vectors.render(case, tmp_path / case.stem, C)
        assert result.tables_left == 0 and not result.problems


def test_bad_case_is_refused(tmp_path):
    with pytest.raises(vectors.CaseError):
        vectors.render(single_case(tmp_path, kind="stripes"), tmp_path / "out", C)
    with pytest.raises(vectors.CaseError):
        vectors.render(single_case(tmp_path, pix_fault="header_mid"), tmp_path / "out", C)


# the checks above must fail on a wrong value

def test_off_by_one_is_detected(tmp_path):
    grid = grid_zeros()
    grid[:, 2, 3, C] = [2, 4, 1, 7] + [0] * 12
    result = bilateral.blur_pass(grid, bilateral.AXIS_X)[:, 2, 3, C]
    wrong = [3, 3, 3, 4, 2] + [0] * 11
    wrong[0] += 1
    with pytest.raises(AssertionError):
        check_equal(result, wrong)

    case = single_case(tmp_path)
    first = tmp_path / "first"
    vectors.render(case, first, C)
    depth = read_lines(first / "dep.hex")
    depth[4000] = f"{int(depth[4000], 16) + 1:09x}"
    (first / "dep.hex").write_text("\n".join(depth) + "\n")
    second = tmp_path / "second"
    vectors.render(case, second, C)
    assert (first / "pix.hex").read_text() == (second / "pix.hex").read_text()
    with pytest.raises(AssertionError):
        assert (first / "dep.hex").read_text() == (second / "dep.hex").read_text()
