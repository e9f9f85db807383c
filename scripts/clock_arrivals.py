#!/usr/bin/env python3
"""Prints the clock arrival table of the integration notes ("Clock insertion and latency") for a sign-off run and
its hand-off views: for each corner, the earliest, mean and latest arrival at the register clock pins of clk and
ctrl_clk in functional mode, and the minimum and maximum clock tree paths (rise) that each corner's Liberty model
gives on its clock ports.

It reads the timing facts that the sign-off command leaves in its out folder (timing/func/CORNER/sta.tsv, one 'sink'
line for each register clock pin: clock, pin, arrival in ns) and the Liberty models that 'make views' writes
(fowler_dnr_CORNER.lib, times in ps). It judges nothing. A missing file, a corner without sink lines for a clock, a
sink or Liberty value that does not parse, or a clock port without both clock tree path arcs stops it with an error.

Usage: scripts/clock_arrivals.py [SIGNOFF_OUT] [VIEWS_DIR]
       (defaults build/signoff/fowler_dnr and build/flow/views)
"""
import os
import re
import sys

CORNERS = ("SS", "TT", "FF")
CLOCKS = ("clk", "ctrl_clk")


def fail(text):
    raise SystemExit(f"clock_arrivals: {text}")


def read_sinks(path):
    """Arrival of each register clock pin in one sta.tsv, in ps, by clock."""
    if not os.path.isfile(path):
        fail(f"missing {path}")
    arrivals = {clock: [] for clock in CLOCKS}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("sink\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                fail(f"{path}:{number}: unparsed sink line")
            clock, _pin, value = fields[1:]
            if clock not in arrivals:
                fail(f"{path}:{number}: sink of unknown clock '{clock}'")
            try:
                arrivals[clock].append(1000.0 * float(value))
            except ValueError:
                fail(f"{path}:{number}: arrival '{value}' is not a number")
    for clock, values in arrivals.items():
        if not values:
            fail(f"{path} has no sink lines for {clock}")
    return arrivals


def read_tree_paths(path):
    """Rise values of min_clock_tree_path and max_clock_tree_path on each clock port of one Liberty model, in ps."""
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as handle:
        text = handle.read()
    unit = re.search(r'time_unit\s*:\s*"1ps"', text)
    if not unit:
        fail(f"{path}: time_unit is not 1ps")
    paths = {}
    for clock in CLOCKS:
        start = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(clock), text)
        if not start:
            fail(f"{path}: no pin {clock}")
        # The pin group ends where its braces balance.
        depth = 0
        for end in range(start.end() - 1, len(text)):
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
        else:
            fail(f"{path}: pin {clock} has no end")
        group = text[start.end():end]
        found = {}
        for kind in ("min", "max"):
            arc = re.search(r'timing_type\s*:\s*%s_clock_tree_path\s*;.*?cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*'
                            r'"([^"]*)"' % kind, group, re.S)
            if not arc:
                fail(f"{path}: pin {clock} has no {kind}_clock_tree_path rise value")
            try:
                found[kind] = float(arc.group(1))
            except ValueError:
                fail(f"{path}: pin {clock} {kind}_clock_tree_path value '{arc.group(1)}' is not a number")
        paths[clock] = found
    return paths


def main():
    out = sys.argv[1] if len(sys.argv) > 1 else "build/signoff/fowler_dnr"
    views = sys.argv[2] if len(sys.argv) > 2 else "build/flow/views"
    print("corner\t" + "\t".join(f"{clock} registers (earliest / mean / latest)" for clock in CLOCKS) + "\t"
          + "\t".join(f"{clock} Liberty (min / max, rise)" for clock in CLOCKS) + "\t"
          + "\t".join(f"{clock} pins" for clock in CLOCKS))
    for corner in CORNERS:
        arrivals = read_sinks(os.path.join(out, "timing", "func", corner, "sta.tsv"))
        paths = read_tree_paths(os.path.join(views, f"fowler_dnr_{corner}.lib"))
        registers = [f"{min(v):.1f} / {sum(v) / len(v):.1f} / {max(v):.1f} ps"
                     for v in (arrivals[clock] for clock in CLOCKS)]
        liberty = [f"{paths[clock]['min']:.1f} / {paths[clock]['max']:.1f} ps" for clock in CLOCKS]
        counts = [str(len(arrivals[clock])) for clock in CLOCKS]
        print("\t".join([corner] + registers + liberty + counts))


if __name__ == "__main__":
    main()
