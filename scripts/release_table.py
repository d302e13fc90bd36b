#!/usr/bin/env python3
"""Prints two RST tables that set the sign-off figures of one release beside those of the next.

The run records paste the output as it is printed. Each argument is a LABEL=PATH pair, where PATH
is the report.json that a whole sign-off run writes. A figure missing from either report stops the
script with a message.
"""
import argparse
import json
import sys

MODES = ("func", "shift", "capture")
CORNERS = ("SS", "TT", "FF")

# Sign-off figures set side by side: key, label, scale, format.
FIGURES = (
    ("placed_cells", "placed cells", 1, "{:,.0f}"),
    ("cell_area_um2", "cell area, um2", 1, "{:,.1f}"),
    ("utilisation_pct", "utilization", 1, "{:.2f}%"),
    ("cells_added", "cells added", 1, "{:,.0f}"),
    ("cells_removed", "cells removed", 1, "{:,.0f}"),
    ("cells_resized", "cells resized", 1, "{:,.0f}"),
    ("cells_moved", "cells moved", 1, "{:,.0f}"),
    ("nets_rerouted", "nets rerouted", 1, "{:,.0f}"),
    ("wire_length_um", "wire length, um", 1, "{:,.0f}"),
    ("power_mw", "power, mW", 1, "{:.2f}"),
    ("leakage_power_mw", "leakage power, mW", 1, "{:.3f}"),
    ("ir_drop_pct", "static drop", 1, "{:.3f}%"),
    ("drc_violations", "drc violations", 1, "{:,.0f}"),
)


def read_report(argument):
    if "=" not in argument:
        sys.exit(f"release_table: {argument}: give LABEL=PATH")
    label, path = argument.split("=", 1)
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        sys.exit(f"release_table: {path}: {error}")
    if report.get("verdict") != "PASS":
        sys.exit(f"release_table: {path}: verdict {report.get('verdict')}, not PASS")
    return label, report["figures"]


def figure(figures, key, path_label):
    if key not in figures:
        sys.exit(f"release_table: report of {path_label} has no figure {key}")
    return figures[key]


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before", help="LABEL=PATH of the earlier release's report.json")
    parser.add_argument("after", help="LABEL=PATH of the later release's report.json")
    arguments = parser.parse_args()
    (label_a, before), (label_b, after) = read_report(arguments.before), read_report(arguments.after)

    rows = []
    for mode in MODES:
        for corner in CORNERS:
            cells = [mode, corner]
            for check in ("setup", "hold"):
                key = f"{check}_slack_{mode}_{corner}_ns"
                pair = [figure(before, key, label_a), figure(after, key, label_b)]
                cells.append(" / ".join(f"{value * 1000:+.1f}" for value in pair))
            rows.append(cells)
    print(table(["mode", "corner", f"setup, {label_a} / {label_b}", f"hold, {label_a} / {label_b}"], rows))
    print()
    rows = []
    for key, label, scale, style in FIGURES:
        rows.append([label] + [style.format(figure(figures, key, name) * scale)
                               for name, figures in ((label_a, before), (label_b, after))])
    print(table(["figure", label_a, label_b], rows))


if __name__ == "__main__":
    main()
