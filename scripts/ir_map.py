#!/usr/bin/env python3

import argparse
import csv
import re
import struct
import sys
import zlib
from pathlib import Path

NETS = ("VDD", "VSS")
SUPPLY_V = 0.63
SCALE_PX = 4
GAP_PX = 12
MACRO_REACH_UM = 2
DIE_AREA = re.compile(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
DEF_UNITS = re.compile(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)")
FEED_POINT = re.compile(r'\["M9",\s*(-?\d+\.?\d*),\s*(-?\d+\.?\d*)\]')


class MapError(Exception):
    pass


def read_drops(path, net):
    """Drop in volts at each cell's supply pin, from the sign-off run's voltage file."""
    if not path.is_file():
        raise MapError(f"missing {path}")
    drops = []
    with path.open(newline="") as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = SUPPLY_V - volts if net == "VDD" else volts
            drops.append((float(row["X location"]), float(row["Y location"]), drop, "u_macro" in row["Instance"]))
    if not drops:
        raise MapError(f"{path} holds no pin")
    return drops


def read_feeds(path):
    feeds = {}
    net = None
    for line in path.read_text().splitlines():
        if line.startswith("sources."):
            net = line.split(".")[1].split()[0]
            feeds[net] = []
        for match in FEED_POINT.finditer(line):
            feeds[net].append((float(match.group(1)), float(match.group(2))))
    if set(feeds) != set(NETS) or not all(feeds.values()):
        raise MapError(f"{path} does not give feed points for both rails")
    return feeds


def read_die(path):
    if not path.is_file():
        raise MapError(f"missing {path}")
    with path.open() as handle:
        head = handle.read(200000)
    units = DEF_UNITS.search(head)
    area = DIE_AREA.search(head)
    if not units or not area:
        raise MapError(f"{path} gives no units or die area")
    scale = float(units.group(1))
    left, bottom, right, top = (int(value) / scale for value in area.groups())
    return right - left, top - bottom


def colour(fraction):
    # white through yellow and red to dark red
    stops = ((0.0, (255, 255, 255)), (0.35, (255, 220, 60)), (0.7, (220, 40, 20)), (1.0, (90, 0, 0)))
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def panel(drops, feeds, width_um, height_um, full_scale):
    columns = int(width_um) + 1
    rows = int(height_um) + 1
    worst = [[None] * columns for _ in range(rows)]
    for x, y, drop, is_macro in drops:
        # A macro has one supply point, so it is drawn as a block to be seen
        reach = MACRO_REACH_UM if is_macro else 0
        for row in range(max(0, int(y) - reach), min(rows, int(y) + reach + 1)):
            for column in range(max(0, int(x) - reach), min(columns, int(x) + reach + 1)):
                if worst[row][column] is None or drop > worst[row][column]:
                    worst[row][column] = drop
    pixels = [[(235, 235, 235)] * columns for _ in range(rows)]
    for row in range(rows):
        for column in range(columns):
            if worst[row][column] is not None:
                pixels[row][column] = colour(min(1.0, max(0.0, worst[row][column] / full_scale)))
    for x, y in feeds:
        column = min(columns - 1, max(0, int(x)))
        row = min(rows - 1, max(0, int(y)))
        pixels[row][column] = (0, 90, 200)
    return pixels[::-1]


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = bytearray()
    for row in pixels:
        raw.append(0)
        for rgb in row:
            raw.extend(rgb)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(bytes(raw), 9))
                     + chunk(b"IEND", b""))


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, type=Path, help="the sign-off run's ir folder")
    parser.add_argument("--sources", required=True, type=Path, help="power_sources.toml of the layout")
    parser.add_argument("--def", dest="def_path", required=True, type=Path, help="the routed DEF")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args(argv)
    try:
        drops = {net: read_drops(args.ir / f"{net}.voltage.csv", net) for net in NETS}
        feeds = read_feeds(args.sources)
        width_um, height_um = read_die(args.def_path)
    except MapError as error:
        print(f"ir_map: {error}", file=sys.stderr)
        return 1

    # One colour scale for both rails, so that the panels compare
    full_scale = max(item[2] for net in NETS for item in drops[net])
    panels = [panel(drops[net], feeds[net], width_um, height_um, full_scale) for net in NETS]
    rows = len(panels[0])
    gap = [(255, 255, 255)] * GAP_PX
    joined = [panels[0][row] + gap[: GAP_PX // SCALE_PX] + panels[1][row] for row in range(rows)]
    scaled = []
    for row in joined:
        wide = [rgb for rgb in row for _ in range(SCALE_PX)]
        scaled.extend([wide] * SCALE_PX)
    write_png(args.out, scaled)
    for net in NETS:
        worst = max(drops[net], key=lambda item: item[2])
        print(f"{net}: worst drop {1000 * worst[2]:.2f} mV ({100 * worst[2] / SUPPLY_V:.2f}%) "
              f"at ({worst[0]:.1f}, {worst[1]:.1f}), {len(feeds[net])} feed points")
    print(f"scale: white 0 mV to dark red {1000 * full_scale:.2f} mV, feed points blue")
    return 0


if __name__ == "__main__":
    sys.exit(main())
