"""Marks the spare groups of a spare list on a picture of the layout."""

import argparse
import csv
import subprocess
from collections import defaultdict


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--picture", required=True, help="PNG of the area, drawn by the layout viewer")
    parser.add_argument("--area", required=True, nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--spares", required=True, help="spare list of the spare ECO stage")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    size = subprocess.run(["identify", "-format", "%w %h", args.picture], capture_output=True, text=True, check=True)
    width, height = (int(value) for value in size.stdout.split())
    x0, y0, x1, y1 = args.area
    scale_x = width / (x1 - x0)
    scale_y = height / (y1 - y0)

    groups = defaultdict(list)
    with open(args.spares) as handle:
        rows = [line for line in handle if not line.startswith("#")]
    for row in csv.DictReader(rows):
        groups[int(row["group"])].append((float(row["x"]), float(row["y"])))
    if not groups:
        raise SystemExit("spare picture: the spare list holds no cell")

    # One box around each group's cells, and its number beside it
    boxes = []
    labels = []
    for number, places in sorted(groups.items()):
        left = (min(x for x, _ in places) - x0) * scale_x - 4
        right = (max(x for x, _ in places) - x0) * scale_x + 4
        top = height - (max(y for _, y in places) - y0) * scale_y - 4
        bottom = height - (min(y for _, y in places) - y0) * scale_y + 4
        boxes.append("rectangle %.0f,%.0f %.0f,%.0f" % (left, top, right, bottom))
        labels.append("text %.0f,%.0f '%d'" % (right + 3, top + 12, number))
    command = ["convert", args.picture, "-fill", "none", "-stroke", "red", "-strokewidth", "3", "-draw", " ".join(boxes),
               "-fill", "yellow", "-stroke", "none", "-font", "DejaVu-Sans-Bold", "-pointsize", "22", "-draw", " ".join(labels),
               "-resize", "%dx" % args.width, "-colors", "64", args.out]
    subprocess.run(command, check=True)
    print("spare picture: %d groups marked in %s" % (len(groups), args.out))


if __name__ == "__main__":
    main()
