import argparse
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dnr_model as model  # noqa: E402
import dnr_stream as stream  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_DIR = os.path.join(ROOT, "tests", "cases")

ADDR_IRQ_ENABLE = 0x008
ADDR_WIDTH = 0x010
ADDR_HEIGHT = 0x014
ADDR_LEVEL = (0x020, 0x024, 0x028)
ADDR_TABLE = (0x100, 0x120, 0x140)
IRQ_ALL = 0xF00


# TABLES AND SETTINGS

def decay_table(scale, zero_first=False, zero_from=None):
    table = [int(round(63 * np.exp(-i / scale))) for i in range(32)]
    if zero_first:
        table[0] = 0
    if zero_from is not None:
        table[zero_from:] = [0] * (32 - zero_from)
    return tuple(table)


DEFAULT_CONFIG = model.Config(levels=(
    model.LevelSettings(a=6, b=24, s=10, table=decay_table(6)),
    model.LevelSettings(a=3, b=12, s=10, table=decay_table(4)),
    model.LevelSettings(a=2, b=6, s=9, table=decay_table(8)),
))

# T[0] = 0 empties the weights of flat windows, and the all-zero G2 table leaves G2 unfiltered.
# LEVEL0 reaches the largest shift (e = 14, S = 15) and LEVEL1 the smallest (v = 1, S = 0).
SATURATE_CONFIG = model.Config(levels=(
    model.LevelSettings(a=255, b=1023, s=15, table=decay_table(3, zero_first=True, zero_from=20)),
    model.LevelSettings(a=0, b=0, s=0, table=decay_table(10, zero_from=24)),
    model.LevelSettings(a=40, b=3, s=12, table=(0,) * 32),
))


def register_writes(cfg, width, height, irq_enable=None):
    writes = []
    for address, level in zip(ADDR_LEVEL, cfg.levels):
        writes.append((address, level.a | (level.b << 8) | (level.s << 20)))
    for address, level in zip(ADDR_TABLE, cfg.levels):
        for word in range(8):
            entries = level.table[4 * word:4 * word + 4]
            value = sum(entry << (8 * n) for n, entry in enumerate(entries))
            writes.append((address + 4 * word, value))
    if irq_enable is not None:
        writes.append((ADDR_IRQ_ENABLE, irq_enable))
    writes.append((ADDR_WIDTH, width))
    writes.append((ADDR_HEIGHT, height))
    return writes


# SCENES

def mosaic(rgbw, width, height):
    return np.choose(model.cfa_sites(width, height), rgbw)


def smooth_scene(width, height, rng, noise=1.0, flat_patches=2, discs=3):
    ys, xs = np.mgrid[0:height, 0:width].astype(np.float64)

    # gradients
    base = rng.uniform(150, 450, 3)
    slope_x = rng.uniform(-1.5, 1.5, 3) * 256 / max(width, 1)
    slope_y = rng.uniform(-1.5, 1.5, 3) * 32 / max(height, 32)
    rgb = [base[c] + slope_x[c] * xs + slope_y[c] * ys for c in range(3)]

    # edges
    for _ in range(discs):
        x0, y0 = rng.uniform(0, width), rng.uniform(0, height)
        radius = rng.uniform(4, 14)
        step = rng.uniform(-220, 220, 3)
        inside = (xs - x0) ** 2 + (ys - y0) ** 2 < radius ** 2
        for c in range(3):
            rgb[c] = rgb[c] + step[c] * inside
    angle = rng.uniform(0, np.pi)
    half = (xs - width / 2) * np.cos(angle) + (ys - height / 2) * np.sin(angle) > 0
    step = rng.uniform(-150, 150, 3)
    for c in range(3):
        rgb[c] = rgb[c] + step[c] * half

    # white responds to all three colours
    white = 0.45 * (rgb[0] + rgb[1] + rgb[2])
    clean = mosaic([rgb[0], rgb[1], rgb[2], white], width, height)

    # signal dependent noise
    sigma = noise * np.sqrt(np.maximum(clean, 0) * 0.3 + 4)
    raw = np.rint(clean + sigma * rng.standard_normal(clean.shape))
    raw = np.clip(raw, 0, 1023).astype(np.int64)

    # flat patches of one value, with no noise
    for _ in range(flat_patches):
        patch_w = int(rng.integers(6, 14))
        patch_h = int(rng.integers(6, 14))
        x0 = int(rng.integers(0, max(width - patch_w, 1)))
        y0 = int(rng.integers(0, max(height - patch_h, 1)))
        raw[y0:y0 + patch_h, x0:x0 + patch_w] = int(rng.integers(0, 1024))
    return raw


def extreme_scene(width, height, rng):
    raw = smooth_scene(width, height, rng, noise=2.0, flat_patches=1)
    white = ((np.arange(height)[:, None] + np.arange(width)[None, :]) & 1) == 0
    third = width // 3

    # black and white blocks
    raw[2:10, 4:16] = 0
    raw[12:20, 4:16] = 1023

    # colour against white at full scale
    block = (slice(2, 10), slice(third, third + 12))
    raw[block] = np.where(white[block], 0, 1023)
    block = (slice(12, 20), slice(third, third + 12))
    raw[block] = np.where(white[block], 1023, 0)

    # isolated dark and bright pixels
    raw[2:12, 2 * third:2 * third + 12] = 1023
    raw[6, 2 * third + 6] = 0
    raw[13:22, 2 * third:2 * third + 12] = 0
    raw[17, 2 * third + 5] = 1023

    # bright field with noise up to the rail
    noisy = rng.integers(960, 1024, (6, 10))
    raw[height - 7:height - 1, width - 12:width - 2] = noisy
    return raw


def tall_scene(width, height, rng):
    ys, xs = np.mgrid[0:height, 0:width]
    ramp = 100 + (ys * 800) // height + 2 * xs
    noise = rng.integers(-3, 4, ramp.shape)
    return np.clip(ramp + noise, 0, 1023).astype(np.int64)


# STIMULUS WITH ERRORS

def error_beats(frames):
    first, second, third = frames
    beats = []

    # short line at row 3, long line at row 5
    for y in range(first.shape[0]):
        if y == 3:
            row = first[y, :41]
        elif y == 5:
            row = np.concatenate([first[y], np.arange(6) * 100 + 7])
        else:
            row = first[y]
        for x, value in enumerate(row):
            beats.append(stream.Beat(int(value), int(x == 0 and y == 0), int(x == len(row) - 1)))

    # pixels between frames without tuser
    for value in (11, 22, 33, 44, 55):
        beats.append(stream.Beat(value, 0, 0))

    # second frame cut by a start of frame at row 10, column 20
    width = second.shape[1]
    for index in range(10 * width + 20):
        y, x = divmod(index, width)
        beats.append(stream.Beat(int(second[y, x]), int(index == 0), int(x == width - 1)))

    beats.extend(stream.frame_beats(third))
    return beats


# STIMULUS WITH GAPS, STRAY PIXELS AND A CORE RESET

def gap_beats(frames, gaps):
    beats = stream.frame_beats(frames[0])
    for image, cycles in zip(frames[1:], gaps):
        if cycles:
            beats.append(stream.Idle(cycles))
        beats.extend(stream.frame_beats(image))
    return beats


def stray_beats(frames, reset_row, reset_cycles):
    first, second, third = frames
    beats = stream.frame_beats(first)
    width = first.shape[1]

    # core reset at the start of a row, then the rest of the frame without tuser
    cut = reset_row * width
    beats.insert(cut, stream.CoreReset(reset_cycles))
    if beats[cut + 1].user:
        raise ValueError("the beat after a core reset must not start a frame")

    # a frame with one row too many
    extra = (np.arange(width) * 7 + 100) % 1024
    beats.extend(stream.frame_beats(second))
    beats.extend(stream.Beat(int(value), 0, int(x == width - 1)) for x, value in enumerate(extra))

    beats.extend(stream.frame_beats(third))
    return beats


# CASES

def scene_frames(geometry, seeds, maker=smooth_scene):
    return [maker(width, height, np.random.default_rng(seed)) for (width, height), seed in zip(geometry, seeds)]


def plain_case(geometry, seeds, cfg=DEFAULT_CONFIG, maker=smooth_scene, irq_enable=None, note=""):
    frames = scene_frames(geometry, seeds, maker)
    beats = [beat for image in frames for beat in stream.frame_beats(image)]
    notes = ["frame %d: W %d, H %d, seed %d, %s" % (k, w, h, seed, note or "no errors")
             for k, ((w, h), seed) in enumerate(zip(geometry, seeds))]
    return dict(cfg=cfg, geometry=geometry, beats=beats, notes=notes, irq_enable=irq_enable)


def errors_case():
    geometry = [(64, 24), (64, 24), (64, 24)]
    seeds = [701, 702, 703]
    frames = scene_frames(geometry, seeds)
    held = frames[1][10, 20]
    frames[2][0, 0] = held
    beats = error_beats(frames)
    notes = [
        "frame 0: W 64, H 24, seed 701, tlast at column 40 of row 3 (short line), row 5 carries 70 pixels "
        "(long line), then 5 pixels without tuser",
        "frame 1: W 64, H 24, seed 702, tuser at row 10, column 20 (early start of frame), completed with zeros",
        "frame 2: W 64, H 24, seed 703, starts with the held pixel, no errors",
    ]
    return dict(cfg=DEFAULT_CONFIG, geometry=geometry, beats=beats, notes=notes, irq_enable=IRQ_ALL)


# Idle gaps of 0 to 17 row periods, then some that end inside a row.
GAP_ROWS = list(range(18))
GAP_EXTRA = [(2, 37), (5, 90), (8, 1), (11, 64), (16, 100), (17, 127)]


def gaps_case():
    width, height = 128, 24
    gaps = [rows * width for rows in GAP_ROWS] + [rows * width + cycles for rows, cycles in GAP_EXTRA]
    geometry = [(width, height)] * (len(gaps) + 1)
    seeds = [801 + k for k in range(len(geometry))]
    frames = scene_frames(geometry, seeds)
    beats = gap_beats(frames, gaps)
    notes = ["frame %d: W %d, H %d, seed %d, no errors" % (k, width, height, seed) for k, seed in enumerate(seeds)]
    notes += ["input idle for %d cycles (%d rows and %d cycles) before frame %d" % (cycles, cycles // width,
                                                                                     cycles % width, k + 1)
              for k, cycles in enumerate(gaps)]
    return dict(cfg=DEFAULT_CONFIG, geometry=geometry, beats=beats, notes=notes, irq_enable=None)


def strays_case():
    width, height = 128, 24
    geometry = [(width, height)] * 3
    seeds = [901, 902, 903]
    frames = scene_frames(geometry, seeds)
    beats = stray_beats(frames, reset_row=10, reset_cycles=3)
    notes = [
        "frame 0: W 128, H 24, seed 901, core reset of 3 cycles before row 10, rows 10 to 23 follow without tuser",
        "frame 1: W 128, H 24, seed 902, then a 25th row without tuser",
        "frame 2: W 128, H 24, seed 903, no errors",
        "output: frames 1 and 2 only",
    ]
    return dict(cfg=DEFAULT_CONFIG, geometry=geometry, beats=beats, notes=notes, irq_enable=None)


# Narrow widths and widths around 128, back to back. Frame 0 is written as W 16 and taken as 24.
NARROW_WIDTHS = [16, 24, 32, 32, 40, 36, 124, 128, 128, 132]


def narrow_case():
    geometry = [(width, 24) for width in NARROW_WIDTHS]
    seeds = [1001 + k for k in range(len(geometry))]
    frames = scene_frames([stream.captured_geometry(*size) for size in geometry], seeds)
    beats = [beat for image in frames for beat in stream.frame_beats(image)]
    notes = ["frame %d: W %d (written %d), H 24, seed %d, no errors" % (k, image.shape[1], written, seed)
             for k, (image, (written, _), seed) in enumerate(zip(frames, geometry, seeds))]
    return dict(cfg=DEFAULT_CONFIG, geometry=geometry, beats=beats, notes=notes, irq_enable=None)


# Heavy noise and a short coarse shift give the coarse filter's weight units large distances and indices across the table.
NOISY_CONFIG = model.Config(levels=(
    model.LevelSettings(a=6, b=24, s=8, table=decay_table(6)),
    model.LevelSettings(a=1, b=2, s=2, table=decay_table(5)),
    model.LevelSettings(a=1, b=1, s=1, table=decay_table(7)),
))


def noisy_scene(width, height, rng):
    return smooth_scene(width, height, rng, noise=8.0, flat_patches=1)


def all_cases():
    return {
        "workload": plain_case([(256, 32)] * 3, [101, 102, 103]),
        "backpressure": plain_case([(256, 24)] * 2, [201, 202], cfg=NOISY_CONFIG, maker=noisy_scene,
                                   note="strong noise, and settings that spread the coarse filter's table indices"),
        "widths": plain_case([(256, 24), (208, 24), (256, 24)], [301, 302, 303]),
        "small": plain_case([(24, 24), (24, 24), (28, 28)], [401, 402, 403]),
        "tall": plain_case([(24, 8188)], [501], maker=tall_scene),
        "errors": errors_case(),
        "saturate": plain_case([(128, 24)], [601], cfg=SATURATE_CONFIG, maker=extreme_scene,
                               irq_enable=IRQ_ALL, note="extremes 0 and 1023, T[0] = 0, G2 table all zero"),
        "gaps": gaps_case(),
        "strays": strays_case(),
        "narrow": narrow_case(),
    }


# FILES

def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


def saturation_counts(raw, cfg):
    planes = model.pyramid(raw, cfg)
    counts = {
        "G0' at 0": int(np.sum(planes["G0'"] == 0)),
        "G0' at 4095": int(np.sum(planes["G0'"] == model.GAUSS_MAX)),
        "out at 0": int(np.sum(planes["out"] == 0)),
        "out at 1023": int(np.sum(planes["out"] == model.RAW_MAX)),
    }
    level0, level1, level2 = cfg.levels
    for name, plane, intensity, level in (("L0", planes["L0"], planes["E(G1')"], level0),
                                          ("L1", planes["L1"], planes["E(G2')"], level1),
                                          ("G2", planes["G2"], planes["G2"], level2)):
        weights = model.filter_weights(model.windows(plane), intensity, level.a, level.b, level.s, level.table)
        counts["sw = 0 in " + name] = int(np.sum(weights.sum(axis=0) == 0))
    return counts


def write_case(name, case):
    folder = os.path.join(CASE_DIR, name)
    os.makedirs(folder, exist_ok=True)
    cfg = case["cfg"]
    width, height = case["geometry"][0]

    frames_in, status, open_frame = stream.assemble_frames(case["beats"], case["geometry"])
    if open_frame:
        raise RuntimeError("%s: a frame is still open after the last beat" % name)
    results = [model.process_frame(image, cfg) for image in frames_in]
    out = stream.output_beats(results)

    regs = ["%03x%08x" % write for write in register_writes(cfg, width, height, case["irq_enable"])]
    write_lines(os.path.join(folder, "regs.hex"), regs + ["fffffffffff"])
    write_lines(os.path.join(folder, "frames.hex"),
                ["%04x%04x" % size for size in case["geometry"]] + ["ffffffff"])
    write_lines(os.path.join(folder, "input.hex"),
                ["%04x" % stream.encode_beat(beat) for beat in case["beats"]] + ["8000"])
    write_lines(os.path.join(folder, "output.hex"),
                ["%04x" % stream.encode_beat(beat) for beat in out] + ["8000"])
    write_lines(os.path.join(folder, "status.hex"), ["%08x" % status])
    write_lines(os.path.join(folder, "notes.txt"),
                ["These files are generated by model/gen_cases.py and must not be edited."] + case["notes"])

    size = sum(os.path.getsize(os.path.join(folder, entry)) for entry in os.listdir(folder))
    print("%-13s %2d frames  %7d beats in  %7d beats out  status %03x  %8d bytes"
          % (name, len(frames_in), len(case["beats"]), len(out), status, size))
    return size, frames_in


def main():
    parser = argparse.ArgumentParser(description="Write the test cases under tests/cases.")
    parser.add_argument("cases", nargs="*", help="case names (default: all)")
    args = parser.parse_args()

    start = time.monotonic()
    cases = all_cases()
    names = args.cases or list(cases)
    unknown = [name for name in names if name not in cases]
    if unknown:
        parser.error("unknown case: " + ", ".join(unknown))

    total = 0
    for name in names:
        size, frames_in = write_case(name, cases[name])
        total += size
        if name == "saturate":
            for label, count in saturation_counts(frames_in[0], cases[name]["cfg"]).items():
                print("    %-14s %6d" % (label, count))
    print("total %d bytes, %.2f s" % (total, time.monotonic() - start))


if __name__ == "__main__":
    main()
