"""Copies a layout netlist with each used spare flop named as the register that it builds."""

import argparse
import csv
import re

from netlist import Netlist


def read_map(path):
    with open(path) as handle:
        rows = [line for line in handle if not line.startswith("#")]
    return list(csv.DictReader(rows))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="layout netlist with the spare names")
    parser.add_argument("--map", required=True, help="map from each used spare cell to its RTL register or gate")
    parser.add_argument("--synthesis", required=True, help="netlist of the patched synthesis, which names the registers")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    registers = list(Netlist(args.synthesis).cells)
    with open(args.netlist) as handle:
        text = handle.read()

    flops = [row for row in read_map(args.map) if row["master"].startswith("SDFH")]
    if not flops:
        raise SystemExit("spare names: the map names no flop")
    for row in flops:
        names = [name for name in registers if name.startswith(row["function"] + "$")]
        if len(names) != 1:
            raise SystemExit("spare names: %s matches %d registers of the synthesis" % (row["function"], len(names)))
        pattern = re.compile(r"^(\s*%s\s+)%s(\s*\()" % (re.escape(row["master"]), re.escape(row["instance"])), re.M)
        text, count = pattern.subn(lambda match: "%s\\%s %s" % (match.group(1), names[0], match.group(2)), text)
        if count != 1:
            raise SystemExit("spare names: %s found %d times in %s" % (row["instance"], count, args.netlist))
        print("spare names: %s is %s" % (row["instance"], names[0]))

    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
