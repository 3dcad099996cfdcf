#!/usr/bin/env python3
"""Map bank_pair's detailed-route markers by type, layer and region."""

import argparse
import re
import struct
import sys
import zlib
from collections import Counter

import numpy

SRAM_WIDTH = 8.93
SRAM_HEIGHT = 42.0
SRAM_HALO = 1.08
GCELL = 0.57

# routing pitch and the global router's derating, as in global_route.tcl
PITCH = {"M2": 0.039, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064}
DERATE = {"M2": 0.35, "M3": 0.30, "M4": 0.25, "M5": 0.15, "M6": 0.15}

REGIONS = ["north pin row", "slot region", "bank logic", "SRAM pin edge", "over SRAM", "south pin row"]


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    srams = [(int(x) / units, int(y) / units, orient) for x, y, orient in
             re.findall(r"fakeram7_256x34 \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text)]
    special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    straps = sorted({int(x) / units for x in re.findall(r"M5 \d+ \+ SHAPE STRIPE \( (\d+) \d+ \) \(", special)})
    if len(srams) != 4 or not straps:
        sys.exit(f"{path}: expected 4 SRAMs and M5 straps, found {len(srams)} and {len(straps)}")
    return units, die, srams, straps


def read_markers(path):
    """Markers as (type, layer, x, y, sources); any line not understood stops the script."""
    markers = []
    kind = sources = None
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text:
            continue
        match = re.match(r"violation type: (.+)$", text)
        if match:
            kind, sources = match.group(1).strip(), ""
            continue
        if kind is None:
            sys.exit(f"{path}:{number}: line outside a marker: {text}")
        if text.startswith("srcs:"):
            sources = text[5:].strip()
            continue
        if text.startswith("comment:"):
            continue
        match = re.match(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)$", text)
        if not match:
            sys.exit(f"{path}:{number}: unparsed line: {text}")
        x1, y1, x2, y2 = (float(value) for value in match.groups()[:4])
        markers.append((kind, match.group(5), (x1 + x2) / 2, (y1 + y2) / 2, sources))
        kind = None
    if kind is not None:
        sys.exit(f"{path}: marker without a bbox at the end")
    return markers


def group_of(kind, sources):
    if "Short" in kind:
        group = "short"
    elif kind.startswith("Cut") or "Cut" in kind:
        group = "cut spacing"
    elif "MinStp" in kind or "Min Step" in kind or "MinStep" in kind:
        group = "min-step"
    elif "Recheck" in kind:
        group = "recheck"
    else:
        group = "spacing"
    return group


def region_of(x, y, die, srams):
    height = die[3]
    if y > height - 1.5:
        return "north pin row"
    for sram_x, sram_y, orient in srams:
        if sram_y - SRAM_HALO <= y <= sram_y + SRAM_HEIGHT + SRAM_HALO:
            inner = sram_x + SRAM_WIDTH if orient in ("FN", "MY") else sram_x
            if abs(x - inner) < 1.5:
                return "SRAM pin edge"
            if sram_x <= x <= sram_x + SRAM_WIDTH:
                return "over SRAM"
    if y < 1.5:
        return "south pin row"
    stack_top = max(sram_y for _, sram_y, _ in srams) + SRAM_HEIGHT + SRAM_HALO
    return "slot region" if y > stack_top else "bank logic"


def at_instance(sources):
    return "inst:" in sources


def at_supply(sources):
    return bool(re.search(r"net:(VDD|VSS)\b", sources))


def table(title, counter, order=None):
    print(title)
    keys = order if order else [key for key, _ in counter.most_common()]
    for key in keys:
        if counter.get(key):
            label = " ".join(key) if isinstance(key, tuple) else key
            print(f"  {label:<34} {counter[key]:>6}")


def matrix(title, counter, rows, columns):
    print(title)
    print("  " + " " * 16 + "".join(f"{column:>8}" for column in columns))
    for row in rows:
        counts = [counter.get((row, column), 0) for column in columns]
        if sum(counts):
            print(f"  {row:<16}" + "".join(f"{count:>8}" for count in counts))


# Counted from guides, the usage runs above global route's own figures, so
# the figures only compare regions and runs.
def guide_usage(path, units, die, srams):
    columns = int(die[2] / GCELL + 0.999)
    rows = int(die[3] / GCELL + 0.999)
    demand = {layer: numpy.zeros((rows, columns)) for layer in PITCH}
    step = GCELL * units
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"{path}:{number}: unparsed line: {line.strip()}")
        layer = fields[0]
        if layer not in demand:
            continue
        x1, y1, x2, y2 = (int(value) for value in fields[1:])
        column1, column2 = int(x1 // step), int((x2 - 1) // step) + 1
        row1, row2 = int(y1 // step), int((y2 - 1) // step) + 1
        # a guide of one gcell is a via landing, not a wire
        if column2 - column1 == 1 and row2 - row1 == 1:
            continue
        demand[layer][row1:row2, column1:column2] += 1
    region = numpy.empty((rows, columns), dtype=object)
    for row in range(rows):
        for column in range(columns):
            region[row, column] = region_of((column + 0.5) * GCELL, (row + 0.5) * GCELL, die, srams)
    print("global-route tracks in use per gcell, as a share of the tracks left after derating (mean / 95th percentile)")
    print("  " + " " * 16 + "".join(f"{layer:>13}" for layer in PITCH))
    for name in REGIONS:
        mask = region == name
        if not mask.any():
            continue
        cells = []
        for layer in PITCH:
            capacity = GCELL / PITCH[layer] * (1 - DERATE[layer])
            usage = demand[layer][mask] / capacity
            cells.append(f"{100 * usage.mean():6.0f}/{100 * numpy.percentile(usage, 95):4.0f}%")
        print(f"  {name:<16}" + "".join(f"{cell:>13}" for cell in cells))
    return demand


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


COLOURS = {"short": (220, 0, 0), "spacing": (255, 140, 0), "cut spacing": (0, 70, 220),
           "min-step": (150, 0, 170), "recheck": (0, 150, 0)}


def draw(path, die, srams, straps, markers, scale=10):
    width, height = int(die[2] * scale) + 1, int(die[3] * scale) + 1
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

    def box(x1, y1, x2, y2, colour):
        column1, column2 = max(int(x1 * scale), 0), min(int(x2 * scale) + 1, width)
        row1, row2 = max(height - 1 - int(y2 * scale), 0), min(height - int(y1 * scale), height)
        image[row1:row2, column1:column2] = colour

    # SRAMs grey, pin edge dark, M5 straps light blue
    for sram_x, sram_y, orient in srams:
        box(sram_x, sram_y, sram_x + SRAM_WIDTH, sram_y + SRAM_HEIGHT, (205, 205, 205))
        inner = sram_x + SRAM_WIDTH if orient in ("FN", "MY") else sram_x
        box(inner - 0.1, sram_y, inner + 0.1, sram_y + SRAM_HEIGHT, (90, 90, 90))
    for strap in straps:
        box(strap - 0.06, 0, strap + 0.06, die[3], (175, 205, 255))
    for kind, _, x, y, sources in markers:
        box(x - 0.1, y - 0.1, x + 0.1, y + 0.1, COLOURS[group_of(kind, sources)])
    for x1, y1, x2, y2 in ((0, 0, die[2], 0.1), (0, die[3] - 0.1, die[2], die[3]),
                           (0, 0, 0.1, die[3]), (die[2] - 0.1, 0, die[2], die[3])):
        box(x1, y1, x2, y2, (0, 0, 0))
    write_png(path, image)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("drc_report")
    parser.add_argument("--guides", help="guides as dump_guides.tcl writes them")
    parser.add_argument("--png")
    args = parser.parse_args()

    units, die, srams, straps = read_def(args.def_file)
    markers = read_markers(args.drc_report)
    layers = sorted({layer for _, layer, _, _, _ in markers}, key=lambda name: (name[1:], name))

    print(f"markers {len(markers)}  outline {die[2]:.2f} x {die[3]:.2f} um")
    table("by type", Counter(kind for kind, *_ in markers))
    matrix("by group and layer", Counter((group_of(kind, sources), layer) for kind, layer, _, _, sources in markers),
           list(COLOURS), layers)
    matrix("by region and layer", Counter((region_of(x, y, die, srams), layer) for _, layer, x, y, _ in markers),
           REGIONS, layers)

    # straps and their via stacks, then cell shapes
    strap_array = numpy.array(straps)
    near_strap = Counter(layer for _, layer, x, _, _ in markers if numpy.min(numpy.abs(strap_array - x)) < 0.3)
    table(f"within 0.3 um of an M5 strap ({sum(near_strap.values())})", near_strap)
    supply = Counter((layer, kind) for kind, layer, _, _, sources in markers if at_supply(sources))
    table(f"against VDD or VSS ({sum(supply.values())})", supply)
    offsets = Counter()
    for _, layer, x, _, sources in markers:
        if at_supply(sources) and layer == "M3":
            nearest = strap_array[numpy.argmin(numpy.abs(strap_array - x))]
            offsets[f"{x - nearest:+.2f} um"] += 1
    table("M3 markers against VDD or VSS, by offset from the nearest M5 strap", offsets)
    cells = Counter(layer for _, layer, _, _, sources in markers if at_instance(sources))
    table(f"against a cell's own shapes ({sum(cells.values())})", cells)

    # markers per 5 um band from the north edge
    bands = Counter(int((die[3] - y) // 5) for _, _, _, y, _ in markers)
    print("by 5 um band from the north edge")
    for band in sorted(bands):
        print(f"  {5 * band:>5.0f} to {5 * band + 5:<5.0f} {bands[band]:>6}")

    if args.guides:
        guide_usage(args.guides, units, die, srams)
    if args.png:
        draw(args.png, die, srams, straps, markers)


if __name__ == "__main__":
    main()
