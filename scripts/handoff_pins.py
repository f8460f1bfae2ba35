#!/usr/bin/env python3
# =============================================================================
# handoff_pins.py : pass-through pin order from the final block DEF
# =============================================================================

import argparse
import re
import sys

BUSES = (("pt_in", "west"), ("pt_out", "east"))
ROWS = 4
BITS_PER_ROW = 64

# DEF orientation as (x, y) -> (x', y')
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    """Units, die, placed tiles {name: (x, y)} and pins {name: (layer, x, y)} in DEF units."""
    units = die = None
    tiles = {}
    pins = {}
    section = None
    record = ""
    tile_pattern = re.compile(r"-\s+(u_tile_r\d+c\d+)\s+tfe_tile\s+.*(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    die = [int(value) for value in re.findall(r"-?\d+", text)][:4]
                elif text.startswith("COMPONENTS "):
                    section = "components"
                elif text.startswith("PINS "):
                    section = "pins"
                continue
            if text.startswith("END "):
                section = None
                continue
            record += " " + text
            if not text.endswith(";"):
                continue
            if section == "components" and "tfe_tile" in record:
                match = tile_pattern.search(record)
                if match:
                    tiles[match.group(1)] = (int(match.group(3)), int(match.group(4)))
            elif section == "pins":
                pin = parse_pin(record)
                if pin:
                    pins[pin[0]] = pin[1:]
            record = ""
    if units is None or die is None:
        sys.exit(f"handoff pins: {path} has no units or die area")
    return units, die, tiles, pins


def parse_pin(record):
    name = re.match(r"\s*-\s+(\S+)", record)
    layer = re.search(r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
    placed = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", record)
    if not (name and layer and placed):
        return None
    x1, y1, x2, y2 = (int(value) for value in layer.groups()[1:])
    dx, dy = ORIENT[placed.group(4)]((x1 + x2) / 2, (y1 + y2) / 2)
    return name.group(1), layer.group(1), int(placed.group(2)) + dx, int(placed.group(3)) + dy


def tile_height(lef):
    for line in open(lef):
        words = line.split()
        if words[:1] == ["SIZE"]:
            return float(words[3])
    sys.exit(f"handoff pins: {lef} gives no SIZE")


def edge_of(x, y, die):
    left, bottom, right, top = die
    distances = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
    return min(distances, key=distances.get)


# -----------------------------------------------------------------------------
# Check and table
# -----------------------------------------------------------------------------

def check(arguments):
    units, die, tiles, pins = read_def(arguments.def_file)
    height = tile_height(arguments.tile_lef) * units
    failures = []

    # Tile row r spans the height of its four tiles
    spans = {}
    for row in range(ROWS):
        placed = [tiles.get(f"u_tile_r{row}c{column}") for column in range(4)]
        if None in placed:
            sys.exit(f"handoff pins: the tiles of row {row} are not all placed in {arguments.def_file}")
        bottoms = {y for _, y in placed}
        if len(bottoms) != 1:
            failures.append(f"tile row {row} stands at {len(bottoms)} heights")
        spans[row] = (min(bottoms), min(bottoms) + height)

    rows = []
    for bus, expected in BUSES:
        for bit in range(ROWS * BITS_PER_ROW):
            name = f"{bus}[{bit}]"
            if name not in pins:
                failures.append(f"{name} is not placed")
                continue
            layer, x, y = pins[name]
            edge = edge_of(x, y, die)
            row = bit // BITS_PER_ROW
            if edge != expected:
                failures.append(f"{name} is on the {edge} edge, not the {expected}")
            bottom, top = spans[row]
            if not bottom <= y <= top:
                failures.append(f"{name} at y {y / units:.3f} is outside tile row {row}, "
                                f"{bottom / units:.3f} to {top / units:.3f}")
            rows.append((bus, bit, row, edge, layer, x / units, y / units))

    # Bit 64r + k leaves at the height where it enters
    heights = {(bus, bit): y for bus, bit, _, _, _, _, y in rows}
    level = 0
    for bit in range(ROWS * BITS_PER_ROW):
        if ("pt_in", bit) in heights and ("pt_out", bit) in heights:
            offset = abs(heights["pt_in", bit] - heights["pt_out", bit])
            if offset * units > arguments.tolerance:
                failures.append(f"bit {bit}: pt_in at y {heights['pt_in', bit]:.3f}, pt_out at y {heights['pt_out', bit]:.3f}")
            else:
                level += 1

    if arguments.out:
        with open(arguments.out, "w") as stream:
            stream.write("port,bit,tile_row,edge,layer,x_um,y_um\n")
            for bus, bit, row, edge, layer, x, y in rows:
                stream.write(f"{bus},{bit},{row},{edge},{layer},{x:.3f},{y:.3f}\n")

    print(f"handoff pins: {len(rows)} pass-through pins in {arguments.def_file}, "
          f"{level} of {ROWS * BITS_PER_ROW} bits in and out at one height")
    for row in range(ROWS):
        print(f"handoff pins: tile row {row} from y {spans[row][0] / units:.3f} to {spans[row][1] / units:.3f}")
    for failure in failures[:10]:
        print(f"handoff pins: {failure}")
    if failures:
        print(f"CHECK FAIL: pass-through pin order, {len(failures)} faults")
        return 1
    print("CHECK PASS: pass-through pin order, bit 64r+k in and out at one height within tile row r")
    return 0


# A copy of the DEF with the places of two pins exchanged
def swap(arguments):
    first, second = arguments.pins
    places = {}
    pattern = re.compile(r"(\+\s*(?:PLACED|FIXED)\s*\(\s*-?\d+\s+-?\d+\s*\)\s*\w+)")
    lines = open(arguments.def_file).readlines()
    current = None
    section = False
    for index, line in enumerate(lines):
        text = line.strip()
        if text.startswith("PINS "):
            section = True
        elif text.startswith("END PINS"):
            break
        elif section and text.startswith("- "):
            current = text.split()[1]
        if section and current in (first, second) and pattern.search(line):
            places[current] = (index, pattern.search(line).group(1))
    if len(places) != 2:
        sys.exit(f"handoff pins: {first} or {second} not found in {arguments.def_file}")
    for name, other in ((first, second), (second, first)):
        index, _ = places[name]
        lines[index] = pattern.sub(lambda match: places[other][1], lines[index], count=1)
    open(arguments.out, "w").writelines(lines)
    print(f"handoff pins: {first} and {second} exchanged in {arguments.out}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    checker = commands.add_parser("check")
    checker.add_argument("--def", dest="def_file", required=True)
    checker.add_argument("--tile-lef", required=True)
    checker.add_argument("--out")
    checker.add_argument("--tolerance", type=int, default=0, help="DEF units")
    swapper = commands.add_parser("swap")
    swapper.add_argument("--def", dest="def_file", required=True)
    swapper.add_argument("--out", required=True)
    swapper.add_argument("pins", nargs=2)
    arguments = parser.parse_args()
    return check(arguments) if arguments.command == "check" else swap(arguments)


if __name__ == "__main__":
    sys.exit(main())
