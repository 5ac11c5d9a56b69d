from dataclasses import dataclass, field

import numpy as np

import bilateral

BEATS_PER_ROW = 128
TILE_BEATS = 16384
TAG_MODULUS = 16


@dataclass
class PixelStream:
    data: np.ndarray
    user: np.ndarray
    last: np.ndarray

    def words(self):
        return (self.last << 33) | (self.user << 32) | self.data


@dataclass
class GuideStream:
    data: np.ndarray
    user: np.ndarray
    last: np.ndarray

    def words(self):
        return (self.last << 21) | (self.user << 16) | self.data


@dataclass
class DepthStream:
    data: np.ndarray
    user: np.ndarray
    last: np.ndarray

    def words(self):
        return (self.last << 34) | (self.user << 32) | self.data


@dataclass
class PixelTile:
    base: int
    tag: int
    header_index: int
    first_beat: int = -1
    beats: int = 0
    framing_ok: bool = True
    finished: bool = False
    iterations: int = 0


@dataclass
class GuideTile:
    tag: int
    first_beat: int
    beats: int = 0
    closed_by_last: bool = False
    finished: bool = False


@dataclass
class GuideAnswer:
    guide: GuideTile
    table: int
    first_depth: int
    iterations: int


@dataclass
class RunResult:
    depth: DepthStream
    answers: list
    pixel_tiles: list
    guide_tiles: list
    pix_framing: bool
    lum_framing: bool
    base_range: bool
    tables_released: int
    tables_left: int
    guide_waiting: bool
    problems: list = field(default_factory=list)


def concatenate(streams, kind):
    if not streams:
        empty = np.zeros(0, dtype=np.int64)
        return kind(empty, empty.copy(), empty.copy())
    return kind(np.concatenate([s.data for s in streams]),
                np.concatenate([s.user for s in streams]),
                np.concatenate([s.last for s in streams]))


def beat_coordinates(count):
    k = np.arange(count, dtype=np.int64)
    return 2 * (k & (BEATS_PER_ROW - 1)), k >> 7


def pack_pixel_beats(left, right):
    left = np.asarray(left, dtype=np.int64)
    right = np.asarray(right, dtype=np.int64)
    data = left[:, 0::2] | right[:, 0::2] << 8 | left[:, 1::2] << 16 | right[:, 1::2] << 24
    return data.ravel()


def unpack_pixel_beats(data):
    data = np.asarray(data, dtype=np.int64).reshape(bilateral.TILE_HEIGHT, BEATS_PER_ROW)
    left = np.empty((bilateral.TILE_HEIGHT, bilateral.TILE_WIDTH), dtype=np.int64)
    right = np.empty_like(left)
    left[:, 0::2] = data & 0xFF
    right[:, 0::2] = data >> 8 & 0xFF
    left[:, 1::2] = data >> 16 & 0xFF
    right[:, 1::2] = data >> 24 & 0xFF
    return left, right


def pack_guide_beats(luma):
    luma = np.asarray(luma, dtype=np.int64)
    return (luma[:, 0::2] | luma[:, 1::2] << 8).ravel()


def header_word(base, tag, upper=0):
    return (base & 0xFFF) | (tag & 0xF) << 12 | (upper & 0xFFFF) << 16


# pixel port

def pixel_port(stream):
    tiles = []
    framing = False
    current = None
    for index, (data, header, last) in enumerate(zip(stream.data.tolist(),
                                                     stream.user.tolist(),
                                                     stream.last.tolist())):
        if header:
            if current is not None:
                framing = True
                current.framing_ok = False
                current.finished = True
            current = PixelTile(base=data & 0xFFF, tag=data >> 12 & 0xF, header_index=index)
            tiles.append(current)
            continue

        if current is None:
            framing = True
            continue

        if current.beats == 0:
            current.first_beat = index
        current.beats += 1
        if last and current.beats < TILE_BEATS:
            framing = True
            current.framing_ok = False
            current.finished = True
            current = None
        elif current.beats == TILE_BEATS:
            if not last:
                framing = True
                current.framing_ok = False
            current.finished = True
            current = None
    return tiles, framing


# guide port

def guide_port(stream):
    tiles = []
    framing = False
    current = None
    for index, (user, last) in enumerate(zip(stream.user.tolist(), stream.last.tolist())):
        if user & 1:
            if current is not None:
                framing = True
                current.finished = True
            current = GuideTile(tag=user >> 1 & 0xF, first_beat=index)
            tiles.append(current)
        elif current is None:
            framing = True
            continue

        current.beats += 1
        if last and current.beats < TILE_BEATS:
            framing = True
            current.closed_by_last = True
            current.finished = True
            current = None
        elif current.beats == TILE_BEATS:
            if not last:
                framing = True
            current.closed_by_last = True
            current.finished = True
            current = None
    return tiles, framing


# tag rule

def match_tags(guide_tags, table_tags):
    answers = []
    released = 0
    position = 0
    for guide in guide_tags:
        answer = None
        while position < len(table_tags):
            difference = (guide - table_tags[position]) % TAG_MODULUS
            if difference == 0:
                answer = position
                break
            if difference < TAG_MODULUS // 2:
                position += 1
                released += 1
                continue
            answer = -1
            break
        if answer is None:
            return answers, released, True
        answers.append(answer)
        if answer >= 0:
            position += 1
            released += 1
    return answers, released, False


def run(pixel_stream, guide_stream, header_iterations, candidates):
    bilateral.check_candidates(candidates)
    problems = []

    pixel_tiles, pix_framing = pixel_port(pixel_stream)
    if len(header_iterations) != len(pixel_tiles):
        raise ValueError(f"{len(pixel_tiles)} headers but {len(header_iterations)} iteration counts")
    for tile, iterations in zip(pixel_tiles, header_iterations):
        tile.iterations = iterations
    base_range = any(not bilateral.base_in_range(t.base, candidates) for t in pixel_tiles)

    tables = []
    for number, tile in enumerate(pixel_tiles):
        if not tile.finished:
            problems.append(f"pixel tile {number} never ends, so it gives no table")
            break
        if tile.framing_ok:
            span = slice(tile.first_beat, tile.first_beat + TILE_BEATS)
            left, right = unpack_pixel_beats(pixel_stream.data[span])
        else:
            left = right = None
        tables.append(bilateral.tile_table(left, right, tile.base, tile.framing_ok,
                                           tile.iterations, candidates))

    guide_tiles, lum_framing = guide_port(guide_stream)
    table_tags = [pixel_tiles[n].tag for n in range(len(tables))]
    matches, released, waiting = match_tags([g.tag for g in guide_tiles], table_tags)
    if waiting:
        problems.append(f"guide tile {len(matches)} waits for a table that never comes")
    if guide_tiles and not guide_tiles[-1].finished:
        problems.append("the last guide tile never ends")
        if matches and len(matches) == len(guide_tiles) and matches[-1] >= 0:
            released -= 1

    depth_parts = []
    answers = []
    first_depth = 0
    for guide, table in zip(guide_tiles, matches):
        span = slice(guide.first_beat, guide.first_beat + guide.beats)
        luma = guide_stream.data[span]
        x, y = beat_coordinates(guide.beats)
        if table >= 0:
            disparity, valid = tables[table]
            even, even_valid = bilateral.slice_pixels(disparity, valid, luma & 0xFF, x, y)
            odd, odd_valid = bilateral.slice_pixels(disparity, valid, luma >> 8 & 0xFF, x + 1, y)
            iterations = pixel_tiles[table].iterations
        else:
            even = odd = np.zeros(guide.beats, dtype=np.int64)
            even_valid = odd_valid = np.zeros(guide.beats, dtype=bool)
            iterations = 0
        data = even | odd << 16
        user = even_valid.astype(np.int64) | odd_valid.astype(np.int64) << 1
        last = np.zeros(guide.beats, dtype=np.int64)
        if guide.closed_by_last:
            last[-1] = 1
        depth_parts.append(DepthStream(data, user, last))
        answers.append(GuideAnswer(guide, table, first_depth, iterations))
        first_depth += guide.beats

    return RunResult(depth=concatenate(depth_parts, DepthStream), answers=answers,
                     pixel_tiles=pixel_tiles, guide_tiles=guide_tiles,
                     pix_framing=pix_framing, lum_framing=lum_framing, base_range=base_range,
                     tables_released=released, tables_left=len(tables) - released,
                     guide_waiting=waiting, problems=problems)
