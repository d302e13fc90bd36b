"""Marks the used spare cells of a metal-only change on a picture of the layout."""

import argparse
import csv
import subprocess
from collections import defaultdict


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--picture", required=True, help="PNG of the area, drawn by the layout viewer")
    parser.add_argument("--area", required=True, nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--map", required=True, help="map of the used spare cells written by the ECO stage")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    size = subprocess.run(["identify", "-format", "%w %h", args.picture], capture_output=True, text=True, check=True)
    width, height = (int(value) for value in size.stdout.split())
    x0, y0, x1, y1 = args.area
    scale_x = width / (x1 - x0)
    scale_y = height / (y1 - y0)

    clusters = defaultdict(list)
    with open(args.map) as handle:
        rows = [line for line in handle if not line.startswith("#")]
    for row in csv.DictReader(rows):
        clusters[row["cluster"]].append((float(row["x"]), float(row["y"]), row["master"].startswith("SDFH")))
    if not clusters:
        raise SystemExit("metal picture: the map holds no cell")

    # A box on each used cell, thicker on the flops, and the cluster's name beside its cells
    boxes = []
    flops = []
    labels = []
    for name, cells in sorted(clusters.items()):
        for x, y, flop in cells:
            px = (x - x0) * scale_x
            py = height - (y - y0) * scale_y
            (flops if flop else boxes).append("rectangle %.0f,%.0f %.0f,%.0f" % (px - 7, py - 7, px + 7, py + 7))
        right = (max(x for x, _, _ in cells) - x0) * scale_x + 12
        top = height - (max(y for _, y, _ in cells) - y0) * scale_y - 10
        labels.append("text %.0f,%.0f '%s'" % (right, top, name))
    command = ["convert", args.picture, "-fill", "none", "-stroke", "red", "-strokewidth", "2", "-draw", " ".join(boxes),
               "-stroke", "cyan", "-strokewidth", "4", "-draw", " ".join(flops),
               "-fill", "yellow", "-stroke", "none", "-font", "DejaVu-Sans-Bold", "-pointsize", "26", "-draw", " ".join(labels),
               "-resize", "%dx" % args.width, "-colors", "64", args.out]
    subprocess.run(command, check=True)
    print("metal picture: %d cells of %d clusters marked in %s" % (sum(len(c) for c in clusters.values()), len(clusters), args.out))


if __name__ == "__main__":
    main()
