#!/usr/bin/env python3
# Congestion map of a global route, from the router's guides
#
# Each tile gets, for the horizontal layers (M2, M4, M6) and for the vertical ones (M3, M5, M7),
# the tracks that the guides use across it over the tracks that are free of blockages there, and
# the map shows the larger of the two. Supply straps are not taken off the capacity, so a share here
# reads lower than the router's own, which counts them.

import argparse
import re
import subprocess
import sys

import numpy

PITCH = {"M2": 0.27 / 7, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
HORIZONTAL = {"M2", "M4", "M6"}
ORIENTED = {"N": False, "FN": False, "S": False, "FS": False,
            "E": True, "FE": True, "W": True, "FW": True}


def fail(message):
    print(f"CONGESTION MAP FAIL: {message}")
    sys.exit(1)


def read_lef_macros(paths):
    """Size and obstructed layers of each macro."""
    macros = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"{path} can't be read ({error})")
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", body)
            if not size:
                fail(f"macro {name} in {path} has no SIZE")
            obs = re.search(r"^\s*OBS\b(.*?)^\s*END\b", body, re.S | re.M)
            layers = set(re.findall(r"LAYER (M\d)", obs.group(1))) if obs else set()
            macros[name] = (float(size.group(1)), float(size.group(2)), layers)
    return macros


def read_def(path, macros):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        fail(f"{path} has no UNITS or DIEAREA")
    unit = float(units.group(1))
    die = [int(v) / unit for v in die.groups()]
    blocked = []
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        if master not in macros:
            continue
        width, height, layers = macros[master]
        if ORIENTED[orient]:
            width, height = height, width
        x0, y0 = int(x) / unit, int(y) / unit
        blocked.append((layers, (x0, y0, x0 + width, y0 + height), master))
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if section:
        for layer, x0, y0, x1, y1 in re.findall(
                r"- LAYER (M\d).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1), re.S):
            blocked.append(({layer}, tuple(int(v) / unit for v in (x0, y0, x1, y1)), "blockage"))
    return die, blocked


def report_tiles(share, tile, rows, columns, box, label):
    """Worst and mean share of each direction over the tiles whose centre lies in a box."""
    x0, y0, x1, y1 = box
    inside = [(row, column) for row in range(rows) for column in range(columns)
              if x0 <= (column + 0.5) * tile <= x1 and y0 <= (row + 0.5) * tile <= y1]
    if not inside:
        fail(f"{label} holds no tile centre; use a smaller --tile")
    for direction, name in (("H", "horizontal"), ("V", "vertical")):
        values = numpy.array([share[direction][cell] for cell in inside])
        print(f"{label}: {name} worst {100 * values.max():.0f}%, mean {100 * values.mean():.0f}% over {len(inside)} tiles")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--guides", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tile", type=float, default=5.0)
    parser.add_argument("--output", required=True)
    parser.add_argument("--scale", type=int, default=8)
    parser.add_argument("--region", action="append", default=[], metavar="NAME:X0,Y0,X1,Y1",
                        help="also report a named rectangle of the die, in um")
    parser.add_argument("--channels", action="store_true",
                        help="also report each channel between macros that stand side by side")
    args = parser.parse_args()

    macros = read_lef_macros(args.lef)
    die, blocked = read_def(args.def_file, macros)
    tile = args.tile
    columns = int(numpy.ceil((die[2] - die[0]) / tile))
    rows = int(numpy.ceil((die[3] - die[1]) / tile))
    demand = {d: numpy.zeros((rows, columns)) for d in ("H", "V")}
    capacity = {d: numpy.zeros((rows, columns)) for d in ("H", "V")}

    # Free tracks: each layer's tracks across a tile, less the blocked share of the tile
    free = {layer: numpy.ones((rows, columns)) for layer in PITCH}
    for layers, (x0, y0, x1, y1), _ in blocked:
        for layer in layers & set(PITCH):
            for row in range(max(0, int(y0 // tile)), min(rows, int(numpy.ceil(y1 / tile)))):
                for column in range(max(0, int(x0 // tile)), min(columns, int(numpy.ceil(x1 / tile)))):
                    overlap_x = min(x1, (column + 1) * tile) - max(x0, column * tile)
                    overlap_y = min(y1, (row + 1) * tile) - max(y0, row * tile)
                    if overlap_x > 0 and overlap_y > 0:
                        free[layer][row, column] -= overlap_x * overlap_y / (tile * tile)
    for layer, pitch in PITCH.items():
        direction = "H" if layer in HORIZONTAL else "V"
        capacity[direction] += numpy.clip(free[layer], 0, 1) * tile / pitch

    # Used tracks: a guide along its layer's direction uses one track over the length it covers
    guides = 0
    with open(args.guides) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 5 or words[4] not in PITCH:
                continue
            x0, y0, x1, y1 = (int(v) / 1000.0 for v in words[:4])
            layer = words[4]
            guides += 1
            horizontal = layer in HORIZONTAL
            direction = "H" if horizontal else "V"
            gcell = (y1 - y0) if horizontal else (x1 - x0)
            # A guide several gcells wide holds that many tracks' worth of routes side by side
            tracks = max(1.0, round(gcell / 0.57))
            for row in range(max(0, int(y0 // tile)), min(rows, int(numpy.ceil(y1 / tile)))):
                for column in range(max(0, int(x0 // tile)), min(columns, int(numpy.ceil(x1 / tile)))):
                    along = (min(x1, (column + 1) * tile) - max(x0, column * tile)) if horizontal \
                        else (min(y1, (row + 1) * tile) - max(y0, row * tile))
                    across = (min(y1, (row + 1) * tile) - max(y0, row * tile)) if horizontal \
                        else (min(x1, (column + 1) * tile) - max(x0, column * tile))
                    if along > 0 and across > 0:
                        demand[direction][row, column] += tracks * (along / tile) * (across / gcell)
    if guides == 0:
        fail(f"{args.guides} holds no guide on M2 to M7")

    share = {}
    for direction in ("H", "V"):
        with numpy.errstate(divide="ignore", invalid="ignore"):
            share[direction] = numpy.where(capacity[direction] > 0.5, demand[direction] / capacity[direction],
                                           numpy.where(demand[direction] > 0, 9.99, 0.0))
    worst = numpy.maximum(share["H"], share["V"])
    over = int((worst > 1.0).sum())
    index = numpy.unravel_index(numpy.argmax(worst), worst.shape)
    print(f"congestion map: {guides} guides, {columns} x {rows} tiles of {tile} um")
    for direction, name in (("H", "horizontal (M2, M4, M6)"), ("V", "vertical (M3, M5, M7)")):
        index_d = numpy.unravel_index(numpy.argmax(share[direction]), share[direction].shape)
        print(f"congestion map: {name}: worst {100 * share[direction].max():.0f}% at x {index_d[1] * tile:.0f} "
              f"y {index_d[0] * tile:.0f} um, {int((share[direction] > 0.8).sum())} tiles over 80%")
    print(f"CONGESTION MAP: worst tile {100 * worst.max():.0f}% at x {index[1] * tile:.0f} y {index[0] * tile:.0f} um, "
          f"{over} tiles over 100%")

    # Channels: the gap between two macros side by side, up to 20 um wide, over the height they share
    if args.channels:
        boxes = sorted(box for _, box, master in blocked if master != "blockage")
        found = 0
        for west in boxes:
            for east in boxes:
                gap = east[0] - west[2]
                low, high = max(west[1], east[1]), min(west[3], east[3])
                if not 1.0 <= gap <= 20.0 or high - low < 10.0:
                    continue
                if any(other[0] < east[0] and other[2] > west[2] and other[1] < high and other[3] > low
                       for other in boxes if other not in (west, east)):
                    continue
                report_tiles(share, tile, rows, columns, (west[2], low, east[0], high),
                             f"channel x {west[2]:.2f} to {east[0]:.2f} um ({gap:.2f} um wide), y {low:.1f} to {high:.1f}")
                found += 1
        if not found:
            fail("no channel between macros side by side")

    # Named regions: the tiles whose centre lies inside
    for region in args.region:
        match = re.fullmatch(r"(\w+):(-?[0-9.]+),(-?[0-9.]+),(-?[0-9.]+),(-?[0-9.]+)", region)
        if not match:
            fail(f"can't read the region '{region}'")
        name = match.group(1)
        x0, y0, x1, y1 = (float(v) for v in match.groups()[1:])
        report_tiles(share, tile, rows, columns, (x0, y0, x1, y1),
                     f"region {name} x {x0:.2f} to {x1:.2f}, y {y0:.2f} to {y1:.2f} um")

    # Picture: blue at 0%, green at 50%, yellow at 80%, red at 100% and over; macros outlined in grey
    stops = [(0.0, (20, 20, 120)), (0.5, (30, 160, 60)), (0.8, (230, 220, 40)), (1.0, (220, 30, 30))]
    scale = args.scale
    image = numpy.zeros((rows * scale, columns * scale, 3), dtype=numpy.uint8)
    for row in range(rows):
        for column in range(columns):
            value = min(worst[row, column], 1.0)
            for (v0, c0), (v1, c1) in zip(stops, stops[1:]):
                if value <= v1:
                    t = (value - v0) / (v1 - v0)
                    color = [int(a + t * (b - a)) for a, b in zip(c0, c1)]
                    break
            image[(rows - 1 - row) * scale:(rows - row) * scale, column * scale:(column + 1) * scale] = color
    for _, (x0, y0, x1, y1), master in blocked:
        if master == "blockage":
            continue
        px0, px1 = int(x0 / tile * scale), min(columns * scale - 1, int(x1 / tile * scale))
        py0, py1 = rows * scale - 1 - min(rows * scale - 1, int(y1 / tile * scale)), rows * scale - 1 - int(y0 / tile * scale)
        image[py0:py1 + 1, [px0, px1]] = (200, 200, 200)
        image[[py0, py1], px0:px1 + 1] = (200, 200, 200)
    ppm = args.output + ".ppm"
    with open(ppm, "wb") as handle:
        handle.write(f"P6 {columns * scale} {rows * scale} 255\n".encode())
        handle.write(image.tobytes())
    result = subprocess.run(["convert", ppm, args.output])
    if result.returncode != 0:
        fail(f"convert could not write {args.output}")
    print(f"congestion map: wrote {args.output}")


main()
