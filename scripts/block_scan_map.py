# =============================================================================
# block_scan_map.py : block scan chains through strip and tiles
# =============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_map import cell_kind, read_def, spare_positions, trace_chain, verilog_name  # noqa: E402

TILE_MASTER = "tfe_tile"
ROWS        = 4
COLUMNS     = 4
LANES       = 4

# Stage names of rtl/tfe_sync.sv
SYNC_FIRST  = re.compile(r"^(?P<sync>.*)\.stage1(\\?\[\d+\\?\])?\$")
SYNC_SECOND = re.compile(r"^(?P<sync>.*)\.sync_out(\\?\[\d+\\?\])?\$")


def fail(message):
    sys.exit(f"block_scan_map: {message}")


def plain(name):
    return name.replace("\\", "")


# =============================================================================
# Chain trace
# =============================================================================
# From a net, through buffers and inverters, the scan sinks that it reaches:
# a strip flop's SI, a tile's scan_in pin or a scan_out port.
def scan_sinks(net, masters, pins, nets):
    found = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        current, inversions = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        for inst, pin in nets.get(current, []):
            if inst == "PIN":
                if pin.startswith("scan_out["):
                    found.append(("port", pin, inversions))
                continue
            master = masters[inst]
            kind = cell_kind(master)
            if master == TILE_MASTER and pin.startswith("scan_in["):
                found.append(("tile", (inst, int(pin[8:-1])), inversions))
            elif kind == "flop" and pin == "SI":
                found.append(("flop", inst, inversions))
            elif kind == "lockup" and pin == "D":
                found.append(("lockup", inst, inversions))
            elif kind in ("buffer", "inverter") and pin == "A":
                output = pins.get((inst, "Y"))
                if output is not None:
                    frontier.append((output, inversions + (kind == "inverter")))
    return found


# Each position records the flop's name in the netlist, its level and the
# inverters on the link into it.
def trace_block_chain(chain, masters, pins, nets, tile_chains):
    port_net = [net for net, members in nets.items() if ("PIN", f"scan_in[{chain}]") in members]
    if len(port_net) != 1:
        fail(f"scan_in[{chain}] has {len(port_net)} nets")
    net = port_net[0]
    positions = []
    hops = []
    link_inversions = 0
    visited = set()
    while True:
        found = scan_sinks(net, masters, pins, nets)
        if len(found) != 1:
            last = positions[-1]["name"] if positions else f"scan_in[{chain}]"
            names = ", ".join(f"{kind} {plain(str(what))}" for kind, what, _ in found[:4])
            fail(f"chain {chain}: {len(found)} scan sinks after {last} ({names})")
        kind, what, inversions = found[0]
        link_inversions += inversions
        if kind == "port":
            if what != f"scan_out[{chain}]":
                fail(f"chain {chain} ends at {what}")
            return positions, hops, link_inversions % 2
        if what in visited:
            fail(f"chain {chain}: loop at {plain(str(what))}")
        visited.add(what)
        if kind == "lockup":
            fail(f"chain {chain}: lockup latch {plain(what)} in the strip")
        if kind == "flop":
            positions.append({"name": what, "tile": None, "invert": link_inversions % 2})
            link_inversions = 0
            net = pins.get((what, "QN"))
            if net is None:
                fail(f"chain {chain}: {plain(what)} has no QN net")
            continue
        tile, lane = what
        hops.append((tile, lane))
        order, _ = tile_chains[lane]
        for index, (flop, _) in enumerate(order):
            positions.append({"name": flop, "tile": tile, "invert": link_inversions % 2 if index == 0 else 0})
        link_inversions = 0
        net = pins.get((tile, f"scan_out[{lane}]"))
        if net is None:
            fail(f"chain {chain}: {tile} scan_out[{lane}] is open")


# -----------------------------------------------------------------------------
# Clock of a strip flop
# -----------------------------------------------------------------------------
# Back from the CLK pin through buffers, inverters and clock gates to a port
def clock_port(inst, masters, pins, nets):
    net = pins.get((inst, "CLK"))
    for _ in range(64):
        if net is None:
            return None
        next_net = None
        for member, pin in nets.get(net, []):
            if member == "PIN":
                return pin
            kind = cell_kind(masters[member])
            if pin == "Y" and kind in ("buffer", "inverter"):
                next_net = pins.get((member, "A"))
            elif pin == "GCLK" and masters[member].startswith("ICG"):
                next_net = pins.get((member, "CLK"))
        net = next_net
    return None


# Back from a D pin through buffers to an input port, if it comes from one
def data_port(inst, masters, pins, nets):
    net = pins.get((inst, "D"))
    for _ in range(64):
        if net is None:
            return None
        next_net = None
        for member, pin in nets.get(net, []):
            if member == "PIN":
                return pin
            if pin == "Y" and cell_kind(masters[member]) == "buffer":
                next_net = pins.get((member, "A"))
        net = next_net
    return None


# =============================================================================
# Bench package and map
# =============================================================================
def vector(bits):
    value = sum(1 << position for position, bit in enumerate(bits) if bit)
    return f"{len(bits)}'h{value:x}" if bits else "1'b0"


def write_map(package_path, module_path, package, module, dut, chains, syncs, spares, length_max):
    banner = "// Written by scripts/block_scan_map.py from the block and tile layouts"
    lines = [banner, f"package {package};"]
    lines.append(f"  localparam int CHAINS     = {len(chains)};")
    lines.append(f"  localparam int LENGTH_MAX = {length_max};")
    lines.append(f"  localparam int FLOPS      = {sum(len(c['positions']) for c in chains)};")
    lines.append(f"  localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(str(len(c['positions'])) for c in chains)}}};")
    lines.append(f"  localparam bit OUT_INVERT [CHAINS] = '{{{', '.join(str(c['out_invert']) for c in chains)}}};")
    lines.append("  localparam bit [LENGTH_MAX-1:0] LINK_INVERT [CHAINS] = '{")
    masks = [vector([p["invert"] for p in c["positions"]] + [0] * (length_max - len(c["positions"]))) for c in chains]
    lines.append("    " + ",\n    ".join(masks))
    lines.append("  };")
    lines.append(f"  localparam int SYNC_FLOPS = {len(syncs)};")
    for field, index in (("int SYNC_CHAIN", 0), ("int SYNC_POSITION", 1), ("bit SYNC_FIRST", 2),
                         ("bit SYNC_FROM_PIN", 3)):
        lines.append(f"  localparam {field} [SYNC_FLOPS] = '{{{', '.join(str(int(s[index])) for s in syncs)}}};")
    lines.append(f"  localparam int SPARE_FLOPS = {len(spares)};")
    for field, index in (("int SPARE_CHAIN", 0), ("int SPARE_POSITION", 1)):
        lines.append(f"  localparam {field} [SPARE_FLOPS] = '{{{', '.join(str(s[index]) for s in spares)}}};")
    lines.append("endpackage")
    with open(package_path, "w") as out:
        out.write("\n".join(lines) + "\n")

    lines = [banner, f"module {module};", f"  import {package}::*;"]
    lines.append("  wire [LENGTH_MAX-1:0] qn     [CHAINS];")
    lines.append("  wire [SYNC_FLOPS-1:0] sync_d;")
    lines.append("  string                name   [CHAINS][LENGTH_MAX];")
    for chain, entry in enumerate(chains):
        for position in range(length_max):
            if position < len(entry["positions"]):
                flop = entry["positions"][position]
                scope = f"{dut}.{verilog_name(flop['tile'])}" if flop["tile"] else dut
                lines.append(f"  assign qn[{chain}][{position}] = {scope}.{verilog_name(flop['name'])}.QN;")
            else:
                lines.append(f"  assign qn[{chain}][{position}] = 1'b0;")
    for index, (chain, position, _, _) in enumerate(syncs):
        flop = chains[chain]["positions"][position]
        lines.append(f"  assign sync_d[{index}] = {dut}.{verilog_name(flop['name'])}.D;")
    lines.append("  initial begin")
    for chain, entry in enumerate(chains):
        for position, flop in enumerate(entry["positions"]):
            full = f"{flop['tile']}/{plain(flop['name'])}" if flop["tile"] else plain(flop["name"])
            lines.append(f'    name[{chain}][{position}] = "{full}";')
    lines.append("  end")
    lines.append("endmodule")
    with open(module_path, "w") as out:
        out.write("\n".join(lines) + "\n")


# =============================================================================
# Main
# =============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block-def", required=True)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--strip-chains", default="16,17,18,19")
    parser.add_argument("--ring-chain", type=int, default=20)
    parser.add_argument("--dut", required=True)
    parser.add_argument("--package", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--package-out", required=True)
    parser.add_argument("--module-out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    strip_chains = [int(chain) for chain in args.strip_chains.split(",")]
    tile_chain_count = ROWS * LANES
    chain_count = tile_chain_count + len(strip_chains) + 1

    # Tile lanes, each traced from its scan_in to its lockup latch
    tile_masters, tile_pins, tile_nets = read_def(args.tile_def)
    tile_chains = [trace_chain(lane, tile_masters, tile_pins, tile_nets) for lane in range(LANES)]
    tile_flops = {inst for inst, master in tile_masters.items() if cell_kind(master) == "flop"}
    tile_on_chain = [flop for order, _ in tile_chains for flop, _ in order]
    if set(tile_on_chain) != tile_flops or len(tile_on_chain) != len(tile_flops):
        fail(f"tile: {len(tile_flops)} scan flops, {len(tile_on_chain)} on its lanes")
    tile_spares, tile_faults = spare_positions([[flop for flop, _ in order] for order, _ in tile_chains],
                                               tile_masters, tile_pins, tile_nets)
    tile_spare_names = {flop for _, _, flop in tile_spares}

    masters, pins, nets = read_def(args.block_def)
    tiles = sorted(inst for inst, master in masters.items() if master == TILE_MASTER)
    if len(tiles) != ROWS * COLUMNS:
        fail(f"{len(tiles)} instances of {TILE_MASTER}")

    chains = []
    for chain in range(chain_count):
        positions, hops, out_invert = trace_block_chain(chain, masters, pins, nets, tile_chains)
        chains.append({"positions": positions, "hops": hops, "out_invert": out_invert})

    # Tile chains: lane c mod 4 through the tiles of row c div 4, west to east
    faults = []
    for chain in range(tile_chain_count):
        row, lane = divmod(chain, LANES)
        expected = [(f"u_tile_r{row}c{column}", lane) for column in range(COLUMNS)]
        if chains[chain]["hops"] != expected:
            faults.append(f"chain {chain} runs through {chains[chain]['hops']}, not {expected}")
        if any(p["tile"] is None for p in chains[chain]["positions"]):
            faults.append(f"chain {chain} holds strip flops")
    for chain in range(tile_chain_count, chain_count):
        if chains[chain]["hops"]:
            faults.append(f"chain {chain} runs through tiles {chains[chain]['hops']}")

    # Every strip flop on one chain, of its chain's clock
    strip_flops = {inst for inst, master in masters.items() if cell_kind(master) == "flop"}
    on_chain = [p["name"] for entry in chains for p in entry["positions"] if p["tile"] is None]
    if len(on_chain) != len(set(on_chain)):
        faults.append("a strip flop is on two chains")
    missing = strip_flops - set(on_chain)
    if missing:
        faults.append(f"{len(missing)} strip scan flops on no chain, such as {plain(sorted(missing)[0])}")
    plain_flops = [inst for inst, master in masters.items() if master.startswith("DFF")]
    if plain_flops:
        faults.append(f"{len(plain_flops)} strip flops without scan, such as {plain(plain_flops[0])}")
    for chain in range(tile_chain_count, chain_count):
        wanted = "ring_clk" if chain == args.ring_chain else "clk"
        clocks = {}
        for p in chains[chain]["positions"]:
            clock = clock_port(p["name"], masters, pins, nets)
            clocks.setdefault(clock, []).append(p["name"])
        for clock, flops in clocks.items():
            if clock != wanted:
                faults.append(f"chain {chain}: {len(flops)} flops on clock {clock}, such as {plain(flops[0])}")

    # Spare flops of the strip and of every tile lane
    faults += [f"tile: {fault}" for fault in tile_faults]
    strip_names = [[p["name"] if p["tile"] is None else "" for p in entry["positions"]] for entry in chains]
    strip_spares, strip_faults = spare_positions(strip_names, masters, pins, nets)
    faults += [f"strip: {fault}" for fault in strip_faults]
    spares = [(chain, position) for chain, position, _ in strip_spares]
    for chain, entry in enumerate(chains):
        for position, p in enumerate(entry["positions"]):
            if p["tile"] is not None and p["name"] in tile_spare_names:
                spares.append((chain, position))
    spares.sort()

    # Synchronizers: both stages on the chains, no chain ending on a first stage
    syncs = []
    for chain, entry in enumerate(chains):
        for position, p in enumerate(entry["positions"]):
            for first, pattern in ((True, SYNC_FIRST), (False, SYNC_SECOND)):
                if pattern.match(p["name"]):
                    pin = data_port(p["name"], masters, pins, nets)
                    syncs.append((chain, position, first, p, pin))
        last = entry["positions"][-1]["name"] if entry["positions"] else None
        if last is not None and SYNC_FIRST.match(last):
            faults.append(f"chain {chain} ends on the synchronizer first stage {plain(last)}")
    if not syncs:
        faults.append("no synchronizer flop found on the chains")

    length_max = max(len(entry["positions"]) for entry in chains)
    with open(args.report, "w") as report:
        for chain, entry in enumerate(chains):
            positions = entry["positions"]
            inverters = sum(p["invert"] for p in positions) + entry["out_invert"]
            polarity = (len(positions) + inverters) % 2
            through = f"through {len(entry['hops'])} tile lanes, " if entry["hops"] else ""
            first = plain(positions[0]["name"]) if positions else "none"
            last = plain(positions[-1]["name"]) if positions else "none"
            report.write(f"chain {chain}: {len(positions)} flops, {through}{inverters} odd inverter links, "
                         f"{'inverted' if polarity else 'unchanged'} at scan_out, first {first}, last {last}\n")
        for lane, (order, latch) in enumerate(tile_chains):
            report.write(f"tile lane {lane}: {len(order)} flops, lockup {plain(latch)}\n")
        report.write(f"scan flops: {sum(len(e['positions']) for e in chains)}, "
                     f"{len(on_chain)} in the strip and {len(tile_on_chain)} in each of {len(tiles)} tiles\n")
        by_chain = [sum(1 for chain, _ in spares if chain == index) for index in range(chain_count)]
        report.write(f"spare flops: {len(spares)}, {len(strip_spares)} in the strip and {len(tile_spares)} "
                     f"in each tile, by chain {', '.join(str(count) for count in by_chain)}\n")
        for chain, position, first, p, pin in syncs:
            source = f", from port {pin}" if pin else ""
            report.write(f"synchronizer {'first' if first else 'second'} stage {plain(p['name'])}: "
                         f"chain {chain} position {position} of {len(chains[chain]['positions'])}{source}\n")
        for fault in faults:
            report.write(f"fault: {fault}\n")
    print(open(args.report).read(), end="")
    if faults:
        fail(f"{len(faults)} faults in the chains")

    write_map(args.package_out, args.module_out, args.package, args.module, args.dut,
              chains, [(c, p, f, pin is not None) for c, p, f, _, pin in syncs], spares, length_max)


if __name__ == "__main__":
    main()
