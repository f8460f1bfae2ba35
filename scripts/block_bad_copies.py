# =============================================================================
# block_bad_copies.py : faulty block netlist and DEF copies for scan
# =============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from bad_copies import connect, def_name, instance_span, pin_net, read_names, write  # noqa: E402


def fail(message):
    sys.exit(f"block_bad_copies: {message}")


def chain_of(names, chain):
    flops = [names[(chain, position)] for position in range(len(names)) if (chain, position) in names]
    if not flops:
        fail(f"no flops of chain {chain} in the map")
    return flops


# One bit of a tile's scan_in bus, which the netlist writes as a
# concatenation from the highest bit down
def cut_tile_input(netlist, tile, lane, lanes=4):
    start, end = instance_span(netlist, tile)
    statement = netlist[start:end]
    found = re.search(r"\.scan_in\(\{([^}]*)\}\)", statement)
    if found is None:
        fail(f"{tile} has no scan_in concatenation")
    bits = [bit.strip() for bit in found.group(1).split(",")]
    if len(bits) != lanes:
        fail(f"{tile} scan_in has {len(bits)} bits")
    bits[lanes - 1 - lane] = "1'b0"
    statement = statement[:found.start(1)] + ", ".join(bits) + statement[found.end(1):]
    return netlist[:start] + statement + netlist[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--swap-chain", type=int, default=17)
    parser.add_argument("--cut-tile", default="u_tile_r1c2")
    parser.add_argument("--cut-lane", type=int, default=2)
    parser.add_argument("--sync", default="u_core_reset_sync.stage1$_DFF_P_")
    parser.add_argument("--end-chain", type=int, default=20)
    parser.add_argument("--end-sync", default="u_ring_reset_sync.stage1$_DFF_P_")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    netlist = open(args.netlist).read()
    names = read_names(args.map)

    # Strip chain: two flops trade places, with their scan inputs and the
    # scan inputs of the flops after them exchanged
    flops = chain_of(names, args.swap_chain)
    first, second = flops[100], flops[900]
    first_next, second_next = flops[101], flops[901]
    links = {first: pin_net(netlist, second, "SI"), second: pin_net(netlist, first, "SI"),
             first_next: pin_net(netlist, second_next, "SI"), second_next: pin_net(netlist, first_next, "SI")}
    swapped = netlist
    for name, net in links.items():
        swapped = connect(swapped, name, "SI", net)
    write(os.path.join(args.out, "strip_swapped.v"), swapped)

    # Tile-to-tile hop: one lane's scan_in of a tile is tied low
    write(os.path.join(args.out, "tile_hop_cut.v"), cut_tile_input(netlist, args.cut_tile, args.cut_lane))

    # Synchronizer first stage bypassed: the flop after it takes its scan
    # input, and its own scan input is tied low
    chain = [c for (c, _), name in names.items() if name == args.sync]
    if len(chain) != 1:
        fail(f"{args.sync} is on {len(chain)} chains")
    flops = chain_of(names, chain[0])
    position = flops.index(args.sync)
    if position + 1 >= len(flops):
        fail(f"{args.sync} ends chain {chain[0]}")
    bypassed = connect(netlist, flops[position + 1], "SI", pin_net(netlist, args.sync, "SI"))
    bypassed = connect(bypassed, args.sync, "SI", "1'b0")
    write(os.path.join(args.out, "sync_bypassed.v"), bypassed)

    # Synchronizer first stage cut from its reset pin, its D tied high
    write(os.path.join(args.out, "sync_pin_lost.v"), connect(netlist, args.sync, "D", "1'b1"))

    # Layout DEF: the last flop of a chain and a synchronizer's first stage
    # trade names, so that the chain ends on the first stage
    flops = chain_of(names, args.end_chain)
    if flops[-1] == args.end_sync:
        fail(f"chain {args.end_chain} already ends on {args.end_sync}")
    layout = open(args.def_file).read()
    pair = {def_name(flops[-1]): def_name(args.end_sync), def_name(args.end_sync): def_name(flops[-1])}
    pattern = re.compile(r"(?<=\s)(" + "|".join(re.escape(name) for name in pair) + r")(?=\s)")
    layout, count = pattern.subn(lambda found: pair[found.group(1)], layout)
    if count < 4:
        fail(f"only {count} uses of the two names in {args.def_file}")
    write(os.path.join(args.out, "sync_at_end.def"), layout)

    # Strip spare flop: its D tied high in the netlist, and in the DEF moved
    # from its tie to the D net of a strip register
    spares = sorted(name for name in names.values() if re.match(r"^spare_\d+_\d+_flop$", name))
    if not spares:
        fail("no strip spare flop in the map")
    spare = spares[0]
    write(os.path.join(args.out, "spare_high.v"), connect(netlist, spare, "D", "1'b1"))

    registers = [name for name in chain_of(names, args.swap_chain) if not name.startswith("spare_")]
    layout = open(args.def_file).read()
    spare_pin = f" ( {spare} D )"
    register_pin = f"( {def_name(registers[10])} D )"
    if layout.count(spare_pin) != 1 or layout.count(register_pin) != 1:
        fail(f"no single D pin of {spare} and {registers[10]} in {args.def_file}")
    write(os.path.join(args.out, "spare_live.def"),
          layout.replace(spare_pin, "").replace(register_pin, register_pin + spare_pin))


if __name__ == "__main__":
    main()
