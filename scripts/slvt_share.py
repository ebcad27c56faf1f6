#!/usr/bin/env python3
"""Share of SLVT cells in each level's netlist, against the specification's limit of 28%."""
import argparse
import re
import sys

from netlist import Netlist, NetlistError

LIMIT = 0.28
CELL = re.compile(r"_ASAP7_75t_(L|SL|R|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def share(path):
    netlist = Netlist(path)
    counts = {}
    for name, (cell, _) in netlist.instances.items():
        match = CELL.search(cell)
        if not match:
            continue
        if PHYSICAL.match(cell):
            continue
        counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    total = sum(counts.values())
    if total == 0:
        raise NetlistError(f"{path} holds no standard cells")
    return counts.get("SL", 0), total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()
    failed = False
    for path in options.netlists:
        try:
            slvt, total = share(path)
        except (OSError, NetlistError) as error:
            print(f"SLVT FAIL {path}: cannot count: {error}")
            failed = True
            continue
        verdict = "PASS" if slvt <= LIMIT * total else "FAIL"
        failed |= verdict == "FAIL"
        print(f"SLVT {verdict} {path}: {slvt} of {total} cells, {slvt / total:.1%} (limit {LIMIT:.0%})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
