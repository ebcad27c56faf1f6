#!/usr/bin/env python3
"""Holds the spare cells of a routed tile or top to their groups, their reach and their ties."""
import argparse
import re
import sys

SPARE = re.compile(r"spare_(\d{2,})_(\d+)")
TIE = re.compile(r"spare_(\d{2,})_tie(\d+)")
TIE_MASTER = re.compile(r"^TIE(LO|HI)")
NOT_LOGIC = re.compile(r"^(FILLER|DECAP|TAPCELL)")
PLACES = ("PLACED", "FIXED", "FIRM", "COVER")
OPTIONS = {"SOURCE": (2,), "UNPLACED": (1,), "WEIGHT": (2,), "REGION": (2,), "EEQMASTER": (2,), "HALO": (5, 6),
           "ROUTEHALO": (4,), "MASKSHIFT": (2,), "GENERATE": (3,), "PROPERTY": (3, 5, 7, 9)}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SUPPLY = {"POWER", "GROUND"}
HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY", "TRACKS", "GCELLGRID", "ROW",
          "DIEAREA"}
SKIPPED = {"VIAS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "SCANCHAINS", "PINS", "BLOCKAGES",
           "FILLS", "STYLES", "PINPROPERTIES", "SLOTS"}
SHOWN = 5


class CheckError(Exception):
    pass


def read_settings(path, outer=()):
    if path in outer:
        raise CheckError(f"{path} sources itself")
    settings = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split(None, 2)
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "source" and len(words) == 2:
                settings.update(read_settings(words[1], outer + (path,)))
                continue
            value = words[2].strip() if len(words) == 3 else ""
            if (words[0] != "set" or not value or value.count("{") != value.count("}")
                    or value.count("[") != value.count("]") or value.count('"') % 2):
                raise CheckError(f"{path}:{number}: unread setting: {line.strip()}")
            settings[words[1]] = value
    return settings


def spare_settings(path):
    settings = read_settings(path)
    for name in ("spare_reach", "spare_kinds", "spare_ties"):
        if name not in settings:
            raise CheckError(f"{path} does not set {name}")
    kinds = settings["spare_kinds"]
    if kinds.startswith("{") and kinds.endswith("}"):
        kinds = kinds[1:-1]
    kinds = kinds.split()
    try:
        reach = float(settings["spare_reach"])
        ties = int(settings["spare_ties"])
    except ValueError:
        raise CheckError(f"{path}: spare_reach or spare_ties is no number") from None
    if reach <= 0 or ties < 1 or not kinds or any(re.search(r"[{}\[\]$\"]", kind) for kind in kinds):
        raise CheckError(f"{path}: unread spare_reach, spare_kinds or spare_ties")
    return reach, kinds, ties


def read_lef(paths):
    macros = {}
    for path in paths:
        name = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name, pin = words[1], None
                    macros[name] = {"class": None, "size": None, "pins": {}}
                elif not name:
                    continue
                elif pin:
                    if words[0] == "DIRECTION":
                        macros[name]["pins"][pin][0] = words[1]
                    elif words[0] == "USE":
                        macros[name]["pins"][pin][1] = words[1]
                    elif words[:2] == ["END", pin]:
                        pin = None
                elif words[0] == "PIN":
                    pin = words[1]
                    macros[name]["pins"][pin] = [None, "SIGNAL"]
                elif words[0] == "CLASS" and macros[name]["class"] is None:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[:2] == ["END", name]:
                    name = None
    if not macros:
        raise CheckError("the LEF files hold no cells")
    return macros


def read_component(design, words, path, number):
    if len(words) < 4 or words[0] != "-" or words[-1] != ";":
        raise CheckError(f"{path}:{number}: unread COMPONENTS entry")
    name, master = words[1], words[2]
    place = None
    options = [index for index, word in enumerate(words) if word == "+"] + [len(words) - 1]
    if options[0] != 3:
        raise CheckError(f"{path}:{number}: unread COMPONENTS entry of {name}")
    for start, end in zip(options, options[1:]):
        option = words[start + 1:end]
        if option and option[0] in PLACES:
            if len(option) != 6 or option[1] != "(" or option[4] != ")" or option[5] not in ORIENTS:
                raise CheckError(f"{path}:{number}: unread place of {name}")
            place = (float(option[2]), float(option[3]), option[5])
        elif not option or len(option) not in OPTIONS.get(option[0], ()):
            raise CheckError(f"{path}:{number}: unread COMPONENTS entry of {name}")
    design["components"][name] = (master, place)


def read_def(path):
    design = {"components": {}, "nets": {}, "dbu": None}
    section = None
    statement = []
    net = None
    wiring = False
    pending = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if section in ("NETS", "SPECIALNETS"):
                # routing after the first + is skipped up to the end of the net
                if wiring:
                    if ";" in line:
                        if line.split()[-1] != ";":
                            raise CheckError(f"{path}:{number}: unread line: {line.strip()}")
                        net, wiring = None, False
                    continue
                words = line.split()
                if not words or words[0] == "#":
                    continue
                if net is None:
                    if words == ["END", section]:
                        section = None
                        continue
                    if words[0] != "-" or len(words) < 2:
                        raise CheckError(f"{path}:{number}: unread {section} entry")
                    net = words[1]
                    design["nets"].setdefault(net, [])
                    words = words[2:]
                words = pending + words
                pending = []
                index = 0
                while index < len(words):
                    word = words[index]
                    if word == "(":
                        close = words.index(")", index) if ")" in words[index:] else None
                        if close is None:
                            pending = words[index:]
                            break
                        inside = words[index + 1:close]
                        if len(inside) not in (2, 4) or len(inside) == 4 and inside[2:] != ["+", "SYNTHESIZED"]:
                            raise CheckError(f"{path}:{number}: unread connection of {net}")
                        if inside[0] != "*":
                            design["nets"][net].append((inside[0], inside[1]))
                        index = close + 1
                    elif word in ("+", ";"):
                        if ";" in words[index:]:
                            if words[-1] != ";" or words.count(";") > 1:
                                raise CheckError(f"{path}:{number}: unread line: {line.strip()}")
                            net = None
                        else:
                            wiring = True
                        break
                    else:
                        raise CheckError(f"{path}:{number}: unread line: {line.strip()}")
                continue
            words = line.split()
            if not words or words[0] == "#":
                continue
            if section:
                if words[:2] == ["END", section]:
                    if statement:
                        raise CheckError(f"{path}:{number}: unterminated {section} entry")
                    section = None
                    continue
                if section in SKIPPED:
                    continue
                statement.extend(words)
                if words[-1] == ";":
                    read_component(design, statement, path, number)
                    statement = []
                continue
            keyword = words[0]
            if keyword in HEADER:
                continue
            if keyword == "UNITS":
                design["dbu"] = float(words[3])
            elif keyword in ("COMPONENTS", "SPECIALNETS", "NETS") or keyword in SKIPPED:
                section = keyword
            elif keyword == "END" and words[1:] == ["DESIGN"]:
                break
            else:
                raise CheckError(f"{path}:{number}: unread line: {line.strip()}")
        else:
            raise CheckError(f"{path}: no END DESIGN")
    if not design["dbu"]:
        raise CheckError(f"{path}: no units")
    if not design["components"]:
        raise CheckError(f"{path}: no components")
    return design


def centre(design, macros, name):
    master, place = design["components"][name]
    if place is None:
        raise CheckError(f"{name} has no place")
    width, height = macros[master]["size"]
    x, y, orient = place
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    dbu = design["dbu"]
    return x / dbu + width / 2, y / dbu + height / 2, width, height


def find_groups(design, faults):
    groups = {}
    for name in design["components"]:
        if not name.startswith("spare_"):
            continue
        spare, tie = SPARE.fullmatch(name), TIE.fullmatch(name)
        if spare:
            groups.setdefault(spare.group(1), {"spares": {}, "ties": {}})["spares"][int(spare.group(2))] = name
        elif tie:
            groups.setdefault(tie.group(1), {"spares": {}, "ties": {}})["ties"][int(tie.group(2))] = name
        else:
            faults["group"].append(f"{name} is named like no spare or tie cell")
    if not groups:
        raise CheckError("the layout holds no spare cells")
    return groups


def check_groups(design, groups, kinds, ties, faults, notes):
    components = design["components"]
    spare_counts = {}
    tie_counts = {}
    for number, group in sorted(groups.items()):
        for kind, name in sorted(group["spares"].items()):
            master = components[name][0]
            spare_counts[master] = spare_counts.get(master, 0) + 1
            if kind >= len(kinds):
                faults["group"].append(f"group {number} holds {name} ({master}) beyond its {len(kinds)} kinds")
            elif master != kinds[kind]:
                faults["group"].append(f"group {number}: {name} is {master}, not kind {kind} {kinds[kind]}")
        for kind in range(len(kinds)):
            if kind not in group["spares"]:
                faults["group"].append(f"group {number} lacks spare_{number}_{kind} ({kinds[kind]})")
        for index, name in sorted(group["ties"].items()):
            master = components[name][0]
            tie_counts[master] = tie_counts.get(master, 0) + 1
            if not TIE_MASTER.match(master):
                faults["group"].append(f"group {number}: {name} is {master}, not a tie cell")
        if sorted(group["ties"]) != list(range(ties)):
            names = ", ".join(group["ties"][index] for index in sorted(group["ties"])) or "none"
            faults["group"].append(f"group {number} holds the ties {names}, not spare_{number}_tie0 to "
                                    f"spare_{number}_tie{ties - 1}")
    notes.append(f"{len(groups)} spare groups of {len(kinds)} cells and {ties} ties, against spare_kinds")
    for master in sorted(set(spare_counts) | set(tie_counts)):
        notes.append(f"{master}: {spare_counts.get(master, 0)} spare cells, {tie_counts.get(master, 0)} tie cells")


def check_reach(design, macros, groups, reach, faults, notes):
    centres = {}
    for number, group in groups.items():
        boxes = []
        for name in list(group["spares"].values()) + list(group["ties"].values()):
            x, y, width, height = centre(design, macros, name)
            boxes.append((x - width / 2, y - height / 2, x + width / 2, y + height / 2))
        centres[number] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                           (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)

    # buckets of the reach's size: a group within reach lies in the cell's bucket or a neighbour
    buckets = {}
    for number, (x, y) in centres.items():
        buckets.setdefault((int(x // reach), int(y // reach)), []).append((x, y, number))
    count = 0
    worst = (-1.0, None, None)
    far = []
    for name, (master, _) in design["components"].items():
        if name.startswith("spare_") or NOT_LOGIC.match(master) or not macros[master]["class"].startswith("CORE"):
            continue
        x, y, _, _ = centre(design, macros, name)
        column, row = int(x // reach), int(y // reach)
        best = (float("inf"), None)
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for gx, gy, number in buckets.get((column + dx, row + dy), ()):
                    distance = abs(gx - x) + abs(gy - y)
                    if distance < best[0]:
                        best = (distance, number)
        if best[0] > reach:
            best = min((abs(gx - x) + abs(gy - y), number) for number, (gx, gy) in centres.items())
            far.append((best[0], name, best[1]))
        count += 1
        if best[0] > worst[0]:
            worst = (best[0], name, best[1])
    if not count:
        raise CheckError("the layout holds no standard cells besides the spares")
    notes.append(f"{count} standard cells, {len(far)} over {reach:g} um from every group, the worst {worst[0]:.2f} um "
                 f"from group {worst[2]} at {worst[1]}")
    for distance, name, number in sorted(far, key=lambda item: (-item[0], item[1])):
        faults["reach"].append(f"{name} is {distance:.2f} um from the nearest group {number}, over {reach:g} um")
    return count, worst[0]


def check_pins(design, macros, groups, faults, notes):
    components = design["components"]
    on = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            on.setdefault(connection, []).append(net)

    def direction(instance, pin):
        if instance == "PIN":
            return "PORT"
        if instance not in components:
            raise CheckError(f"a net joins {instance}, which is no component")
        pins = macros[components[instance][0]]["pins"]
        pin = pin.replace("\\", "")
        if pin not in pins:
            fault = f"a net joins {instance} {pin}, which {components[instance][0]} does not have"
            if fault not in faults["pin"]:
                faults["pin"].append(fault)
            return "UNKNOWN"
        if pins[pin][0] is None and pins[pin][1] not in SUPPLY:
            raise CheckError(f"pin {pin} of {components[instance][0]} has no direction in the LEF")
        return pins[pin][0]

    def shown(connection):
        return f"port {connection[1]}" if connection[0] == "PIN" else f"{connection[0]} {connection[1]}"

    inputs = outputs = 0
    for number, group in sorted(groups.items()):
        spares = set(group["spares"].values())
        ties = set(group["ties"].values())
        for name in sorted(spares):
            for pin, (way, use) in sorted(macros[components[name][0]]["pins"].items()):
                if use in SUPPLY:
                    continue
                nets = on.get((name, pin), [])
                if way is None:
                    raise CheckError(f"pin {pin} of {components[name][0]} has no direction in the LEF")
                if way == "INPUT":
                    inputs += 1
                    if len(nets) != 1:
                        faults["input"].append(f"{name} {pin} is on {len(nets)} nets, not on one tie net")
                        continue
                    drivers = [c for c in design["nets"][nets[0]] if direction(*c) != "INPUT"]
                    if len(drivers) != 1 or drivers[0][0] not in ties:
                        drivers = ", ".join(shown(c) for c in drivers) or "nothing"
                        faults["input"].append(f"{name} {pin} is on {nets[0]}, driven by {drivers}, "
                                                f"not by a tie of group {number}")
                else:
                    outputs += 1
                    others = [c for net in nets for c in design["nets"][net] if c != (name, pin)]
                    if others:
                        faults["output"].append(f"{name} {pin} is on {', '.join(nets)} with "
                                                 + ", ".join(shown(c) for c in others[:3])
                                                 + (f" and {len(others) - 3} more" if len(others) > 3 else ""))
        for name in sorted(ties):
            for pin, (way, use) in sorted(macros[components[name][0]]["pins"].items()):
                if use in SUPPLY:
                    continue
                for net in on.get((name, pin), []):
                    for connection in design["nets"][net]:
                        if connection == (name, pin):
                            continue
                        if connection[0] not in spares or direction(*connection) != "INPUT":
                            faults["tie"].append(f"the net {net} of {name} joins {shown(connection)}, "
                                                  f"no spare input of group {number}")
    notes.append(f"{inputs} spare inputs held to their groups' ties, {outputs} spare outputs to no other connection")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=("tile", "top"))
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", required=True)
    options = parser.parse_args()

    faults = {"group": [], "reach": [], "input": [], "output": [], "tie": [], "pin": []}
    notes = []
    try:
        reach, kinds, ties = spare_settings(options.config)
        macros = read_lef(options.lef)
        design = read_def(options.def_file)
        for name, (master, place) in design["components"].items():
            if master not in macros or macros[master]["size"] is None or macros[master]["class"] is None:
                raise CheckError(f"{name}: cell {master} has no LEF size or class")
            if place is None and name.startswith("spare_"):
                raise CheckError(f"{name} has no place")
        groups = find_groups(design, faults)
        check_groups(design, groups, kinds, ties, faults, notes)
        count, worst = check_reach(design, macros, groups, reach, faults, notes)
        check_pins(design, macros, groups, faults, notes)
    except (OSError, ValueError, IndexError, KeyError, CheckError) as error:
        print(f"SPARES FAIL {options.level}: cannot check: {error}")
        return 1
    for note in notes:
        print(f"{options.level}: {note}")
    total = sum(len(items) for items in faults.values())
    for kind, items in faults.items():
        for fault in items[:SHOWN]:
            print(f"{options.level}: {fault}")
        if len(items) > SHOWN:
            print(f"{options.level}: and {len(items) - SHOWN} more {kind} faults")
    if total:
        print(f"SPARES FAIL {options.level}: {total} faults")
        return 1
    print(f"SPARES PASS {options.level}: {len(groups)} groups, {count} cells within {worst:.2f} of {reach:g} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
