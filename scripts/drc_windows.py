#!/usr/bin/env python3
"""Tells which of the listed nets have wire inside the windows that a sign-off DRC run drew, from the windows' GDS
clips and the routed DEF."""
import argparse
import glob
import os
import sys

import klayout.db as db

from compare_wiring import read_wiring


def window_boxes(folder):
    boxes = []
    for path in sorted(glob.glob(os.path.join(folder, "window*.gds"))):
        # a clip keeps whole shapes that cross its edge, such as the rails, so the window is the overlap of the
        # extents of the layers that hold many shapes: at least a tenth of the densest layer's count. A layer with
        # a few hundred shapes in one corner of a window at the die's edge would leave no overlap
        layout = db.Layout()
        layout.read(path)
        cell = layout.top_cell()
        regions = [db.Region(cell.begin_shapes_rec(layer)) for layer in layout.layer_indexes()]
        densest = max((region.count() for region in regions), default=0)
        box = None
        for region in regions:
            if region.count() < max(100, densest / 10):
                continue
            extent = region.bbox().to_dtype(layout.dbu)
            box = extent if box is None else box & extent
        if box is None or box.empty():
            raise ValueError(f"{path}: no window found")
        boxes.append((os.path.basename(path), box.left, box.bottom, box.right, box.top))
    if not boxes:
        raise ValueError(f"{folder} holds no window GDS")
    return boxes


def wire_points(text, dbu):
    words = text.replace(";", " ").split()
    points = []
    last = None
    for index, word in enumerate(words):
        if word in ("ROUTED", "FIXED", "COVER", "NEW"):
            last = None
        if word == "(" and index + 2 < len(words) and words[index + 3] == ")":
            x, y = words[index + 1], words[index + 2]
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)) if last else (int(x), int(y))
            points.append((point[0] / dbu, point[1] / dbu))
            last = point
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("drc_folder")
    parser.add_argument("def_file")
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--dbu", type=float, default=1000.0)
    options = parser.parse_args()
    try:
        with open(options.nets) as handle:
            names = {line.strip() for line in handle if line.strip()}
        boxes = window_boxes(options.drc_folder)
        wiring = read_wiring(options.def_file, names)
        missing = names - set(wiring)
        if missing:
            raise ValueError(f"{options.def_file} has no net {sorted(missing)[0]}")
    except (OSError, ValueError, RuntimeError) as error:
        print(f"drc windows: {error}")
        return 1
    for name in sorted(names):
        points = wire_points(wiring[name], options.dbu)
        if not points:
            print(f"drc windows: {name} has no wire")
            return 1
        inside = sorted({box[0] for box in boxes for x, y in points if box[1] <= x <= box[3] and box[2] <= y <= box[4]})
        print(f"drc windows: {name}: {len(points)} wire points, {'in ' + ', '.join(inside) if inside else 'in no drawn window'}")
    print(f"drc windows: {len(boxes)} windows drawn")
    return 0


if __name__ == "__main__":
    sys.exit(main())
