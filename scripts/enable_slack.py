#!/usr/bin/env python3
import argparse
import re
import sys

REGIONS = ["lane%d" % lane for lane in range(12)] + ["crossbar", "tower", "sorter"]


class Unparsed(Exception):
    pass


# GATING REPORT

def read_report(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unparsed(str(error))
    heading = re.search(r"^Clock gating of (\S+), stage (\S+) \((\S+)\), at SS with (.*)\.$", text, re.M)
    if not heading:
        raise Unparsed("%s has no heading line of the gating report" % path)
    if heading.group(4) != "propagated clocks":
        raise Unparsed("%s was timed with %s, not with the built tree" % (path, heading.group(4)))

    gates = {}
    for line in text.splitlines():
        words = line.split()
        if not words or words[0] not in REGIONS:
            continue
        match = re.match(r"^(\S+)\s+(\S+)\s+(\d+)\s+(-?\d+\.\d)\s+(\S+)$", line)
        if not match:
            raise Unparsed("gate line not understood: %s" % line.strip())
        region, gate, flops, slack, start = match.groups()
        if region in gates:
            raise Unparsed("region %s has more than one gate" % region)
        gates[region] = (gate, int(flops), float(slack), start)
    missing = [region for region in REGIONS if region not in gates]
    if missing:
        raise Unparsed("no timed gate for %s" % ", ".join(missing))

    share = re.search(r"^clk_core flops behind a regional gate\s+(\d+\.\d)%", text, re.M)
    worst = re.search(r"^worst enable slack \((\S+)\)\s+(-?\d+\.\d)\s", text, re.M)
    counts = re.search(r"^clk_core flops: (\d+), of which (\d+) behind the (\d+) regional gates", text, re.M)
    if not share or not worst or not counts:
        raise Unparsed("%s lacks the gated share, the worst slack or the flop counts" % path)
    lowest = min(gates.values(), key=lambda gate: gate[2])
    if (worst.group(1), float(worst.group(2))) != (lowest[0], lowest[2]):
        raise Unparsed("worst enable slack line names %s %s, the gate lines %s %.1f" % (
            worst.group(1), worst.group(2), lowest[0], lowest[2]))
    return heading.group(2), gates, float(share.group(1)), [int(value) for value in counts.groups()]


def reference(text):
    match = re.match(r"^([\d.]+)=(-?[\d.]+)$", text)
    if not match:
        raise argparse.ArgumentTypeError("a reference is RELEASE=SLACK, not %s" % text)
    return match.group(1), float(match.group(2))


def main():
    parser = argparse.ArgumentParser(description="Enable slack of the regional clock gates against a floor and earlier releases.")
    parser.add_argument("--report", required=True, help="gating_STAGE.rpt of scripts/gating_report.tcl")
    parser.add_argument("--floor", type=float, required=True, help="least worst enable slack, ps")
    parser.add_argument("--share", type=float, required=True, help="least gated share of clk_core flops, percent")
    parser.add_argument("--reference", type=reference, action="append", default=[], help="RELEASE=SLACK, worst slack of a release")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    failures = []
    try:
        stage, gates, share, (flops, gated, gate_count) = read_report(args.report)
    except Unparsed as problem:
        lines.append("FAIL %s" % problem)
        failures.append(str(problem))
    else:
        lines.append("Enable slack of the regional gates, stage %s, from %s, in ps." % (stage, args.report))
        lines.append("")
        columns = "%-9s %-18s %10s" + " %15s" * len(args.reference)
        lines.append(columns % tuple(["region", "gate", "ENA slack"] + ["over %s worst" % name for name, _ in args.reference]))
        for region in REGIONS:
            gate, _, slack, _ = gates[region]
            lines.append(columns % tuple([region, gate, "%+.1f" % slack] + ["%+.1f" % (slack - value) for _, value in args.reference]))
        lines.append("")

        worst_region = min(REGIONS, key=lambda region: gates[region][2])
        worst_gate, _, worst, start = gates[worst_region]
        result = "%-42s %10s %10s  %s"
        lines.append(result % ("result", "measured", "limit", "verdict"))
        good = worst >= args.floor
        lines.append(result % ("worst enable slack (%s)" % worst_gate, "%+.1f" % worst, "%+.1f" % args.floor, "PASS" if good else "FAIL"))
        if not good:
            failures.append("enable slack %+.1f ps at %s under %+.1f ps" % (worst, worst_gate, args.floor))
        for name, value in args.reference:
            lines.append(result % ("worst enable slack of release %s" % name, "%+.1f" % value, "", "reference"))
        good = share >= args.share
        lines.append(result % ("clk_core flops behind a regional gate", "%.1f%%" % share, "%.1f%%" % args.share, "PASS" if good else "FAIL"))
        if not good:
            failures.append("gated share %.1f %% under %.1f %%" % (share, args.share))
        lines.append("")
        lines.append("The worst enable starts at %s. %d of %d clk_core flops are behind the %d gates." % (
            start, gated, flops, gate_count))

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if failures:
        print("\n".join(lines))
        print("enable-slack: FAIL %s" % ", ".join(failures))
        return 1
    print("enable-slack: PASS, report in %s" % args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
