#!/usr/bin/env python3
"""Prints the hold table of a sign-off run: for each mode and corner, the worst hold slack and the number of
endpoints under 4, 6 and 10 ps.

It reads the timing facts that the sign-off command leaves in its out folder (timing/MODE/CORNER/sta.tsv, one
'slack' line for each endpoint and path side) and judges nothing: the sign-off's 'slack' check and its goal on
hold_slack_ns do that. A missing file, a mode or corner without slack lines, or a slack line that does not parse
stops it with an error.

Usage: scripts/hold_counts.py [SIGNOFF_OUT]   (default build/signoff/fowler_dnr)
"""
import os
import sys

MODES = ("func", "shift")
CORNERS = ("FF", "TT", "SS")
LIMITS_PS = (4.0, 6.0, 10.0)


def read_hold(path):
    """Worst hold slack of each endpoint in one sta.tsv, in ps."""
    if not os.path.isfile(path):
        raise SystemExit(f"hold_counts: missing {path}")
    worst = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6 or fields[1] not in ("min", "max"):
                raise SystemExit(f"hold_counts: {path}:{number}: unparsed slack line")
            if fields[1] != "min":
                continue
            try:
                slack_ps = 1000.0 * float(fields[4])
            except ValueError:
                raise SystemExit(f"hold_counts: {path}:{number}: slack '{fields[4]}' is not a number")
            endpoint = fields[5]
            worst[endpoint] = min(slack_ps, worst.get(endpoint, slack_ps))
    if not worst:
        raise SystemExit(f"hold_counts: {path} has no hold slack lines")
    return worst


def main():
    out = sys.argv[1] if len(sys.argv) > 1 else "build/signoff/fowler_dnr"
    print("mode\tcorner\tendpoints\tworst hold (ps)\t" + "\t".join(f"under {limit:g} ps" for limit in LIMITS_PS))
    for mode in MODES:
        for corner in CORNERS:
            worst = read_hold(os.path.join(out, "timing", mode, corner, "sta.tsv"))
            counts = [sum(1 for slack in worst.values() if slack < limit) for limit in LIMITS_PS]
            print(f"{mode}\t{corner}\t{len(worst)}\t{min(worst.values()):+.1f}\t" + "\t".join(map(str, counts)))


if __name__ == "__main__":
    main()
