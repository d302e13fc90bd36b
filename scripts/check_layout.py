#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys
from collections import defaultdict

# TARGETS
UTILIZATION_PCT = 52.0
UTILIZATION_SLACK_PCT = 3.0     # a core widened for the north row may sit this far under the target
ASPECT = 2.0
ASPECT_TOLERANCE = 0.05
LANE_CHANNEL_UM = 14.0
NORTH_OPENING_UM = 28.0
PAIR_GAP_MAX_UM = 0.5
LUT_MASTER = "fakeram_256x64"
MAP_MASTER = "fakeram7_64x256"
LANES = 12
SCAN_CHAINS = 8
SIGNAL_TOP = "M7"
M7_STRAP_WIDTH = 32                # DEF units, the least width of M7
POWER_LAYERS = ("M8", "M9")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7")
INVERTER = re.compile(r"^INV\w*_ASAP7")
LOCKUP = re.compile(r"^(DLL|DHL)x\d_ASAP7")
TIE = re.compile(r"^TIE(HI|LO)x\d_ASAP7")
TIE_FANOUT_MAX = 32               # the fanout limit of the constraints
SPARE_TIE_FANOUT_MAX = 18         # a spare group's 35 inputs over two ties
DEF_ORIENT = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, good, detail):
        print("%s %-12s %s" % ("PASS" if good else "FAIL", name, detail))
        if not good:
            self.failures += 1


# READERS

def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}").strip()
    return settings


def read_lef(paths):
    masters = {}
    for path in paths:
        name = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, pin = words[1], None
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None and not masters[name]["class"]:
                masters[name]["class"] = " ".join(w for w in words[1:] if w != ";")
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def unescape(name):
    return name.replace("\\", "")


PIN_TURNS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0), "W": (0, -1, 1, 0),
             "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FE": (0, 1, 1, 0), "FW": (0, -1, -1, 0)}


def turn(box, orient, place):
    """A pin shape given about its origin, turned by the DEF orientation and moved to its place."""
    a, b, c, d = PIN_TURNS.get(orient, PIN_TURNS["N"])
    xs, ys = [], []
    for x, y in ((box[0], box[1]), (box[2], box[3])):
        xs.append(place[0] + a * x + b * y)
        ys.append(place[1] + c * x + d * y)
    return [min(xs), min(ys), max(xs), max(ys)]


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES)\s+\d+\s*;(.*?)^END \1", text, re.M | re.S):
        found[match.group(1)] = match.group(2)
    return found


def read_def(path):
    text = open(path).read()
    design = {"units": 1000.0}
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        design["units"] = float(match.group(1))
    unit = design["units"]
    match = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = [int(v) / unit for v in match.groups()]

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count, _, step, _ = (int(v) for v in match.groups())
        rows.append((x / unit, y / unit, (x + count * step) / unit))
    design["rows"] = rows

    parts = sections(text)
    components = {}
    for statement in parts.get("COMPONENTS", "").split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        entry = {"master": words[2], "status": None, "x": None, "y": None, "orient": None}
        for status in ("FIXED", "PLACED", "COVER", "UNPLACED"):
            if status in words:
                index = words.index(status)
                entry["status"] = status
                if status != "UNPLACED":
                    entry["x"] = int(words[index + 2]) / unit
                    entry["y"] = int(words[index + 3]) / unit
                    entry["orient"] = words[index + 5]
        components[unescape(words[1])] = entry
    design["components"] = components

    pins = {}
    for statement in parts.get("PINS", "").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = unescape(words[1])
        entry = pins.setdefault(name, {"shapes": []})
        layer = None
        for index, word in enumerate(words):
            if word == "LAYER":
                layer = words[index + 1]
                box = [int(words[index + k]) / unit for k in (3, 4, 7, 8)]
                entry["shapes"].append({"layer": layer, "box": box})
            elif word in ("FIXED", "PLACED") and words[index + 1] == "(":
                place = (int(words[index + 2]) / unit, int(words[index + 3]) / unit)
                if entry["shapes"]:
                    shape = entry["shapes"][-1]
                    shape["box"] = turn(shape["box"], words[index + 5], place)
        entry["placed"] = bool(entry["shapes"])
    design["pins"] = pins

    nets = {}
    routed_layers = defaultdict(set)
    for statement in parts.get("NETS", "").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = unescape(words[1])
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        nets[name] = [(unescape(a), unescape(b)) for a, b in connections]
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", statement):
            routed_layers[layer].add(name)
    design["nets"] = nets
    design["routed_layers"] = routed_layers

    special = defaultdict(set)
    special_widths = defaultdict(set)
    for statement in parts.get("SPECIALNETS", "").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        for match in re.finditer(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s+\+\s+SHAPE\s+\w+\s+(\([^)]*\)\s*\([^)]*\))?", statement):
            if int(match.group(2)) > 0 and match.group(3):
                special[match.group(1)].add(words[1])
                special_widths[match.group(1)].add(int(match.group(2)))
    design["special_wires"] = special
    design["special_widths"] = special_widths

    blockages = []
    for statement in parts.get("BLOCKAGES", "").split(";"):
        match = re.search(r"PLACEMENT(.*?)RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S)
        if match:
            density = re.search(r"PARTIAL\s+([\d.]+)", match.group(1))
            blockages.append({"box": [int(v) / unit for v in match.groups()[1:]],
                              "partial": float(density.group(1)) if density else None,
                              "soft": "SOFT" in match.group(1)})
    design["blockages"] = blockages
    return design


# HELPERS

def box_of(entry, masters):
    width, height = masters[entry["master"]]["size"]
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [entry["x"], entry["y"], entry["x"] + width, entry["y"] + height]


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def close(a, b, tolerance=0.002):
    return abs(a - b) <= tolerance


def lane_of(name):
    match = re.search(r"lane\D*(\d+)", name, re.I)
    return int(match.group(1)) if match else None


def bit_of(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def layer_index(name):
    return LAYER_ORDER.index(name) if name in LAYER_ORDER else -1


# CHECKS

def check_outline(report, design, geometry, masters, settings):
    die = design["die"]
    core = [min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[1] for r in design["rows"]) + 0.27]
    report.item("outline", all(close(a, b) for a, b in zip(die, geometry["die"])) and
                all(close(a, b) for a, b in zip(core, geometry["core"])),
                "die %.3f x %.3f um, core %.3f x %.3f um" % (die[2] - die[0], die[3] - die[1], core[2] - core[0], core[3] - core[1]))

    width, height = core[2] - core[0], core[3] - core[1]
    aspect = width / height
    report.item("aspect", abs(aspect - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
                "core width over height %.3f, target %.1f" % (aspect, ASPECT))

    sized = 100.0 * (geometry["sizing_cell_area_um2"] + geometry["macro_area_um2"]) / (width * height)
    low = UTILIZATION_PCT - (UTILIZATION_SLACK_PCT if geometry["binding"] != "utilization" else 1.0)
    report.item("utilization", low <= sized <= UTILIZATION_PCT + 0.5,
                "%.2f %% of the core for synthesized cells and macros (target %.0f %%, %s binds)" % (sized, UTILIZATION_PCT, geometry["binding"]))

    cell_area = macro_area = 0.0
    for entry in design["components"].values():
        w, h = masters[entry["master"]]["size"]
        if masters[entry["master"]]["class"].startswith("BLOCK"):
            macro_area += w * h
        else:
            cell_area += w * h
    placed = 100.0 * (cell_area + macro_area) / (width * height)
    print("INFO utilization %.2f %% of the core now (cells, taps and macros)" % placed)

    for key, target in (("core_utilization", UTILIZATION_PCT), ("core_aspect", ASPECT),
                        ("lane_channel", LANE_CHANNEL_UM), ("north_opening", NORTH_OPENING_UM)):
        value = settings.get(key)
        good = value is not None and close(float(value), target, 1e-6)
        report.item("settings", good, "%s is %s, target %g" % (key, value, target))


def check_macros(report, design, geometry, masters):
    core = geometry["core"]
    luts, maps = {}, []
    for name, entry in design["components"].items():
        if entry["master"] == LUT_MASTER:
            luts[lane_of(name)] = (name, entry)
        elif entry["master"] == MAP_MASTER:
            maps.append((name, entry))
    report.item("macros", sorted(luts) == list(range(LANES)) and len(maps) == 1,
                "%d LUT SRAMs by lane, %d map SRAM" % (len(luts), len(maps)))
    if sorted(luts) != list(range(LANES)) or len(maps) != 1:
        return

    fixed = all(e["status"] == "FIXED" for _, e in list(luts.values()) + maps)
    report.item("fixed", fixed, "every SRAM is FIXED")

    boxes = {lane: box_of(entry, masters) for lane, (_, entry) in luts.items()}
    wrong = []
    for lane, (name, entry) in luts.items():
        box = boxes[lane]
        south = lane < 6
        if south and not close(box[1], core[1]):
            wrong.append("lane %d not flush with the south core edge" % lane)
        if not south and not close(box[3], core[3]):
            wrong.append("lane %d not flush with the north core edge" % lane)
        want = "N" if lane % 2 == 0 else "FN"
        if entry["orient"] != want:
            wrong.append("lane %d is %s, not %s" % (lane, entry["orient"], want))
        if lane % 2 == 1:
            gap = box[0] - boxes[lane - 1][2]
            if not (0 <= gap <= PAIR_GAP_MAX_UM and close(boxes[lane - 1][1], box[1])):
                wrong.append("lanes %d and %d are not back to back" % (lane - 1, lane))
    report.item("orientation", not wrong, "; ".join(wrong) or "LUT pairs back to back, R0 then MY, flush with their edge")

    # Channels between pin edges: west edge to the first pair, then between pairs.
    narrow = []
    for first in (0, 6):
        edges = [core[0]] + [x for pair in range(3) for x in (boxes[first + 2 * pair][0], boxes[first + 2 * pair + 1][2])]
        for index in range(0, len(edges) - 1, 2):
            gap = edges[index + 1] - edges[index]
            if gap < LANE_CHANNEL_UM - 0.002:
                narrow.append("%.2f um before lane %d" % (gap, first + index))
    map_box = box_of(maps[0][1], masters)
    if map_box[0] - boxes[5][2] < LANE_CHANNEL_UM - 0.002:
        narrow.append("%.2f um between lane 5 and the map" % (map_box[0] - boxes[5][2]))
    report.item("channels", not narrow, "; ".join(narrow) or "every pin edge faces a channel of %.0f um or more" % LANE_CHANNEL_UM)

    centre = (core[0] + core[2]) / 2
    opening = [centre - NORTH_OPENING_UM / 2, core[3] - 42.0, centre + NORTH_OPENING_UM / 2, core[3]]
    blocked = [lane for lane in range(6, 12) if overlap(boxes[lane], opening)]
    report.item("opening", not blocked and boxes[10][0] >= opening[2] - 0.002,
                "north centre %.1f to %.1f um free of SRAMs" % (opening[0], opening[2]) if not blocked else "lanes %s in the north opening" % blocked)

    map_entry = maps[0][1]
    good = close(map_box[1], core[1]) and map_entry["orient"] == "FN" and map_box[0] > boxes[5][2]
    report.item("map", good, "map SRAM at x %.2f um, %s, flush south, pins east" % (map_box[0], map_entry["orient"]))

    others = [box_of(e, masters) for _, e in maps] + list(boxes.values())
    overlaps = sum(1 for i in range(len(others)) for j in range(i + 1, len(others)) if overlap(others[i], others[j]))
    report.item("overlap", overlaps == 0, "%d SRAM overlaps" % overlaps)


def check_keepouts(report, design, masters, settings):
    halo = float(settings.get("macro_halo", 0))
    macros = [box_of(e, masters) for e in design["components"].values() if masters[e["master"]]["class"].startswith("BLOCK")]
    zones = [[b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo] for b in macros]
    intruders = []
    for name, entry in design["components"].items():
        kind = masters[entry["master"]]["class"]
        if kind.startswith("BLOCK") or entry["x"] is None:
            continue
        box = box_of(entry, masters)
        if any(overlap(box, zone) for zone in zones):
            intruders.append(name)
    report.item("halo", not intruders, "%d cells inside a %.2f um SRAM halo%s" % (
        len(intruders), halo, (", first " + intruders[0]) if intruders else ""))

    partial = [b for b in design["blockages"] if b["partial"]]
    report.item("blockages", len(partial) >= 7, "%d partial blockages over the lane channels" % len(partial))


def check_pins(report, design, geometry, settings):
    die = design["die"]
    pins = design["pins"]
    side_layer = settings.get("side_pin_layer", "M4")
    north_layer = settings.get("north_pin_layer", "M5")
    signal = {n: p for n, p in pins.items() if n not in ("VDD", "VSS")}
    unplaced = [n for n, p in signal.items() if not p["placed"]]
    report.item("pins placed", not unplaced, "%d of %d ports placed" % (len(signal) - len(unplaced), len(signal)))

    wrong = []
    opening = geometry["opening"]
    lane_pins = []
    for name, pin in signal.items():
        if not pin["placed"]:
            continue
        shape = pin["shapes"][0]
        box = shape["box"]
        if close(box[0], die[0]):
            side = "west"
        elif close(box[2], die[2]):
            side = "east"
        elif close(box[3], die[3]):
            side = "north"
        else:
            side = "south" if close(box[1], die[1]) else "inside"
        want = "west" if name.startswith("lane_") else "east" if name.startswith("link_") else "north"
        layer = side_layer if want in ("west", "east") else north_layer
        if side != want:
            wrong.append("%s on the %s side" % (name, side))
        elif shape["layer"] != layer:
            wrong.append("%s on %s" % (name, shape["layer"]))
        elif want == "north" and not (opening[0] <= box[0] and box[2] <= opening[2]):
            wrong.append("%s outside the north opening" % name)
        if want == "west":
            lane = bit_of(name) // 16 if name.startswith("lane_data") else bit_of(name)
            lane_pins.append(((box[1] + box[3]) / 2, lane, name))
    lane_pins.sort()
    lanes = [lane for _, lane, _ in lane_pins]
    if lanes != sorted(lanes):
        wrong.append("lane pins out of lane order from south to north")
    report.item("pin sides", not wrong, "; ".join(wrong[:6]) or "lane_* west in lane order, link_* east, the rest north in the opening")


def read_spares(path):
    """Instance and master of each cell of a spare list, and whether a metal change uses it."""
    spares = {}
    used = set()
    with open(path) as handle:
        rows = [line for line in handle if not line.startswith("#")]
    for row in csv.DictReader(rows):
        spares[row["instance"]] = row["master"]
        if row.get("used", "no") == "yes":
            used.add(row["instance"])
        elif row.get("used", "no") != "no":
            raise SystemExit("layout check: unread used column for %s in %s" % (row["instance"], path))
    return spares, used


def check_spares(report, design, spares, used):
    components = design["components"]
    wrong = [n for n, m in spares.items() if n not in components or components[n]["master"] != m]
    flops = [n for n, m in spares.items() if m.startswith("SDFH")]
    report.item("spare list", spares and not wrong, "%d spare cells, %d flops, %d cells used%s" % (
        len(spares), len(flops), len(used), ", %d not in the DEF as listed, first %s" % (len(wrong), wrong[0]) if wrong else ""))


def read_spare_stage(path):
    """Place, orientation and pins of each cell of the spare stage's list."""
    cells = {}
    with open(path) as handle:
        rows = [line for line in handle if not line.startswith("#")]
    for row in csv.DictReader(rows):
        if any(row.get(key) in (None, "") for key in ("instance", "master", "x", "y", "orient")) or row.get("pins") is None:
            raise SystemExit("layout check: %s gives no place, orientation or pins for %s" % (path, row.get("instance")))
        pins = {}
        for entry in row["pins"].split():
            pin, _, net = entry.partition("=")
            if not net:
                raise SystemExit("layout check: unread pin %s of %s in %s" % (entry, row["instance"], path))
            pins[pin] = unescape(net)
        cells[row["instance"]] = {"master": row["master"], "x": float(row["x"]), "y": float(row["y"]),
                                  "orient": DEF_ORIENT.get(row["orient"], row["orient"]), "pins": pins}
    return cells


def pins_by_cell(design):
    pins = defaultdict(dict)
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst != "PIN":
                pins[inst][pin] = net
    return pins


def check_spares_unchanged(report, design, cells):
    components = design["components"]
    moved, rewired = [], []
    for name, cell in cells.items():
        entry = components.get(name)
        if entry is None or entry["master"] != cell["master"]:
            moved.append("%s %s" % (name, "missing" if entry is None else "is " + entry["master"]))
        elif entry["status"] != "FIXED" or entry["orient"] != cell["orient"] \
                or not close(entry["x"], cell["x"], 0.0005) or not close(entry["y"], cell["y"], 0.0005):
            moved.append("%s %s at %.3f %.3f %s" % (name, entry["status"], entry["x"], entry["y"], entry["orient"]))
    extra = sorted(n for n in components if n.startswith("spare_") and n not in cells)
    report.item("spare places", cells and not moved and not extra, "%d spare cells FIXED with their listed master, place and orientation%s%s" % (
        len(cells) - len(moved), ", %d changed, first %s" % (len(moved), moved[0]) if moved else "",
        ", %d spare_* cells not in the list, first %s" % (len(extra), extra[0]) if extra else ""))

    pins = pins_by_cell(design)
    for name, cell in cells.items():
        found = {pin: net for pin, net in pins.get(name, {}).items() if pin not in ("VDD", "VSS")}
        if found != cell["pins"]:
            changed = sorted(set(found.items()) ^ set(cell["pins"].items()))
            rewired.append("%s %s" % (name, " ".join("%s=%s" % item for item in changed[:2])))
    # A spare net that gained a cell outside the list is a change too.
    listed = {net for cell in cells.values() for net in cell["pins"].values()}
    strays = sorted("%s/%s on %s" % (inst, pin, net) for net in listed for inst, pin in design["nets"].get(net, [])
                    if inst not in cells)
    report.item("spare pins", cells and not rewired and not strays, "%d spare cells on their listed nets%s%s" % (
        len(cells) - len(rewired), ", %d rewired, first %s" % (len(rewired), rewired[0]) if rewired else "",
        ", %d other pins on spare nets, first %s" % (len(strays), strays[0]) if strays else ""))


def check_tie_fanout(report, design, spares):
    components = design["components"]
    pins = pins_by_cell(design)
    loads, over = {}, []
    for name, entry in components.items():
        if not TIE.match(entry["master"]):
            continue
        net = pins[name].get("H", pins[name].get("L"))
        count = 0 if net is None else sum(1 for inst, pin in design["nets"][net] if (inst, pin) not in ((name, "H"), (name, "L")))
        limit = SPARE_TIE_FANOUT_MAX if name in spares else TIE_FANOUT_MAX
        loads[name] = count
        if count > limit:
            over.append("%s %d over %d" % (name, count, limit))
    spare_loads = [count for name, count in loads.items() if name in spares]
    other_loads = [count for name, count in loads.items() if name not in spares]
    detail = "%d ties: %d spare ties with at most %d loads (limit %d), %d others with at most %d (limit %d)" % (
        len(loads), len(spare_loads), max(spare_loads, default=0), SPARE_TIE_FANOUT_MAX,
        len(other_loads), max(other_loads, default=0), TIE_FANOUT_MAX)
    report.item("tie fanout", loads and not over, "%d over the limit, first %s; %s" % (len(over), over[0], detail) if over else detail)


def check_scan(report, design, masters, settings, spares):
    components = design["components"]
    nets = design["nets"]
    plain = [n for n, e in components.items() if e["master"].startswith("DFFHQN")]
    # Unused spare flops stand outside scan on purpose, with every input tied low.
    scan = [n for n, e in components.items() if e["master"].startswith("SDFH") and n not in spares]
    report.item("scan flops", not plain and scan, "%d SDFH, %d DFFHQN left, %d spare SDFH left out" % (
        len(scan), len(plain), sum(1 for m in spares.values() if m.startswith("SDFH"))))

    pin_net = defaultdict(dict)
    loads = defaultdict(list)
    driver = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            pin_net[inst][pin] = net
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    loads[net].append((inst, pin))
                else:
                    driver[net] = (inst, pin)
                continue
            direction = masters[components[inst]["master"]]["pins"].get(pin, "INPUT")
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    enable = settings.get("scan_enable_port", "scan_en")
    stray = []
    for name in scan:
        net = pin_net[name].get("SE")
        inverted = False
        for _ in range(32):
            source = driver.get(net)
            if source is None or source[0] == "PIN":
                break
            master = components[source[0]]["master"]
            if BUFFER.match(master) or INVERTER.match(master):
                inverted ^= bool(INVERTER.match(master))
                net = pin_net[source[0]].get("A")
            else:
                break
        if net != enable or inverted:
            stray.append(name)
    report.item("scan enable", not stray, "%d SDFH with SE not driven from %s%s" % (
        len(stray), enable, (", first " + stray[0]) if stray else ""))

    stitched = [n for n in scan if "SI" in pin_net[n]]
    if not stitched:
        print("INFO chains      not stitched yet, SI open on all %d scan flops" % len(scan))
        return

    def next_stop(net):
        """Scan inputs and scan outputs reached from a net through buffers, inverters and lockup latches."""
        stops, seen, todo = [], set(), [net]
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads.get(current, []):
                if inst == "PIN":
                    stops.append((inst, pin))
                    continue
                master = components[inst]["master"]
                if pin == "SI":
                    stops.append((inst, pin))
                elif BUFFER.match(master) or INVERTER.match(master) or (LOCKUP.match(master) and pin == "D"):
                    output = "Q" if LOCKUP.match(master) else "Y"
                    if output in pin_net[inst]:
                        todo.append(pin_net[inst][output])
        return stops

    chained = set()
    faults = []
    lengths = []
    for index in range(SCAN_CHAINS):
        port = "scan_in[%d]" % index
        net = pin_net["PIN"].get(port)
        length = 0
        while net is not None:
            stops = next_stop(net)
            if len(stops) != 1:
                faults.append("%s: %d scan stops after %d flops" % (port, len(stops), length))
                break
            inst, pin = stops[0]
            if inst == "PIN":
                if pin != "scan_out[%d]" % index:
                    faults.append("%s ends on %s" % (port, pin))
                break
            if inst in chained:
                faults.append("%s meets %s twice" % (port, inst))
                break
            chained.add(inst)
            length += 1
            net = pin_net[inst].get("QN")
        lengths.append(length)
    missing = len(set(scan) - chained)
    if missing:
        faults.append("%d scan flops on no chain" % missing)
    outside = sorted(chained - set(scan))
    if outside:
        faults.append("%d flops on a chain that the spare list names as unused, first %s" % (len(outside), outside[0]))
    report.item("chains", not faults, "; ".join(faults[:4]) or "%d chains of %d to %d flops" % (SCAN_CHAINS, min(lengths), max(lengths)))


def check_layers(report, design, settings):
    problems = []
    for key in ("signal_layers", "clock_layers"):
        value = settings.get(key, "")
        match = re.match(r"^(M\d)-(M\d)$", value)
        if not match:
            problems.append("%s is '%s'" % (key, value))
            continue
        low, high = match.groups()
        if layer_index(low) < 0 or layer_index(high) > layer_index(SIGNAL_TOP):
            problems.append("%s reaches %s" % (key, high))
        if key == "signal_layers" and high != SIGNAL_TOP:
            problems.append("signals stop at %s, not %s" % (high, SIGNAL_TOP))
    report.item("route layers", not problems, "; ".join(problems) or "signals %s, clocks %s" % (settings.get("signal_layers"), settings.get("clock_layers")))

    high = [l for l in design["routed_layers"] if layer_index(l) > layer_index(SIGNAL_TOP)]
    report.item("signal wires", not high, "signal wires on %s" % high if high else "no signal wire above %s" % SIGNAL_TOP)

    wires = design["special_wires"]
    supply = [l for l in POWER_LAYERS if {"VDD", "VSS"} <= wires.get(l, set())]
    # M7 carries only the minimum-width straps that join M6 to M8, so that it stays a signal layer.
    straps_m7 = sorted(wires.get("M7", set()))
    wide_m7 = sorted(w for w in design["special_widths"].get("M7", set()) if w > M7_STRAP_WIDTH)
    above = [l for l in wires if layer_index(l) > layer_index("M9")]
    good = len(supply) == len(POWER_LAYERS) and not wide_m7 and set(straps_m7) <= {"VDD", "VSS"} and not above
    report.item("power layers", good, "VDD and VSS straps on %s, M7 straps on %s%s, above M9 %s" % (
        "/".join(supply) or "none", "/".join(straps_m7) or "no net",
        " wider than the minimum (%s)" % wide_m7 if wide_m7 else "", above or "none"))


def main():
    root = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    build = os.environ.get("FLOW_BUILD", os.path.join(root, "build", "flow"))
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser = argparse.ArgumentParser(description="Holds a placed design and the flow settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", default=os.path.join(build, "place", "tpg_quadrant.def"))
    parser.add_argument("--geometry", default=os.path.join(build, "floorplan", "geometry.json"))
    parser.add_argument("--settings", default=os.path.join(root, "flow", "settings.tcl"))
    parser.add_argument("--platform", default=platform)
    parser.add_argument("--spares", help="spare list of the database, whose flops stand outside scan")
    parser.add_argument("--spares-unchanged", action="store_true",
                        help="hold every cell of the spare list, which is then the spare stage's own, to its place, orientation and pins")
    parser.add_argument("--tie-fanout", action="store_true",
                        help="hold every tie cell to the fanout limit, and the ties of the spare list to their group limit")
    args = parser.parse_args()
    if args.spares_unchanged and not args.spares:
        parser.error("--spares-unchanged needs --spares")

    for path in (args.def_file, args.geometry, args.settings) + ((args.spares,) if args.spares else ()):
        if not os.path.isfile(path):
            print("FAIL input       %s is missing" % path)
            return 1

    lefs = [os.path.join(args.platform, "lef", name) for name in (
        "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        LUT_MASTER + ".lef", MAP_MASTER + ".lef")]
    masters = read_lef(lefs)
    settings = read_settings(args.settings)
    geometry = json.load(open(args.geometry))
    design = read_def(args.def_file)
    unknown = sorted({e["master"] for e in design["components"].values()} - set(masters))
    if unknown:
        print("FAIL input       no LEF for %s" % unknown[:5])
        return 1

    report = Report()
    check_outline(report, design, geometry, masters, settings)
    check_macros(report, design, geometry, masters)
    check_keepouts(report, design, masters, settings)
    check_pins(report, design, geometry, settings)
    spares, used = read_spares(args.spares) if args.spares else ({}, set())
    if args.spares:
        check_spares(report, design, spares, used)
    if args.spares_unchanged:
        check_spares_unchanged(report, design, read_spare_stage(args.spares))
    if args.tie_fanout:
        check_tie_fanout(report, design, spares)
    unused = {name: master for name, master in spares.items() if name not in used}
    check_scan(report, design, masters, settings, unused)
    check_layers(report, design, settings)
    print("%s: %d failed" % (os.path.basename(args.def_file), report.failures))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
