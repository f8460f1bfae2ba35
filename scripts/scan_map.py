# =============================================================================
# scan_map.py : tile scan chains and reset registers for the bench
# =============================================================================

import argparse
import re
import sys

# =============================================================================
# Layout netlist
# =============================================================================
SCAN_FLOP = re.compile(r"^SDFH")
LOCKUP    = re.compile(r"^DLL")
BUFFER    = re.compile(r"^(BUF|HB)")
INVERTER  = re.compile(r"^INV")
TIE_LOW   = re.compile(r"^TIELO")

# Spare cell names of flow/spares.tcl
SPARE_FLOP = re.compile(r"^spare_(\d+)_(\d+)_flop$")
SPARE_TIE  = re.compile(r"^spare_(\d+)_(\d+)_tie$")


def read_def(path):
    masters = {}
    pins = {}
    nets = {}
    section = None
    statement = ""
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            fields = statement.split()
            statement = ""
            if fields[0] != "-":
                sys.exit(f"scan_map: unparsed line in {section}: {' '.join(fields)[:80]}")
            if section == "COMPONENTS":
                masters[fields[1]] = fields[2]
            else:
                # Connections stand before the first option, routes after it
                net = fields[1]
                connections = " ".join(fields[2:]).split(" + ")[0]
                members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
                nets[net] = members
                for inst, pin in members:
                    pins[(inst, pin)] = net
    if not masters or not nets:
        sys.exit(f"scan_map: no components or nets in {path}")
    return masters, pins, nets


def cell_kind(master):
    base = re.sub(r"_ASAP7_75t_\w+$", "", master)
    for kind, pattern in (("flop", SCAN_FLOP), ("lockup", LOCKUP), ("buffer", BUFFER), ("inverter", INVERTER)):
        if pattern.match(base):
            return kind
    return "logic"


# -----------------------------------------------------------------------------
# Chain trace
# -----------------------------------------------------------------------------
# From a net, the next scan element is the one scan input (SI of a scan flop,
# D of the lockup latch) reached through buffers and inverters only.
def next_element(net, masters, pins, nets):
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
                continue
            kind = cell_kind(masters[inst])
            if kind == "flop" and pin == "SI":
                found.append((inst, inversions))
            elif kind == "lockup" and pin == "D":
                found.append((inst, inversions))
            elif kind in ("buffer", "inverter") and pin == "A":
                output = pins.get((inst, "Y"))
                if output is not None:
                    frontier.append((output, inversions + (kind == "inverter")))
    return found


def port_reached(net, port, masters, pins, nets):
    frontier = [net]
    seen = set()
    while frontier:
        current = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        for inst, pin in nets.get(current, []):
            if inst == "PIN" and pin == port:
                return True
            if inst != "PIN" and cell_kind(masters[inst]) == "buffer" and pin == "A":
                output = pins.get((inst, "Y"))
                if output is not None:
                    frontier.append(output)
    return False


def trace_chain(chain, masters, pins, nets):
    port_net = [net for net, members in nets.items() if ("PIN", f"scan_in[{chain}]") in members]
    if len(port_net) != 1:
        sys.exit(f"scan_map: scan_in[{chain}] has {len(port_net)} nets")
    net = port_net[0]
    order = []
    while True:
        found = next_element(net, masters, pins, nets)
        if len(found) != 1:
            last = order[-1][0] if order else f"scan_in[{chain}]"
            sys.exit(f"scan_map: chain {chain}: {len(found)} scan inputs after {last}")
        inst, inversions = found[0]
        # Repair may split a link with a pair of inverters, which keeps its polarity
        if inversions % 2:
            sys.exit(f"scan_map: chain {chain}: {inversions} inverters before {inst}")
        if cell_kind(masters[inst]) == "lockup":
            latch_out = pins.get((inst, "Q"))
            if latch_out is None or not port_reached(latch_out, f"scan_out[{chain}]", masters, pins, nets):
                sys.exit(f"scan_map: chain {chain}: lockup {inst} does not drive scan_out[{chain}]")
            return order, inst
        if any(inst == name for name, _ in order):
            sys.exit(f"scan_map: chain {chain}: loop at {inst}")
        order.append((inst, masters[inst]))
        net = pins.get((inst, "QN"))
        if net is None:
            sys.exit(f"scan_map: chain {chain}: {inst} has no QN net")


# -----------------------------------------------------------------------------
# Spare flops
# -----------------------------------------------------------------------------
# A spare flop has no RTL register. It is taken as one only by its name and
# by its D on the net of its own group's tie, which reaches no cell outside
# the group, so that a register renamed spare_* or a spare whose D was taken
# for logic is refused. Returns why a flop named as a spare is not one.
def spare_fault(inst, masters, pins, nets):
    group = inst[:-len("flop")]
    net = pins.get((inst, "D"))
    if net is None:
        return "its D is open"
    members = nets.get(net, [])
    ties = [m for m, pin in members if m == group + "tie" and pin == "L" and TIE_LOW.match(masters[m])]
    if len(ties) != 1:
        return f"its D net {net} is not driven by the tie {group}tie"
    strangers = [f"port {pin}" if m == "PIN" else f"{m} {pin}" for m, pin in members
                 if m == "PIN" or not m.startswith(group)]
    if strangers:
        return f"its D net {net} also reaches {strangers[0]}"
    return None


# Chain positions of the spare flops, one for each spare group's tie, and
# the faults found. Chains list the flop names of each chain by position.
def spare_positions(chains, masters, pins, nets):
    spares = []
    faults = []
    for chain, order in enumerate(chains):
        for position, inst in enumerate(order):
            if not SPARE_FLOP.match(inst):
                continue
            fault = spare_fault(inst, masters, pins, nets)
            if fault:
                faults.append(f"{inst} is named as a spare flop, but {fault}")
            else:
                spares.append((chain, position, inst))
    groups = {inst[:-len("tie")] for inst in masters if SPARE_TIE.match(inst)}
    found = {inst[:-len("flop")] for _, _, inst in spares}
    if not faults and found != groups:
        lost = sorted(groups - found) or sorted(found - groups)
        faults.append(f"{len(groups)} spare groups, {len(found)} spare flops on the chains, such as {lost[0]}")
    if not spares and not faults:
        faults.append("no spare flop on the chains")
    return spares, faults


# =============================================================================
# RTL reset dump
# =============================================================================
# Values of every dumped variable below the bench's dut, at two times
def read_vcd(path, times, dut):
    variables = {}
    values = {}
    snapshots = []
    scope = []
    last_time = -1
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                width = int(words[2])
                code = words[3]
                name = words[4]
                low = 0
                if len(words) > 6 and words[5].startswith("["):
                    bounds = re.match(r"\[(\d+)(?::(\d+))?\]", words[5])
                    if bounds and bounds.group(2) is not None:
                        low = min(int(bounds.group(1)), int(bounds.group(2)))
                path_name = ".".join(scope + [name])
                variables.setdefault(path_name, (code, width, low))
            elif words[0].startswith("#"):
                time = int(words[0][1:])
                while len(snapshots) < len(times) and time > times[len(snapshots)]:
                    snapshots.append(dict(values))
                last_time = time
            elif words[0][0] in "bBrR":
                values[words[1]] = words[0][1:]
            elif words[0][0] in "01xXzZ":
                values[words[0][1:]] = words[0][0]
    if last_time < times[-1]:
        sys.exit(f"scan_map: {path} ends at {last_time} ps, before {times[-1]} ps")
    while len(snapshots) < len(times):
        snapshots.append(dict(values))
    prefix = dut + "."
    local = {name[len(prefix):]: info for name, info in variables.items() if name.startswith(prefix)}
    if not local:
        sys.exit(f"scan_map: no variables under {dut} in {path}")
    return local, snapshots


def rtl_bit(flop, variables, snapshot):
    name = re.sub(r"\$_\w+_$", "", flop).replace("\\", "")
    candidates = [(name, None)]
    indexed = re.match(r"^(.*)\[(\d+)\]$", name)
    if indexed:
        candidates.insert(0, (indexed.group(1), int(indexed.group(2))))
    for variable, index in candidates:
        if variable not in variables:
            continue
        code, width, low = variables[variable]
        if index is None and width != 1:
            continue
        value = snapshot.get(code, "x").lower()
        value = value.rjust(width, "x" if value[0] in "xz" else "0")
        position = 0 if index is None else index - low
        if not 0 <= position < width:
            continue
        return value[width - 1 - position]
    return None


# =============================================================================
# Bench module
# =============================================================================
def verilog_name(def_name):
    name = def_name.replace("\\", "")
    if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", name):
        return name
    return "\\" + name + " "


def write_map(package_path, module_path, package, module, dut, chains, resets, spares):
    length_max = max(len(order) for order, _ in chains)
    banner = "// Written by scripts/scan_map.py from the tile layout and its RTL reset dumps"

    lines = [banner, f"package {package};"]
    lines.append(f"  localparam int CHAINS     = {len(chains)};")
    lines.append(f"  localparam int LENGTH_MAX = {length_max};")
    lines.append(f"  localparam int FLOPS      = {sum(len(order) for order, _ in chains)};")
    lengths = ", ".join(str(len(order)) for order, _ in chains)
    lines.append(f"  localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};")
    lines.append(f"  localparam int RESET_FLOPS = {len(resets)};")
    for field, values in (("int RESET_CHAIN", [r[0] for r in resets]),
                          ("int RESET_POSITION", [r[1] for r in resets]),
                          ("bit RESET_VALUE", [r[2] for r in resets]),
                          ("bit RESET_DIRECT", [r[3] for r in resets])):
        lines.append(f"  localparam {field} [RESET_FLOPS] = '{{{', '.join(str(v) for v in values)}}};")
    lines.append(f"  localparam int SPARE_FLOPS = {len(spares)};")
    for field, values in (("int SPARE_CHAIN", [s[0] for s in spares]),
                          ("int SPARE_POSITION", [s[1] for s in spares])):
        lines.append(f"  localparam {field} [SPARE_FLOPS] = '{{{', '.join(str(v) for v in values)}}};")
    lines.append("endpackage")
    with open(package_path, "w") as out:
        out.write("\n".join(lines) + "\n")

    lines = [banner, f"module {module};", f"  import {package}::*;"]
    lines.append("  wire [LENGTH_MAX-1:0] qn   [CHAINS];")
    lines.append("  wire [LENGTH_MAX-1:0] d    [CHAINS];")
    lines.append("  wire [LENGTH_MAX-1:0] clk  [CHAINS];")
    lines.append("  string                name [CHAINS][LENGTH_MAX];")
    for chain, (order, _) in enumerate(chains):
        for position in range(length_max):
            if position < len(order):
                inst = f"{dut}.{verilog_name(order[position][0])}"
                lines.append(f"  assign qn[{chain}][{position}] = {inst}.QN;")
                lines.append(f"  assign d[{chain}][{position}] = {inst}.D;")
                lines.append(f"  assign clk[{chain}][{position}] = {inst}.CLK;")
            else:
                lines.append(f"  assign qn[{chain}][{position}] = 1'b0;")
                lines.append(f"  assign d[{chain}][{position}] = 1'b0;")
                lines.append(f"  assign clk[{chain}][{position}] = 1'b0;")
    lines.append("  initial begin")
    for chain, (order, _) in enumerate(chains):
        for position, (inst, _) in enumerate(order):
            lines.append(f'    name[{chain}][{position}] = "{inst.replace(chr(92), "")}";')
    lines.append("  end")
    lines.append("endmodule")
    with open(module_path, "w") as out:
        out.write("\n".join(lines) + "\n")


# =============================================================================
# Main
# =============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--vcd-reset", required=True)
    parser.add_argument("--vcd-free", required=True)
    parser.add_argument("--vcd-dut", required=True)
    parser.add_argument("--first-edge-ps", type=int, default=1000)
    parser.add_argument("--second-edge-ps", type=int, default=2000)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--dut", required=True)
    parser.add_argument("--package", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--package-out", required=True)
    parser.add_argument("--module-out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    masters, pins, nets = read_def(args.def_file)

    # Chains
    chains = [trace_chain(chain, masters, pins, nets) for chain in range(args.chains)]
    on_chain = [inst for order, _ in chains for inst, _ in order]
    scan_flops = {inst for inst, master in masters.items() if cell_kind(master) == "flop"}
    if len(on_chain) != len(set(on_chain)):
        sys.exit("scan_map: a flop is on two chains")
    missing = scan_flops - set(on_chain)
    if missing:
        sys.exit(f"scan_map: {len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    plain = [inst for inst, master in masters.items() if master.startswith("DFF")]
    if plain:
        sys.exit(f"scan_map: {len(plain)} flops without scan, such as {plain[0]}")

    # Scan enable of every flop from the port, through buffers only
    for inst in scan_flops:
        net = pins.get((inst, "SE"))
        if net is None:
            sys.exit(f"scan_map: {inst} has no scan enable")
    enable_net = [net for net, members in nets.items() if ("PIN", "scan_en") in members]
    if len(enable_net) != 1:
        sys.exit("scan_map: scan_en has no single net")
    # Repair may split the tree with inverter pairs, so the polarity is
    # carried along and only the true polarity counts as reached.
    reached = set()
    frontier = [(enable_net[0], False)]
    while frontier:
        net, inverted = frontier.pop()
        if (net, inverted) in reached:
            continue
        reached.add((net, inverted))
        for inst, pin in nets[net]:
            if inst == "PIN" or pin != "A":
                continue
            kind = cell_kind(masters[inst])
            if kind in ("buffer", "inverter"):
                output = pins.get((inst, "Y"))
                if output is not None:
                    frontier.append((output, inverted != (kind == "inverter")))
    stray = [inst for inst in scan_flops if (pins[(inst, "SE")], False) not in reached]
    if stray:
        sys.exit(f"scan_map: {len(stray)} scan enables not driven from scan_en, such as {stray[0]}")

    spares, faults = spare_positions([[inst for inst, _ in order] for order, _ in chains], masters, pins, nets)
    if faults:
        sys.exit("\n".join(f"scan_map: {fault}" for fault in faults))
    spare_names = {inst for _, _, inst in spares}

    # Reset registers of the RTL, by flop name: known after the reset's edges
    # and either unknown or of another value without the reset
    times = [args.first_edge_ps, args.second_edge_ps]
    variables, reset_dump = read_vcd(args.vcd_reset, times, args.vcd_dut)
    free_variables, free_dump = read_vcd(args.vcd_free, times, args.vcd_dut)
    resets = []
    unmapped = []
    for chain, (order, _) in enumerate(chains):
        for position, (inst, _) in enumerate(order):
            if inst in spare_names:
                continue
            reset_bits = [rtl_bit(inst, variables, snapshot) for snapshot in reset_dump]
            free_bits = [rtl_bit(inst, free_variables, snapshot) for snapshot in free_dump]
            if None in reset_bits or None in free_bits:
                unmapped.append(inst)
                continue
            set_by_reset = [bit in "01" and bit != free for bit, free in zip(reset_bits, free_bits)]
            if set_by_reset[1]:
                resets.append((chain, position, int(reset_bits[1]), int(set_by_reset[0])))
    if unmapped:
        sys.exit(f"scan_map: {len(unmapped)} flops match no RTL register, such as {unmapped[0]}")

    if not resets:
        sys.exit("scan_map: no flop is set by the RTL's reset")
    write_map(args.package_out, args.module_out, args.package, args.module, args.dut, chains, resets, spares)

    with open(args.report, "w") as report:
        for chain, (order, latch) in enumerate(chains):
            first = order[0][0].replace("\\", "")
            last = order[-1][0].replace("\\", "")
            report.write(f"chain {chain}: {len(order)} flops, lockup {latch}, first {first}, last {last}\n")
        report.write(f"scan flops: {len(on_chain)}\n")
        by_chain = [sum(1 for spare_chain, _, _ in spares if spare_chain == chain) for chain in range(len(chains))]
        report.write(f"spare flops: {len(spares)}, by chain {', '.join(str(count) for count in by_chain)}\n")
        report.write(f"reset flops: {len(resets)}, {sum(r[3] for r in resets)} set at the first edge\n")
        for chain, position, value, direct in resets:
            name = chains[chain][0][position][0].replace("\\", "")
            report.write(f"  reset {name} chain {chain} position {position} value {value}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
