#!/usr/bin/env python3
"""Compares two Liberty views of one block port group by port group: each group must have the same arcs, and the
delay and constraint tables of its worst arc must agree within a tolerance."""
import argparse
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


class LibertyError(Exception):
    pass


def read_arcs(path):
    with open(path) as handle:
        text = handle.read()
    unit = re.search(r'time_unit\s*:\s*"1(ps|ns)"', text)
    if not unit:
        raise LibertyError(f"{path}: no time_unit of 1ps or 1ns")
    scale = 1.0 if unit.group(1) == "ps" else 1000.0

    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, flags=re.S):
        indices = []
        for number in (1, 2):
            match = re.search(rf'index_{number}\("([^"]*)"\)', body)
            indices.append([float(value) for value in match.group(1).split(",")] if match else None)
        templates[name] = indices
    templates["scalar"] = [[0.0], None]

    arcs = {}
    pin = None
    depth = 0
    pin_depth = None
    timing = None
    for line in text.splitlines():
        match = re.match(r'\s*pin\("?([^")]+)"?\)\s*\{', line)
        if match:
            pin = match.group(1)
            pin_depth = depth
        if re.match(r"\s*timing\(\)\s*\{", line) and pin:
            timing = {"pin": pin, "related_pin": "", "timing_type": "combinational", "timing_sense": "", "tables": {}}
        if timing is not None:
            for key in ("related_pin", "timing_type", "timing_sense"):
                match = re.match(rf'\s*{key}\s*:\s*"?([^";]+)"?\s*;', line)
                if match:
                    timing[key] = match.group(1)
            match = re.match(r"\s*(\w+)\((\w*)\)\s*\{", line)
            if match and match.group(1) in TABLES:
                if match.group(2) not in templates:
                    raise LibertyError(f"{path}: {match.group(1)} of {pin} names no template")
                timing["table"] = match.group(1)
                timing["tables"][timing["table"]] = []
                timing.setdefault("templates", {})[timing["table"]] = templates[match.group(2)]
            if "table" in timing:
                for number in re.findall(r"-?[0-9]+(?:\.[0-9]*)?(?:e-?[0-9]+)?", line.split("values", 1)[-1]) \
                        if "values" in line or timing["tables"][timing["table"]] else []:
                    timing["tables"][timing["table"]].append(float(number) * scale)
                if ");" in line:
                    del timing["table"]
        depth += line.count("{") - line.count("}")
        if timing is not None and "table" not in timing and depth <= pin_depth + 1 and "}" in line:
            # a pin may have several arcs from one related pin, kept in the order written
            key = (timing["pin"], timing["related_pin"], timing["timing_type"], timing["timing_sense"], "1")
            while key in arcs:
                key = key[:4] + (str(int(key[4]) + 1),)
            arcs[key] = {table: (timing["templates"][table], values) for table, values in timing["tables"].items()}
            timing = None
        if pin is not None and depth <= pin_depth:
            pin = None
    if not arcs:
        raise LibertyError(f"{path}: no timing arc")
    return arcs


def interpolate(points, values, x):
    if len(points) == 1:
        return values[0]
    index = 0
    while index < len(points) - 2 and x > points[index + 1]:
        index += 1
    low, high = points[index], points[index + 1]
    weight = (x - low) / (high - low)
    return values[index] + weight * (values[index + 1] - values[index])


def lookup(table, x, y):
    (first, second), values = table
    if second is None:
        return interpolate(first, values, x)
    width = len(second)
    rows = [interpolate(second, values[row * width:(row + 1) * width], y) for row in range(len(first))]
    return interpolate(first, rows, x)


def difference(reference, view):
    """largest difference between two tables at the reference's index points, the view interpolated there"""
    (first, second), values = reference
    for table in (reference, view):
        (index_1, index_2), entries = table
        if len(entries) != len(index_1) * (len(index_2) if index_2 else 1):
            raise LibertyError("a table's values do not fit its template")
    if (second is None) != (view[0][1] is None):
        raise LibertyError("the tables have a different number of indices")
    worst = 0.0
    for row, x in enumerate(first):
        for column, y in enumerate(second or [None]):
            entry = values[row * len(second) + column] if second else values[row]
            worst = max(worst, abs(entry - lookup(view, x, y)))
    return worst


def group_of(port):
    return re.sub(r"\[[0-9]+\]$", "", port)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="the released view")
    parser.add_argument("view", help="the view that must match it")
    parser.add_argument("--tolerance", type=float, required=True,
                        help="largest difference of a port group's worst arc, in ps")
    parser.add_argument("--hold-tolerance", type=float, required=True,
                        help="the same for the hold arcs of the inputs, in ps")
    parser.add_argument("--period", type=float,
                        help="judge each clock's minimum period against this period, in ps, not against the reference")
    parser.add_argument("--pulse-width", action="store_true",
                        help="judge each clock's minimum pulse width against half the period as well")
    options = parser.parse_args()
    if options.pulse_width and options.period is None:
        parser.error("--pulse-width needs --period")

    try:
        reference = read_arcs(options.reference)
        view = read_arcs(options.view)
    except (OSError, ValueError, LibertyError) as error:
        print(f"compare liberty: {error}", file=sys.stderr)
        return 1

    # the view check judges port groups, so each group's worst arc is compared, at the index points of its first arc
    faults = []
    groups = {}
    for side, arcs in (("reference", reference), ("view", view)):
        for key, tables in arcs.items():
            for table, entry in tables.items():
                group = (group_of(key[0]), group_of(key[1]), key[2], key[3], table)
                groups.setdefault(group, {"reference": [], "view": []})[side].append(entry)

    worst = 0.0
    worst_group = None
    for group, sides in sorted(groups.items()):
        name = " ".join(part for part in group if part)
        if len(sides["reference"]) != len(sides["view"]):
            faults.append(f"{name}: {len(sides['reference'])} arcs against {len(sides['view'])}")
            continue
        (first, second), _ = sides["reference"][0]
        gap = 0.0
        widest = 0.0
        try:
            for x in first:
                for y in second or [None]:
                    released = max(lookup(entry, x, y) for entry in sides["reference"])
                    patched = max(lookup(entry, x, y) for entry in sides["view"])
                    gap = max(gap, abs(released - patched))
                    widest = max(widest, patched)
        except (IndexError, ZeroDivisionError) as error:
            faults.append(f"{name}: tables that cannot be compared ({error})")
            continue
        # a change of the logic inside the level moves its minimum period, which no port sees
        if options.period is not None and "minimum_period" in group:
            if patched > options.period:
                faults.append(f"{name}: a minimum period of {patched:.2f} ps, over the period of {options.period} ps")
            print(f"compare liberty: {name} {released:.2f} ps in the reference, {patched:.2f} ps in the view, "
                  f"judged against the period of {options.period} ps")
            continue
        # the clock's duty cycle bounds the pulse width, and the leaves that an ECO loads move it
        if options.pulse_width and "min_pulse_width" in group:
            if widest > options.period / 2:
                faults.append(f"{name}: a minimum pulse width of {widest:.2f} ps, over half the period of "
                              f"{options.period} ps")
            print(f"compare liberty: {name} differs by {gap:.2f} ps, its widest {widest:.2f} ps judged against half "
                  f"the period of {options.period} ps")
            continue
        limit = options.hold_tolerance if group[2].startswith("hold") else options.tolerance
        if gap > worst:
            worst = gap
            worst_group = name
        if gap > limit:
            faults.append(f"{name}: the worst arc differs by {gap:.2f} ps, over {limit} ps")

    largest = 0.0
    largest_arc = None
    for key in set(reference) & set(view):
        for table in set(reference[key]) & set(view[key]):
            try:
                gap = difference(reference[key][table], view[key][table])
            except LibertyError:
                continue
            if gap > largest:
                largest = gap
                largest_arc = f"{' '.join(part for part in key[:4] if part)} {table}"

    print(f"compare liberty: {len(groups)} port groups of {len(reference)} arcs, the largest difference of a group's"
          f" worst arc {worst:.2f} ps ({worst_group}), of one arc {largest:.2f} ps ({largest_arc})")
    if faults:
        for fault in faults[:40]:
            print(f"  {fault}")
        print(f"compare liberty: {len(faults)} port groups differ", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
