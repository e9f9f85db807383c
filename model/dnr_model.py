from dataclasses import dataclass, field

import numpy as np

KERNEL = np.array([1, 4, 6, 4, 1], dtype=np.int64)
APRON = 8

GAUSS_MAX = 4095
LAP_MIN = -4096
LAP_MAX = 4095
DIFF_LIMIT = 2046
RAW_MAX = 1023
DIFF_CLAMP = 4095

RED = 0
GREEN = 1
BLUE = 2
WHITE = 3


@dataclass(frozen=True)
class LevelSettings:
    a: int = 16
    b: int = 1
    s: int = 8
    table: tuple = field(default_factory=lambda: (0,) * 32)


@dataclass(frozen=True)
class Config:
    levels: tuple  # settings for L0, L1 and G2


# ARITHMETIC HELPERS

def shift_round(value, amount):
    value = np.asarray(value, dtype=np.int64)
    amount = np.asarray(amount, dtype=np.int64)
    half = np.left_shift(np.int64(1), np.maximum(amount - 1, 0))
    rounded = np.right_shift(value + half, amount)
    return np.where(amount > 0, rounded, value)


def saturate(value, low, high):
    return np.clip(value, low, high).astype(np.int64)


RECIP_TABLE = np.array([((1 << 18) // (129 + 2 * i) + 1) >> 1 for i in range(64)], dtype=np.int64)


def leading_one(u):
    u = np.asarray(u, dtype=np.int64)
    _, exponent = np.frexp(u.astype(np.float64))
    return exponent.astype(np.int64) - 1


def recip(u):
    u = np.asarray(u, dtype=np.int64)
    if np.any(u < 1):
        raise ValueError("recip needs u >= 1")
    e = leading_one(u)
    down = np.right_shift(u, np.maximum(e - 6, 0))
    up = np.left_shift(u, np.maximum(6 - e, 0))
    index = np.where(e >= 6, down, up) & 63
    return RECIP_TABLE[index], e


# WHITE PLANE

def reflect_index(index, size):
    index = np.where(index < 0, -index, index)
    return np.where(index >= size, 2 * size - 2 - index, index)


def white_plane(raw):
    raw = np.asarray(raw, dtype=np.int64)
    height, width = raw.shape
    rows = np.arange(height)
    cols = np.arange(width)
    left = raw[:, reflect_index(cols - 1, width)]
    right = raw[:, reflect_index(cols + 1, width)]
    above = raw[reflect_index(rows - 1, height), :]
    below = raw[reflect_index(rows + 1, height), :]
    white_site = ((rows[:, None] + cols[None, :]) & 1) == 0
    return np.where(white_site, 4 * raw, left + right + above + below)


# PYRAMID

def reduce(plane):
    plane = np.asarray(plane, dtype=np.int64)
    height, width = plane.shape
    padded = np.pad(plane, 2, mode="edge")

    horizontal = sum(KERNEL[k] * padded[:, k:k + width:2] for k in range(5))
    vertical = sum(KERNEL[k] * horizontal[k:k + height:2, :] for k in range(5))
    return saturate(shift_round(vertical, 8), 0, GAUSS_MAX)


def expand_axis(plane, axis):
    plane = np.moveaxis(np.asarray(plane, dtype=np.int64), axis, 0)
    size = plane.shape[0]
    padded = np.concatenate([plane[:1], plane, plane[-1:]], axis=0)
    even = padded[0:size] + 6 * padded[1:size + 1] + padded[2:size + 2]
    odd = 4 * padded[1:size + 1] + 4 * padded[2:size + 2]
    result = np.empty((2 * size,) + plane.shape[1:], dtype=np.int64)
    result[0::2] = even
    result[1::2] = odd
    return np.moveaxis(result, 0, axis)


def expand(plane):
    total = expand_axis(expand_axis(plane, 1), 0)
    return saturate(shift_round(total, 6), 0, GAUSS_MAX)


# RANGE FILTER

def windows(plane):
    plane = np.asarray(plane, dtype=np.int64)
    height, width = plane.shape
    padded = np.pad(plane, 1, mode="edge")
    return np.stack([padded[dy:dy + height, dx:dx + width] for dy in range(3) for dx in range(3)])


def filter_weights(window, intensity, a, b, s, table):
    window = np.asarray(window, dtype=np.int64)
    intensity = np.asarray(intensity, dtype=np.int64)
    table = np.asarray(table, dtype=np.int64)
    centre = window[4]

    # variance and its reciprocal
    variance = shift_round(a * intensity, 6) + b
    variance = np.where(variance == 0, 1, variance)
    recip_v, exp_v = recip(variance)

    # distance mantissa and exponent
    distance = np.minimum(np.abs(window - centre), DIFF_CLAMP)
    exponent = np.maximum(leading_one(np.maximum(distance, 1)) - 5, 0)
    mantissa = shift_round(distance, exponent)

    # neighbour weights, centre takes T[0]
    product = mantissa * mantissa * recip_v
    shift = exp_v + s - 2 * exponent
    index = np.where(shift < 0, 31, np.minimum(shift_round(product, np.maximum(shift, 0)), 31))
    weights = table[index]
    weights[4] = table[0]
    return weights


def range_filter(window, intensity, a, b, s, table, unsigned):
    window = np.asarray(window, dtype=np.int64)
    centre = window[4]
    weights = filter_weights(window, intensity, a, b, s, table)

    # normaliser
    weight_sum = weights.sum(axis=0)
    weighted = (weights * window).sum(axis=0)
    recip_sw, exp_sw = recip(np.maximum(weight_sum, 1))
    normalised = shift_round(weighted * recip_sw, exp_sw + 10)
    result = np.where(weight_sum > 0, normalised, centre)

    if unsigned:
        return saturate(result, 0, GAUSS_MAX)
    return saturate(result, LAP_MIN, LAP_MAX)


def filter_plane(plane, intensity, settings, unsigned):
    return range_filter(windows(plane), intensity, settings.a, settings.b, settings.s,
                        settings.table, unsigned)


# COLOUR DIFFERENCES

def colour_differences(raw):
    raw = np.asarray(raw, dtype=np.int64)
    white_even = raw[0::2, 0::2]
    colour_right = raw[0::2, 1::2]
    colour_below = raw[1::2, 0::2]
    white_odd = raw[1::2, 1::2]
    diff = colour_right + colour_below - white_even - white_odd
    return saturate(diff, -DIFF_LIMIT, DIFF_LIMIT)


def site_colour(x, y):
    return np.where((x & 1) == (y & 1), np.where((x & 1) == 0, RED, BLUE), GREEN)


def cfa_sites(width, height):
    ys = np.arange(height)[:, None]
    xs = np.arange(width)[None, :]
    return np.where(((xs + ys) & 1) == 0, WHITE, site_colour(xs >> 1, ys >> 1))


# REMOSAIC

def remosaic(gauss0_denoised, gauss1_denoised, diff):
    height, width = gauss0_denoised.shape
    cell_height, cell_width = diff.shape

    cell_rows = np.arange(cell_height)[:, None]
    cell_cols = np.arange(cell_width)[None, :]

    def d_at(dy, dx):
        return diff[reflect_index(cell_rows + dy, cell_height), reflect_index(cell_cols + dx, cell_width)]

    def g_at(dy, dx):
        rows = np.clip(cell_rows + dy, 0, cell_height - 1)
        cols = np.clip(cell_cols + dx, 0, cell_width - 1)
        return gauss1_denoised[rows, cols]

    # candidate interpolations per cell
    same = d_at(0, 0)
    horizontal = shift_round(d_at(0, -1) + d_at(0, 1), 1)
    vertical = shift_round(d_at(-1, 0) + d_at(1, 0), 1)
    diagonal = shift_round(d_at(-1, -1) + d_at(-1, 1) + d_at(1, -1) + d_at(1, 1), 2)
    cross = shift_round(d_at(0, -1) + d_at(0, 1) + d_at(-1, 0) + d_at(1, 0), 2)

    # steering
    grad_h = np.abs(g_at(0, 1) - g_at(0, -1))
    grad_v = np.abs(g_at(1, 0) - g_at(-1, 0))
    steered = np.where(grad_h < grad_v, horizontal, np.where(grad_v < grad_h, vertical, cross))

    # per pixel selection
    ys = np.arange(height)[:, None]
    xs = np.arange(width)[None, :]
    cy = ys >> 1
    cx = xs >> 1
    out_colour = site_colour(xs, ys)
    cell_colour = site_colour(cx, cy)
    out_parity = np.where(out_colour == RED, 0, 1)

    def pick(cell_values):
        return cell_values[cy, cx]

    interpolated = np.select(
        [cell_colour == out_colour,
         (out_colour != GREEN) & (cell_colour == GREEN) & ((cy & 1) == out_parity),
         (out_colour != GREEN) & (cell_colour == GREEN),
         out_colour != GREEN],
        [pick(same), pick(horizontal), pick(vertical), pick(diagonal)],
        default=pick(steered))

    return saturate(shift_round(gauss0_denoised + 2 * interpolated, 2), 0, RAW_MAX)


# FRAME

def pyramid(raw, cfg):
    raw = np.asarray(raw, dtype=np.int64)
    height, width = raw.shape
    if width % 4 or height % 4:
        raise ValueError("frame sides must be multiples of 4")
    level0, level1, level2 = cfg.levels
    planes = {"raw": raw}

    planes["G0"] = white_plane(raw)
    planes["G1"] = reduce(planes["G0"])
    planes["G2"] = reduce(planes["G1"])
    planes["L0"] = saturate(planes["G0"] - expand(planes["G1"]), LAP_MIN, LAP_MAX)
    planes["L1"] = saturate(planes["G1"] - expand(planes["G2"]), LAP_MIN, LAP_MAX)

    planes["G2'"] = filter_plane(planes["G2"], planes["G2"], level2, unsigned=True)
    planes["E(G2')"] = expand(planes["G2'"])
    planes["L1'"] = filter_plane(planes["L1"], planes["E(G2')"], level1, unsigned=False)
    planes["G1'"] = saturate(planes["L1'"] + planes["E(G2')"], 0, GAUSS_MAX)
    planes["E(G1')"] = expand(planes["G1'"])
    planes["L0'"] = filter_plane(planes["L0"], planes["E(G1')"], level0, unsigned=False)
    planes["G0'"] = saturate(planes["L0'"] + planes["E(G1')"], 0, GAUSS_MAX)

    planes["D"] = colour_differences(raw)
    planes["bayer"] = remosaic(planes["G0'"], planes["G1'"], planes["D"])
    planes["out"] = planes["bayer"][:, APRON:width - APRON]
    return planes


def process_frame(raw, cfg):
    return pyramid(raw, cfg)["out"].astype(np.uint16)
