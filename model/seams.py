import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dnr_model as model  # noqa: E402
from gen_cases import DEFAULT_CONFIG, smooth_scene  # noqa: E402

STRIPE_OUT = 240
STRIPE_IN = STRIPE_OUT + 2 * model.APRON


def stripes_result(raw, stripes, cfg):
    parts = []
    for index in range(stripes):
        start = index * STRIPE_OUT
        parts.append(model.process_frame(raw[:, start:start + STRIPE_IN], cfg))
    return np.concatenate(parts, axis=1)


def farthest_difference(values):
    differing = np.flatnonzero(values)
    return int(differing[-1]) + 1 if differing.size else 0


def main():
    parser = argparse.ArgumentParser(description="Compare a picture processed whole and in stripes.")
    parser.add_argument("--seed", type=int, default=11)
    parser.add_argument("--stripes", type=int, default=4)
    parser.add_argument("--height", type=int, default=64)
    parser.add_argument("--span", type=int, default=12, help="columns shown on each side of a seam")
    args = parser.parse_args()

    width = args.stripes * STRIPE_OUT + 2 * model.APRON
    raw = smooth_scene(width, args.height, np.random.default_rng(args.seed), discs=4 * args.stripes)
    whole = model.process_frame(raw, DEFAULT_CONFIG).astype(np.int64)
    striped = stripes_result(raw, args.stripes, DEFAULT_CONFIG).astype(np.int64)
    column_error = np.abs(whole - striped).max(axis=0)

    print("command: python3 model/seams.py --seed %d --stripes %d --height %d"
          % (args.seed, args.stripes, args.height))
    print("picture: %d x %d raw, %d stripes of W = %d, output %d columns"
          % (width, args.height, args.stripes, STRIPE_IN, whole.shape[1]))
    print()

    # per column near each seam
    offsets = range(-args.span, args.span)
    print("largest |whole - striped| per output column, offset from the seam (first column of the right stripe)")
    print("seam  col " + " ".join("%4d" % offset for offset in offsets))
    summary = []
    for seam in range(1, args.stripes):
        column = seam * STRIPE_OUT
        row = [column_error[column + offset] for offset in offsets]
        print("%4d %4d " % (seam, column) + " ".join("%4d" % value for value in row))
        left = farthest_difference(column_error[column - 1:column - 1 - args.span:-1])
        right = farthest_difference(column_error[column:column + args.span])
        summary.append((seam, column, left, right, column_error[column - args.span:column + args.span].max()))
    print()

    print("columns differing on each side of the seam (farthest from it), largest difference")
    print("seam  col  left  right  largest")
    for seam, column, left, right, largest in summary:
        print("%4d %4d %5d %6d %8d" % (seam, column, left, right, largest))

    away = np.ones(whole.shape[1], dtype=bool)
    for seam in range(1, args.stripes):
        away[seam * STRIPE_OUT - args.span:seam * STRIPE_OUT + args.span] = False
    print()
    print("largest difference overall %d, away from the seams %d, columns differing %d of %d"
          % (column_error.max(), column_error[away].max(), np.count_nonzero(column_error), whole.shape[1]))


if __name__ == "__main__":
    main()
