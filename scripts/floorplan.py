#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys

LUT_MASTER = "fakeram_256x64"
MAP_MASTER = "fakeram7_64x256"
LANES = 12

# Rows are 0.27 um, sites 0.054 um and M4/M5 tracks 0.048 um. A core height in steps of 2.16 um keeps
# the M4 pins of the north SRAMs on track.
SITE = 0.054
HEIGHT_STEP = 2.16
WIDTH_STEP = 0.432
TRACK = 0.048
TRACK_OFFSET = 0.012


def snap(value, step, mode="nearest"):
    count = value / step
    if mode == "up":
        count = math.ceil(count - 1e-9)
    elif mode == "down":
        count = math.floor(count + 1e-9)
    else:
        count = round(count)
    return round(count * step, 4)


def on_track(value):
    return round(TRACK_OFFSET + round((value - TRACK_OFFSET) / TRACK) * TRACK, 4)


# LIBRARY AND NETLIST

def read_lef_masters(paths):
    """Return {master: (width, height, class)} from LEF files."""
    masters = {}
    for path in paths:
        name = None
        size = None
        kind = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name, size, kind = words[1], None, None
                elif name and words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and kind is None:
                    kind = " ".join(w for w in words[1:] if w != ";")
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    if size:
                        masters[name] = (size[0], size[1], kind or "")
                    name = None
    return masters


def read_netlist(path, top):
    """Return the top module's port bits and its instances as (name, master) pairs."""
    text = open(path).read()
    start = re.search(r"^\s*module\s+%s\b" % re.escape(top), text, re.M)
    if not start:
        sys.exit("floorplan: module %s not found in %s" % (top, path))
    body = text[start.start():text.find("endmodule", start.start())]

    ports = []
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", re.M)
    for match in declaration.finditer(body):
        for name in match.group(5).split(","):
            name = name.strip().lstrip("\\")
            if not name:
                continue
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.append("%s[%d]" % (name, bit))
            else:
                ports.append(name)

    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "logic", "endmodule"}
    instances = [(m.group(2).lstrip("\\"), m.group(1)) for m in instance.finditer(body) if m.group(1) not in keywords]
    return ports, instances


def lane_of(name):
    match = re.search(r"lane\D*(\d+)", name, re.I)
    return int(match.group(1)) if match else None


# GEOMETRY

def derive(args, masters, ports, instances):
    lut_w, lut_h = masters[LUT_MASTER][:2]
    map_w, map_h = masters[MAP_MASTER][:2]

    macro_area = 0.0
    cell_area = 0.0
    luts = []
    maps = []
    for name, master in instances:
        if master not in masters:
            sys.exit("floorplan: no LEF for %s (%s)" % (master, name))
        width, height, kind = masters[master]
        if kind.startswith("BLOCK"):
            macro_area += width * height
            if master == LUT_MASTER:
                luts.append(name)
            elif master == MAP_MASTER:
                maps.append(name)
        else:
            cell_area += width * height
    if len(luts) != LANES or len(maps) != 1:
        sys.exit("floorplan: expected %d %s and 1 %s, found %d and %d" % (LANES, LUT_MASTER, MAP_MASTER, len(luts), len(maps)))
    if sorted(lane_of(name) for name in luts) != list(range(LANES)):
        sys.exit("floorplan: LUT instance names give no lane order: %s" % luts)

    synthesized_cell_area = cell_area
    if args.frozen_cell_area:
        cell_area = args.frozen_cell_area

    # Core from utilization and aspect ratio
    core_area = (cell_area + macro_area) / (args.utilization / 100.0)
    height = snap(math.sqrt(core_area / args.aspect), HEIGHT_STEP, "up")
    width = snap(core_area / height, WIDTH_STEP, "up")

    if height < 2 * lut_h + args.middle_band:
        sys.exit("floorplan: core height %.2f leaves no middle band" % height)

    # The north row sets the least width: three channels and two LUT pairs on each side of the opening.
    # Channels stay on the site grid.
    pair_w = 2 * lut_w + args.pair_gap
    area_width = width
    channel = snap((width / 2 - args.opening / 2 - 2 * pair_w) / 3, SITE, "down")
    while channel < args.channel:
        width = round(width + WIDTH_STEP, 4)
        channel = snap((width / 2 - args.opening / 2 - 2 * pair_w) / 3, SITE, "down")
    binding = "north row" if width > area_width else "utilization"
    opening = width - 6 * channel - 4 * pair_w

    margin = args.margin
    x0, y0 = margin, margin

    def lut_x(column):
        # Columns 0..5 across a row of three back-to-back pairs, a channel before each pair.
        pair, side = divmod(column, 2)
        return x0 + (pair + 1) * channel + pair * pair_w + side * (lut_w + args.pair_gap)

    # Macro slots
    south_y = y0
    north_y = round(y0 + height - lut_h, 4)
    slots = []
    for lane in range(6):
        slots.append({"role": "lut", "lane": lane, "x": round(lut_x(lane), 3), "y": south_y,
                      "orient": "R0" if lane % 2 == 0 else "MY"})
    for lane in range(6, 12):
        column = lane - 6
        x = lut_x(column)
        if column >= 4:
            x = x0 + 3 * channel + 2 * pair_w + opening + (column - 4) * (lut_w + args.pair_gap)
        slots.append({"role": "lut", "lane": lane, "x": round(x, 3), "y": north_y,
                      "orient": "R0" if lane % 2 == 0 else "MY"})
    map_x = x0 + 4 * channel + 3 * pair_w
    slots.append({"role": "map", "lane": None, "x": round(map_x, 3), "y": south_y, "orient": "MY"})
    east_start = map_x + map_w
    if x0 + width - east_start < args.east_min:
        sys.exit("floorplan: %.1f um east of the map is under %.1f um" % (x0 + width - east_start, args.east_min))
    if y0 + map_h > north_y - args.middle_band:
        sys.exit("floorplan: map SRAM reaches into the middle band")

    for slot in slots:
        slot["width"], slot["height"] = (map_w, map_h) if slot["role"] == "map" else (lut_w, lut_h)
        # Side of the macro that carries the pins: the left edge in R0, the right edge in MY.
        slot["pin_side"] = "west" if slot["orient"] == "R0" else "east"
        slot["edge"] = "south" if slot["y"] == south_y else "north"

    # Lane channels, each between two pin edges or a pin edge and the core edge
    channels = []
    for row, y in (("south", south_y), ("north", north_y)):
        count = 4 if row == "south" else 3
        for index in range(count):
            left = x0 + index * (channel + pair_w)
            channels.append({"row": row, "box": [round(left, 4), y, round(left + channel, 4), round(y + lut_h, 4)]})
    open_left = x0 + 3 * channel + 2 * pair_w
    opening_box = [round(open_left, 4), north_y, round(open_left + opening, 4), round(y0 + height, 4)]

    die = [0.0, 0.0, round(width + 2 * margin, 4), round(height + 2 * margin, 4)]
    core = [x0, y0, round(x0 + width, 4), round(y0 + height, 4)]

    pins = place_pins(ports, die, core, opening_box, args)
    bumps = place_bumps(die, args.bump_pitch, args.bump_pad)

    return {
        "die": die,
        "core": core,
        "binding": binding,
        "utilization_pct": args.utilization,
        "aspect": args.aspect,
        "synthesized_cell_area_um2": round(synthesized_cell_area, 3),
        "sizing_cell_area_um2": round(cell_area, 3),
        "macro_area_um2": round(macro_area, 3),
        "core_utilization_pct": round(100 * (cell_area + macro_area) / (width * height), 2),
        "channel_um": channel,
        "pair_gap_um": args.pair_gap,
        "opening_um": round(opening, 4),
        "opening": opening_box,
        "channels": channels,
        "macros": slots,
        "pins": pins,
        "bump_pitch_um": args.bump_pitch,
        "bump_pad_um": args.bump_pad,
        "bumps": bumps,
    }


# PINS

def lane_pin_order(ports):
    order = []
    for lane in range(LANES):
        order += ["lane_data[%d]" % (16 * lane + bit) for bit in range(16)]
        order.append("lane_mark[%d]" % lane)
    return order


def north_pin_order(ports):
    groups = ["ring_in_data", "ring_in_valid", "ring_out_data", "ring_out_valid", "rst_ring_n", "clk_ring",
              "rst_core_n", "clk_core", "clk_link", "rst_link_n", "clk_scan", "scan_mode", "scan_en",
              "scan_in", "scan_out"]
    order = []
    for group in groups:
        bits = [p for p in ports if p == group or p.startswith(group + "[")]
        bits.sort(key=lambda p: int(p[p.index("[") + 1:-1]) if "[" in p else 0)
        order += bits
    return order


def spread(count, low, high):
    step = (high - low) / count
    return [low + step * (index + 0.5) for index in range(count)]


def place_pins(ports, die, core, opening, args):
    west = lane_pin_order(ports)
    east = ["link_data[%d]" % bit for bit in range(160)]
    north = north_pin_order(ports)
    placed = set(west + east + north)
    stray = [p for p in ports if p not in placed]
    missing = [p for p in placed if p not in ports]
    if stray or missing:
        sys.exit("floorplan: ports without a side %s, sides without a port %s" % (stray[:8], missing[:8]))

    pins = []
    low, high = core[1] + args.pin_inset, core[3] - args.pin_inset
    for name, y in zip(west, spread(len(west), low, high)):
        pins.append({"name": name, "side": "west", "layer": args.side_layer, "x": die[0], "y": on_track(y)})
    for name, y in zip(east, spread(len(east), low, high)):
        pins.append({"name": name, "side": "east", "layer": args.side_layer, "x": die[2], "y": on_track(y)})

    # North pins sit at a fixed pitch around the core centre, inside the opening.
    span = len(north) * args.north_pitch
    if span > opening[2] - opening[0]:
        sys.exit("floorplan: %d north pins need %.1f um, the opening is %.1f um" % (len(north), span, opening[2] - opening[0]))
    centre = (core[0] + core[2]) / 2
    for index, name in enumerate(north):
        x = centre - span / 2 + args.north_pitch * (index + 0.5)
        pins.append({"name": name, "side": "north", "layer": args.north_layer, "x": on_track(x), "y": die[3]})
    return pins


# BUMPS

def place_bumps(die, pitch, pad):
    """Each rail on its own square lattice of the given pitch, VSS offset by half a pitch in x and y."""
    def positions(length):
        half = pitch / 2
        count = int((length - pad) // half) + 1
        start = (length - (count - 1) * half) / 2
        return [round(start + half * index, 3) for index in range(count)]

    columns = positions(die[2] - die[0])
    rows = positions(die[3] - die[1])
    bumps = []
    for row_index, y in enumerate(rows):
        for column_index, x in enumerate(columns):
            if row_index % 2 != column_index % 2:
                continue
            net = "VDD" if row_index % 2 == 0 else "VSS"
            bumps.append({"net": net, "x": x, "y": y})
    return bumps


# OUTPUT

def write_tcl(geometry, path):
    with open(path, "w") as out:
        out.write("set die_area {%s}\n" % " ".join("%g" % v for v in geometry["die"]))
        out.write("set core_area {%s}\n" % " ".join("%g" % v for v in geometry["core"]))
        out.write("set macro_slots {\n")
        for slot in geometry["macros"]:
            key = "map" if slot["role"] == "map" else "lut%d" % slot["lane"]
            out.write("  {%s %g %g %s}\n" % (key, slot["x"], slot["y"], slot["orient"]))
        out.write("}\n")
        out.write("set channel_boxes {\n")
        for channel in geometry["channels"]:
            out.write("  {%s}\n" % " ".join("%g" % v for v in channel["box"]))
        out.write("}\n")
        out.write("set pin_places {\n")
        for pin in geometry["pins"]:
            out.write("  {%s %s %g %g}\n" % (pin["name"], pin["layer"], pin["x"], pin["y"]))
        out.write("}\n")
        out.write("set bump_pad %g\n" % geometry["bump_pad_um"])
        out.write("set bump_sites {\n")
        for bump in geometry["bumps"]:
            out.write("  {%s %g %g}\n" % (bump["net"], bump["x"], bump["y"]))
        out.write("}\n")


def main():
    parser = argparse.ArgumentParser(description="Die, core, SRAM, pin and bump geometry from the synthesized netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="tpg_quadrant")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--utilization", type=float, required=True, help="percent of the core for cells and macros")
    parser.add_argument("--aspect", type=float, required=True, help="core width over height")
    parser.add_argument("--frozen-cell-area", type=float, default=0.0, help="cell area in um2 that fixes the outline")
    parser.add_argument("--margin", type=float, required=True, help="core to die, um")
    parser.add_argument("--channel", type=float, required=True, help="least lane channel width, um")
    parser.add_argument("--opening", type=float, required=True, help="least north opening, um")
    parser.add_argument("--pair-gap", type=float, default=0.0, help="gap between the backs of a LUT pair, um")
    parser.add_argument("--middle-band", type=float, default=20.0)
    parser.add_argument("--east-min", type=float, default=30.0)
    parser.add_argument("--side-layer", default="M4")
    parser.add_argument("--north-layer", default="M5")
    parser.add_argument("--north-pitch", type=float, default=0.576)
    parser.add_argument("--pin-inset", type=float, default=1.0)
    parser.add_argument("--bump-pitch", type=float, required=True)
    parser.add_argument("--bump-pad", type=float, required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    masters = read_lef_masters(args.lef)
    ports, instances = read_netlist(args.netlist, args.top)
    geometry = derive(args, masters, ports, instances)
    with open(args.json, "w") as out:
        json.dump(geometry, out, indent=1)
    write_tcl(geometry, args.tcl)

    die, core = geometry["die"], geometry["core"]
    print("floorplan: die %.3f x %.3f um, core %.3f x %.3f um (%s binds)" % (
        die[2], die[3], core[2] - core[0], core[3] - core[1], geometry["binding"]))
    print("floorplan: cells %.1f um2, macros %.1f um2, %.2f%% of the core" % (
        geometry["sizing_cell_area_um2"], geometry["macro_area_um2"], geometry["core_utilization_pct"]))
    print("floorplan: lane channels %.3f um, north opening %.3f um, %d bumps" % (
        geometry["channel_um"], geometry["opening_um"], len(geometry["bumps"])))


if __name__ == "__main__":
    main()
