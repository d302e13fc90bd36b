"""Functional ECO patch from two synthesized netlists of the same design.

registers the registers added, removed and changed, by rounds of equivalence between the two
patch         the fan-in cones of the new and changed registers of the new netlist, as cells to add to the
          layout, with the nets at their edge named by the register, macro or port that drives them
"""

import argparse
import glob
import gzip
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist  # noqa: E402

SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL")


def liberty_outputs(paths):
    outputs = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            end = text.find("\n  cell", cell.end())
            end = len(text) if end < 0 else end
            body = text[cell.end():end]
            pins = re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*[^{}]*?direction\s*:\s*\"?(\w+)", body)
            buses = re.findall(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*\"?(\w+)", body)
            outputs[cell.group(1)] = {pin for pin, direction in pins + buses if direction == "output"}
    return outputs


def kind(master):
    if master.startswith(SEQUENTIAL):
        return "register"
    if master.startswith("ICG"):
        return "clock_gate"
    if master.startswith("fakeram"):
        return "macro"
    return "logic"


def registers(netlist):
    return {name for name, (master, _) in netlist.cells.items() if kind(master) == "register"}


def neutralize(text, name, data_net):
    """Puts a flop's data pin on the low net and its clock on clk_core, in a netlist's text."""
    head = "\\%s " % name
    start = text.find(head)
    if start < 0:
        raise SystemExit("eco patch: no register %s to neutralize" % name)
    end = text.index(");", start)
    block = re.sub(r"\.D\([^)]*\)", ".D(%s)" % data_net, text[start:end])
    block = re.sub(r"\.CLK\([^)]*\)", ".CLK(clk_core)", block)
    return text[:start] + block + text[end:]


def add_standins(text, names, data_net):
    """Adds the low net, and one flop for each name with its data pin on that net."""
    declarations = ["  wire %s;" % data_net] + ["  wire eco_standin_q_%d;" % index for index in range(len(names))]
    lines = ["  TIELOx1_ASAP7_75t_L eco_standin_tie (.L(%s));" % data_net]
    for index, name in enumerate(sorted(names)):
        lines.append("  DFFHQNx1_ASAP7_75t_L \\%s  (.QN(eco_standin_q_%d), .CLK(clk_core), .D(%s));"
                     % (name, index, data_net))
    first_wire = text.index("\n  wire ") + 1
    end = text.rindex("endmodule")
    return (text[:first_wire] + "\n".join(declarations) + "\n" + text[first_wire:end] + "\n".join(lines) + "\n"
            + text[end:])


def command_registers(args):
    """Pairs the registers by name and finds, by rounds of equivalence, every one whose next state differs.

    Registers that only one netlist has stand in the other with their data pin low. In each round the
    registers found to differ are set alike in both copies, data low and clocked by clk_core, until the
    copies are equivalent, which proves every other register unchanged.
    """
    old = Netlist(args.old)
    new = Netlist(args.new)
    added = sorted(registers(new) - registers(old))
    removed = sorted(registers(old) - registers(new))
    low = "eco_standin_low"
    golden = add_standins(open(args.old).read(), added, low)
    candidate = add_standins(open(args.new).read(), removed, low)
    for name in added:
        candidate = neutralize(candidate, name, low)
    for name in removed:
        golden = neutralize(golden, name, low)
    os.makedirs(os.path.join(args.work, "in"), exist_ok=True)
    changed = []
    for round_number in range(1, args.rounds + 1):
        for label, text in (("golden", golden), ("candidate", candidate)):
            with open(os.path.join(args.work, "in", label + ".v"), "w") as file:
                file.write(text)
        report_path = os.path.join(args.work, "report.json")
        if os.path.exists(report_path):
            os.remove(report_path)
        status = subprocess.call(args.check.format(dir=args.work), shell=True)
        if not os.path.exists(report_path):
            raise SystemExit("eco patch: equivalence wrote no report in round %d (exit %d)" % (round_number, status))
        report = json.load(open(report_path))
        verdict = report.get("verdict")
        if verdict == "EQUIVALENT" and status == 0:
            print("eco patch: round %d equivalent, %d registers changed" % (round_number, len(changed)))
            break
        if verdict != "NOT-EQUIVALENT":
            raise SystemExit("eco patch: equivalence ended %s in round %d (%s)" % (verdict, round_number, report.get("why")))
        found = []
        for point in report["comparison"]["differences"]:
            name = point.get("candidate") or point.get("golden")
            match = re.match(r"^(.*):data$", name or "")
            if not match or match.group(1) not in new.cells:
                raise SystemExit("eco patch: a point other than a register's data differs: %s" % name)
            if match.group(1) in added or match.group(1) in changed:
                raise SystemExit("eco patch: register %s still differs after it was set alike" % match.group(1))
            found.append(match.group(1))
        if not found:
            raise SystemExit("eco patch: round %d found differences but named none" % round_number)
        for name in sorted(set(found)):
            golden = neutralize(golden, name, low)
            candidate = neutralize(candidate, name, low)
            changed.append(name)
        print("eco patch: round %d, %d more registers differ" % (round_number, len(set(found))))
    else:
        raise SystemExit("eco patch: still not equivalent after %d rounds" % args.rounds)
    json.dump({"added": added, "removed": removed, "changed": sorted(changed)}, open(args.out, "w"), indent=1)
    print("eco patch: %d registers added, %d removed, %d changed" % (len(added), len(removed), len(changed)))


def command_patch(args):
    outputs = liberty_outputs(sorted(set(sum((glob.glob(pattern) for pattern in args.liberty), []))))
    old = Netlist(args.old)
    new = Netlist(args.new)
    listed = json.load(open(args.registers))

    def output_pins(master):
        if master not in outputs:
            raise SystemExit("eco patch: no library cell %s" % master)
        return outputs[master]

    driver = {}
    for name, (master, pins) in new.cells.items():
        for pin, net in pins.items():
            if pin in output_pins(master):
                driver[net] = (name, pin)

    def resolve(net):
        while net in new.aliases:
            net = new.aliases[net]
        return net

    # CONES
    # Backwards from each data pin through logic, to registers, clock gates, macros, ports and ties.
    targets = sorted(set(listed["added"]) | set(listed["changed"]))
    cone = set()
    edges = {}
    for register in targets:
        if register not in new.cells:
            raise SystemExit("eco patch: register %s is not in the new netlist" % register)
        stack = [resolve(new.cells[register][1]["D"])]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.match(r"^1'b[01]$", net):
                edges[net] = {"const": int(net[-1])}
                continue
            if net not in driver:
                if net in new.ports:
                    edges[net] = {"port": net}
                    continue
                raise SystemExit("eco patch: net %s has no driver" % net)
            cell, pin = driver[net]
            master = new.cells[cell][0]
            if kind(master) != "logic" or master.startswith("TIE"):
                edges[net] = {"inst": cell, "pin": pin, "new": cell in listed["added"]}
                continue
            cone.add(cell)
            for input_pin, input_net in new.cells[cell][1].items():
                if input_pin not in output_pins(master):
                    stack.append(resolve(input_net))

    # Every reader of a new register must be in a copied cone, or its change would be lost.
    readers = new.loads(output_pins)
    for register in listed["added"]:
        master, pins = new.cells[register]
        for pin, net in pins.items():
            if pin in output_pins(master):
                for cell, _ in readers.get(net, []):
                    if cell not in cone and cell not in targets:
                        raise SystemExit("eco patch: %s reads new register %s outside the copied cones" % (cell, register))

    # The edge registers and macros must exist in the old design, unless they are new.
    for net, edge in edges.items():
        if "inst" in edge and not edge["new"] and edge["inst"] not in old.cells:
            raise SystemExit("eco patch: %s drives a cone but is not in the old netlist" % edge["inst"])

    def reference(net):
        net = resolve(net)
        if net in edges:
            return edges[net]
        return {"net": net}

    cells = []
    for name in sorted(cone):
        master, pins = new.cells[name]
        cells.append({"name": name, "master": master,
                      "pins": {pin: reference(net) for pin, net in sorted(pins.items())}})
    # A new flop is clocked like the old registers that share its clock net in the new netlist.
    clock_peers = {}
    for name, (master, pins) in new.cells.items():
        if kind(master) == "register" and name in old.cells and "CLK" in pins:
            clock_peers.setdefault(resolve(pins["CLK"]), []).append(name)
    flops = []
    for name in listed["added"]:
        master, pins = new.cells[name]
        clock = resolve(pins["CLK"])
        if not clock_peers.get(clock):
            raise SystemExit("eco patch: no old register shares the clock of %s" % name)
        flops.append({"name": name, "master": master, "D": reference(pins["D"]), "clock_peers": sorted(clock_peers[clock]),
                      "output": {pin: resolve(net) for pin, net in pins.items() if pin in output_pins(master)}})
    changed = [{"name": name, "D": reference(new.cells[name][1]["D"])} for name in listed["changed"]]

    # Nets of the old design whose cones go away, named by the old netlist, for the record.
    old_cone = set()
    old_driver = {}
    for name, (master, pins) in old.cells.items():
        for pin, net in pins.items():
            if pin in output_pins(master):
                old_driver[net] = (name, pin)
    for register in listed["changed"]:
        stack = [old.cells[register][1]["D"]]
        while stack:
            net = stack.pop()
            if net not in old_driver:
                continue
            cell, _ = old_driver[net]
            master = old.cells[cell][0]
            if cell in old_cone or kind(master) != "logic" or master.startswith("TIE"):
                continue
            old_cone.add(cell)
            stack.extend(net for pin, net in old.cells[cell][1].items() if pin not in output_pins(master))

    patch = {"added_registers": listed["added"], "removed_registers": listed["removed"],
             "changed_registers": listed["changed"], "flops": flops, "changed": changed, "cells": cells,
             "old_cone_cells": len(old_cone)}
    json.dump(patch, open(args.out, "w"), indent=1)
    masters = {}
    for cell in cells:
        masters[cell["master"]] = masters.get(cell["master"], 0) + 1
    print("eco patch: %d new registers, %d changed, %d cone cells to copy (old cones of the changed registers: %d cells)"
          % (len(flops), len(changed), len(cells), len(old_cone)))


def tcl_value(value):
    if isinstance(value, dict):
        return "{%s}" % " ".join("%s %s" % (tcl_value(key), tcl_value(item)) for key, item in value.items())
    if isinstance(value, list):
        return "{%s}" % " ".join(tcl_value(item) for item in value)
    if isinstance(value, bool):
        return "true" if value else "false"
    if isinstance(value, (int, float)):
        return str(value)
    text = str(value)
    if re.search(r"[{}\\\s]", text):
        raise SystemExit("eco patch: %r cannot stand in braces" % text)
    return "{%s}" % text


def command_tcl(args):
    with open(args.out, "w") as file:
        file.write("set %s %s\n" % (args.name, tcl_value(json.load(open(args.json)))))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    registers_parser = commands.add_parser("registers")
    registers_parser.add_argument("--old", required=True)
    registers_parser.add_argument("--new", required=True)
    registers_parser.add_argument("--work", required=True, help="folder of the equivalence runs")
    registers_parser.add_argument("--check", required=True, help="command that compares {dir}/in/golden.v with {dir}/in/candidate.v")
    registers_parser.add_argument("--rounds", type=int, default=40)
    registers_parser.add_argument("--out", required=True)
    tcl = commands.add_parser("tcl")
    tcl.add_argument("--json", required=True)
    tcl.add_argument("--name", required=True)
    tcl.add_argument("--out", required=True)
    patch = commands.add_parser("patch")
    patch.add_argument("--old", required=True)
    patch.add_argument("--new", required=True)
    patch.add_argument("--registers", required=True)
    patch.add_argument("--liberty", action="append", required=True)
    patch.add_argument("--out", required=True)
    args = parser.parse_args()
    {"registers": command_registers, "tcl": command_tcl, "patch": command_patch}[args.command](args)


if __name__ == "__main__":
    main()
