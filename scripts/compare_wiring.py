#!/usr/bin/env python3
"""Compares the wiring of the listed nets between two routed DEF files of one block."""
import argparse
import sys


def read_wiring(path, names):
    wiring = {}
    inside = False
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not inside:
                if words[:1] == ["NETS"]:
                    inside = True
                continue
            if words[:2] == ["END", "NETS"]:
                break
            statement.extend(words)
            if words and words[-1] == ";":
                if statement[0] != "-":
                    raise ValueError(f"{path}: unread net entry {' '.join(statement[:4])}")
                name = statement[1]
                if name in names:
                    routed = [index for index, word in enumerate(statement) if word in ("ROUTED", "FIXED", "COVER")]
                    wiring[name] = " ".join(statement[routed[0] - 1:]) if routed else ""
                statement = []
    if not inside:
        raise ValueError(f"{path}: no NETS section")
    return wiring


def wiring_summary(text):
    """wire length in um a layer and the count of vias, from a net's routing statement in database units"""
    words = text.replace(";", " ").split()
    lengths = {}
    vias = 0
    layer = None
    last = None
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer = words[index + 1]
            last = None
            index += 2
            continue
        if word == "(":
            x, y = words[index + 1], words[index + 2]
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)) if last else (int(x), int(y))
            if last:
                lengths[layer] = lengths.get(layer, 0) + abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
            index += words.index(")", index) - index + 1
            continue
        if word == "RECT":
            index += 6
            continue
        if word != "+":
            vias += 1
        index += 1
    return lengths, vias


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("layout")
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--show", action="store_true", help="print each net's wire length a layer and vias in both")
    options = parser.parse_args()
    try:
        with open(options.nets) as handle:
            names = {line.strip() for line in handle if line.strip()}
        if not names:
            raise ValueError(f"{options.nets} lists no net")
        reference = read_wiring(options.reference, names)
        layout = read_wiring(options.layout, names)
    except (OSError, ValueError, IndexError) as error:
        print(f"WIRING FAIL: cannot compare: {error}")
        return 1
    if options.show:
        for name in sorted(names):
            for label, wiring in (("before", reference), ("after", layout)):
                if name not in wiring:
                    print(f"wiring: {name} {label}: no such net")
                    continue
                lengths, vias = wiring_summary(wiring[name])
                layers = ", ".join(f"{layer} {length / 1000:.2f} um" for layer, length in sorted(lengths.items()))
                print(f"wiring: {name} {label}: {layers or 'no wire'}, {vias} vias")
        return 0
    missing = sorted(names - set(reference)) + sorted(names - set(layout))
    unrouted = sorted(name for name in names & set(reference) if not reference[name])
    changed = sorted(name for name in names & set(reference) & set(layout) if reference[name] != layout[name])
    print(f"wiring: {len(names)} nets held, {len(changed)} changed, {len(missing)} missing, {len(unrouted)} without wires")
    for name in changed[:10]:
        print(f"wiring: {name} changed")
    for name in missing[:10]:
        print(f"wiring: {name} missing")
    failed = changed or missing or unrouted
    print(f"WIRING {'FAIL' if failed else 'PASS'}: {len(changed) + len(missing) + len(unrouted)} faults")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
