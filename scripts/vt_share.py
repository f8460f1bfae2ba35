#!/usr/bin/env python3
# =============================================================================
# vt_share.py : SLVT share of placed cells, per level and flat
# =============================================================================

import argparse
import re
import sys

PHYSICAL_ONLY = re.compile(r"TAPCELL|FILLER|FILL|DECAP")


def count(path, macros):
    cells = 0
    slvt = 0
    instances = {}
    in_components = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components and line.lstrip().startswith("- "):
                words = line.split()
                master = words[2]
                if master in macros:
                    instances[master] = instances.get(master, 0) + 1
                elif PHYSICAL_ONLY.search(master):
                    continue
                else:
                    cells += 1
                    slvt += master.endswith("_SL")
    if cells == 0:
        sys.exit(f"vt_share: {path} has no standard cells")
    return cells, slvt, instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, help="the tile's placed or final DEF")
    parser.add_argument("--block", required=True, help="the block's placed or final DEF")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    tile_cells, tile_slvt, _ = count(arguments.tile, set())
    block_cells, block_slvt, instances = count(arguments.block, {"tfe_tile", "fakeregfile_128x64"})
    tiles = instances.get("tfe_tile", 0)
    if tiles != 16:
        sys.exit(f"vt_share: the block holds {tiles} tiles, not 16")

    flat_cells = block_cells + tiles * tile_cells
    flat_slvt = block_slvt + tiles * tile_slvt
    rows = [("tfe_tile", tile_cells, tile_slvt),
            ("sculptor_tfe, strip alone", block_cells, block_slvt),
            ("flat, 16 tiles and strip", flat_cells, flat_slvt)]
    failed = False
    print(f"{'level':28s} {'cells':>9s} {'slvt':>8s} {'share':>7s}")
    for name, cells, slvt in rows:
        share = 100.0 * slvt / cells
        failed = failed or share > arguments.limit
        print(f"{name:28s} {cells:9d} {slvt:8d} {share:6.1f}%")
    if failed:
        print(f"vt_share: FAIL, a share is above {arguments.limit}%")
        sys.exit(1)
    print(f"vt_share: PASS, every share is at most {arguments.limit}%")


if __name__ == "__main__":
    main()
