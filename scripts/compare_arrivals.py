#!/usr/bin/env python3
"""Compares the clock arrival at the registers of two layouts of one block, for the pins that both have."""
import argparse
import sys


def read(path):
    arrivals = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise ValueError(f"{path}:{number}: not four fields")
            clock, pin, early, late = fields
            arrivals[(clock, pin)] = (float(early), float(late))
    if not arrivals:
        raise ValueError(f"{path}: no register")
    return arrivals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("layout")
    parser.add_argument("--tolerance", type=float, required=True, help="largest change of an arrival, in ps")
    options = parser.parse_args()

    try:
        reference = read(options.reference)
        layout = read(options.layout)
    except (OSError, ValueError) as error:
        print(f"compare arrivals: {error}", file=sys.stderr)
        return 1

    common = sorted(set(reference) & set(layout))
    added = sorted(set(layout) - set(reference))
    removed = sorted(set(reference) - set(layout))
    changes = sorted(((max(abs(a - b) for a, b in zip(reference[key], layout[key])), key) for key in common), reverse=True)
    moved = [change for change in changes if change[0] > 0.05]
    print(f"compare arrivals: {len(common)} clock pins in both, {len(added)} added, {len(removed)} removed")
    print(f"compare arrivals: {len(moved)} pins moved by more than 0.05 ps, the largest by {changes[0][0]:.2f} ps"
          f" ({changes[0][1][1]})")
    for clock in sorted({key[0] for key in common}):
        largest = max((change for change in changes if change[1][0] == clock), default=(0.0, None))
        print(f"compare arrivals: {clock}: largest change {largest[0]:.2f} ps")
    for name in added:
        print(f"compare arrivals: added {name[1]} on {name[0]}, {layout[name][0]:.1f} to {layout[name][1]:.1f} ps")
    if removed:
        print(f"compare arrivals: {len(removed)} clock pins of the reference are missing, first {removed[0][1]}",
              file=sys.stderr)
        return 1
    if changes[0][0] > options.tolerance:
        print(f"compare arrivals: a change of {changes[0][0]:.2f} ps is over {options.tolerance} ps", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
