import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dnr_model as model  # noqa: E402
import dnr_stream as stream  # noqa: E402
from dnr_stream import Beat  # noqa: E402

failures = []


def check(name, condition, detail=""):
    print("%-4s %s%s" % ("ok" if condition else "FAIL", name, "" if condition else "  " + str(detail)))
    if not condition:
        failures.append(name)


DECAY6 = tuple(int(round(63 * np.exp(-i / 6))) for i in range(32))
FLAT_CONFIG = model.Config(levels=(model.LevelSettings(6, 24, 10, DECAY6),) * 3)


# RECIPROCAL

def test_recip():
    table = model.RECIP_TABLE
    check("recip table spans 514..1016", table.min() == 514 and table.max() == 1016, (table.min(), table.max()))
    check("recip table decreasing", np.all(np.diff(table) < 0))

    check("recip(1) = (1016, 0)", tuple(int(v) for v in model.recip(1)) == (1016, 0))
    check("recip(175) = (749, 7)", tuple(int(v) for v in model.recip(175)) == (749, 7))
    check("recip(567) = (930, 9)", tuple(int(v) for v in model.recip(567)) == (930, 9))

    u = np.arange(1, 1 << 16)
    mantissa, exponent = model.recip(u)
    error = mantissa * u / 2.0 ** (exponent + 10) - 1
    check("recip within 0.81% of 1/u", np.max(np.abs(error)) < 0.0081, np.max(np.abs(error)))


# PYRAMID

def test_pyramid():
    constant = np.full((6, 10), 2345)
    check("expand of a constant is the constant", np.all(model.expand(constant) == 2345))
    check("reduce of a constant is the constant", np.all(model.reduce(np.full((8, 12), 1234)) == 1234))

    ramp = np.tile(np.arange(4) * 100, (2, 1))
    row = model.expand(ramp)[0]
    check("expand of a ramp", list(row) == [13, 50, 100, 150, 200, 250, 288, 300], list(row))

    raw = np.arange(16).reshape(4, 4) * 10
    plane = model.white_plane(raw)
    check("white site is 4 p", plane[0, 0] == 0 and plane[1, 1] == 200)
    check("colour site at the left edge reflects", plane[1, 0] == 2 * 50 + 0 + 80, plane[1, 0])
    check("colour site at the corner reflects", plane[3, 0] == 2 * 130 + 2 * 80, plane[3, 0])


# RANGE FILTER

def test_filter():
    # v = ((8 * 1000) >> 6) + 475 = 600, recip = (868, 9), t = 19
    # d      63  64  67  121  .  129  4095  127  0
    # n       0   1   1    1  .    2     6    1  0
    # m      63  32  34   61  .   32    64   64  0
    # t_k    19  17  17   17  .   15     7   17  19
    # index   7   7   8   25  0   27    31   27  0
    # weights 20 20 17 1 63 1 0 1 63, sw = 186, swx = 19854, recip(186) = (701, 7)
    window = np.array([163, 36, 167, -21, 100, 229, -4096, 227, 100])
    indices = model.filter_weights(window, 1000, 8, 475, 10, tuple(range(32)))
    check("hand indices", list(indices) == [7, 7, 8, 25, 0, 27, 31, 27, 0], list(indices))
    weights = model.filter_weights(window, 1000, 8, 475, 10, DECAY6)
    check("hand weights", list(weights) == [20, 20, 17, 1, 63, 1, 0, 1, 63], list(weights))
    out = model.range_filter(window, 1000, 8, 475, 10, DECAY6, unsigned=False)
    check("hand 3x3 filter gives 106", out == 106, out)
    out = model.range_filter(-window, 1000, 8, 475, 10, DECAY6, unsigned=False)
    check("negated window gives -106", out == -106, out)

    zero_table = (0,) * 32
    out = model.range_filter(window, 1000, 8, 475, 10, zero_table, unsigned=False)
    check("sw = 0 keeps the centre", out == 100, out)

    # A = B = 0 gives v = 1, and S = 2 gives t = 2, so d = 64 has t_k = 0 and d = 4095 has t_k = -10
    window = np.array([0, 0, 0, 0, 0, 0, 64, 4095, 1])
    weights = model.filter_weights(window, 0, 0, 0, 2, tuple(range(32)))
    check("v = 1 and t_k down to -10", list(weights) == [0] * 6 + [31, 31, 31], list(weights))
    weights = model.filter_weights(np.array([0, 0, 0, 0, 0, 0, 0, 0, 5]), 0, 0, 0, 0, tuple(range(32)))
    check("v = 1 and shift 0", list(weights) == [0] * 8 + [31], list(weights))

    # a full table gains 567 * 930 / 2^19, so a flat window at the rail saturates
    top = np.full(9, 4095)
    out = model.range_filter(top, 4095, 0, 1, 0, (63,) * 32, unsigned=True)
    check("G2 output saturates at 4095", out == 4095, out)
    out = model.range_filter(-top - 1, 4095, 0, 1, 0, (63,) * 32, unsigned=False)
    check("L output saturates at -4096", out == -4096, out)


# FRAME

def test_flat_frames():
    out = model.process_frame(np.full((24, 32), 500, dtype=np.uint16), FLAT_CONFIG)
    check("flat frame gives a flat result", out.shape == (24, 16) and np.unique(out).size == 1, np.unique(out))

    # flat G0 = 1600, so G2' = (1600 * 567 * 930) >> 19 = 1609 and that passes up
    # unchanged; D is 400 red, 200 green, -200 blue
    colours = np.choose(model.cfa_sites(32, 24), [600, 500, 300, 400])
    out = model.process_frame(colours, FLAT_CONFIG)
    bayer = model.site_colour(np.arange(8, 24)[None, :], np.arange(24)[:, None])
    expected = np.choose(bayer, [602, 502, 302])
    check("flat colours remosaic to 602 502 302", np.array_equal(out, expected), np.unique(out))


# STREAM RULES

def frame_of(width, height, base=0):
    return (np.arange(width * height).reshape(height, width) + base) % 1000


def beats_of(image):
    return stream.frame_beats(image)


def test_stream():
    first = frame_of(24, 24, 1)
    second = frame_of(24, 24, 500)

    frames, status, open_frame = stream.assemble_frames(beats_of(first) + beats_of(second), [(24, 24)] * 2)
    check("clean frames pass through", len(frames) == 2 and np.array_equal(frames[1], second) and not open_frame)
    check("clean status is FRAME_DONE", status == stream.FRAME_DONE, hex(status))

    beats = [Beat(7), Beat(8, 0, 1)] + beats_of(first) + [Beat(9)] * 3
    frames, status, _ = stream.assemble_frames(beats, [(24, 24)])
    check("pixels without tuser are discarded", len(frames) == 1 and np.array_equal(frames[0], first)
          and status == stream.FRAME_DONE)

    beats = beats_of(first)
    short = beats[:10] + [Beat(beats[10].data, 0, 1)] + beats[24:]
    frames, status, _ = stream.assemble_frames(short, [(24, 24)])
    expected = first.copy()
    expected[0, 11:] = 0
    check("short line is padded with zeros", np.array_equal(frames[0], expected))
    check("short line status", status == stream.SHORT_LINE | stream.FRAME_DONE, hex(status))

    extra = [Beat(3), Beat(4), Beat(5, 0, 1)]
    long_line = beats[:23] + [Beat(beats[23].data)] + extra + beats[24:]
    frames, status, _ = stream.assemble_frames(long_line, [(24, 24)])
    check("long line drops its tail", len(frames) == 1 and np.array_equal(frames[0], first))
    check("long line status", status == stream.LONG_LINE | stream.FRAME_DONE, hex(status))

    cut = 2 * 24 + 5
    early = beats[:cut] + [Beat(second[0, 0], 1, 0)] + beats_of(second)[1:]
    frames, status, _ = stream.assemble_frames(early, [(24, 24), (24, 24)])
    expected = first.copy()
    expected.flat[cut:] = 0
    check("early tuser completes the frame with zeros", len(frames) == 2 and np.array_equal(frames[0], expected))
    check("the held pixel starts the next frame", np.array_equal(frames[1], second))
    check("early tuser sets only EARLY_SOF", status == stream.EARLY_SOF | stream.FRAME_DONE, hex(status))

    frames, status, open_frame = stream.assemble_frames(beats[:100], [(24, 24)])
    check("unfinished frame is not output", frames == [] and status == 0 and open_frame)

    frames, _, _ = stream.assemble_frames(beats_of(first), [(16, 20)])
    check("geometry is clamped to 24", frames[0].shape == (24, 24))

    out = stream.output_beats([np.zeros((2, 3), dtype=np.uint16)])
    flags = [(beat.user, beat.last) for beat in out]
    check("output tuser and tlast", flags == [(1, 0), (0, 0), (0, 1), (0, 0), (0, 0), (0, 1)], flags)
    check("beat encoding", stream.encode_beat(Beat(0x3FF, 1, 1)) == 0x0FFF)


def main():
    test_recip()
    test_pyramid()
    test_filter()
    test_flat_frames()
    test_stream()
    if failures:
        print("%d checks failed" % len(failures))
        sys.exit(1)
    print("all checks passed")


if __name__ == "__main__":
    main()
