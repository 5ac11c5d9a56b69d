# Splat, blur and slice on a bilateral grid follow "Exploring Computation-Communication
# Tradeoffs in Camera Systems", section 4.1 (Depth maps from bilateral-space stereo).

import numpy as np

TILE_WIDTH = 256
TILE_HEIGHT = 128
CELL_SIZE = 16
CELLS_X = 16
CELLS_Y = 8
BINS = 8
COST_LIMIT = 63
DISPARITY_LIMIT = 4096
FRACTION_BITS = 4

AXIS_X = 0
AXIS_Y = 1
AXIS_Z = 2
PASS_ORDER = (AXIS_X, AXIS_Y, AXIS_Z)

SUM_BITS = 14
COUNT_BITS = 9
TABLE_WORDS = 256


def check_candidates(candidates):
    if not 12 <= candidates <= 16:
        raise ValueError(f"CANDIDATES must be 12 to 16, not {candidates}")


def base_in_range(base, candidates):
    return base <= DISPARITY_LIMIT - candidates


def costs(left, right, candidates):
    left = np.asarray(left, dtype=np.int64)
    right = np.asarray(right, dtype=np.int64)
    columns = np.arange(left.shape[1])
    volume = np.empty(left.shape + (candidates,), dtype=np.int64)
    for d in range(candidates):
        shifted = right[:, np.maximum(columns - d, 0)]
        volume[..., d] = np.minimum(np.abs(left - shifted), COST_LIMIT)
    return volume


def vertex_of(x, y, luma):
    return (x >> 4), (y >> 4), (luma >> 5)


def splat(left, right, candidates):
    check_candidates(candidates)
    left = np.asarray(left, dtype=np.int64)
    volume = costs(left, right, candidates)
    rows, columns = np.indices(left.shape)
    cx, cy, b = vertex_of(columns, rows, left)
    flat = ((cx * CELLS_Y + cy) * BINS + b).ravel()

    fields = np.empty((flat.size, candidates + 1), dtype=np.int64)
    fields[:, :candidates] = volume.reshape(-1, candidates)
    fields[:, candidates] = 1
    grid = np.zeros((CELLS_X * CELLS_Y * BINS, candidates + 1), dtype=np.int64)
    np.add.at(grid, flat, fields)
    grid = grid.reshape(CELLS_X, CELLS_Y, BINS, candidates + 1)

    if grid[..., :candidates].max() >= 1 << SUM_BITS or grid[..., candidates].max() >= 1 << COUNT_BITS:
        raise AssertionError("splat overflowed a record field")
    return grid


def blur_pass(grid, axis):
    lines = np.moveaxis(np.asarray(grid, dtype=np.int64), axis, 0)
    previous = np.concatenate([lines[:1], lines[:-1]])
    following = np.concatenate([lines[1:], lines[-1:]])
    result = (previous + 2 * lines + following + 2) >> 2
    return np.moveaxis(result, 0, axis)


def blur(grid, iterations):
    if not 1 <= iterations <= 8:
        raise ValueError(f"ITERATIONS must be 1 to 8, not {iterations}")
    for _ in range(iterations):
        for axis in PASS_ORDER:
            grid = blur_pass(grid, axis)
    return grid


def subpixel_offset(before, minimum, after):
    numerator = (before - after) * (1 << FRACTION_BITS)
    denominator = 2 * (before - 2 * minimum + after)
    return np.sign(numerator) * (np.abs(numerator) // denominator)


def decide(grid, base, framing_ok, candidates):
    check_candidates(candidates)
    sums = grid[..., :candidates]
    count = grid[..., candidates]
    best = np.argmin(sums, axis=-1)
    inner = (best > 0) & (best < candidates - 1)

    centre = np.clip(best, 1, candidates - 2)[..., None]
    before = np.take_along_axis(sums, centre - 1, axis=-1)[..., 0]
    minimum = np.take_along_axis(sums, centre, axis=-1)[..., 0]
    after = np.take_along_axis(sums, centre + 1, axis=-1)[..., 0]
    denominator_ok = (before - 2 * minimum + after) > 0
    if np.any(inner & ~denominator_ok):
        raise AssertionError("parabola denominator not positive at an inner minimum")
    before = np.where(inner, before, 1)
    minimum = np.where(inner, minimum, 0)
    after = np.where(inner, after, 1)
    offset = np.where(inner, subpixel_offset(before, minimum, after), 0)

    disparity = (1 << FRACTION_BITS) * (base + best) + offset
    valid = (count != 0) & bool(framing_ok) & base_in_range(base, candidates)
    disparity = np.where(valid, disparity, 0)
    if disparity.min() < 0 or disparity.max() >= 1 << 16:
        raise AssertionError("disparity outside 16 bits")
    return disparity, valid


def empty_table():
    shape = (CELLS_X, CELLS_Y, BINS)
    return np.zeros(shape, dtype=np.int64), np.zeros(shape, dtype=bool)


def tile_table(left, right, base, framing_ok, iterations, candidates):
    if not framing_ok or not base_in_range(base, candidates):
        return empty_table()
    grid = blur(splat(left, right, candidates), iterations)
    return decide(grid, base, True, candidates)


def table_address(cx, cy, half):
    return (cy << 5) | (cx << 1) | half


def table_words(disparity, valid):
    words = [0] * TABLE_WORDS
    for cy in range(CELLS_Y):
        for cx in range(CELLS_X):
            for half in range(2):
                word = 0
                for j in range(4):
                    b = 4 * half + j
                    field = int(disparity[cx, cy, b]) | (int(valid[cx, cy, b]) << 16)
                    word |= field << (32 * j)
                words[table_address(cx, cy, half)] = word
    return words


def table_from_words(words):
    disparity, valid = empty_table()
    for cy in range(CELLS_Y):
        for cx in range(CELLS_X):
            for half in range(2):
                word = words[table_address(cx, cy, half)]
                for j in range(4):
                    field = (word >> (32 * j)) & 0xFFFFFFFF
                    disparity[cx, cy, 4 * half + j] = field & 0xFFFF
                    valid[cx, cy, 4 * half + j] = bool(field >> 16 & 1)
    return disparity, valid


def slice_pixels(disparity, valid, luma, x, y):
    luma = np.asarray(luma, dtype=np.int64)
    x = np.asarray(x, dtype=np.int64)
    y = np.asarray(y, dtype=np.int64)
    cx = x >> 4
    cy = y >> 4

    clamped = (luma < 16) | (luma >= 240)
    position = np.where(clamped, 0, luma - 16)
    low = np.where(luma < 16, 0, np.where(luma >= 240, 7, position >> 5))
    weight = np.where(clamped, 0, position & 31)
    high = np.minimum(low + 1, BINS - 1)

    low_depth = disparity[cx, cy, low]
    low_valid = valid[cx, cy, low]
    high_depth = disparity[cx, cy, high]
    high_valid = valid[cx, cy, high]
    blend = ((32 - weight) * low_depth + weight * high_depth + 16) >> 5

    interpolated = np.where(low_valid & high_valid, blend,
                            np.where(low_valid, low_depth,
                                     np.where(high_valid, high_depth, 0)))
    depth = np.where(weight == 0, low_depth, interpolated)
    depth_valid = np.where(weight == 0, low_valid, low_valid | high_valid)
    return np.where(depth_valid, depth, 0), depth_valid
