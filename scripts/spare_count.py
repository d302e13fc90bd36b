#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import Counter, defaultdict

NOT_LOGIC = ("TAPCELL", "FILLER", "DECAP", "fakeram")


class Unmeasured(Exception):
    pass


# READERS

def read_spares(path):
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    except OSError as error:
        raise Unmeasured(str(error))
    if not rows:
        raise Unmeasured("%s lists no spare cell" % path)
    for column in ("instance", "master", "group"):
        if column not in rows[0]:
            raise Unmeasured("%s has no column %s" % (path, column))
    for row in rows:
        if not row["instance"] or not row["master"] or not re.match(r"^\d+$", row["group"] or ""):
            raise Unmeasured("row not understood in %s: %s" % (path, ",".join(row[key] or "" for key in row)))
    return rows


def read_components(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unmeasured(str(error))
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        raise Unmeasured("no COMPONENTS section in %s" % path)
    components = {}
    for statement in match.group(2).split(";"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            status = next((word for word in words if word in ("FIXED", "PLACED", "COVER", "UNPLACED")), "UNPLACED")
            components[words[1].replace("\\", "")] = (words[2], status)
    if len(components) != int(match.group(1)):
        raise Unmeasured("%s declares %s components and lists %d" % (path, match.group(1), len(components)))
    return components


def kind_of(master):
    for prefix, kind in (("TIE", "tie"), ("SDF", "flop"), ("DFF", "flop")):
        if master.startswith(prefix):
            return kind
    return "gate"


# REPORT

def main():
    parser = argparse.ArgumentParser(description="Spare cells of a layout from its spare list and DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--group-cells", type=int, required=True, help="cells that every group holds")
    parser.add_argument("--group-ties", type=int, required=True, help="tie cells that every group holds")
    parser.add_argument("--status", required=True, choices=("FIXED", "PLACED"), help="placement status of every spare cell")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    failures = []
    try:
        rows = read_spares(args.spares)
        components = read_components(args.def_file)
    except Unmeasured as problem:
        rows, components = [], {}
        failures.append(str(problem))

    absent, other_master, other_status = [], [], []
    groups = defaultdict(Counter)
    for row in rows:
        name, master = row["instance"], row["master"]
        groups[int(row["group"])][master] += 1
        if name not in components:
            absent.append(name)
        elif components[name][0] != master:
            other_master.append("%s is %s in the DEF, %s in the list" % (name, components[name][0], master))
        elif components[name][1] != args.status:
            other_status.append("%s %s" % (name, components[name][1]))
    if absent:
        failures.append("%d spare cells of the list are not in the DEF, such as %s" % (len(absent), absent[0]))
    if other_master:
        failures.append("%d spare cells have another master, such as %s" % (len(other_master), other_master[0]))
    if other_status:
        failures.append("%d spare cells are not %s, such as %s" % (len(other_status), args.status, other_status[0]))

    if rows and not failures:
        masters = Counter(row["master"] for row in rows)
        mixes = Counter(tuple(sorted(mix.items())) for mix in groups.values())
        logic = sum(1 for master, _ in components.values() if not master.startswith(NOT_LOGIC))
        used = sum(1 for row in rows if row.get("used") == "yes")
        lines.append("Spare cells of tpg_quadrant from %s and %s." % (args.spares, args.def_file))
        lines.append("")
        row_format = "%-28s %-6s %7s"
        lines.append(row_format % ("master", "kind", "cells"))
        for master in sorted(masters):
            lines.append(row_format % (master, kind_of(master), masters[master]))
        lines.append(row_format % ("all", "", len(rows)))
        lines.append("")
        for mix, count in mixes.most_common():
            lines.append("%d groups of %d cells: %s" % (count, sum(number for _, number in mix),
                                                       ", ".join("%d %s" % (number, master) for master, number in mix)))
        lines.append("")

        result = "%-42s %10s %10s  %s"
        lines.append(result % ("result", "measured", "limit", "verdict"))
        sizes = sorted(set(sum(mix.values()) for mix in groups.values()))
        ties = sorted(set(sum(number for master, number in mix.items() if kind_of(master) == "tie") for mix in groups.values()))
        for label, found, wanted in (("cells in every group", sizes, args.group_cells),
                                     ("tie cells in every group", ties, args.group_ties)):
            span = str(found[0]) if len(found) == 1 else "%d to %d" % (found[0], found[-1])
            good = found == [wanted]
            lines.append(result % (label, span, wanted, "PASS" if good else "FAIL"))
            if not good:
                failures.append("%s %s, not %d" % (label, span, wanted))
        good = len(mixes) == 1
        lines.append(result % ("group mixes", len(mixes), 1, "PASS" if good else "FAIL"))
        if not good:
            failures.append("%d group mixes" % len(mixes))
        lines.append(result % ("spare share of logic cells", "%.2f%%" % (100.0 * len(rows) / logic), "", "reported"))
        lines.append("")
        lines.append("%d groups, %d spare cells, %d used, every one %s in the DEF with the master of the list." % (
            len(groups), len(rows), used, args.status))
        lines.append("Logic cells exclude taps, fill, decap and SRAMs (%d)." % logic)

    for failure in failures:
        lines.append("FAIL %s" % failure)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        print("spare-count: FAIL %s" % "; ".join(failures))
        return 1
    print("spare-count: PASS, report in %s" % args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
