#!/usr/bin/env python3
"""Holds a placed tile or top to the floorplan and scan targets of the specification."""
import argparse
import fnmatch
import re
import sys

from netlist import Netlist, NetlistError

PLACED_UTILISATION = (0.45, 0.51)
FINAL_UTILISATION = (0.50, 0.52)
CHANNEL_MAX = 10.0
CHAIN_MAX = 300
TOP_LAYER = {"tile": 6, "top": 7}
POWER_ONLY = {8, 9}
CHAINS = {"tile": 40, "top": 20}
FILL = re.compile(r"^(FILLER|DECAP)")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
DEPTH = 40


class CheckError(Exception):
    pass


def layer_number(name):
    match = re.fullmatch(r"M(\d)", name)
    if not match:
        raise CheckError(f"unknown routing layer {name}")
    return int(match.group(1))


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                    macros[name] = {"class": None, "size": None}
                elif name and words[:1] == ["CLASS"] and macros[name]["class"] is None:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[:1] == ["SIZE"]:
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    if not macros:
        raise CheckError("the LEF files hold no cells")
    return macros


def read_def(path):
    design = {"components": {}, "pins": {}, "supply_pins": {}, "rows": [], "blockages": [], "special_layers": {}, "net_layers": set()}
    section = None
    statement = []
    skipped = {"VIAS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "SCANCHAINS"}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0] == "#":
                continue
            if section:
                if words[:2] == ["END", section]:
                    section = None
                    continue
                if section in skipped:
                    continue
                statement.extend(words)
                if words[-1] == ";":
                    read_statement(design, section, statement, path, number)
                    statement = []
                continue
            keyword = words[0]
            if keyword in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY", "TRACKS",
                           "GCELLGRID"):
                continue
            if keyword == "UNITS":
                design["dbu"] = float(words[3])
            elif keyword == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design["die"] = numbers[:4]
            elif keyword == "ROW":
                design["rows"].append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
            elif keyword in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS") or keyword in skipped:
                section = keyword
            elif keyword == "END" and words[1:] == ["DESIGN"]:
                break
            else:
                raise CheckError(f"{path}:{number}: unread line: {line.strip()}")
    if "dbu" not in design or "die" not in design:
        raise CheckError(f"{path}: no units or die area")
    return design


def read_statement(design, section, words, path, number):
    if words[0] != "-":
        raise CheckError(f"{path}:{number}: unread {section} entry")
    name = words[1]
    if section == "COMPONENTS":
        if "PLACED" in words or "FIXED" in words or "FIRM" in words:
            index = next(i for i, word in enumerate(words) if word in ("PLACED", "FIXED", "FIRM"))
            design["components"][name] = (words[2], float(words[index + 2]), float(words[index + 3]), words[index + 5])
        else:
            raise CheckError(f"{path}:{number}: {name} is not placed")
    elif section == "PINS":
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
        where = next((i for i, word in enumerate(words) if word in ("PLACED", "FIXED", "FIRM")), None)
        if layer is None or where is None:
            raise CheckError(f"{path}:{number}: pin {name} has no layer or place")
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        if use in ("POWER", "GROUND"):
            design["supply_pins"][name] = layer
        else:
            design["pins"][name] = (layer, float(words[where + 2]), float(words[where + 3]))
    elif section == "BLOCKAGES":
        if words[1] == "PLACEMENT" and "RECT" in words and "+" not in words[:4]:
            numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
            design["blockages"].append(numbers[:4])
    elif section == "SPECIALNETS":
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words) and words[index + 1].startswith("M"):
                design["special_layers"].setdefault(words[index + 1], set()).add(use)
    elif section == "NETS":
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and index + 1 < len(words):
                design["net_layers"].add(words[index + 1])


def box(design, macros, name):
    master, x, y, orient = design["components"][name]
    width, height = macros[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    dbu = design["dbu"]
    return x / dbu, y / dbu, x / dbu + width, y / dbu + height


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_utilisation(design, macros, stage, faults, notes):
    if not design["rows"]:
        raise CheckError("the layout has no rows")
    dbu = design["dbu"]
    low_x = min(row[0] for row in design["rows"]) / dbu
    low_y = min(row[1] for row in design["rows"]) / dbu
    high_x = max(row[0] + row[2] * row[3] for row in design["rows"]) / dbu
    high_y = max(row[1] for row in design["rows"]) / dbu + 0.27
    core = (high_x - low_x) * (high_y - low_y)
    area = 0.0
    for name, (master, *_) in design["components"].items():
        if master not in macros:
            raise CheckError(f"{name}: cell {master} is in no LEF")
        if macros[master]["class"].startswith("CORE") and not FILL.match(master):
            width, height = macros[master]["size"]
            area += width * height
    share = area / core
    low, high = PLACED_UTILISATION if stage == "placed" else FINAL_UTILISATION
    notes.append(f"utilisation {share:.1%} of a {high_x - low_x:.1f} x {high_y - low_y:.1f} um core")
    if not low <= share <= high:
        faults.append(f"utilisation {share:.1%} is outside {low:.0%} to {high:.0%} for a {stage} tile")


def check_keepouts(design, macros, faults):
    cells = [name for name, (master, *_) in design["components"].items() if macros[master]["class"].startswith("CORE")]
    blocks = [name for name, (master, *_) in design["components"].items() if macros[master]["class"].startswith("BLOCK")]
    areas = [tuple(value / design["dbu"] for value in blockage) for blockage in design["blockages"]]
    areas += [box(design, macros, name) for name in blocks]
    inside = 0
    for name in cells:
        outline = box(design, macros, name)
        if any(overlaps(outline, area) for area in areas):
            inside += 1
            if inside <= 5:
                faults.append(f"{name} lies in a keep-out or on a tile")
    if inside > 5:
        faults.append(f"{inside} cells in all lie in keep-outs or on tiles")


def edge_of(design, x, y):
    dbu = design["dbu"]
    die = [value / dbu for value in design["die"]]
    x, y = x / dbu, y / dbu
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] < 1.0 else "inside"


def check_tile_pins(design, faults):
    for name, (layer, x, y) in design["pins"].items():
        edge = edge_of(design, x, y)
        wanted = "west" if name.startswith("txb_in") else "east" if name.startswith("txb_out") else "north"
        if edge != wanted:
            faults.append(f"pin {name} is on the {edge} edge, not the {wanted}")


def reach(loads, netlist, net, depth):
    """(instance, pin) pairs that a net reaches, through buffers and inverters"""
    found = []
    for instance, pin in loads.get(net, []):
        cell, pins = netlist.instances[instance]
        if PASS_THROUGH.match(cell) and pin == "Y":
            continue
        if depth and PASS_THROUGH.match(cell) and pin == "A":
            for next_net in pins.get("Y", []):
                found += reach(loads, netlist, netlist.net(next_net), depth - 1)
        else:
            found.append((instance, pin))
    return found


def buffered_groups(netlist):
    """net -> representative of the nets that buffers and inverters join"""
    parent = {}

    def find(net):
        parent.setdefault(net, net)
        while parent[net] != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    for cell, pins in netlist.instances.values():
        if PASS_THROUGH.match(cell) and pins.get("A") and pins.get("Y"):
            parent[find(netlist.net(pins["A"][0]))] = find(netlist.net(pins["Y"][0]))
    return find


def check_top(design, macros, netlist, faults, notes):
    dbu = design["dbu"]
    die = [value / dbu for value in design["die"]]
    middle = (die[0] + die[2]) / 2
    half_height = (die[1] + die[3]) / 2
    tiles = {}
    for name, (master, x, y, orient) in design["components"].items():
        if macros[master]["class"].startswith("BLOCK"):
            tiles[name] = (box(design, macros, name), orient)
    expected = [f"u_tile{index}" for index in range(8)]
    if sorted(tiles) != expected:
        raise CheckError(f"the top holds the tiles {sorted(tiles)}, not u_tile0 to u_tile7")

    # u_tile0 to u_tile3 south and R0, u_tile4 to u_tile7 north and MX, each row west to east
    for index, name in enumerate(expected):
        outline, orient = tiles[name]
        south = index < 4
        wanted = "N" if south else "FS"
        if orient != wanted:
            faults.append(f"{name} is {orient}, not {wanted}")
        if south and outline[3] > half_height or not south and outline[1] < half_height:
            faults.append(f"{name} is not in the {'south' if south else 'north'} row")
    for row in (expected[:4], expected[4:]):
        gaps = [tiles[east][0][0] - tiles[west][0][2] for west, east in zip(row, row[1:])]
        for (west, east), channel in zip(zip(row, row[1:]), gaps):
            if not 0 <= channel <= CHANNEL_MAX:
                faults.append(f"the channel between {west} and {east} is {channel:.3f} um")
        side = "south" if row[0] == "u_tile0" else "north"
        notes.append(f"{side} channels " + ", ".join(f"{gap:.3f}" for gap in gaps) + " um")
    spine = tiles["u_tile4"][0][1] - tiles["u_tile0"][0][3]
    notes.append(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, spine {spine:.3f} um")

    # pin sides: a port joined to a tile's scan pin belongs over that tile
    group = buffered_groups(netlist)
    owner = {}
    for name in tiles:
        for pin, nets in netlist.instances[name][1].items():
            if pin in ("scan_in", "scan_out"):
                for net in nets:
                    owner[group(netlist.net(net))] = name
    width = tiles["u_tile0"][0][2] - tiles["u_tile0"][0][0]
    for name, (layer, x, y) in design["pins"].items():
        edge = edge_of(design, x, y)
        xu, yu = x / dbu, y / dbu
        tile = owner.get(group(netlist.net(name)))
        if name.startswith(("txb_in", "txb_out")):
            bit = int(re.search(r"\[(\d+)\]", name).group(1))
            row = expected[4] if bit >= 256 else expected[0]
            wanted = "west" if name.startswith("txb_in") else "east"
            if edge != wanted or not tiles[row][0][1] <= yu <= tiles[row][0][3]:
                faults.append(f"pin {name} is not on the {wanted} edge beside {row}")
        elif tile:
            outline = tiles[tile][0]
            if edge != "north" or not outline[0] <= xu <= outline[2]:
                faults.append(f"pin {name} of {tile}'s chains is not on the north edge over that tile")
        elif name.startswith(("smp_", "dec_")):
            if edge != "south" or abs(xu - middle) > width:
                faults.append(f"pin {name} is not on the south edge near the centre")
        elif edge != "north" or abs(xu - middle) > width:
            faults.append(f"pin {name} is not on the north edge near the centre")


def check_chains(level, netlist, faults, notes):
    loads = netlist.loads()
    group = buffered_groups(netlist)
    registers = {name for name, (cell, _) in netlist.instances.items() if cell.startswith("SDF")}
    chained = set()
    lengths = []
    for port, direction in netlist.ports.items():
        if direction != "input" or not re.fullmatch(r"scan_in\[\d+\]", port):
            continue
        sinks = reach(loads, netlist, netlist.net(port), DEPTH)
        if any(netlist.instances[instance][0] == "mlse_tile" for instance, _ in sinks):
            continue
        length = 0
        net = netlist.net(port)
        while True:
            step = [(instance, pin) for instance, pin in reach(loads, netlist, net, DEPTH) if pin == "SI"]
            if not step:
                break
            if len(step) > 1:
                faults.append(f"chain from {port} forks at {net}")
                break
            instance = step[0][0]
            if instance in chained:
                faults.append(f"chain from {port} meets {instance} again")
                break
            chained.add(instance)
            length += 1
            outputs = netlist.instances[instance][1]
            net = netlist.net((outputs.get("QN") or outputs.get("Q"))[0])
        end = port.replace("scan_in", "scan_out")
        if length and group(netlist.net(end)) != group(net):
            faults.append(f"chain from {port} does not end at {end}")
        if length:
            lengths.append(length)
        if length > CHAIN_MAX:
            faults.append(f"chain from {port} holds {length} flip-flops, over {CHAIN_MAX}")
    if len(lengths) != CHAINS[level]:
        faults.append(f"{len(lengths)} own scan chains, not {CHAINS[level]}")
    spares = {name for name in registers - chained if name.lstrip("\\").startswith("spare_")}
    loose = registers - chained - spares
    if loose:
        faults.append(f"{len(loose)} scan flip-flops are on no chain, such as {sorted(loose)[0]}")
    if lengths:
        notes.append(f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flip-flops")
    notes.append(f"{len(spares)} spare flip-flops on no chain, left out")
    return chained


# the first stages of the synchronisers that the configuration names must be plain flip-flops on no chain, since a
# scan multiplexer ahead of one and a chain load on its output shorten the time that it has to settle
def check_synchronisers(netlist, chained, settings, faults, notes):
    if "synchroniser_first_stages" not in settings:
        notes.append("the configuration names no synchroniser first stages, so none was checked")
        return
    patterns = settings["synchroniser_first_stages"].strip("{}").split()
    count = int(settings.get("synchroniser_count", "0"))
    stages = sorted(name for name in netlist.instances
                    if any(fnmatch.fnmatchcase(name.lstrip("\\"), pattern) for pattern in patterns))
    if len(stages) != count:
        faults.append(f"{len(stages)} synchroniser first stages, not {count}")
    for name in stages:
        cell = netlist.instances[name][0]
        plain = name.lstrip("\\")
        if cell.startswith("SDF"):
            faults.append(f"synchroniser first stage {plain} is the scan flip-flop {cell}")
        if name in chained:
            faults.append(f"synchroniser first stage {plain} is on a chain")
    notes.append(f"{len(stages)} synchroniser first stages checked")


def check_layers(level, design, signal_layers, faults):
    top = TOP_LAYER[level]
    low, high = (layer_number(name) for name in signal_layers.split("-"))
    if high > top:
        faults.append(f"signals are routed up to M{high}, above M{top}")
    for name, (layer, *_) in design["pins"].items():
        if layer_number(layer) > top:
            faults.append(f"pin {name} is on {layer}, above M{top}")
    for name, layer in design["supply_pins"].items():
        if layer_number(layer) > (top if level == "tile" else max(POWER_ONLY)):
            faults.append(f"supply pin {name} is on {layer}")
    for layer in design["net_layers"]:
        if layer.startswith("M") and layer_number(layer) > top:
            faults.append(f"signal wires on {layer}")
    for layer, uses in design["special_layers"].items():
        number = layer_number(layer)
        if level == "tile" and number > top:
            faults.append(f"supply wires on {layer} above the tile's M{top}")
        if number in POWER_ONLY and uses - {"POWER", "GROUND"}:
            faults.append(f"{layer} carries {sorted(uses - {'POWER', 'GROUND'})} nets")


def check_settings(level, paths, faults):
    settings = {}
    for path in paths:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split(None, 2)
                if not words or words[0].startswith("#"):
                    continue
                if words[0] != "set" or len(words) != 3:
                    raise CheckError(f"{path}:{number}: unread setting: {line.strip()}")
                settings[words[1]] = words[2].strip()
    limits = {"scan_chain_limit": CHAIN_MAX}
    if level == "top":
        limits["channel_max"] = CHANNEL_MAX
    else:
        limits["utilisation_after_scan"] = PLACED_UTILISATION[1]
    for name, limit in limits.items():
        if name not in settings:
            raise CheckError(f"{' '.join(paths)} does not set {name}")
        if float(settings[name]) > limit:
            faults.append(f"the flow sets {name} to {settings[name]}, over {limit}")
    return settings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=("tile", "top"))
    parser.add_argument("def_file")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--signal-layers", required=True)
    parser.add_argument("--config", nargs="+", required=True)
    parser.add_argument("--stage", choices=("placed", "final"), default="placed")
    options = parser.parse_args()

    faults = []
    notes = []
    try:
        macros = read_lef(options.lef)
        design = read_def(options.def_file)
        netlist = Netlist(options.netlist)
        for name, (master, *_) in design["components"].items():
            if master not in macros or macros[master]["size"] is None:
                raise CheckError(f"{name}: cell {master} has no LEF size")
        if options.level == "tile":
            check_utilisation(design, macros, options.stage, faults, notes)
            check_tile_pins(design, faults)
        else:
            check_top(design, macros, netlist, faults, notes)
        check_keepouts(design, macros, faults)
        chained = check_chains(options.level, netlist, faults, notes)
        check_layers(options.level, design, options.signal_layers, faults)
        settings = check_settings(options.level, options.config, faults)
        check_synchronisers(netlist, chained, settings, faults, notes)
    except (OSError, ValueError, IndexError, KeyError, StopIteration, CheckError, NetlistError) as error:
        print(f"FLOORPLAN FAIL {options.level}: cannot check: {error}")
        return 1
    for note in notes:
        print(f"{options.level}: {note}")
    for fault in faults:
        print(f"{options.level}: {fault}")
    print(f"FLOORPLAN {'FAIL' if faults else 'PASS'} {options.level}: {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
