import numpy as np

from bilateral import BINS, CELL_SIZE, CELLS_X, CELLS_Y, TILE_HEIGHT, TILE_WIDTH

MASK = 0xFFFFFFFF
EXTREME_LUMA = (0, 15, 16, 239, 240, 255)
MAX_TRUE_DISPARITY = 15
MARGIN = 16


class XorShift32:
    def __init__(self, seed, stream=0):
        state = (seed * 0x9E3779B1 + stream * 0x85EBCA77 + 0x6A09E667) & MASK
        self.state = state or 0x6A09E667
        for _ in range(8):
            self.next()

    def next(self):
        x = self.state
        x ^= (x << 13) & MASK
        x ^= x >> 17
        x ^= (x << 5) & MASK
        self.state = x
        return x

    def below(self, limit):
        return self.next() % limit

    def block(self, shape, limit):
        count = int(np.prod(shape))
        x = self.state
        values = [0] * count
        for i in range(count):
            x ^= (x << 13) & MASK
            x ^= x >> 17
            x ^= (x << 5) & MASK
            values[i] = x
        self.state = x
        return (np.array(values, dtype=np.int64) % limit).reshape(shape)


def cell_map(values):
    rows = np.arange(TILE_HEIGHT) // CELL_SIZE
    columns = np.arange(TILE_WIDTH) // CELL_SIZE
    return np.asarray(values)[columns[None, :], rows[:, None]]


def smooth_texture(random, width):
    texture = random.block((TILE_HEIGHT, width), 256)
    for _ in range(2):
        padded = np.pad(texture, ((0, 0), (1, 1)), mode="edge")
        texture = (padded[:, :-2] + 2 * padded[:, 1:-1] + padded[:, 2:] + 2) >> 2
    return np.clip(2 * (texture - 128) + 128, 0, 255)


def disparity_plane(random):
    start = random.below(MAX_TRUE_DISPARITY + 1)
    slope_x = random.below(9) - 4
    slope_y = random.below(9) - 4
    cx = np.arange(CELLS_X)[:, None]
    cy = np.arange(CELLS_Y)[None, :]
    return np.clip(start + (slope_x * cx) // 8 + (slope_y * cy) // 4, 0, MAX_TRUE_DISPARITY)


def shifted_right(random, extended, disparity, noise=2):
    columns = np.arange(TILE_WIDTH)[None, :] + cell_map(disparity)
    rows = np.arange(TILE_HEIGHT)[:, None]
    jitter = random.block((TILE_HEIGHT, TILE_WIDTH), 2 * noise + 1) - noise
    return np.clip(extended[rows, columns] + jitter, 0, 255)


def extend_cells(values):
    last_column = values[:, -1:]
    return np.concatenate([values, np.repeat(last_column, MARGIN, axis=1)], axis=1)


# tile kinds

def scene(random):
    disparity = disparity_plane(random)
    brightness = np.full((CELLS_X, CELLS_Y), random.below(61) - 30)
    x0, y0 = random.below(10), random.below(5)
    width, height = 3 + random.below(4), 2 + random.below(3)
    step = 3 + random.below(5)
    region = (slice(x0, x0 + width), slice(y0, y0 + height))
    disparity[region] = np.clip(disparity[region] + step, 0, MAX_TRUE_DISPARITY)
    brightness[region] += 70

    texture = smooth_texture(random, TILE_WIDTH + MARGIN)
    extended = np.clip(texture + extend_cells(cell_map(brightness)), 0, 255)
    return extended[:, :TILE_WIDTH], shifted_right(random, extended, disparity), disparity


def random_tile(random):
    left = random.block((TILE_HEIGHT, TILE_WIDTH), 256)
    return left, random.block((TILE_HEIGHT, TILE_WIDTH), 256), None


def extremes(random):
    choices = np.array(EXTREME_LUMA)
    left = choices[random.block((TILE_HEIGHT, TILE_WIDTH), len(choices))]
    return left, choices[random.block((TILE_HEIGHT, TILE_WIDTH), len(choices))], None


def max_cost(random):
    left = np.zeros((TILE_HEIGHT, TILE_WIDTH), dtype=np.int64)
    return left, np.full_like(left, 255), None


def binned_scene(random, bins_of_pixel, disparity):
    texture = smooth_texture(random, TILE_WIDTH + MARGIN)
    extended = 32 * bins_of_pixel + (texture >> 3)
    return extended[:, :TILE_WIDTH], shifted_right(random, extended, disparity), disparity


def one_bin(random):
    disparity = disparity_plane(random)
    b = 2 + random.below(BINS - 4)
    bins = np.full((TILE_HEIGHT, TILE_WIDTH + MARGIN), b)
    return binned_scene(random, bins, disparity)


def sparse(random):
    disparity = disparity_plane(random)
    first = random.block((CELLS_X, CELLS_Y), BINS)
    second = (first + 1 + random.block((CELLS_X, CELLS_Y), BINS - 1)) % BINS
    pick = random.block((TILE_HEIGHT, TILE_WIDTH + MARGIN), 2)
    bins = np.where(pick == 0, extend_cells(cell_map(first)), extend_cells(cell_map(second)))
    return binned_scene(random, bins, disparity)


def merge_slots(random):
    cx = np.arange(CELLS_X)[:, None]
    cy = np.arange(CELLS_Y)[None, :]
    start = random.below(16)
    disparity = (5 * cx + 3 * cy + start) % (MAX_TRUE_DISPARITY + 1)
    low = np.full((CELLS_X, CELLS_Y), 1 + random.below(2))
    high = 5 + (cx + 2 * cy) % 3
    pick = random.block((TILE_HEIGHT, TILE_WIDTH + MARGIN), 2)
    bins = np.where(pick == 0, extend_cells(cell_map(low)), extend_cells(cell_map(high)))
    return binned_scene(random, bins, disparity)


# two runs in each cell hit one bin nine times, eight of them in the first four beats, so a run count that drops
# bit 3 leaves the bins beside it empty; each band of four cell columns takes bins k and k + 4, with its
# background at the far end of the luma range
def lone_runs(random):
    disparity = disparity_plane(random)
    order = np.argsort(random.block((4,), 1 << 16))
    low = np.repeat(order[np.arange(CELLS_X) // 4, None], CELLS_Y, axis=1)
    first = random.block((CELLS_X, CELLS_Y), CELL_SIZE)
    second = (first + 1 + random.block((CELLS_X, CELLS_Y), CELL_SIZE - 1)) % CELL_SIZE
    ninth = CELL_SIZE // 2 + random.block((2, CELLS_X, CELLS_Y), CELL_SIZE // 2)

    rows = np.arange(TILE_HEIGHT)[:, None] % CELL_SIZE
    columns = np.arange(TILE_WIDTH + MARGIN)[None, :] % CELL_SIZE
    bins = extend_cells(cell_map(np.where(low < 2, BINS - 1, 0)))
    for pattern, (row, last) in enumerate(((first, ninth[0]), (second, ninth[1]))):
        hit = rows == extend_cells(cell_map(row))
        hit &= (columns < CELL_SIZE // 2) | (columns == extend_cells(cell_map(last)))
        bins = np.where(hit, extend_cells(cell_map(low + 4 * pattern)), bins)
    return binned_scene(random, bins, disparity)


TILE_KINDS = {
    "scene": scene,
    "random": random_tile,
    "extremes": extremes,
    "max_cost": max_cost,
    "one_bin": one_bin,
    "sparse": sparse,
    "merge_slots": merge_slots,
    "lone_runs": lone_runs,
}


# guide luma

def guide_left(left):
    return left


def guide_sweep(left):
    rows = np.arange(TILE_HEIGHT)[:, None]
    columns = np.arange(TILE_WIDTH)[None, :]
    return 16 * (rows % CELL_SIZE) + columns % CELL_SIZE


GUIDE_KINDS = {
    "left": guide_left,
    "sweep": guide_sweep,
}


def tile_images(kind, seed):
    left, right, disparity = TILE_KINDS[kind](XorShift32(seed))
    return np.asarray(left, dtype=np.int64), np.asarray(right, dtype=np.int64), disparity
