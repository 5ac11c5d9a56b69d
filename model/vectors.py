import argparse
import json
import sys
import time
from pathlib import Path

import numpy as np

import scenes
import streams
from streams import GuideStream, PixelStream, TILE_BEATS

REPOSITORY = Path(__file__).resolve().parent.parent
CASES = REPOSITORY / "tests" / "cases"

CASE_FIELDS = {"iterations", "tiles", "note"}
TILE_FIELDS = {"seed", "kind", "base", "tag", "iterations", "guide", "guide_tag",
               "pix_fault", "pix_fault_beat", "lum_fault", "lum_fault_beat"}
REQUIRED_TILE_FIELDS = {"seed", "kind", "base", "tag"}

PIXEL_FAULTS = (None, "early_last", "late_last", "missing_header", "header_mid", "omit")
GUIDE_FAULTS = (None, "early_last", "late_last", "missing_start", "start_mid", "omit")

# omit sends nothing on that port, and guide_tag (the pixel tag by default) goes on the guide start beat.
# A fault beat is the index of the beat carrying tlast for early_last and late_last, and the number
# of data beats sent before the next tile starts for header_mid and start_mid.
DEFAULT_FAULT_BEAT = {"early_last": TILE_BEATS - 2, "late_last": TILE_BEATS,
                      "header_mid": TILE_BEATS // 2, "start_mid": TILE_BEATS // 2}
FAULT_BEAT_RANGE = {"early_last": (0, TILE_BEATS - 2), "late_last": (TILE_BEATS, TILE_BEATS + 255),
                    "header_mid": (0, TILE_BEATS - 1), "start_mid": (1, TILE_BEATS - 1)}

EXTRA_STREAM = 1


class CaseError(ValueError):
    pass


def check_integer(value, low, high, name):
    if isinstance(value, bool) or not isinstance(value, int) or not low <= value <= high:
        raise CaseError(f"{name} must be an integer from {low} to {high}, not {value!r}")
    return value


def fault_beat(tile, port, fault, name):
    key = f"{port}_fault_beat"
    if fault not in DEFAULT_FAULT_BEAT:
        if key in tile:
            raise CaseError(f"{name}: {key} given without a fault that uses it")
        return None
    low, high = FAULT_BEAT_RANGE[fault]
    return check_integer(tile.get(key, DEFAULT_FAULT_BEAT[fault]), low, high, f"{name}.{key}")


def read_case(path):
    try:
        with open(path) as handle:
            case = json.load(handle)
    except json.JSONDecodeError as error:
        raise CaseError(f"{path}: {error}") from None
    if not isinstance(case, dict) or set(case) - CASE_FIELDS or "tiles" not in case:
        raise CaseError(f"{path}: a case holds {sorted(CASE_FIELDS)} and needs tiles")
    if not isinstance(case.get("note", ""), str):
        raise CaseError(f"{path}: note must be text")
    default_iterations = check_integer(case.get("iterations", 8), 1, 8, "iterations")
    if not isinstance(case["tiles"], list) or not case["tiles"]:
        raise CaseError(f"{path}: tiles must be a list of at least one tile")

    tiles = []
    for number, tile in enumerate(case["tiles"]):
        name = f"{path}: tile {number}"
        if not isinstance(tile, dict):
            raise CaseError(f"{name} is not an object")
        unknown = set(tile) - TILE_FIELDS
        missing = REQUIRED_TILE_FIELDS - set(tile)
        if unknown or missing:
            raise CaseError(f"{name}: unknown fields {sorted(unknown)}, missing {sorted(missing)}")
        if tile["kind"] not in scenes.TILE_KINDS:
            raise CaseError(f"{name}: kind must be one of {sorted(scenes.TILE_KINDS)}")
        guide = tile.get("guide", "left")
        if guide not in scenes.GUIDE_KINDS:
            raise CaseError(f"{name}: guide must be one of {sorted(scenes.GUIDE_KINDS)}")
        pix_fault = tile.get("pix_fault")
        lum_fault = tile.get("lum_fault")
        if pix_fault not in PIXEL_FAULTS:
            raise CaseError(f"{name}: pix_fault must be one of {PIXEL_FAULTS}")
        if lum_fault not in GUIDE_FAULTS:
            raise CaseError(f"{name}: lum_fault must be one of {GUIDE_FAULTS}")
        tag = check_integer(tile["tag"], 0, 15, f"{name}.tag")
        tiles.append({
            "seed": check_integer(tile["seed"], 0, 0xFFFFFFFF, f"{name}.seed"),
            "kind": tile["kind"],
            "base": check_integer(tile["base"], 0, 4095, f"{name}.base"),
            "tag": tag,
            "guide_tag": check_integer(tile.get("guide_tag", tag), 0, 15, f"{name}.guide_tag"),
            "iterations": check_integer(tile.get("iterations", default_iterations), 1, 8,
                                        f"{name}.iterations"),
            "guide": guide,
            "pix_fault": pix_fault,
            "pix_fault_beat": fault_beat(tile, "pix", pix_fault, name),
            "lum_fault": lum_fault,
            "lum_fault_beat": fault_beat(tile, "lum", lum_fault, name),
        })
    return tiles


# stream assembly

def zeros(count):
    return np.zeros(count, dtype=np.int64)


def pixel_part(tile, left, right, filler):
    fault = tile["pix_fault"]
    if fault == "omit":
        return None
    data = streams.pack_pixel_beats(left, right)
    last = zeros(TILE_BEATS)
    last[-1] = 1
    beat = tile["pix_fault_beat"]
    if fault == "early_last":
        data, last = data[:beat + 1], zeros(beat + 1)
        last[-1] = 1
    elif fault == "late_last":
        extra = beat + 1 - TILE_BEATS
        data = np.concatenate([data, filler.block((extra,), 1 << 32)])
        last = zeros(beat + 1)
        last[-1] = 1
    elif fault == "header_mid":
        data, last = data[:beat], zeros(beat)

    user = zeros(len(data))
    if fault != "missing_header":
        header = streams.header_word(tile["base"], tile["tag"], filler.below(1 << 16))
        data = np.concatenate([[header], data])
        user = np.concatenate([[1], user])
        last = np.concatenate([[0], last])
    return PixelStream(np.asarray(data, dtype=np.int64), user, last)


def guide_part(tile, left, filler):
    fault = tile["lum_fault"]
    if fault == "omit":
        return None
    luma = scenes.GUIDE_KINDS[tile["guide"]](left)
    data = streams.pack_guide_beats(luma)
    count = TILE_BEATS
    beat = tile["lum_fault_beat"]
    if fault == "early_last":
        count = beat + 1
    elif fault == "late_last":
        count = beat + 1
        data = np.concatenate([data, filler.block((count - TILE_BEATS,), 1 << 16)])
    elif fault == "start_mid":
        count = beat
    data = data[:count]

    # tag bits of beats other than the start beat carry noise, because only the start beat is read
    user = filler.block((count,), 16) << 1
    if fault != "missing_start":
        user[0] = tile["guide_tag"] << 1 | 1
    last = zeros(count)
    if fault != "start_mid":
        last[-1] = 1
    return GuideStream(np.asarray(data, dtype=np.int64), user, last)


def build_streams(tiles):
    pixel_parts = []
    guide_parts = []
    header_iterations = []
    for tile in tiles:
        left, right, _ = scenes.tile_images(tile["kind"], tile["seed"])
        filler = scenes.XorShift32(tile["seed"], EXTRA_STREAM)
        pixels = pixel_part(tile, left, right, filler)
        if pixels is not None:
            pixel_parts.append(pixels)
            header_iterations.extend([tile["iterations"]] * int(pixels.user.sum()))
        guide = guide_part(tile, left, filler)
        if guide is not None:
            guide_parts.append(guide)
    return (streams.concatenate(pixel_parts, PixelStream),
            streams.concatenate(guide_parts, GuideStream), header_iterations)


# output files

def write_hex(path, words, digits):
    text = "\n".join(f"{w:0{digits}x}" for w in words.tolist())
    path.write_text(text + "\n" if text else "")


def render(case_path, output, candidates):
    tiles = read_case(case_path)
    pixel_stream, guide_stream, header_iterations = build_streams(tiles)
    result = streams.run(pixel_stream, guide_stream, header_iterations, candidates)
    if result.tables_left:
        result.problems.append(f"{result.tables_left} tables are never released")
    if result.problems:
        raise CaseError(f"{case_path}: " + "; ".join(result.problems))

    output.mkdir(parents=True, exist_ok=True)
    write_hex(output / "pix.hex", pixel_stream.words(), 9)
    write_hex(output / "lum.hex", guide_stream.words(), 6)
    write_hex(output / "dep.hex", result.depth.words(), 9)
    lines = [f"{a.guide.tag} {a.first_depth} {a.guide.beats} {a.iterations}" for a in result.answers]
    (output / "tiles.txt").write_text("".join(line + "\n" for line in lines))
    counts = (f"pix {len(pixel_stream.data)}\n"
              f"lum {len(guide_stream.data)}\n"
              f"dep {len(result.depth.data)}\n")
    (output / "counts.txt").write_text(counts)
    return result


def summary(name, result, seconds):
    valid = int(np.count_nonzero(result.depth.user)) if len(result.depth.user) else 0
    flags = [label for label, value in (("pix_framing", result.pix_framing),
                                        ("lum_framing", result.lum_framing),
                                        ("base_range", result.base_range)) if value]
    return (f"{name}: {len(result.pixel_tiles)} tables, {len(result.answers)} guide tiles, "
            f"{len(result.depth.data)} depth beats ({valid} with a valid pixel), "
            f"{result.tables_released} released, status {' '.join(flags) or 'clear'}, "
            f"{seconds:.1f} s")


def main(arguments=None):
    parser = argparse.ArgumentParser(prog="vectors.py")
    parser.add_argument("case", nargs="?", type=Path)
    parser.add_argument("output", nargs="?", type=Path)
    parser.add_argument("--all", metavar="OUTPUT_ROOT", type=Path)
    parser.add_argument("--candidates", type=int, default=16)
    options = parser.parse_args(arguments)
    if not 12 <= options.candidates <= 16:
        parser.error("--candidates must be 12 to 16")

    if options.all is not None:
        if options.case or options.output:
            parser.error("--all takes no case file")
        jobs = [(path, options.all / path.stem) for path in sorted(CASES.glob("*.json"))]
        if not jobs:
            parser.error(f"no case files in {CASES}")
    elif options.case and options.output:
        jobs = [(options.case, options.output)]
    else:
        parser.error("give a case file and an output folder, or --all OUTPUT_ROOT")

    start = time.monotonic()
    for case_path, output in jobs:
        begin = time.monotonic()
        try:
            result = render(case_path, output, options.candidates)
        except (CaseError, OSError) as error:
            print(f"error: {error}", file=sys.stderr)
            return 1
        print(summary(case_path.stem, result, time.monotonic() - begin))
    if len(jobs) > 1:
        print(f"{len(jobs)} cases in {time.monotonic() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
