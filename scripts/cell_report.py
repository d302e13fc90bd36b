#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

# LIMITS
SLVT_SHARE_PCT = 25.0
UTILIZATION_START_PCT = 52.0

FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
CELL_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef"]
MACRO_LEFS = ["fakeram_256x64.lef", "fakeram7_64x256.lef"]
STAGES = ("place", "cts", "route", "final", "capture_eco", "function_eco", "spare_eco", "metal_eco")


class Unmeasured(Exception):
    pass


# READERS

def read_lef(paths):
    masters, sites = {}, {}
    for path in paths:
        if not os.path.isfile(path):
            raise Unmeasured("no LEF %s" % path)
        name = site = None
        in_pin = False
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, in_pin = words[1], False
                masters[name] = {"class": "", "size": None}
            elif words[0] == "SITE" and name is None and len(words) == 2:
                site = words[1]
            elif words[0] == "SIZE" and site:
                sites[site] = (float(words[1]), float(words[3]))
                site = None
            elif name is None:
                continue
            elif words[0] == "PIN":
                in_pin = True
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif words[0] == "END" and len(words) > 1:
                in_pin = False
            elif in_pin:
                continue
            elif words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = " ".join(w for w in words[1:] if w != ";")
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
    return masters, sites


def read_def(path):
    text = open(path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        raise Unmeasured("no UNITS line in %s" % path)
    unit = float(match.group(1))

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, across, up, step_x, step_y = match.groups()
        rows.append((site, int(x) / unit, int(y) / unit, int(across) * int(step_x) / unit, int(up), int(step_y) / unit))
    if not rows:
        raise Unmeasured("no ROW in %s" % path)

    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        raise Unmeasured("no COMPONENTS section in %s" % path)
    declared = int(match.group(1))
    components = []
    for statement in match.group(2).split(";"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            components.append((words[1], words[2]))
    if len(components) != declared:
        raise Unmeasured("%s declares %d components and lists %d" % (path, declared, len(components)))
    return rows, components


# MEASURES

def core_box(rows, sites):
    boxes = []
    for site, x, y, width, up, step_y in rows:
        if site not in sites:
            raise Unmeasured("rows of site %s, which no LEF defines" % site)
        height = sites[site][1] + (up - 1) * step_y
        boxes.append((x, y, x + width, y + height))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def kind_of(master, lef_class):
    if lef_class.startswith("BLOCK"):
        return "macro"
    if lef_class == "CORE WELLTAP":
        return "tap"
    if lef_class == "CORE SPACER":
        return "fill"
    if lef_class.startswith("CORE"):
        return "cell"
    raise Unmeasured("master %s has LEF class '%s'" % (master, lef_class))


def flavour_of(master):
    match = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
    if not match or match.group(1) not in FLAVOURS:
        raise Unmeasured("no threshold flavour in the name of %s" % master)
    return FLAVOURS[match.group(1)]


def measure(def_path, platform):
    lefs = [os.path.join(platform, "lef", name) for name in CELL_LEFS + MACRO_LEFS]
    masters, sites = read_lef(lefs)
    rows, components = read_def(def_path)
    if not components:
        raise Unmeasured("no component in %s" % def_path)

    count = defaultdict(int)
    area = defaultdict(float)
    for name, master in components:
        if master not in masters or masters[master]["size"] is None:
            raise Unmeasured("no LEF size for master %s of %s" % (master, name))
        width, height = masters[master]["size"]
        kind = kind_of(master, masters[master]["class"])
        count[kind] += 1
        area[kind] += width * height
        if kind == "cell":
            flavour = flavour_of(master)
            count[flavour] += 1
            area[flavour] += width * height
    if not count["cell"]:
        raise Unmeasured("no standard cell in %s" % def_path)

    core = core_box(rows, sites)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return count, area, core, core_area


# REPORT

def main():
    root = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    build = os.environ.get("FLOW_BUILD", os.path.join(root, "build", "flow"))
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser = argparse.ArgumentParser(description="Threshold flavours and utilization of a stage's layout.")
    parser.add_argument("--stage", required=True, choices=STAGES)
    parser.add_argument("--def", dest="def_file", help="DEF to read in place of the stage's own")
    parser.add_argument("--platform", default=platform)
    parser.add_argument("--out", help="report file, by default reports/cells_STAGE.rpt in the build folder")
    args = parser.parse_args()

    def_path = args.def_file or os.path.join(build, args.stage, "tpg_quadrant.def")
    out = args.out or os.path.join(build, "reports", "cells_%s.rpt" % args.stage)
    lines = []

    def say(text=""):
        print(text)
        lines.append(text)

    def write():
        os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
        with open(out, "w") as file:
            file.write("\n".join(lines) + "\n")

    try:
        if not os.path.isfile(def_path):
            raise Unmeasured("no DEF %s" % def_path)
        count, area, core, core_area = measure(def_path, args.platform)
    except Unmeasured as problem:
        say("FAIL %s" % problem)
        write()
        print("cell-report: FAIL, nothing measured")
        return 1

    say("Cells of tpg_quadrant, stage %s (%s). Areas in um2 from the LEF sizes. Core %.3f x %.3f um (%.1f um2)," % (
        args.stage, os.path.basename(def_path), core[2] - core[0], core[3] - core[1], core_area))
    say("the bounding box of the rows. The SLVT share counts instances among the standard cells, taps and fill excluded.")
    say()

    row = "%-16s %8s %12s %9s"
    say(row % ("kind", "count", "area", "of core"))
    for kind, label in (("LVT", "standard LVT"), ("SLVT", "standard SLVT"), ("RVT", "standard RVT"),
                        ("cell", "standard, all"), ("macro", "SRAM macros"), ("tap", "taps"), ("fill", "fill and decap")):
        say(row % (label, count[kind], "%.1f" % area[kind], "%.2f%%" % (100.0 * area[kind] / core_area)))
    say()

    slvt_share = 100.0 * count["SLVT"] / count["cell"]
    utilization = 100.0 * (area["cell"] + area["macro"]) / core_area
    with_taps = 100.0 * (area["cell"] + area["macro"] + area["tap"]) / core_area
    result = "%-44s %9s %9s  %s"
    say(result % ("result", "measured", "limit", "verdict"))
    good = slvt_share <= SLVT_SHARE_PCT
    say(result % ("SLVT share of standard cells", "%.1f%%" % slvt_share, "%.1f%%" % SLVT_SHARE_PCT, "PASS" if good else "FAIL"))
    say(result % ("utilization, standard cells and macros", "%.1f%%" % utilization, "%.1f%%" % UTILIZATION_START_PCT, "reported"))
    say(result % ("utilization, with taps", "%.1f%%" % with_taps, "", "reported"))
    say()
    say("The utilization limit is the one the core was sized at from the first synthesis, so it is reported here and")
    say("not judged. SLVT area share %.1f%%." % (100.0 * area["SLVT"] / area["cell"]))
    write()
    if not good:
        print("cell-report: FAIL SLVT share %.1f %% over %.1f %%" % (slvt_share, SLVT_SHARE_PCT))
        return 1
    print("cell-report: PASS, report in %s" % out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
