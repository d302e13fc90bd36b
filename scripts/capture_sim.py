#!/usr/bin/env python3
import argparse
import copy
import csv
import json
import os
import random
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift  # noqa: E402

TOP = "scan_capture_tb"
REPORT = "capture_sim.rpt"
TIMEOUT_S = 600
COUNTS = ("flops", "load_checked", "load_mismatches", "captured", "held", "changed", "held_against_d", "unknown_expected",
          "bad_clocks", "capture_checked", "capture_mismatches", "unload_checked", "unload_mismatches")


# PATTERN

def load_pattern(chains, seed):
    """Bits on scan_in at each load shift, and the QN that each flop holds once they are in."""
    shifts = max(chain["length"] for chain in chains)
    generator = random.Random(seed)
    streams, loaded = [], []
    for chain in chains:
        stream = [generator.getrandbits(1) for _ in range(shifts)]
        # The flop at position p holds the bit of shift (shifts - p), complemented where the chain
        # file says so, and its QN is the complement of that.
        loaded.append([1 - (stream[shifts - 1 - flop["position"]] ^ flop["inverted"]) for flop in chain["flops"]])
        streams.append(stream)
    return shifts, streams, loaded


def break_chain(chains, loaded, path):
    """Copy of the chain file with two neighbours of one chain swapped where their loaded QN differ."""
    broken = copy.deepcopy(chains)
    chain = len(chains) // 2
    flops = broken[chain]["flops"]
    for position in range(len(flops) // 2, len(flops) - 1):
        if loaded[chain][position] != loaded[chain][position + 1]:
            break
    else:
        raise SystemExit("capture sim: no pair to swap in chain %d" % chain)
    first, second = flops[position], flops[position + 1]
    for field in ("instance", "domain"):
        first[field], second[field] = second[field], first[field]
    with open(path, "w") as out:
        json.dump({"chains": broken}, out, indent=1)
    return chain, position


def corrupt_mask(chains, count, seed):
    everything = [(chain["chain"], flop["position"]) for chain in chains for flop in chain["flops"]]
    picked = random.Random(seed + 1).sample(everything, min(count, len(everything)))
    return set(picked)


# BENCH INCLUDE

def vector(bits):
    """Bit list as a sized literal, element 0 in bit 0."""
    value = 0
    for index, bit in enumerate(bits):
        value |= bit << index
    return "%d'h%x" % (len(bits), value)


def write_include(chains, shifts, streams, loaded, corrupt, gates, deposit, folder):
    longest = max(chain["length"] for chain in chains)
    pad = lambda bits: bits + [0] * (longest - len(bits))
    flipped = [pad([int((chain["chain"], flop["position"]) in corrupt) for flop in chain["flops"]]) for chain in chains]
    inverted = [pad([int(flop["inverted"]) for flop in chain["flops"]]) for chain in chains]
    lines = [
        "localparam bit DEPOSIT = 1'b%d;" % int(deposit),
        "localparam int CHAINS = %d;" % len(chains),
        "localparam int LONGEST = %d;" % longest,
        "localparam int LOAD_SHIFTS = %d;" % shifts,
        "localparam int GATES = %d;" % max(gates, 1),
        "localparam int LENGTH [CHAINS] = '{%s};" % ", ".join(str(chain["length"]) for chain in chains),
        "localparam bit [LOAD_SHIFTS-1:0] LOAD_STREAM [CHAINS] = '{%s};" % ", ".join(vector(s) for s in streams),
        "localparam bit [LONGEST-1:0] LOADED_QN [CHAINS] = '{%s};" % ", ".join(vector(pad(q)) for q in loaded),
        "localparam bit [LONGEST-1:0] CORRUPT [CHAINS] = '{%s};" % ", ".join(vector(f) for f in flipped),
        "localparam bit [LONGEST-1:0] INVERTED [CHAINS] = '{%s};" % ", ".join(vector(i) for i in inverted),
    ]
    with open(os.path.join(folder, "scan_capture_chains.svh"), "w") as out:
        out.write("\n".join(lines) + "\n")


def write_probes(chains, gates, memories, registers, deposit, folder):
    lines = ["task automatic sample_flops();"]
    for chain in chains:
        for flop in chain["flops"]:
            name = "dut.\\%s " % flop["instance"]
            index = "[%d][%d]" % (chain["chain"], flop["position"])
            lines.append("  qn%s = %s.QN; d%s = %s.D; clock%s = %s.CLK;" % (index, name, index, name, index, name))
    lines += ["endtask", "", "task automatic sample_gates();"]
    for number, gate in enumerate(gates):
        lines.append("  gate_enable[%d] = dut.\\%s .ENA;" % (number, gate))
    lines += ["endtask", "", "function automatic string gate_name(input int number);", "  case (number)"]
    for number, gate in enumerate(gates):
        lines.append("    %d: return \"%s\";" % (number, gate))
    lines += ["    default: return \"\";", "  endcase", "endfunction", ""]

    # Every word of every SRAM gets a known value, so that a read during the load gives no unknown D.
    lines += ["task automatic fill_srams(input int seed);", "  void'($urandom(seed));"]
    for instance, width, words in memories:
        lines.append("  for (int word = 0; word < %d; word++) begin" % words)
        lines.append("    for (int low = 0; low < %d; low += 32) begin" % width)
        lines.append("      dut.\\%s .mem[word][low +: 32] = $urandom;" % instance)
        lines += ["    end", "  end"]
    lines += ["endtask", ""]

    # STATE FILES
    lines += ["task automatic write_registers(input string path);", "  int file;", "  file = $fopen(path, \"w\");"]
    for name in registers:
        lines.append("  $fwrite(file, \"%%s %%b\\n\", \"%s\", dut.\\%s .QN);" % (name, name))
    lines += ["  $fclose(file);", "endtask", "", "task automatic write_srams();", "  int file;",
              "  file = $fopen(\"srams.txt\", \"w\");"]
    for number, (instance, _, _) in enumerate(memories):
        lines.append("  $fwrite(file, \"%d %s %%h\\n\", dut.\\%s .rd_out);" % (number, instance, instance))
        lines.append("  $writememh(\"sram_%d.hex\", dut.\\%s .mem);" % (number, instance))
    lines += ["  $fclose(file);", "endtask", ""]

    # DEPOSIT
    # Each register takes its value on a clock edge of its own: the data and clock nets inside the cell
    # model are forced and released, because the kit's flops keep their state in a primitive that no
    # assignment reaches. The cell's own pins stay as the netlist drives them.
    lines += ["task automatic load_srams();"]
    if deposit:
        for instance, (number, value) in sorted(deposit["srams"].items()):
            words = os.path.join(deposit["folder"], "sram_%d.hex" % number)
            lines.append("  $readmemh(\"%s\", dut.\\%s .mem);" % (words, instance))
            lines.append("  dut.\\%s .rd_out = 'h%s;" % (instance, value))
    lines += ["endtask", "", "task automatic deposit_registers();"]
    if deposit:
        values = deposit["registers"]
        lines += ["  force dut.\\%s .int_fwire_d = 1'b%s;" % (name, values[name]) for name in registers]
        lines += ["  force dut.\\%s .delayed_CLK = 1'b0;" % name for name in registers]
        lines.append("  #(SETTLE);")
        lines += ["  force dut.\\%s .delayed_CLK = 1'b1;" % name for name in registers]
        lines.append("  #(SETTLE);")
        lines += ["  release dut.\\%s .delayed_CLK;" % name for name in registers]
        lines += ["  release dut.\\%s .int_fwire_d;" % name for name in registers]
        lines.append("  #(SETTLE);")
    lines += ["endtask", ""]

    for chain in chains:
        for flop in chain["flops"]:
            lines.append("always @(posedge dut.\\%s .CLK) if (counting) rises[%d][%d]++;" % (
                flop["instance"], chain["chain"], flop["position"]))
    with open(os.path.join(folder, "scan_capture_probes.svh"), "w") as out:
        out.write("\n".join(lines) + "\n")


def instances(text, masters):
    """Instance names and masters of the cells whose master matches the pattern."""
    pattern = r"^\s*(%s)\s+(\\\S+|\w+)\s*\(" % masters
    return sorted((name.lstrip("\\"), master) for master, name in re.findall(pattern, text, re.M))


def memory_size(model):
    match = re.search(r"logic\s*\[(\d+):0\]\s*mem\s*\[(\d+)\]", open(model).read())
    if not match or (int(match.group(1)) + 1) % 32:
        raise SystemExit("capture sim: no memory array of 32-bit multiples in %s" % model)
    return int(match.group(1)) + 1, int(match.group(2))


# VERDICT

def read_log(path):
    lines = open(path, errors="replace").read().splitlines() if os.path.exists(path) else []
    bench = [line for line in lines if line.startswith("capture: ")]
    counts = {}
    for line in bench:
        match = re.match(r"capture: counts (.*)$", line)
        if match:
            counts.update((key, int(value)) for key, value in re.findall(r"(\w+)=(\d+)", match.group(1)))
    return bench, counts


def judge(result, bench, counts, total, deposit):
    missing = [key for key in COUNTS if key not in counts]
    if missing:
        return "no complete count line in the simulation log, simulator exit %d" % result
    reasons = []
    # A run loaded by deposit has no chains to unload.
    unloaded = 0 if deposit else total
    if counts["capture_checked"] == 0 or (counts["unload_checked"] == 0 and not deposit):
        reasons.append("no flop compared")
    elif counts["flops"] != total or counts["unload_checked"] != unloaded or counts["capture_checked"] != total:
        compared = counts["capture_checked" if deposit else "unload_checked"]
        reasons.append("%d flops compared of %d on the chains" % (compared, total))
    elif deposit and counts["load_checked"] != total:
        reasons.append("%d deposited flops checked of %d on the chains" % (counts["load_checked"], total))
    for key, what in (("load_mismatches", "load mismatches"), ("capture_mismatches", "capture mismatches"),
                      ("unload_mismatches", "unload mismatches"), ("unknown_expected", "unknown expected values"),
                      ("bad_clocks", "bad clocks")):
        if counts[key]:
            reasons.append("%d %s" % (counts[key], what))
    if not reasons and bench[-1] != "capture: PASS":
        reasons.append("no pass line from the bench")
    if not reasons and result != 0:
        reasons.append("simulator exit %d" % result)
    return ", ".join(reasons)


def captured_state(path, chains):
    """Captured QN of every flop by instance name, from the bench's file of chain, position and value."""
    names = dict(((chain["chain"], flop["position"]), flop["instance"]) for chain in chains for flop in chain["flops"])
    state = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            raise ValueError("unparsed line in %s: %s" % (path, line.strip()))
        state[names[(int(fields[0]), int(fields[1]))]] = fields[2]
    return state


def read_pairs(path):
    """Values by instance name, from a file of name and value lines."""
    values = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 2:
            raise ValueError("unparsed line in %s: %s" % (path, line.strip()))
        values[fields[0]] = fields[1]
    return values


def compare_state(state, reference_path, names=None):
    reference = read_pairs(reference_path)
    if names:
        reference = dict((names.get(name, name), value) for name, value in reference.items())
    missing = sorted(set(reference) ^ set(state))
    differ = sorted(name for name in set(reference) & set(state) if reference[name] != state[name])
    return missing, differ


def read_run(folder, names=None):
    """Every register's QN and every SRAM's words and read data that another run had at its capture edge."""
    srams = {}
    for line in open(os.path.join(folder, "srams.txt")):
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit():
            raise ValueError("unparsed line in %s: %s" % (os.path.join(folder, "srams.txt"), line.strip()))
        srams[fields[1]] = (int(fields[0]), fields[2])
    registers = read_pairs(os.path.join(folder, "registers_loaded.txt"))
    if names:
        registers = dict((names.get(name, name), value) for name, value in registers.items())
    return {"folder": folder, "registers": registers, "srams": srams}


def read_csv(path):
    with open(path) as handle:
        return list(csv.DictReader(line for line in handle if not line.startswith("#")))


def spare_flops(path):
    """Spare flops to leave out: every one, or only the unused ones where the list marks its used cells."""
    rows = [row for row in read_csv(path) if row["master"].startswith(("DFF", "SDF"))]
    if rows and "used" in rows[0]:
        marks = sorted(set(row["used"] for row in rows) - {"yes", "no"})
        if marks:
            raise ValueError("%s marks a spare cell as used '%s', not yes or no" % (path, marks[0]))
        return {row["instance"] for row in rows if row["used"] == "no"}, sum(row["used"] == "yes" for row in rows)
    return {row["instance"] for row in rows}, None


def mapped_names(path, registers):
    """The register of this netlist that each used spare flop of the map builds, by spare name."""
    names = {}
    for row in read_csv(path):
        if not row["master"].startswith(("DFF", "SDF")):
            continue
        found = [name for name in registers if name == row["function"] or name.startswith(row["function"] + "$")]
        if len(found) != 1:
            raise ValueError("%s of the map matches %d registers of the netlist" % (row["function"], len(found)))
        names[row["instance"]] = found[0]
    if not names:
        raise ValueError("the map %s names no flop" % path)
    return names


def sram_words(folder, number):
    with open(os.path.join(folder, "sram_%d.hex" % number)) as handle:
        return handle.read()


def main():
    root = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser = argparse.ArgumentParser(description="Loads every scan chain of a netlist, gives one capture pulse, "
                                     "unloads the chains and compares every flop with its own next state.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain order written by the stitching")
    parser.add_argument("--out", required=True)
    parser.add_argument("--models", default=os.path.join(platform, "verilog", "stdcell"))
    # Seed 12 leaves three regional gates closed at the capture edge (lanes 4 and 10 and the sorter on
    # the release netlist), so both the flops that capture and the flops that hold are compared.
    parser.add_argument("--seed", type=int, default=12, help="seed of the load pattern and of the SRAM contents")
    parser.add_argument("--reference", help="capture_state.txt of another run with the same chains and seed")
    parser.add_argument("--corrupt-expected", type=int, default=0, metavar="N", help="flip N expected bits")
    parser.add_argument("--break-chain", action="store_true", help="swap two entries in a copy of the chain file")
    parser.add_argument("--spares", help="spare list of the netlist, whose flops are left out of the register states, "
                        "only the unused ones where the list has a used column")
    parser.add_argument("--deposit", metavar="RUN", help="folder of a run on another netlist with the same register names, "
                        "or names paired by --map: its state at the capture edge is deposited here instead of a load, "
                        "and every register's capture must equal that run's")
    parser.add_argument("--map", help="spare map of the layout netlist of the deposit run, which pairs each used spare "
                        "flop there with its register here")
    args = parser.parse_args()

    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    stale = [REPORT, "simulation.log", "captured_qn.txt", "capture_state.txt", "registers_loaded.txt",
             "registers_captured.txt", "srams.txt"]
    stale += [name for name in os.listdir(out) if re.match(r"sram_\d+\.hex$", name)]
    for name in stale:
        if os.path.exists(os.path.join(out, name)):
            os.remove(os.path.join(out, name))
    report = ["netlist %s" % os.path.abspath(args.netlist), "chains %s" % os.path.abspath(args.chains),
              "seed %d" % args.seed]

    def finish(failure):
        report.append("CAPTURE-SIM FAIL: %s" % failure if failure else "CAPTURE-SIM PASS")
        with open(os.path.join(out, REPORT), "w") as handle:
            handle.write("\n".join(report) + "\n")
        print("capture sim: " + report[-1])
        return 1 if failure else 0

    command = os.environ.get("CAPTURE_SIM")
    if not command or "{files}" not in command or "{top}" not in command:
        return finish("CAPTURE_SIM must hold the simulator command with {files} and {top}")
    if args.map and not args.deposit:
        return finish("--map pairs the registers of a deposit run and needs --deposit")
    inputs = [args.netlist, args.chains, args.models] + ([args.reference] if args.reference else []) \
        + ([args.spares] if args.spares else []) + ([args.map] if args.map else [])
    if args.deposit:
        source = os.path.abspath(args.deposit)
        inputs += [os.path.join(source, name) for name in ("registers_loaded.txt", "registers_captured.txt", "srams.txt")]
        report.append("deposit from %s" % source)
    for path in inputs:
        if not os.path.exists(path):
            return finish("%s is missing" % path)

    # INPUTS
    try:
        macros = scan_shift.write_models(args.netlist, args.models, os.path.join(out, "cells.v"))
        chains = scan_shift.read_chains(args.chains)
        design = json.load(open(os.path.join(root, "design.json")))
        unknown = sorted(set(macros) - set(design["macros"]))
        if unknown:
            return finish("no model for %s" % ", ".join(unknown))
        total = sum(chain["length"] for chain in chains)
        if total == 0:
            return finish("the chain file lists no flop")

        # PLANTED FAULTS
        if args.break_chain:
            broken = os.path.join(out, "scan_chains_broken.json")
            chain, position = break_chain(chains, load_pattern(chains, args.seed)[2], broken)
            chains = scan_shift.read_chains(broken)
            report.append("planted: chain %d positions %d and %d swapped in %s" % (chain, position, position + 1, broken))
        corrupt = corrupt_mask(chains, args.corrupt_expected, args.seed)
        if corrupt:
            report.append("planted: %d expected bits flipped" % len(corrupt))

        # BENCH FILES
        shifts, streams, loaded = load_pattern(chains, args.seed)
        text = open(args.netlist).read()
        gates = [name for name, _ in instances(text, r"ICG\w+")]
        memories = [(name,) + memory_size(os.path.join(root, "sim", master + ".sv"))
                    for name, master in instances(text, "|".join(re.escape(macro) for macro in macros))]
        spares = set()
        if args.spares:
            spares, used = spare_flops(args.spares)
            if used is None:
                report.append("%d spare flops of %s left out of the register states" % (len(spares), args.spares))
            else:
                report.append("%d unused spare flops of %s left out of the register states, %d used ones kept" % (
                    len(spares), args.spares, used))
        registers = [name for name, _ in instances(text, r"DFF\w+|SDF\w+") if name not in spares]
        paired = {}
        if args.map:
            paired = mapped_names(args.map, registers)
            report += ["map: %s is %s" % (spare, paired[spare]) for spare in sorted(paired)]
            for chain in chains:
                for flop in chain["flops"]:
                    flop["instance"] = paired.get(flop["instance"], flop["instance"])
        deposit = None
        if args.deposit:
            deposit = read_run(source, paired)
            for what, here, there in (("registers", registers, deposit["registers"]),
                                      ("SRAMs", [memory[0] for memory in memories], deposit["srams"])):
                if set(here) != set(there):
                    return finish("%d %s of the netlist and the deposit run pair with no other, for example %s" % (
                        len(set(here) ^ set(there)), what, sorted(set(here) ^ set(there))[0]))
            unknown = sorted(name for name, value in deposit["registers"].items() if value not in ("0", "1"))
            if unknown:
                return finish("%d registers have no known value to deposit, for example %s" % (len(unknown), unknown[0]))
            loaded = [[int(deposit["registers"][flop["instance"]]) for flop in chain["flops"]] for chain in chains]
        write_include(chains, shifts, streams, loaded, corrupt, len(gates), bool(deposit), out)
        write_probes(chains, gates, memories, registers, deposit, out)
    except (SystemExit, ValueError, KeyError, OSError) as error:
        return finish(str(error))
    if deposit:
        report.append("%d registers and %d SRAMs deposited, %d flops on %d chains, %d clock gates" % (
            len(registers), len(memories), total, len(chains), len(gates)))
    else:
        report.append("%d flops on %d chains, %d load shifts twice, %d clock gates, %d SRAMs filled from the seed" % (
            total, len(chains), shifts, len(gates), len(memories)))

    files = ["+incdir+" + out, os.path.join(out, "cells.v")]
    files += [os.path.join(root, "sim", name + ".sv") for name in macros]
    files += [os.path.abspath(args.netlist), os.path.join(root, "tests", "scan", TOP + ".sv")]
    with open(os.path.join(out, "files.f"), "w") as listing:
        listing.write("\n".join(files) + "\n")

    # SIMULATION
    run = shlex.split(command.replace("{files}", os.path.join(out, "files.f")).replace("{top}", TOP))
    run.append("+seed=%d" % args.seed)
    print("capture sim: " + " ".join(run))
    log_path = os.path.join(out, "simulation.log")
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(run, cwd=out, stdout=log, stderr=subprocess.STDOUT, timeout=TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            log.write("capture sim: no end after %d s\n" % TIMEOUT_S)
            result = -1
        except OSError as error:
            log.write("capture sim: %s\n" % error)
            result = -2

    # RESULTS
    names = dict(((chain["chain"], flop["position"]), flop["instance"]) for chain in chains for flop in chain["flops"])
    bench, counts = read_log(log_path)
    for line in bench:
        if line.startswith("capture: counts") or line in ("capture: PASS", "capture: FAIL"):
            continue
        match = re.search(r"chain (\d+) position (\d+)", line)
        if match:
            line += " (%s)" % names.get((int(match.group(1)), int(match.group(2))), "no such flop")
        report.append(line[len("capture: "):])
    if counts:
        report.append("flops compared: %d after capture, %d at scan_out" % (
            counts.get("capture_checked", 0), counts.get("unload_checked", 0)))
        report.append("clock rose at %d flops and stayed low at %d, of which %d held a value against their D" % (
            counts.get("captured", 0), counts.get("held", 0), counts.get("held_against_d", 0)))
        report.append("%d flops changed in the capture" % counts.get("changed", 0))
        report.append("mismatches: load %d, capture %d, unload %d, unknown expected %d, bad clocks %d" % tuple(
            counts.get(key, 0) for key in ("load_mismatches", "capture_mismatches", "unload_mismatches",
                                           "unknown_expected", "bad_clocks")))
    report.append("simulator exit %d" % result)
    failure = judge(result, bench, counts, total, bool(deposit))

    # CAPTURED STATE
    reasons = [failure] if failure else []
    state = None
    try:
        state = captured_state(os.path.join(out, "captured_qn.txt"), chains)
        if len(state) != total:
            raise ValueError("it holds %d flops of %d" % (len(state), total))
        with open(os.path.join(out, "capture_state.txt"), "w") as handle:
            handle.writelines("%s %s\n" % (name, state[name]) for name in sorted(state))
    except (OSError, ValueError, KeyError) as error:
        reasons.append("no captured state (%s)" % error)
    if args.reference and state is not None:
        try:
            missing, differ = compare_state(state, args.reference)
            report.append("reference %s: %d flops in one run only, %d captured other values" % (
                os.path.abspath(args.reference), len(missing), len(differ)))
            report += ["differs from reference: %s" % name for name in (missing + differ)[:10]]
            if missing or differ:
                reasons.append("%d flops differ from the reference" % (len(missing) + len(differ)))
        except (OSError, ValueError) as error:
            reasons.append("reference unread (%s)" % error)
    elif args.reference:
        reasons.append("no comparison with the reference")

    # DEPOSIT RUN
    # The deposit must leave every SRAM and register as the other run had them, and every register must then
    # capture the same value as there, chain flops and the others alike.
    if deposit:
        try:
            here = read_run(out)["srams"]
            differ = [name for name, (number, value) in sorted(deposit["srams"].items())
                      if name not in here or here[name][1] != value
                      or sram_words(out, here[name][0]) != sram_words(source, number)]
            report.append("SRAMs before the capture edge: %d here, %d with other words or read data than in %s" % (
                len(here), len(differ), source))
            if differ:
                reasons.append("%d SRAMs differ from the deposit run, for example %s" % (len(differ), differ[0]))
        except (OSError, ValueError) as error:
            reasons.append("SRAMs before the capture edge unread (%s)" % error)
        for when, path in (("before", "registers_loaded.txt"), ("after", "registers_captured.txt")):
            try:
                here = read_pairs(os.path.join(out, path))
                missing, differ = compare_state(here, os.path.join(source, path), paired)
                report.append("registers %s the capture edge: %d here, %d in one run only, %d other values than in %s" % (
                    when, len(here), len(missing), len(differ), source))
                report += ["differs %s the capture edge: %s" % (when, name) for name in (missing + differ)[:10]]
                if missing or differ:
                    reasons.append("%d registers differ from the deposit run %s the capture edge" % (
                        len(missing) + len(differ), when))
            except (OSError, ValueError) as error:
                reasons.append("registers %s the capture edge unread (%s)" % (when, error))

    for line in report[3:]:
        print("capture sim: " + line)
    return finish(", ".join(reasons))


if __name__ == "__main__":
    sys.exit(main())
