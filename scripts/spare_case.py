#!/usr/bin/env python3
"""Nearest spare groups to the registers of a planned metal-only change, from a DEF and its spare list."""

import argparse
import csv
import re
import sys
from collections import defaultdict


def read_places(path, patterns):
    """Place in um of every component whose unescaped name matches one of the patterns."""
    places = defaultdict(list)
    units = 1000.0
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        match = re.match(r"\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        for pattern in patterns:
            if re.fullmatch(pattern, name):
                places[pattern].append((name, int(match.group(2)) / units, int(match.group(3)) / units))
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--anchor", action="append", required=True, metavar="LABEL=REGEX",
                        help="registers that the change joins, as a regular expression over instance names")
    parser.add_argument("--groups", type=int, default=3, help="nearest groups listed for each anchor")
    args = parser.parse_args()

    anchors = dict(entry.split("=", 1) for entry in args.anchor)
    places = read_places(args.def_file, list(anchors.values()))
    with open(args.spares) as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    if not rows:
        sys.exit("spare case: the spare list holds no cell")

    groups = defaultdict(list)
    flops = {}
    for row in rows:
        groups[int(row["group"])].append(row)
        if row["master"].startswith("SDF"):
            flops[int(row["group"])] = row
    centres = {number: (sum(float(r["x"]) for r in members) / len(members), sum(float(r["y"]) for r in members) / len(members))
               for number, members in groups.items()}
    kinds = sorted({re.sub(r"_ASAP7_75t_\w+$", "", r["master"]) for r in rows})

    print("Spare groups nearest the registers of the change, route distance x gap plus y gap in um.")
    print("Every group holds: %s." % ", ".join(
        "%d %s" % (sum(1 for r in groups[min(groups)] if r["master"].startswith(kind + "_")), kind) for kind in kinds))
    print()
    print("%-16s %-40s %9s  %s" % ("anchor", "register", "at", "nearest groups (distance; ungated leaf of the flop)"))
    for label, pattern in anchors.items():
        found = places.get(pattern, [])
        if not found:
            sys.exit("spare case: no instance matches %s" % pattern)
        name, x, y = found[0]
        ranked = sorted(centres, key=lambda number: abs(centres[number][0] - x) + abs(centres[number][1] - y))
        entries = []
        for number in ranked[:args.groups]:
            gap = abs(centres[number][0] - x) + abs(centres[number][1] - y)
            leaf = flops[number]["ungated_leaf"].split(":")
            entries.append("%d (%.1f; %s %s um)" % (number, gap, leaf[0], leaf[-1]))
        print("%-16s %-40s %4.0f,%-4.0f  %s" % (label, name + (" and %d more" % (len(found) - 1) if len(found) > 1 else ""),
                                               x, y, ", ".join(entries)))


if __name__ == "__main__":
    main()
