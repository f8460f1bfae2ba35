#!/usr/bin/env python3
# =============================================================================
# tile_cover_bad.py : block DEF copies with a signal over a tile
# =============================================================================

import argparse
import os
import re
import sys

TURNED = {"E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"}


def tile_size(lef, macro):
    inside = False
    with open(lef) as stream:
        for line in stream:
            words = line.split()
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif inside and words[:1] == ["SIZE"]:
                return float(words[1]), float(words[3])
    sys.exit(f"tile_cover_bad: {lef} gives no SIZE for {macro}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True, help="the tile's LEF")
    parser.add_argument("--tile", required=True, help="instance to cross")
    parser.add_argument("--tile-macro", default="tfe_tile")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    width, height = tile_size(arguments.lef, arguments.tile_macro)
    os.makedirs(arguments.out, exist_ok=True)
    wire_path = os.path.join(arguments.out, "wire.def")
    via_path = os.path.join(arguments.out, "via.def")

    units = None
    box = None
    section = None
    pending = []
    added = None
    with open(arguments.def_path) as source, open(wire_path, "w") as wire, open(via_path, "w") as via:
        for line in source:
            words = line.split()
            if words[:1] == ["UNITS"]:
                units = int(words[3])
            elif words[:1] == ["COMPONENTS"]:
                section = "COMPONENTS"
            elif words[:1] == ["NETS"]:
                section = "NETS"
            elif words[:1] == ["END"]:
                section = None
            elif section == "COMPONENTS" and words[1:3] == [arguments.tile, arguments.tile_macro]:
                x, y, orient = int(words[6]), int(words[7]), words[9]
                size_x, size_y = round(width * units), round(height * units)
                if orient in TURNED:
                    size_x, size_y = size_y, size_x
                box = (x, y, x + size_x, y + size_y)

            # The first routed signal net takes both faults
            if section == "NETS" and added is None and (pending or words[:1] == ["-"]):
                pending.append(line)
                if words[-1:] != [";"]:
                    continue
                statement = " ".join(pending)
                if "+ USE SIGNAL" in statement and "+ ROUTED" in statement:
                    if box is None:
                        sys.exit(f"tile_cover_bad: no placed {arguments.tile} before NETS")
                    net = re.sub(r"\\", "", statement.split()[1])
                    middle_x = (box[0] + box[2]) // 2
                    middle_y = (box[1] + box[3]) // 2
                    head = "".join(pending[:-1]) + pending[-1].rstrip().rstrip(";").rstrip() + "\n"
                    crossing = f"      NEW M5 ( {middle_x} {box[1] - 1000} ) ( * {box[3] + 1000} ) ;\n"
                    cut = f"      NEW M6 ( {middle_x} {middle_y} ) VIA67 ;\n"
                    wire.write(head + crossing)
                    via.write(head + cut)
                    added = (net, crossing.strip(" ;\n"), cut.strip(" ;\n"))
                else:
                    wire.writelines(pending)
                    via.writelines(pending)
                pending = []
                continue
            wire.write(line)
            via.write(line)

    if added is None:
        sys.exit("tile_cover_bad: no routed signal net to add a shape to")
    net, crossing, cut = added
    print(f"tile cover bad: {wire_path}: net {net} gains {crossing} across {arguments.tile}")
    print(f"tile cover bad: {via_path}: net {net} gains {cut} inside {arguments.tile}")


if __name__ == "__main__":
    main()
