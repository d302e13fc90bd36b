"""Marks the cells that an ECO added on a picture of an area of the layout."""

import argparse
import re
import subprocess


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--picture", required=True, help="PNG of the area, drawn by the layout viewer")
    parser.add_argument("--area", required=True, nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--changes", required=True, help="changes.rpt of the ECO stage")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    size = subprocess.run(["identify", "-format", "%w %h", args.picture], capture_output=True, text=True, check=True)
    width, height = (int(value) for value in size.stdout.split())
    x0, y0, x1, y1 = args.area
    scale_x = width / (x1 - x0)
    scale_y = height / (y1 - y0)
    marks = []
    for line in open(args.changes):
        match = re.search(r" added at ([\d.]+) ([\d.]+)$", line.rstrip())
        if match:
            x, y = float(match.group(1)), float(match.group(2))
            if x0 <= x <= x1 and y0 <= y <= y1:
                px = (x - x0) * scale_x
                py = height - (y - y0) * scale_y
                marks.append("rectangle %.0f,%.0f %.0f,%.0f" % (px, py - 10, px + 10, py))
    if not marks:
        raise SystemExit("eco picture: no added cell lies in the area")
    command = ["convert", args.picture, "-fill", "red", "-stroke", "red", "-draw", " ".join(marks),
               "-resize", "%dx" % args.width, "-colors", "64", args.out]
    subprocess.run(command, check=True)
    print("eco picture: %d added cells marked in %s" % (len(marks), args.out))


if __name__ == "__main__":
    main()
