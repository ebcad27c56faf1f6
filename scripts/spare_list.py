#!/usr/bin/env python3
"""Lists the spare cells of a routed level for a later metal change: instance, kind, place and tie net."""
import argparse
import sys

from check_spares import SPARE, CheckError, read_def


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("out")
    options = parser.parse_args()
    try:
        design = read_def(options.def_file)
        ties = {}
        for net, pins in design["nets"].items():
            for instance, pin in pins:
                if SPARE.fullmatch(instance):
                    ties.setdefault(instance, set()).add(net)
        rows = []
        for name, (master, place) in sorted(design["components"].items()):
            if not SPARE.fullmatch(name):
                continue
            if place is None:
                raise CheckError(f"{name} has no place")
            if len(ties.get(name, ())) != 1:
                raise CheckError(f"{name} is on {len(ties.get(name, ()))} nets, not one tie net")
            x, y, orient = place
            rows.append(f"{name}\t{master}\t{x / design['dbu']:.3f}\t{y / design['dbu']:.3f}\t{orient}\t{min(ties[name])}")
        if not rows:
            raise CheckError(f"{options.def_file} holds no spare cells")
    except (OSError, ValueError, CheckError) as error:
        print(f"spare list: {error}", file=sys.stderr)
        return 1
    with open(options.out, "w") as handle:
        handle.write("instance\tkind\tx_um\ty_um\torientation\ttie_net\n")
        handle.write("\n".join(rows) + "\n")
    print(f"spare list: {len(rows)} spare cells in {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
