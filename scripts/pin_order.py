#!/usr/bin/env python3
"""Pin order of a placed block, read from the PINS section of its DEF."""

import argparse
import re
import sys

SIDES = ("north", "east", "south", "west")


def read_pins(path):
    design = None
    units = None
    die = None
    pins = []
    current = None
    with open(path) as def_file:
        for line in def_file:
            text = line.strip()
            if design is None and text.startswith("DESIGN "):
                design = text.split()[1]
            elif units is None and text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif die is None and text.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                die = numbers[:4]
            elif text.startswith("PINS "):
                break
        for line in def_file:
            text = line.strip()
            if text.startswith("END PINS"):
                break
            if text.startswith("- "):
                fields = text.split()
                current = {"name": fields[1], "direction": "", "use": "SIGNAL", "shapes": [], "locations": []}
                pins.append(current)
            if current is None:
                continue
            match = re.search(r"\+ DIRECTION (\w+)", text)
            if match:
                current["direction"] = match.group(1)
            match = re.search(r"\+ USE (\w+)", text)
            if match:
                current["use"] = match.group(1)
            match = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            if match:
                current["shapes"].append((match.group(1), *[int(value) for value in match.groups()[1:]]))
            match = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
            if match:
                current["locations"].append((int(match.group(1)), int(match.group(2)), match.group(3)))
        else:
            raise SystemExit(f"{path}: no END PINS")
    if design is None or units is None or die is None:
        raise SystemExit(f"{path}: DESIGN, UNITS or DIEAREA missing")
    return design, units, die, pins


def place_pin(pin, die):
    # A signal port has one shape at one location. The shape is given relative to the location and
    # in orientation N, which is all that the flow's pin placer writes.
    if len(pin["shapes"]) != 1 or len(pin["locations"]) != 1:
        raise SystemExit(f"pin {pin['name']}: expected one shape at one location")
    layer, x1, y1, x2, y2 = pin["shapes"][0]
    x, y, orient = pin["locations"][0]
    if orient != "N":
        raise SystemExit(f"pin {pin['name']}: orientation {orient} not handled")
    centre_x = x + (x1 + x2) / 2
    centre_y = y + (y1 + y2) / 2
    left, bottom, right, top = die
    distances = {
        "north": top - centre_y,
        "east": right - centre_x,
        "south": centre_y - bottom,
        "west": centre_x - left,
    }
    side = min(SIDES, key=lambda name: distances[name])
    return side, layer, centre_x, centre_y


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed or final DEF")
    parser.add_argument("--out", required=True, help="pin order text file")
    args = parser.parse_args()

    design, units, die, pins = read_pins(args.def_path)
    signal_pins = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
    if not signal_pins:
        raise SystemExit(f"{args.def_path}: no signal pins")

    rows = []
    for pin in signal_pins:
        side, layer, x, y = place_pin(pin, die)
        # Order runs west to east along the north and south edges and south to north along the others.
        along = x if side in ("north", "south") else y
        rows.append((SIDES.index(side), along, side, pin["name"], pin["direction"].lower(), layer, x, y))
    rows.sort(key=lambda row: (row[0], row[1], row[3]))

    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    lines = [
        f"# design {design}",
        f"# die {width:.3f} x {height:.3f} um, origin at the lower left corner",
        f"# {len(rows)} signal ports, positions are pin centres in um",
        f"{'side':<6} {'order':>5}  {'port':<20} {'direction':<9} {'layer':<5} {'x':>9} {'y':>9}",
    ]
    order = {}
    for _, _, side, name, direction, layer, x, y in rows:
        order[side] = order.get(side, 0) + 1
        lines.append(f"{side:<6} {order[side]:>5}  {name:<20} {direction:<9} {layer:<5} {x / units:>9.3f} {y / units:>9.3f}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    summary = ", ".join(f"{side} {order.get(side, 0)}" for side in SIDES)
    print(f"pin order: {len(rows)} ports ({summary}) in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
