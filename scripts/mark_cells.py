#!/usr/bin/env python3
"""Marks the cells that an ECO added, from the ECO stage's list of changes, on a picture of an area of the layout.
A spare stage's list names each spare cell on a line of its own that begins with spare."""
import argparse
import subprocess
import sys


def added_cells(path):
    cells = []
    listing = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("cells added"):
                listing = True
                continue
            if line.startswith("spare "):
                name, master, x, y = line.split()[1:]
                cells.append((name, master, float(x), float(y)))
                continue
            if listing and not line.startswith("  "):
                break
            if listing:
                name, master, x, y = line.split()
                cells.append((name, master, float(x), float(y)))
    if not cells:
        raise ValueError(f"{path} lists no added cell")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("changes", help="the ECO stage's list of changes")
    parser.add_argument("picture", help="picture of the area")
    parser.add_argument("output")
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--resolution", type=float, required=True, help="microns a pixel")
    options = parser.parse_args()

    try:
        cells = added_cells(options.changes)
    except (OSError, ValueError) as error:
        print(f"mark cells: {error}", file=sys.stderr)
        return 1
    x0, y0, x1, y1 = options.area
    outside = [name for name, _, x, y in cells if not (x0 <= x <= x1 and y0 <= y <= y1)]
    if outside:
        print(f"mark cells: {len(outside)} added cells lie outside the area, first {outside[0]}", file=sys.stderr)
        return 1

    # a square of about 2 um round each cell's origin, which the picture's scale would otherwise hide
    arguments = ["convert", options.picture, "-fill", "none", "-stroke", "red", "-strokewidth", "3"]
    for _, _, x, y in cells:
        column = (x - x0) / options.resolution
        row = (y1 - y) / options.resolution
        arguments += ["-draw", f"rectangle {column - 6:.0f},{row - 16:.0f} {column + 16:.0f},{row + 6:.0f}"]
    arguments += ["-resize", "60%", "-colors", "64", "-define", "png:exclude-chunks=date,time", f"PNG8:{options.output}"]
    result = subprocess.run(arguments, capture_output=True, text=True)
    if result.returncode:
        print(f"mark cells: convert failed: {result.stderr.strip()}", file=sys.stderr)
        return 1
    print(f"mark cells: {len(cells)} cells marked on {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
