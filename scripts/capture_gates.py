#!/usr/bin/env python3
import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import capture_sim  # noqa: E402
import scan_shift  # noqa: E402

LANES = 12
SLOT = "u_slot_control."
CONFIG = "u_config."


# LOADED STATE

def register_name(instance):
    match = re.match(r"(.*)\$_\w+_$", instance)
    return match.group(1) if match else instance


def gate_flops(chains):
    """Chain, position and polarity of every flop in the slot control and the configuration block."""
    flops = {}
    for chain in chains:
        for flop in chain["flops"]:
            name = register_name(flop["instance"])
            if name.startswith((SLOT, CONFIG)):
                flops[name] = (chain["chain"], flop["position"], flop["inverted"])
    return flops


def loaded_values(chains, flops, seed):
    """Value that each flop holds after the load of the seed's pattern, as the RTL register sees it.

    The pattern is that of capture_sim.load_pattern, drawn in one call: getrandbits(1) takes the top
    bit of one 32-bit word, and a long getrandbits puts its words in order from the lowest.
    """
    shifts = max(chain["length"] for chain in chains)
    words = random.Random(seed).getrandbits(32 * shifts * len(chains)).to_bytes(4 * shifts * len(chains), "little")
    values = {}
    for name, (chain, position, inverted) in flops.items():
        bit = words[4 * (chain * shifts + shifts - 1 - position) + 3] >> 7
        # QN is the bit's complement, or the bit itself where the chain inverts, and the register is ~QN.
        values[name] = bit ^ inverted
    return values


def check_values(chains, flops, seed):
    _, _, loaded = capture_sim.load_pattern(chains, seed)
    values = loaded_values(chains, flops, seed)
    wrong = [name for name, (chain, position, _) in flops.items() if values[name] != 1 - loaded[chain][position]]
    if wrong:
        raise SystemExit("capture gates: loaded value of %s differs from the capture bench's pattern" % wrong[0])


# GATE ENABLES
# The terms of each regional gate's enable in tpg_quadrant, slot_control and config_regs. In mode capture
# the resets are held released, so only register outputs are left.

def enables(value):
    def bit(name, index=None):
        return value[name if index is None else "%s[%d]" % (name, index)]

    result = {}
    for lane in range(LANES):
        start = bit(SLOT + "mark_q", lane) & (1 - bit(CONFIG + "snap_mask", lane)) & bit(SLOT + "start")
        result["u_gate_lane[%d].u_icg" % lane] = (start | bit(SLOT + "lane_in", lane) | bit(SLOT + "lane_lut", lane)
                                                  | bit(CONFIG + "lut_grant", lane) | bit(CONFIG + "window_write", lane))
    accept = (bit(CONFIG + "decoded") & bit(CONFIG + "u_sync_req.stage_1") & bit(CONFIG + "access_sram")
              & (1 - bit(CONFIG + "pending")))
    load_readback = bit(CONFIG + "capture") & (1 - bit(CONFIG + "ram_we"))
    buffer_enable = accept | load_readback | bit(CONFIG + "clear_errors")
    busy = [bit(SLOT + "busy", stage) for stage in range(11)]
    tower_write = max(bit(CONFIG + "tower_write", setting) for setting in range(5))
    result["u_gate_crossbar.u_icg"] = busy[0] | busy[3] | bit(CONFIG + "map_grant") | buffer_enable
    result["u_gate_tower.u_icg"] = busy[3] | busy[8] | tower_write
    result["u_gate_sorter.u_icg"] = busy[9] | busy[10]
    return result


def closed_gates(chains, flops, seed):
    return frozenset(gate for gate, enable in enables(loaded_values(chains, flops, seed)).items() if not enable)


def cover(closed, gates, kept, most):
    """Fewest seeds besides the kept ones that close every gate, at most `most`, rarest gate first."""
    needed = frozenset(gates) - frozenset().union(*(closed[seed] for seed in kept))
    closing = {gate: [seed for seed in sorted(closed) if gate in closed[seed]] for gate in gates}
    largest = max(len(shut & needed) for shut in closed.values())
    for count in range(most + 1):
        found = search(closed, closing, largest, needed, count, [])
        if found is not None:
            return kept + sorted(found)
    return None


def search(closed, closing, largest, needed, count, chosen):
    if not needed:
        return chosen
    if count == 0:
        return None
    rarest = min(needed, key=lambda gate: len(closing[gate]))
    for seed in sorted(closing[rarest], key=lambda seed: (-len(closed[seed] & needed), seed)):
        rest = needed - closed[seed]
        # No seed closes more than `largest` of the gates, so the rest must fit into the seeds left.
        if len(rest) > (count - 1) * largest:
            continue
        found = search(closed, closing, largest, rest, count - 1, chosen + [seed])
        if found is not None:
            return found
    return None


def choose(args):
    chains = scan_shift.read_chains(args.chains)
    flops = gate_flops(chains)
    kept = args.keep or []
    check_values(chains, flops, kept[0] if kept else 1)
    seeds = args.seeds or list(range(1, args.search + 1))
    closed = {seed: closed_gates(chains, flops, seed) for seed in sorted(set(seeds) | set(kept))}
    gates = sorted(enables(loaded_values(chains, flops, seeds[0])))
    if args.seeds:
        for seed in args.seeds:
            print("seed %d closes %s" % (seed, " ".join(sorted(closed[seed])) or "no gate"))
        return 0
    chosen = cover(closed, gates, kept, args.most)
    if chosen is None:
        print("no %d seeds of 1 to %d besides %s close every gate" % (args.most, args.search, kept))
        return 1
    for seed in chosen:
        print("seed %d closes %s" % (seed, " ".join(sorted(closed[seed])) or "no gate"))
    print("seeds %s" % " ".join(str(seed) for seed in chosen))
    return 0


# CHECK OF CAPTURE RUNS

def read_report(folder):
    path = os.path.join(folder, capture_sim.REPORT)
    text = open(path).read()
    seed = re.search(r"^seed (\d+)$", text, re.M)
    count = re.search(r"(\d+) clock gates", text)
    states = dict(re.findall(r"^gate (\S+) enable (\S+)$", text, re.M))
    if not seed or not count:
        raise ValueError("%s has no seed or gate count line" % path)
    verdict = "PASS" if re.search(r"^CAPTURE-SIM PASS$", text, re.M) else "FAIL"
    return int(seed.group(1)), int(count.group(1)), states, verdict


def read_unseen(path):
    """Gates that no seed can show both ways, each with its reason."""
    unseen = {}
    if not path:
        return unseen
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        if line:
            fields = line.split(None, 1)
            if len(fields) < 2:
                raise ValueError("%s lists %s with no reason" % (path, fields[0]))
            unseen[fields[0]] = fields[1]
    return unseen


def check(args):
    lines = []
    reasons = []
    try:
        runs = [read_report(folder) for folder in args.runs]
        unseen = read_unseen(args.unseen)
    except (OSError, ValueError) as error:
        runs, unseen = [], {}
        reasons.append(str(error))
    gates = sorted(set().union(*(states for _, _, states, _ in runs))) if runs else []
    open_at = {gate: [] for gate in gates}
    closed_at = {gate: [] for gate in gates}
    for seed, count, states, verdict in runs:
        if len(states) != count or set(states) != set(gates):
            reasons.append("seed %d reports %d gate enables of %d clock gates" % (seed, len(states), count))
        if verdict != "PASS":
            reasons.append("the capture run of seed %d failed" % seed)
        for gate, enable in states.items():
            if enable == "1":
                open_at[gate].append(seed)
            elif enable == "0":
                closed_at[gate].append(seed)
            else:
                reasons.append("gate %s has enable %s at seed %d" % (gate, enable, seed))

    lines.append("regional gates at the capture edge, seeds %s" % " ".join(str(run[0]) for run in runs))
    width = max([len(gate) for gate in gates] + [4])
    lines.append("%-*s  %-30s  %s" % (width, "gate", "open at seeds", "closed at seeds"))
    for gate in gates:
        lines.append("%-*s  %-30s  %s" % (width, gate, " ".join(map(str, open_at[gate])) or "-",
                                           " ".join(map(str, closed_at[gate])) or "-"))
    missing = []
    for gate in gates:
        ways = [way for way, seeds in (("open", open_at[gate]), ("closed", closed_at[gate])) if not seeds]
        if ways and gate in unseen:
            lines.append("%s never seen %s: %s" % (gate, " or ".join(ways), unseen[gate]))
        elif ways:
            missing.append("%s (never %s)" % (gate, " or ".join(ways)))
        elif gate in unseen:
            reasons.append("%s is listed as unseen but was seen open and closed" % gate)
    for gate in sorted(set(unseen) - set(gates)):
        reasons.append("%s is listed as unseen but is no clock gate of the runs" % gate)
    if missing:
        reasons.append("%d gates not seen both ways and not listed: %s" % (len(missing), ", ".join(missing)))
    if not gates:
        reasons.append("no gate enables in the reports")
    lines.append("CAPTURE-GATES FAIL: %s" % "; ".join(reasons) if reasons else
                 "CAPTURE-GATES PASS: %d gates, each seen open and closed or listed" % len(gates))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if reasons else 0


def main():
    parser = argparse.ArgumentParser(description="Regional clock gates at the capture edge of capture_sim.py runs.")
    commands = parser.add_subparsers(dest="command", required=True)
    seeds = commands.add_parser("seeds", help="gates that each seed's load closes, from the enables' register terms")
    seeds.add_argument("--chains", required=True)
    seeds.add_argument("--seeds", type=int, nargs="+", help="show these seeds")
    seeds.add_argument("--search", type=int, default=30000, help="else look for a cover among seeds 1 to N")
    seeds.add_argument("--keep", type=int, nargs="+", help="seeds that the cover starts from")
    seeds.add_argument("--most", type=int, default=4, help="seeds to add at most")
    runs = commands.add_parser("check", help="every gate open at one run and closed at another")
    runs.add_argument("--runs", nargs="+", required=True, help="output folders of capture_sim.py")
    runs.add_argument("--unseen", help="file of gates that cannot be seen both ways, one a line with its reason")
    runs.add_argument("--out", required=True)
    args = parser.parse_args()
    return choose(args) if args.command == "seeds" else check(args)


if __name__ == "__main__":
    sys.exit(main())
