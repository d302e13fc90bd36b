#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys

TOP = "scan_shift_tb"
EXTRA_SHIFTS = 64        # shifts beyond the longest chain, each one a checked bit at every scan output
PROBE_SHIFTS = 16        # last shifts at which every flop of every chain is compared
OUTPUT_DELAY_NS = 0.01   # on the outputs of flops and latches, later than any clock in a zero-delay netlist
FLAVOURS = ("L", "SL", "R")


# CELL MODELS

def kit_models(folder):
    """Primitives and modules of the kit's RVT models, keyed by name without the flavour."""
    primitives, modules = {}, {}
    for name in sorted(os.listdir(folder)):
        if not re.match(r"asap7sc7p5t_\w+_RVT_\w+\.v$", name):
            continue
        text = open(os.path.join(folder, name)).read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S):
            modules.setdefault(match.group(1), match.group(0))
    return primitives, modules


def functional(body, base, flavour):
    """One kit model as a zero-delay functional model of the given flavour.

    The timing block goes, and its delayed copies of the inputs are tied to the inputs. A flop or
    latch output gets a small delay, so that a flop behind a longer clock path in delta cycles
    still takes the old value of the flop before it.
    """
    body = re.sub(r"^\s*specify\b.*?^\s*endspecify\s*$", "", body, flags=re.M | re.S)
    body = body.replace("%s_ASAP7_75t_R" % base, "%s_ASAP7_75t_%s" % (base, flavour), 1)
    inputs = [pin.strip() for line in re.findall(r"^\s*input\s+([^;]*);", body, re.M) for pin in line.split(",")]
    ties = "".join("\tassign delayed_%s = %s;\n" % (pin, pin) for pin in inputs if re.search(r"\bdelayed_%s\b" % pin, body))
    body = re.sub(r"^endmodule", ties + "endmodule", body, flags=re.M)
    if re.search(r"\baltos_(dff|latch)", body):
        body = re.sub(r"^(\s*)buf\s*\(", r"\1buf #(%g) (" % OUTPUT_DELAY_NS, body, flags=re.M)
    return body


def write_models(netlist, folder, path):
    text = open(netlist).read()
    instances = re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(\s*(\)?)", text, re.M)
    used = {}
    for master, empty in instances:
        if master == "module":
            continue
        used.setdefault(master, True)
        used[master] = used[master] and empty == ")"
    primitives, modules = kit_models(folder)

    parts = ["`timescale 1ns/10ps\n"]
    parts.extend(primitives.values())
    missing = []
    for master in sorted(used):
        match = re.match(r"^(\w+)_ASAP7_75t_(%s)$" % "|".join(FLAVOURS), master)
        if match and match.group(1) in modules:
            parts.append(functional(modules[match.group(1)], match.group(1), match.group(2)))
        elif match and used[master]:
            parts.append("module %s ();\nendmodule\n" % master)
        elif match:
            missing.append(master)
    if missing:
        raise SystemExit("scan shift: no model for %s" % ", ".join(missing))
    with open(path, "w") as out:
        out.write("\n".join(parts))
    return sorted(m for m in used if not re.search(r"_ASAP7_75t_(%s)$" % "|".join(FLAVOURS), m))


# CHAIN FILE

def read_chains(path):
    chains = json.load(open(path))["chains"]
    for chain in chains:
        positions = [flop["position"] for flop in chain["flops"]]
        if positions != list(range(len(positions))) or len(positions) != chain["length"]:
            raise SystemExit("scan shift: chain %d lists positions out of order" % chain["chain"])
    if [chain["chain"] for chain in chains] != list(range(len(chains))):
        raise SystemExit("scan shift: chains are not numbered from 0")
    return chains


def write_include(chains, path):
    longest = max(chain["length"] for chain in chains)
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    # The scan output is the QN of the last flop, the complement of what that flop holds.
    output = ", ".join("1'b%d" % (0 if chain["flops"][-1]["inverted"] else 1) for chain in chains)
    lines = [
        "localparam int CHAINS = %d;" % len(chains),
        "localparam int SHIFTS = %d;" % (longest + EXTRA_SHIFTS),
        "localparam int PROBE_FROM = %d;" % (longest + EXTRA_SHIFTS - PROBE_SHIFTS + 1),
        "localparam int LENGTH [CHAINS] = '{%s};" % lengths,
        "localparam bit OUTPUT_INVERTED [CHAINS] = '{%s};" % output,
        "",
        "task automatic check_flops(input int shifts);",
    ]
    for chain in chains:
        for flop in chain["flops"]:
            lines.append("  check_flop(%d, %d, 1'b%d, dut.\\%s .QN, shifts);" % (
                chain["chain"], flop["position"], 1 if flop["inverted"] else 0, flop["instance"]))
    lines.append("endtask")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    root = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser = argparse.ArgumentParser(description="Shifts a pattern through every scan chain of a netlist and checks each flop and scan output.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain order written by the stitching")
    parser.add_argument("--out", required=True)
    parser.add_argument("--models", default=os.path.join(platform, "verilog", "stdcell"))
    args = parser.parse_args()

    command = os.environ.get("SCAN_SIM")
    if not command or "{files}" not in command or "{top}" not in command:
        print("scan shift: FAIL, SCAN_SIM must hold the simulator command with {files} and {top}")
        return 1
    for path in (args.netlist, args.chains, args.models):
        if not os.path.exists(path):
            print("scan shift: FAIL, %s is missing" % path)
            return 1

    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    macros = write_models(args.netlist, args.models, os.path.join(out, "cells.v"))
    design = json.load(open(os.path.join(root, "design.json")))
    unknown = sorted(set(macros) - set(design["macros"]))
    if unknown:
        print("scan shift: FAIL, no model for %s" % ", ".join(unknown))
        return 1
    chains = read_chains(args.chains)
    write_include(chains, os.path.join(out, "scan_chains.svh"))

    files = ["+incdir+" + out, os.path.join(out, "cells.v")]
    files += [os.path.join(root, "sim", name + ".sv") for name in macros]
    files += [os.path.abspath(args.netlist), os.path.join(root, "tests", "scan", TOP + ".sv")]
    with open(os.path.join(out, "files.f"), "w") as listing:
        listing.write("\n".join(files) + "\n")

    run = shlex.split(command.replace("{files}", os.path.join(out, "files.f")).replace("{top}", TOP))
    print("scan shift: " + " ".join(run))
    with open(os.path.join(out, "simulation.log"), "w") as log:
        result = subprocess.run(run, cwd=out, stdout=log, stderr=subprocess.STDOUT)
    lines = open(os.path.join(out, "simulation.log")).read().splitlines()
    verdict = [line for line in lines if line.startswith("scan: ")]
    for line in verdict[-12:]:
        print(line)
    passed = result.returncode == 0 and verdict and verdict[-1].startswith("scan: PASS")
    summary = "%s %d chains of %d to %d flops, %s, simulator exit %d" % (
        "PASS" if passed else "FAIL", len(chains), min(c["length"] for c in chains),
        max(c["length"] for c in chains), args.netlist, result.returncode)
    with open(os.path.join(out, "scan_sim.rpt"), "w") as report:
        report.write(summary + "\n")
    print("scan shift: " + summary)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
