#!/usr/bin/env python3
# =============================================================================
# handoff_smoke.py : scratch tops and port checks of the block's views
# =============================================================================

import argparse
import re
import sys


def module_ports(netlist, module):
    """Ports of a module in a written netlist, as {name: (direction, width)}."""
    text = open(netlist).read()
    start = re.search(r"^module\s+" + re.escape(module) + r"\b", text, re.M)
    if not start:
        sys.exit(f"handoff smoke: module {module} not found in {netlist}")
    end = text.find("endmodule", start.start())
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([\\\w\[\]$.]+)\s*;",
                             text[start.start():end], re.M):
        direction, _, high, low, name = match.groups()
        width = abs(int(high) - int(low)) + 1 if high is not None else 1
        ports[name] = (direction, width)
    if not ports:
        sys.exit(f"handoff smoke: module {module} in {netlist} declares no ports")
    return ports


def bits(ports):
    """Every port bit, as {name or name[i]: direction}."""
    found = {}
    for name, (direction, width) in ports.items():
        if width == 1:
            found[name] = direction
        else:
            for index in range(width):
                found[f"{name}[{index}]"] = direction
    return found


def declaration(direction, width, name):
    size = f"[{width - 1}:0] " if width > 1 else ""
    return f"  {direction} {size}{name};"


# -----------------------------------------------------------------------------
# Scratch tops
# -----------------------------------------------------------------------------

def write_wrapper(ports, path):
    lines = ["module handoff_wrapper (" + ", ".join(sorted(ports)) + ");"]
    lines += [declaration(direction, width, name) for name, (direction, width) in sorted(ports.items())]
    connections = ",\n".join(f"    .{name}({name})" for name in sorted(ports))
    lines += ["  sculptor_tfe u_block (", connections, "  );", "endmodule", ""]
    open(path, "w").write("\n".join(lines))


# Two units in a row, the pass-through of the first feeding the second. The
# clocks, resets and scan enable are shared and every other port of a unit
# gets a top port named after the unit.
def write_chain(ports, path):
    shared = {"clk", "ring_clk", "rst_n", "ring_rst_n", "scan_en"}
    top_ports = {name: ports[name] for name in shared}
    wires = [f"  wire [{ports['pt_out'][1] - 1}:0] pt_link;"]
    instances = []
    for unit in (0, 1):
        connections = []
        for name, (direction, width) in sorted(ports.items()):
            if name in shared:
                signal = name
            elif (unit, name) in ((0, "pt_out"), (1, "pt_in")):
                signal = "pt_link"
            else:
                signal = f"unit{unit}_{name}"
                top_ports[signal] = (direction, width)
            connections.append(f"    .{name}({signal})")
        instances += [f"  sculptor_tfe u_unit{unit} (", ",\n".join(connections), "  );"]
    lines = ["module handoff_chain (" + ", ".join(sorted(top_ports)) + ");"]
    lines += [declaration(direction, width, name) for name, (direction, width) in sorted(top_ports.items())]
    lines += wires + instances + ["endmodule", ""]
    open(path, "w").write("\n".join(lines))


# The block's port budgets count from a reference register's clock pin, whose
# latency the view holds inside its arcs. A unit's port delay at the scratch
# top is therefore its budget plus or minus that latency, as flat timing
# gives it at the corner.
def report_latency(report, corner):
    found = {}
    for line in open(report):
        words = line.split()
        if words[:2] == ["latency:", corner]:
            found[words[2]] = float(words[3])
    return found


def write_sdc(arguments):
    ports = bits(module_ports(arguments.netlist, "sculptor_tfe"))
    budget = re.compile(r"^set_(input|output)_delay\s+(-?[\d.]+)\s+-clock\s+\[get_clocks \{(\w+)\}\]\s+-(min|max)"
                        r".*\[get_ports \{([^}]+)\}\]\s*$")
    head = []
    delays = []
    for line in open(arguments.sdc):
        if line.startswith(("create_clock", "set_clock_uncertainty", "set_clock_groups")):
            head.append(line.rstrip())
        # The block's derates on the chip's view of it, but none on cells inside it
        elif line.startswith("set_timing_derate") and "get_lib_cells" not in line:
            head.append(line.rstrip())
        match = budget.match(line)
        if match:
            delays.append(match.groups())
    if not delays:
        sys.exit(f"handoff smoke: no port budgets in {arguments.sdc}")

    corner, report = arguments.latency.split("=", 1)
    latency = report_latency(report, corner)
    if set(latency) != {"clk", "ring_clk"}:
        sys.exit(f"handoff smoke: {report} gives the {corner} latency of {sorted(latency)} only")
    lines = [f"# Port budgets of {arguments.sdc}, clock latency of {report}"] + head
    lines += ["set_propagated_clock [all_clocks]",
              "set_case_analysis 0 [get_ports scan_en]",
              "set_input_transition 0 [get_ports {clk ring_clk}]",
              "set_load 5 [all_outputs]"]
    for clock, value in latency.items():
        lines.append(f"# {clock} latency {value:.1f}")
    count = 0
    for direction, value, clock, side, port in delays:
        if port not in ports:
            sys.exit(f"handoff smoke: {port} of {arguments.sdc} is no port of the block")
        delay = float(value) + latency[clock] if direction == "input" else float(value) - latency[clock]
        for unit in (0, 1):
            if (unit, port.split("[")[0]) in ((0, "pt_out"), (1, "pt_in")):
                continue
            lines.append(f"set_{direction}_delay {delay:.1f} -clock {clock} -{side} -add_delay "
                         f"[get_ports {{unit{unit}_{port}}}]")
            count += 1
    open(arguments.out, "w").write("\n".join(lines) + "\n")
    print(f"handoff smoke: {count} port delays in {arguments.out}, "
          + ", ".join(f"{clock} latency {value:.1f}" for clock, value in latency.items()))
    return 0


# -----------------------------------------------------------------------------
# Pins and arcs of the views
# -----------------------------------------------------------------------------

def lef_pins(path, macro):
    pins = {}
    inside = False
    name = None
    for line in open(path):
        words = line.split()
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif inside and words[:2] == ["END", macro]:
            break
        elif inside and words[:1] == ["PIN"]:
            name = words[1]
            pins[name] = {"use": "SIGNAL"}
        elif inside and name and words[:1] == ["DIRECTION"]:
            pins[name]["direction"] = words[1].lower()
        elif inside and name and words[:1] == ["USE"]:
            pins[name]["use"] = words[1]
        elif inside and name and words[:1] == ["END"] and words[1:2] == [name]:
            name = None
    if not pins:
        sys.exit(f"handoff smoke: no pins of {macro} in {path}")
    return {pin: fields for pin, fields in pins.items() if fields["use"] not in ("POWER", "GROUND")}


def liberty_pins(path, cell):
    """{pin: (direction, {timing types})} of one cell in a Liberty file."""
    pins = {}
    name = None
    depth = 0
    in_cell = False
    pattern = re.compile(r'^\s*(cell|pin)\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
    for line in open(path):
        match = pattern.match(line)
        if match and match.group(1) == "cell":
            in_cell = match.group(2) == cell
            depth = 0
        elif in_cell and match and match.group(1) == "pin":
            name = match.group(2)
            pins[name] = ["", set()]
            depth = 0
        if in_cell and name:
            depth += line.count("{") - line.count("}")
            words = re.match(r"^\s*(direction|timing_type)\s*:\s*\"?(\w+)", line)
            if words and words.group(1) == "direction":
                pins[name][0] = words.group(2)
            elif words:
                pins[name][1].add(words.group(2))
            if depth <= 0 and "}" in line:
                name = None
    if not pins:
        sys.exit(f"handoff smoke: no pins of {cell} in {path}")
    return {pin: (direction, types) for pin, (direction, types) in pins.items()}


def check_views(arguments):
    failures = []
    ports = bits(module_ports(arguments.netlist, "sculptor_tfe"))
    lef = lef_pins(arguments.lef, "sculptor_tfe")
    for pin in sorted(set(ports) ^ set(lef)):
        failures.append(f"{pin} is in {'the netlist' if pin in ports else 'the LEF'} only")
    for pin in sorted(set(ports) & set(lef)):
        if lef[pin].get("direction") != ports[pin]:
            failures.append(f"{pin} is {ports[pin]} in the netlist and {lef[pin].get('direction')} in the LEF")

    # A port without arc is named on the command line with its reason
    exempt = set(arguments.no_arc or [])
    for path in arguments.liberty:
        pins = liberty_pins(path, "sculptor_tfe")
        for pin in sorted(set(ports) ^ set(pins)):
            failures.append(f"{pin} is in {'the netlist' if pin in ports else path} only")
        arcs = 0
        for pin in sorted(set(ports) & set(pins)):
            direction, types = pins[pin]
            if direction != ports[pin]:
                failures.append(f"{pin} is {ports[pin]} in the netlist and {direction} in {path}")
            wanted = {"input": {"setup_rising", "hold_rising"}, "output": {"rising_edge", "falling_edge"}}[ports[pin]]
            if pin in {"clk", "ring_clk"}:
                wanted = {"min_clock_tree_path", "max_clock_tree_path"}
            if types & wanted:
                arcs += 1
            elif pin.split("[")[0] not in exempt:
                failures.append(f"{pin} has no {' or '.join(sorted(wanted))} arc in {path}")
        print(f"handoff smoke: {path} {len(pins)} pins, {arcs} with arcs")

    print(f"handoff smoke: {len(ports)} port bits in {arguments.netlist}, {len(lef)} signal pins in {arguments.lef}")
    for failure in failures[:20]:
        print(f"handoff smoke: {failure}")
    if failures:
        print(f"CHECK FAIL: handoff views, {len(failures)} pins or arcs differ")
        return 1
    print("CHECK PASS: handoff views, every port in the LEF, the netlist and each Liberty view, with its arcs")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for command in ("wrapper", "chain"):
        sub = commands.add_parser(command)
        sub.add_argument("--netlist", required=True)
        sub.add_argument("--out", required=True)
    sdc = commands.add_parser("sdc")
    sdc.add_argument("--netlist", required=True)
    sdc.add_argument("--sdc", required=True, help="the block's written constraints")
    sdc.add_argument("--out", required=True)
    sdc.add_argument("--latency", required=True, help="CORNER=REPORT, the reference registers' latency in flat timing")
    views = commands.add_parser("views")
    views.add_argument("--netlist", required=True)
    views.add_argument("--lef", required=True)
    views.add_argument("--liberty", action="append", required=True)
    views.add_argument("--no-arc", action="append", help="port without arcs in the timing view")
    arguments = parser.parse_args()

    if arguments.command == "views":
        return check_views(arguments)
    if arguments.command == "sdc":
        return write_sdc(arguments)
    ports = module_ports(arguments.netlist, "sculptor_tfe")
    if arguments.command == "wrapper":
        write_wrapper(ports, arguments.out)
    else:
        write_chain(ports, arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
