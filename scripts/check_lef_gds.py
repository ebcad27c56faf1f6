#!/usr/bin/env python3
"""Holds an abstract LEF to its GDS: die size, and every pin's name, layer and rectangles."""
import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

TOLERANCE_UM = 0.001


class CheckError(Exception):
    pass


def read_layer_map(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (ElementTree.ParseError, OSError) as error:
        raise CheckError(f"{path}: {error}") from None
    text = root.findtext("./reader-options/lefdef/layer-map")
    if not text:
        raise CheckError(f"{path}: no LEF/DEF layer map")
    layers = {}
    for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", text):
        layers[name] = (int(layer), int(datatype))
    if "DIEAREA" not in layers:
        raise CheckError(f"{path}: the layer map has no DIEAREA")
    return layers


def read_lef(path, macro):
    size = origin = None
    pins = {}
    pin = layer = None
    inside = False
    with open(path) as source:
        for number, line in enumerate(source, start=1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif not inside:
                continue
            elif words[0] == "SIZE" and pin is None:
                if len(words) < 4 or words[2] != "BY":
                    raise CheckError(f"{path}:{number}: cannot read {line.strip()!r}")
                size = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN" and pin is None:
                origin = (float(words[1]), float(words[2]))
            elif words[0] == "PIN":
                pin = words[1]
                pins.setdefault(pin, [])
                layer = None
            elif words[0] == "LAYER" and pin is not None:
                layer = words[1]
            elif words[0] == "RECT" and pin is not None:
                if layer is None or len(words) < 6:
                    raise CheckError(f"{path}:{number}: cannot read {line.strip()!r}")
                try:
                    left, bottom, right, top = (float(word) for word in words[1:5])
                except ValueError:
                    raise CheckError(f"{path}:{number}: non-numeric value in {line.strip()!r}") from None
                pins[pin].append((layer, (left, bottom, right, top)))
            elif words[0] in ("POLYGON", "VIA") and pin is not None:
                raise CheckError(f"{path}:{number}: {words[0]} in a pin is not handled")
            elif words[:2] == ["END", pin]:
                pin = None
            elif words[:2] == ["END", macro]:
                break
    if not inside:
        raise CheckError(f"{path}: no macro {macro}")
    if size is None:
        raise CheckError(f"{path}: no SIZE for {macro}")
    empty = [name for name, shapes in pins.items() if not shapes]
    if empty:
        raise CheckError(f"{path}: pins without a rectangle: {' '.join(empty[:10])}")
    return size, origin or (0.0, 0.0), pins


def key(layer, box):
    return (layer,) + tuple(round(value * 1000) for value in box)


def show(box):
    return "(" + ", ".join(f"{value:.4f}" for value in box) + ")"


def near(first, second):
    return all(abs(a - b) <= TOLERANCE_UM + 1e-9 for a, b in zip(first, second))


def trace(layout, cell, layer_map, tech, pin_shapes):
    # the pins' own layers and the one below, where the straps of one net meet
    lowest = min(int(layer[1:]) for layer, _ in pin_shapes) - 1
    metals = sorted((int(name[1:]), name) for name in layer_map if re.fullmatch(r"M\d+", name) and int(name[1:]) >= lowest)
    extractor = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, cell, []))
    regions = {}
    previous = None
    for level, metal in metals:
        index = layout.find_layer(*layer_map[metal])
        if index is None:
            continue
        wire = extractor.make_layer(index, metal)
        extractor.connect(wire)
        via_name = f"V{level - 1}"
        if previous is not None and via_name in layer_map:
            via_index = layout.find_layer(*layer_map[via_name])
            if via_index is not None:
                via = extractor.make_layer(via_index, via_name)
                extractor.connect(via)
                extractor.connect(previous, via)
                extractor.connect(via, wire)
        for suffix in ("PIN", "LABEL"):
            name = f"{metal}.{suffix}"
            if name not in layer_map or layout.find_layer(*layer_map[name]) is None:
                continue
            index = layout.find_layer(*layer_map[name])
            extra = extractor.make_layer(index, name) if suffix == "PIN" else extractor.make_text_layer(index, name)
            extractor.connect(wire, extra)
            if suffix == "PIN":
                regions[metal] = extra
        previous = wire
    extractor.extract_netlist()

    names = {}
    for layer, box in pin_shapes:
        if layer not in regions:
            raise CheckError(f"{tech}: no {layer}.PIN layer to trace")
        net = extractor.probe_net(regions[layer], db.DPoint((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
        names[(layer, box)] = net.expanded_name() if net is not None and net.name else None
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", type=Path)
    parser.add_argument("gds", type=Path)
    parser.add_argument("--macro", help="macro and GDS top cell (default: the LEF file's name)")
    parser.add_argument("--tech", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/asap7/KLayout/asap7.lyt",
                        help="KLayout technology file with the LEF/DEF layer map")
    options = parser.parse_args()
    macro = options.macro or options.lef.stem
    problems = []

    try:
        layer_map = read_layer_map(options.tech)
        size, origin, lef_pins = read_lef(options.lef, macro)
        if not options.gds.is_file():
            raise CheckError(f"{options.gds}: no such file")
        layout = db.Layout()
        try:
            layout.read(str(options.gds))
        except RuntimeError as error:
            raise CheckError(f"{options.gds}: {error}") from None
        cell = layout.cell(macro)
        if cell is None:
            raise CheckError(f"{options.gds}: no cell {macro}")
        dbu = layout.dbu

        def shapes(name):
            if name not in layer_map:
                raise CheckError(f"{options.tech}: the layer map has no {name}")
            index = layout.find_layer(*layer_map[name])
            return [] if index is None else list(cell.shapes(index).each())

        # die
        die = [shape.bbox() for shape in shapes("DIEAREA") if not shape.is_text()]
        if len(die) != 1:
            raise CheckError(f"{options.gds}: {len(die)} die area shapes on DIEAREA, expected 1")
        die_box = (die[0].left * dbu, die[0].bottom * dbu, die[0].right * dbu, die[0].top * dbu)
        lef_die = (-origin[0], -origin[1], size[0] - origin[0], size[1] - origin[1])
        if not near(die_box, lef_die):
            problems.append(f"die {die_box} in the GDS, {lef_die} in the LEF")

        # pins by layer
        lef_layers = sorted({layer for rects in lef_pins.values() for layer, _ in rects})
        gds_rects = {}
        gds_labels = {}
        for layer in lef_layers:
            pin_shapes = shapes(f"{layer}.PIN")
            for shape in pin_shapes:
                if shape.is_text():
                    continue
                if not shape.is_box():
                    problems.append(f"{layer}.PIN shape {shape} is not a rectangle")
                    continue
                box = shape.box
                gds_rects.setdefault(layer, []).append((box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu))
            for shape in shapes(f"{layer}.LABEL"):
                if shape.is_text():
                    position = shape.text.trans.disp
                    gds_labels.setdefault(layer, []).append((shape.text.string, position.x * dbu, position.y * dbu))

        by_key = {}
        for layer, rects in gds_rects.items():
            for box in rects:
                by_key.setdefault(key(layer, box), []).append(box)

        def find(layer, box):
            hit = by_key.get(key(layer, box))
            if hit:
                return hit[0]
            for other in gds_rects.get(layer, []):
                if near(other, box):
                    return other
            return None

        # every LEF rectangle drawn as a pin shape in the GDS
        matched = set()
        owner = {}
        for name, rects in sorted(lef_pins.items()):
            for layer, box in rects:
                other = find(layer, box)
                if other is None:
                    problems.append(f"pin {name}: {layer} {show(box)} has no pin shape in the GDS")
                    continue
                matched.add((layer, other))
                owner.setdefault((layer, other), set()).add(name)
        for layer, rects in sorted(gds_rects.items()):
            for box in rects:
                if (layer, box) not in matched:
                    problems.append(f"GDS pin shape {layer} {show(box)} is in no pin of the LEF")

        # every LEF pin named by a label inside one of its own shapes
        labelled = set()
        for layer, labels in sorted(gds_labels.items()):
            for name, x, y in labels:
                if name not in lef_pins:
                    problems.append(f"GDS label {name} on {layer} at ({x:g}, {y:g}) names no pin of the LEF")
                    continue
                inside = [box for pin_layer, box in lef_pins[name] if pin_layer == layer
                          and box[0] - TOLERANCE_UM <= x <= box[2] + TOLERANCE_UM
                          and box[1] - TOLERANCE_UM <= y <= box[3] + TOLERANCE_UM]
                if not inside:
                    problems.append(f"GDS label {name} on {layer} at ({x:g}, {y:g}) lies in no {layer} shape of that pin")
                    continue
                labelled.add(name)
        for name in sorted(set(lef_pins) - labelled):
            problems.append(f"pin {name} has no label in the GDS")

        # a pin of several rectangles carries one label, so its other rectangles are named by tracing the metal
        shared = {name for name, rects in lef_pins.items() if len(rects) > 1}
        if shared:
            names = trace(layout, cell, layer_map, options.tech,
                          [(layer, box) for (layer, box), pins in owner.items() if pins & shared])
            for (layer, box), net in sorted(names.items()):
                pins = owner[(layer, box)]
                if net not in pins:
                    problems.append(f"GDS pin shape {layer} {show(box)} of pin {' '.join(sorted(pins))} is on net {net or 'without a label'}")

        # a shape claimed by two pins would hide a short
        for (layer, box), names in sorted(owner.items()):
            if len(names) > 1:
                problems.append(f"GDS pin shape {layer} {show(box)} is claimed by pins {' '.join(sorted(names))}")
    except (OSError, CheckError) as error:
        print(f"check_lef_gds: {error}", file=sys.stderr)
        return 1

    rect_count = sum(len(rects) for rects in lef_pins.values())
    print(f"{macro}: die {size[0]:g} x {size[1]:g} um, {len(lef_pins)} pins, {rect_count} rectangles on"
          f" {' '.join(lef_layers)}, compared within {TOLERANCE_UM * 1000:g} nm")
    if problems:
        for problem in problems[:50]:
            print(problem, file=sys.stderr)
        if len(problems) > 50:
            print(f"and {len(problems) - 50} more", file=sys.stderr)
        print(f"check_lef_gds: {len(problems)} differences between {options.lef} and {options.gds}", file=sys.stderr)
        return 1
    print(f"{options.lef} agrees with {options.gds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
