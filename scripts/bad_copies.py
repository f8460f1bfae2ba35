# =============================================================================
# bad_copies.py : faulty RTL and netlist copies for the checks
# =============================================================================

import argparse
import os
import re
import sys


def read_names(map_path):
    names = {}
    with open(map_path) as text:
        for line in text:
            found = re.match(r'\s*name\[(\d+)\]\[(\d+)\] = "(.*)";', line)
            if found:
                names[(int(found.group(1)), int(found.group(2)))] = found.group(3)
    if not names:
        sys.exit(f"bad_copies: no flop names in {map_path}")
    return names


# The netlist writer escapes some names that would be legal as they are
def instance_span(netlist, name):
    for key in (f" \\{name}  (", f" {name} ("):
        start = netlist.find(key)
        if start >= 0:
            return start + 1, netlist.index(";", start)
    sys.exit(f"bad_copies: no instance {name}")


def pin_net(netlist, name, pin):
    start, end = instance_span(netlist, name)
    return re.search(rf"\.{pin}\(([^)]*)\)", netlist[start:end]).group(1)


def connect(netlist, name, pin, net):
    start, end = instance_span(netlist, name)
    statement, count = re.subn(rf"\.{pin}\([^)]*\)", f".{pin}({net})", netlist[start:end])
    if count != 1:
        sys.exit(f"bad_copies: {name} has no single pin {pin}")
    return netlist[:start] + statement + netlist[end:]


# DEF escapes the brackets of instance names
def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def write(path, text):
    with open(path, "w") as out:
        out.write(text)
    print(f"bad_copies: wrote {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--credits-rtl", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Block RTL: the credit counters lose their reset
    rtl = open(args.credits_rtl).read()
    bad_rtl, count = re.subn(r"count <= 8'd0;", "count <= count;", rtl)
    if count != 1:
        sys.exit("bad_copies: no single credit counter reset")
    write(os.path.join(args.out, os.path.basename(args.credits_rtl)), bad_rtl)

    netlist = open(args.netlist).read()
    names = read_names(args.map)

    # Tile netlist: rst_n_q samples a constant high, so the tile is never reset
    write(os.path.join(args.out, "tfe_tile_no_reset.v"), connect(netlist, "rst_n_q$_DFF_P_", "D", "1'b1"))

    # Two flops of chain 1 trade places, with their scan inputs and the scan
    # inputs of the flops after them exchanged
    first, second = names[(1, 100)], names[(1, 900)]
    first_next, second_next = names[(1, 101)], names[(1, 901)]
    links = {first: pin_net(netlist, second, "SI"), second: pin_net(netlist, first, "SI"),
             first_next: pin_net(netlist, second_next, "SI"), second_next: pin_net(netlist, first_next, "SI")}
    swapped = netlist
    for name, net in links.items():
        swapped = connect(swapped, name, "SI", net)
    write(os.path.join(args.out, "tfe_tile_swapped.v"), swapped)

    # Chains 0 and 1 cross: two flops exchange their scan inputs
    first, second = names[(0, 100)], names[(1, 300)]
    crossed = connect(netlist, first, "SI", pin_net(netlist, second, "SI"))
    crossed = connect(crossed, second, "SI", pin_net(netlist, first, "SI"))
    write(os.path.join(args.out, "tfe_tile_crossed.v"), crossed)

    # A flop without a reset in the RTL takes its data from rst_n_q. It is one
    # behind no clock gate, since a closed gate would hide the fault.
    registers = [name for (chain, _), name in sorted(names.items()) if chain == 0 and not name.startswith("spare_")]
    ungated = [name for name in registers[10:] if pin_net(netlist, name, "CLK") == "clk"]
    if not ungated:
        sys.exit("bad_copies: no flop of chain 0 on clk behind no clock gate")
    reset_taker = ungated[0]
    write(os.path.join(args.out, "tfe_tile_extra_reset.v"),
          connect(netlist, reset_taker, "D", pin_net(netlist, "rst_n_q$_DFF_P_", "QN")))

    # Chain 2 skips one flop, so it is one flop short
    skipped, after = names[(2, 500)], names[(2, 501)]
    write(os.path.join(args.out, "tfe_tile_short.v"), connect(netlist, after, "SI", pin_net(netlist, skipped, "SI")))

    # A spare flop's D tied high, which its capture must show
    spares = sorted(name for name in names.values() if re.match(r"^spare_\d+_\d+_flop$", name))
    if not spares:
        sys.exit(f"bad_copies: no spare flop in {args.map}")
    spare = spares[0]
    write(os.path.join(args.out, "tfe_tile_spare_high.v"), connect(netlist, spare, "D", "1'b1"))

    # Layout DEF: the spare flop's D moves from its tie to the D net of a
    # register, and another register is renamed as a spare flop
    layout = open(args.def_file).read()
    spare_pin = f" ( {spare} D )"
    register_pin = f"( {def_name(reset_taker)} D )"
    if layout.count(spare_pin) != 1 or layout.count(register_pin) != 1:
        sys.exit(f"bad_copies: no single D pin of {spare} and {reset_taker} in {args.def_file}")
    live = layout.replace(spare_pin, "").replace(register_pin, register_pin + spare_pin)
    write(os.path.join(args.out, "tfe_tile_spare_live.def"), live)

    groups = {int(re.match(r"^spare_(\d+)_", name).group(1)) for name in spares}
    renamed_name = f"spare_{max(groups) + 1}_0_flop"
    renamed = registers[11]
    pattern = re.compile(r"(?<=\s)" + re.escape(def_name(renamed)) + r"(?=\s)")
    renamed_layout, count = pattern.subn(renamed_name, layout)
    if count < 3:
        sys.exit(f"bad_copies: only {count} uses of {renamed} in {args.def_file}")
    write(os.path.join(args.out, "tfe_tile_spare_renamed.def"), renamed_layout)


if __name__ == "__main__":
    main()
