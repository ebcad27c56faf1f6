#!/usr/bin/env python3
"""Static drop of every tile copy at 1.25 times the workload's power, from the sign-off drop analyses of both levels."""
import argparse
import csv
import json
import math
import re
import sys
from pathlib import Path

from ir_map import MapError, read_report, read_sources, read_voltages

CURRENT_HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
# the mapped feed point and the solver's node are both on the 1 nm grid, printed to 0.1 nm
TOLERANCE_UM = 0.002
# the eight copies' feed currents must account for the macro power of the top's run within this fraction
CURRENT_AGREEMENT = 0.10
COLUMNS = ["tile", "rail", "top_share_pct", "tile_share_pct", "sum_at_scale_pct", "limit_pct",
           "top_drop_mv", "tile_drop_mv", "copy_power_mw", "power_ratio"]


class DropError(Exception):
    pass


def read_size(path, macro):
    inside = False
    with open(path) as source:
        for line in source:
            words = line.split()
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif inside and words[:1] == ["SIZE"]:
                if len(words) < 4 or words[2] != "BY":
                    raise DropError(f"{path}: cannot read {line.strip()!r}")
                return float(words[1]), float(words[3].rstrip(";"))
            elif inside and words[:2] == ["END", macro]:
                break
    raise DropError(f"{path}: no SIZE for macro {macro}")


def read_placements(path, macro):
    units = None
    placements = {}
    component = re.compile(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as source:
        for line in source:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["COMPONENTS"]:
                break
        else:
            raise DropError(f"{path}: no COMPONENTS section")
        statement = ""
        for line in source:
            if line.startswith("END COMPONENTS"):
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            match = component.search(statement)
            if match and match.group(2) == macro:
                name, _, x, y, orientation = match.groups()
                placements[name] = (int(x), int(y), orientation)
            statement = ""
        else:
            raise DropError(f"{path}: COMPONENTS section has no end")
    if units is None:
        raise DropError(f"{path}: no UNITS DISTANCE MICRONS")
    if not placements:
        raise DropError(f"{path}: no placed instance of {macro}")
    return {name: (x / units, y / units, orientation) for name, (x, y, orientation) in sorted(placements.items())}


def place_point(x, y, placement, size):
    left, bottom, orientation = placement
    width, height = size
    if orientation == "N":
        return left + x, bottom + y
    if orientation == "FS":
        return left + x, bottom + height - y
    if orientation == "S":
        return left + width - x, bottom + height - y
    if orientation == "FN":
        return left + width - x, bottom + y
    raise DropError(f"orientation {orientation} is not handled")


def read_feed_vias(path, layer):
    """Nodes of the net on the feed layer, and the current of the vias from them to the layer above."""
    above = f"M{int(layer[1:]) + 1}" if re.fullmatch(r"M\d", layer) else None
    if above is None:
        raise DropError(f"feed layer {layer} is not a metal layer")
    nodes = set()
    vias = {}
    with open(path, newline="") as source:
        header = source.readline()
        if header.rstrip("\r\n") != CURRENT_HEADER:
            raise DropError(f"{path}: header is {header.strip()!r}, expected {CURRENT_HEADER!r}")
        for number, line in enumerate(source, start=2):
            if not line.endswith("\n"):
                raise DropError(f"{path}:{number}: last line has no line end, the file is truncated")
            fields = line.rstrip("\r\n").split(",")
            if len(fields) != 7 or not fields[0] or not fields[3]:
                raise DropError(f"{path}:{number}: expected 7 fields, got {line.strip()!r}")
            try:
                x0, y0, x1, y1, current = (float(fields[index]) for index in (1, 2, 4, 5, 6))
            except ValueError:
                raise DropError(f"{path}:{number}: non-numeric value in {line.strip()!r}") from None
            if not all(math.isfinite(value) for value in (x0, y0, x1, y1, current)):
                raise DropError(f"{path}:{number}: non-finite value in {line.strip()!r}")
            if fields[0] == layer:
                nodes.add((x0, y0))
            if fields[3] == layer:
                nodes.add((x1, y1))
            if {fields[0], fields[3]} == {layer, above}:
                point = (x0, y0) if fields[0] == layer else (x1, y1)
                vias[point] = vias.get(point, 0.0) + abs(current)
    if not nodes:
        raise DropError(f"{path}: no node on {layer}")
    return nodes, vias


def nearest(nodes_by_cell, x, y):
    cell = (round(x), round(y))
    best, distance = None, math.inf
    for dx in (-1, 0, 1):
        for dy in (-1, 0, 1):
            for node in nodes_by_cell.get((cell[0] + dx, cell[1] + dy), ()):
                gap = math.hypot(node[0] - x, node[1] - y)
                if gap < distance:
                    best, distance = node, gap
    return best, distance


def rail_drop(volts, supply):
    # a net nearer 0 V than the supply is a ground net, and its drop is the rise above 0 V
    ground = volts.mean() < supply / 2
    return (volts if ground else supply - volts), ground


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-sources", type=Path, required=True, help="the tile's power settings with its feed points")
    parser.add_argument("--tile-lef", type=Path, required=True)
    parser.add_argument("--top-def", type=Path, required=True)
    parser.add_argument("--tile-signoff", type=Path, required=True, help="the tile's sign-off folder")
    parser.add_argument("--top-signoff", type=Path, required=True, help="the top's sign-off folder")
    parser.add_argument("--csv", type=Path, required=True)
    parser.add_argument("--macro", default="mlse_tile")
    parser.add_argument("--supply", type=float, default=0.7, help="nominal supply in V (default 0.7)")
    parser.add_argument("--scale", type=float, default=1.25, help="power factor over the workload (default 1.25)")
    parser.add_argument("--limit", type=float, default=3.0, help="limit in percent of the supply (default 3)")
    options = parser.parse_args()

    try:
        feed_points = read_sources(options.tile_sources)
        size = read_size(options.tile_lef, options.macro)
        placements = read_placements(options.top_def, options.macro)
        tile_report = read_report(options.tile_signoff / "report.json", ("power_mw", "macro_power_mw"))
        top_report = read_report(options.top_signoff / "report.json", ("power_mw", "macro_power_mw"))
        tile_power = tile_report["figures"]["power_mw"]
        macro_power = top_report["figures"]["macro_power_mw"]
        print(f"tile sign-off {tile_report.get('name')}: {tile_report.get('verdict')}, workload power {tile_power:.3f} mW")
        print(f"top sign-off {top_report.get('name')}: {top_report.get('verdict')}, workload power"
              f" {top_report['figures']['power_mw']:.3f} mW, of which {macro_power:.3f} mW in {len(placements)} tiles")

        rows = []
        for rail, points in sorted(feed_points.items()):
            layers = {layer for layer, _, _ in points}
            if len(layers) != 1:
                raise DropError(f"{options.tile_sources}: {rail} feeds on more than one layer")
            layer = layers.pop()

            tile_names, _, _, tile_volts = read_voltages(options.tile_signoff / "ir" / f"{rail}.voltage.csv")
            tile_drops, _ = rail_drop(tile_volts, options.supply)
            tile_drop = tile_drops.max()

            top_names, _, _, top_volts = read_voltages(options.top_signoff / "ir" / f"{rail}.voltage.csv")
            top_drops, _ = rail_drop(top_volts, options.supply)
            drop_of = dict(zip(top_names, top_drops))

            nodes, vias = read_feed_vias(options.top_signoff / "ir" / f"{rail}.current.csv", layer)
            nodes_by_cell = {}
            for node in nodes:
                nodes_by_cell.setdefault((round(node[0]), round(node[1])), []).append(node)

            currents = {}
            for name, placement in placements.items():
                current = 0.0
                for _, x, y in points:
                    px, py = place_point(x, y, placement, size)
                    node, distance = nearest(nodes_by_cell, px, py)
                    if node is None or distance > TOLERANCE_UM:
                        raise DropError(f"{name} {rail} feed point ({x:.3f}, {y:.3f}) lands at ({px:.4f}, {py:.4f}),"
                                        f" with no {layer} node of the top within {TOLERANCE_UM * 1000:g} nm")
                    if node not in vias:
                        raise DropError(f"{name} {rail} feed point at ({px:.4f}, {py:.4f}) has no via to the layer above")
                    current += vias[node]
                currents[name] = current

            # feed currents are magnitudes, so current passing through a copy's pins between two straps counts too
            total = sum(currents.values()) * options.supply * 1000
            if abs(total - macro_power) > CURRENT_AGREEMENT * macro_power:
                raise DropError(f"{rail}: the tiles' feed vias carry {total:.3f} mW at {options.supply:g} V, the top's run"
                                f" gives its tiles {macro_power:.3f} mW")
            # the voltage file has no node of the pins. The solver draws a copy's current at one terminal node, joined
            # to the centre of each pin shape, and that node's drop bounds the drop at the feed points feeding it
            for name in placements:
                if name not in drop_of:
                    raise DropError(f"{options.top_signoff / 'ir' / (rail + '.voltage.csv')}: no row for {name}")
                copy_power = currents[name] * options.supply * 1000
                ratio = copy_power / tile_power
                top_pct = 100 * drop_of[name] / options.supply
                tile_pct = 100 * tile_drop * ratio / options.supply
                rows.append({
                    "tile": name, "rail": rail,
                    "top_share_pct": top_pct, "tile_share_pct": tile_pct,
                    "sum_at_scale_pct": options.scale * (top_pct + tile_pct), "limit_pct": options.limit,
                    "top_drop_mv": 1000 * drop_of[name], "tile_drop_mv": 1000 * tile_drop * ratio,
                    "copy_power_mw": copy_power, "power_ratio": ratio,
                })
            print(f"{rail}: {len(points)} feed points a tile on {layer}, all within {TOLERANCE_UM * 1000:g} nm of a node,"
                  f" tiles' feed current {total / options.supply:.3f} mA, tile's own worst drop {tile_drop * 1000:.3f} mV")
    except (OSError, MapError, DropError) as error:
        print(f"ir_tiles: {error}", file=sys.stderr)
        return 1

    print()
    print(f"{'tile':<8} {'rail':<4} {'top %':>7} {'tile %':>7} {f'sum x{options.scale:g} %':>11} {'limit %':>8}")
    for row in rows:
        flag = "" if row["sum_at_scale_pct"] <= options.limit else "  over"
        print(f"{row['tile']:<8} {row['rail']:<4} {row['top_share_pct']:7.3f} {row['tile_share_pct']:7.3f}"
              f" {row['sum_at_scale_pct']:11.3f} {row['limit_pct']:8.2f}{flag}")

    options.csv.parent.mkdir(parents=True, exist_ok=True)
    with open(options.csv, "w", newline="") as target:
        writer = csv.DictWriter(target, fieldnames=COLUMNS)
        writer.writeheader()
        for row in rows:
            writer.writerow({key: value if isinstance(value, str) else f"{value:.4f}" for key, value in row.items()})

    over = [row for row in rows if row["sum_at_scale_pct"] > options.limit]
    worst = max(rows, key=lambda row: row["sum_at_scale_pct"])
    print(f"worst {worst['tile']} {worst['rail']} {worst['sum_at_scale_pct']:.3f}% at {options.scale:g} times the workload's"
          f" power, limit {options.limit:g}%")
    if over:
        print(f"ir_tiles: {len(over)} of {len(rows)} rows over the limit", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
