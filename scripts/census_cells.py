#!/usr/bin/env python3
# =============================================================================
# census_cells.py : placed cells by kind and hold cells by path class
# =============================================================================

import argparse
import collections
import json
import os
import re
import sys

TILE_MASTER = "tfe_tile"
TILES = 16
TILE_NAME = re.compile(r"^u_tile_r([0-3])c([0-3])$")

NEIGHBOR_INPUTS = ["bcast_b_in", "res_b_in", "vmate_in", "hmate_w_in", "hmate_e_in", "pt_in"]
STRIP_INPUTS = ["bcast_a_in", "rst_n", "scan_en", "pos_x", "pos_y"]

KINDS = [
    ("register", "registers (scan flops and latches)"),
    ("clock_gate", "clock gates"),
    ("clock_tree", "clock-tree buffers and inverters"),
    ("hold", "hold repair cells (hold*)"),
    ("delay", "HB delay cells under other names"),
    ("setup", "setup repair (rebuffer, split, clone, remap)"),
    ("electrical", "electrical repair (load_slew, max_cap, max_length, wire)"),
    ("port", "port and feed buffers"),
    ("tie", "tie cells"),
    ("spare", "spare cells for metal-only changes"),
    ("logic", "logic"),
    ("tap", "tap and edge cells"),
    ("filler", "filler and decap cells"),
    ("sram", "SRAM macros"),
    ("tile", "tile instances"),
]
PHYSICAL = {"tap", "filler"}
MACROS = {"sram", "tile"}

SETUP_NAME = re.compile(r"^(rebuffer|split|clone|remap)\d+$")
ELECTRICAL_NAME = re.compile(r"^(load_slew|max_cap|max_length|wire)\d+$")
PORT_NAME = re.compile(r"^(input\d+|output\d+|scan_in_buffer_\d+|feed_r\dc\d_\w+)$")
HOLD_NAME = re.compile(r"^hold\d+$")
HOLD_MASTER = re.compile(r"^HB[1-4]xp67_")
REGISTER_MASTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
LATCH_MASTER = re.compile(r"^(DHL|DLL)")
BUFFER_MASTER = re.compile(r"^(BUF|INV)")
SPARE_NAME = re.compile(r"^(spare_\d+_\d+_)(tie|inv\d|nand\d|nor\d|ao22\d|buf\d|flop)$")


class CensusError(Exception):
    pass


def fail(message):
    raise CensusError(message)


# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------
class Master:
    def __init__(self, name):
        self.name = name
        self.cls = ""
        self.width = None
        self.height = None
        self.pins = {}

    @property
    def area(self):
        return self.width * self.height


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                words = line.replace(";", " ;").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = Master(words[1])
                    masters[master.name] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master.cls = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE" and pin is None:
                    try:
                        master.width, master.height = float(words[1]), float(words[3])
                    except (IndexError, ValueError):
                        fail(f"{path}:{number}: bad SIZE line: {line.strip()}")
                elif words[0] == "PIN":
                    pin = words[1]
                    master.pins[pin] = None
                elif words[0] == "DIRECTION" and pin is not None:
                    master.pins[pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] == master.name:
                        if master.width is None:
                            fail(f"{path}: macro {master.name} has no SIZE")
                        master = None
    if not masters:
        fail(f"no macro found in {' '.join(paths)}")
    return masters


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------
def read_def(path):
    design = None
    units = None
    die = None
    declared = None
    components = {}
    statement = []
    in_components = False
    closed = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not in_components:
                if line.startswith("DESIGN "):
                    design = line.split()[1]
                elif line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                    if len(numbers) != 4:
                        fail(f"{path}:{number}: DIEAREA is not a rectangle: {line.strip()}")
                    die = numbers
                elif line.startswith("COMPONENTS "):
                    match = re.match(r"COMPONENTS (\d+) ;", line)
                    if not match:
                        fail(f"{path}:{number}: bad COMPONENTS line: {line.strip()}")
                    declared = int(match.group(1))
                    in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                if statement:
                    fail(f"{path}:{number}: component statement not ended: {' '.join(statement)}")
                closed = True
                break
            if re.match(r"^[A-Z]+ ", line) and not line.lstrip().startswith(("-", "+")):
                fail(f"{path}:{number}: section {line.split()[0]} begins inside COMPONENTS")
            statement.extend(line.split())
            if statement and statement[-1] == ";":
                if statement[0] != "-" or len(statement) < 4:
                    fail(f"{path}:{number}: bad component: {' '.join(statement)}")
                name = statement[1].replace("\\", "")
                status = next((word for word in ("PLACED", "FIXED", "COVER") if word in statement), None)
                if status is None:
                    fail(f"{path}:{number}: component {name} is not placed")
                if name in components:
                    fail(f"{path}:{number}: component {name} appears twice")
                components[name] = statement[2]
                statement = []
    if design is None or units is None or die is None or declared is None:
        fail(f"{path}: DESIGN, UNITS, DIEAREA or COMPONENTS missing")
    if not closed:
        fail(f"{path}: COMPONENTS has no END, the file is cut short")
    if len(components) != declared:
        fail(f"{path}: COMPONENTS declares {declared}, {len(components)} found")
    area = (die[2] - die[0]) * (die[3] - die[1]) / units / units
    return design, area, declared, components


# -----------------------------------------------------------------------------
# Verilog
# -----------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}


def read_verilog(path):
    with open(path) as stream:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", stream.read(), flags=re.S)
    tokens = TOKEN.findall(text)
    statements = []
    current = []
    for token in tokens:
        if token == ";":
            statements.append(current)
            current = []
        elif token == "endmodule":
            if current:
                fail(f"{path}: statement not ended before endmodule: {' '.join(current[:12])}")
            statements.append(["endmodule"])
        else:
            current.append(token)
    if current:
        fail(f"{path}: text after the last statement: {' '.join(current[:12])}")

    modules = []
    module = None
    for statement in statements:
        head = statement[0]
        if head == "module":
            module = Module(statement[1])
            modules.append(module)
        elif module is None:
            fail(f"{path}: statement outside a module: {' '.join(statement[:12])}")
        elif head == "endmodule":
            module = None
        elif head in ("input", "output", "inout", "wire"):
            width, names = declaration(path, statement[1:])
            for name in names:
                name = name.lstrip("\\")
                module.widths[name] = width
                if head != "wire":
                    module.ports[name] = head
        elif head == "assign":
            fail(f"{path}: assign statements are not handled: {' '.join(statement[:12])}")
        else:
            instance(path, module, statement)
    if not modules:
        fail(f"{path}: no module found")
    return modules


def declaration(path, words):
    width = None
    if words and words[0] == "[":
        if len(words) < 5 or words[2] != ":" or words[4] != "]":
            fail(f"{path}: bad range in declaration: {' '.join(words[:8])}")
        width = (int(words[1]), int(words[3]))
        words = words[5:]
    names = [word for word in words if word != ","]
    if not names:
        fail(f"{path}: declaration without names")
    return width, names


def instance(path, module, statement):
    if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
        fail(f"{path}: cannot parse statement: {' '.join(statement[:12])}")
    master, name = statement[0], statement[1].lstrip("\\")
    pins = {}
    body = statement[3:-1]
    position = 0
    while position < len(body):
        if body[position] == ",":
            position += 1
            continue
        if body[position] != "." or body[position + 2] != "(":
            fail(f"{path}: instance {name}: bad connection near {' '.join(body[position:position + 6])}")
        pin = body[position + 1]
        depth = 0
        end = position + 2
        while True:
            if body[end] == "(":
                depth += 1
            elif body[end] == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
            if end >= len(body):
                fail(f"{path}: instance {name}: connection of {pin} not closed")
        pins[pin] = body[position + 3:end]
        position = end + 1
    if name in module.instances:
        fail(f"{path}: instance {name} declared twice")
    module.instances[name] = (master, pins)


def expand(path, module, words):
    """Bits of a connection, most significant first."""
    if not words:
        return []
    if words[0] == "{":
        if words[-1] != "}":
            fail(f"{path}: bad concatenation: {' '.join(words[:8])}")
        bits = []
        part = []
        for word in words[1:-1] + [","]:
            if word == ",":
                bits.extend(expand(path, module, part))
                part = []
            else:
                part.append(word)
        return bits
    if re.match(r"\d+'", words[0]):
        match = re.match(r"(\d+)'([bB])([01_]+)$", words[0])
        if not match:
            fail(f"{path}: constant {words[0]} is not handled")
        value = match.group(3).replace("_", "").rjust(int(match.group(1)), "0")
        return ["1'b" + bit for bit in value]
    name = words[0].lstrip("\\")
    if len(words) == 1:
        width = module.widths.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    if len(words) == 4 and words[1] == "[" and words[3] == "]":
        return [f"{name}[{words[2]}]"]
    if len(words) == 6 and words[1] == "[" and words[3] == ":" and words[5] == "]":
        high, low = int(words[2]), int(words[4])
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    fail(f"{path}: cannot parse connection {' '.join(words)}")


# -----------------------------------------------------------------------------
# Connectivity
# -----------------------------------------------------------------------------
def port_group(bit):
    return bit.split("[")[0]


class Graph:
    """Drivers and loads of every net of one level."""

    def __init__(self, path, module, masters, tile_ports):
        self.module = module
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)

        for name, direction in module.ports.items():
            for bit in expand(path, module, [name]):
                if direction == "input":
                    self.set_driver(bit, ("port", bit, None))
                elif direction == "output":
                    self.loads[bit].append(("port", bit, None))
                else:
                    fail(f"{path}: inout port {name} is not handled")

        for name, (master, pins) in module.instances.items():
            if master == TILE_MASTER:
                directions = tile_ports
            elif master in masters:
                directions = masters[master].pins
            else:
                fail(f"{path}: master {master} of {name} is in no LEF")
            for pin, words in pins.items():
                if master == TILE_MASTER:
                    if pin not in directions:
                        fail(f"{path}: {master} has no pin {pin} ({name})")
                    direction, width = directions[pin]
                    bits = expand(path, module, words)
                    if width is None:
                        pin_bits = [(pin, bit) for bit in bits]
                    else:
                        pin_bits = [(f"{pin}[{width - 1 - index}]", bit) for index, bit in enumerate(bits)]
                    if len(bits) != (width or 1):
                        fail(f"{path}: {name}.{pin} takes {len(bits)} bits, the tile port has {width or 1}")
                else:
                    bits = expand(path, module, words)
                    if pin in directions:
                        pin_names = [pin]
                    else:
                        pin_names = [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
                    missing = [pin_name for pin_name in pin_names if pin_name not in directions]
                    if missing or len(bits) != len(pin_names):
                        fail(f"{path}: {master} has no pin {missing[0] if missing else pin} ({name})")
                    directions_used = {directions[pin_name] for pin_name in pin_names}
                    if len(directions_used) != 1:
                        fail(f"{path}: {master}.{pin} mixes directions")
                    direction = directions_used.pop()
                    pin_bits = list(zip(pin_names, bits))
                for pin_bit, net in pin_bits:
                    if direction == "OUTPUT":
                        self.set_driver(net, ("cell", name, pin_bit))
                        self.outputs[name].append((pin_bit, net))
                    elif direction == "INPUT":
                        self.loads[net].append(("cell", name, pin_bit))
                        self.inputs[name].append((pin_bit, net))
                    else:
                        fail(f"{path}: pin {master}.{pin} has direction {direction}")

    def set_driver(self, net, end):
        if net.startswith("1'b"):
            fail(f"netlist drives constant {net}")
        if net in self.driver:
            fail(f"net {net} has two drivers: {self.driver[net]} and {end}")
        self.driver[net] = end


# -----------------------------------------------------------------------------
# Cell kinds
# -----------------------------------------------------------------------------
def clock_cells(graph, clock_ports):
    """Buffers, inverters and gates reached from the clock ports."""
    tree = set()
    gates = set()
    pending = list(clock_ports)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for kind, name, pin in graph.loads.get(net, []):
            if kind != "cell":
                continue
            master = graph.module.instances[name][0]
            if master.startswith("ICG") and pin == "CLK":
                gates.add(name)
            elif BUFFER_MASTER.match(master) and not HOLD_NAME.match(name):
                tree.add(name)
            else:
                continue
            for _, output in graph.outputs[name]:
                pending.append(output)
    return tree, gates


def clock_names(module, tree):
    """Tree cells by the tree builders' names, against the traced tree."""
    named = {name for name, (master, _) in module.instances.items()
             if name.startswith("clk") and BUFFER_MASTER.match(master)}
    return {"traced": len(tree), "named": len(named), "traced_not_named": len(tree - named),
            "named_not_traced": len(named - tree)}


# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
# A cell named as a spare counts as one only while it stands as placed: the
# tie's net stays inside its group, a gate takes every input from the tie and
# drives nothing, and the flop takes its D from the tie. A spare that a change
# has taken into the logic, or a cell of the design under a spare's name,
# keeps the kind of its master.
def spare_cells(graph):
    spares = set()
    in_use = set()
    for name, (master, _) in graph.module.instances.items():
        match = SPARE_NAME.match(name)
        if not match:
            continue
        group, role = match.groups()
        tie = ("cell", group + "tie", "L")
        tied = {pin for pin, net in graph.inputs[name] if graph.driver.get(net) == tie}
        if role == "tie":
            loads = [end for _, net in graph.outputs[name] for end in graph.loads.get(net, [])]
            spare = master.startswith("TIELO") and all(kind == "cell" and load.startswith(group)
                                                       for kind, load, _ in loads)
        elif role == "flop":
            spare = REGISTER_MASTER.match(master) is not None and "D" in tied
        else:
            driven = [end for _, net in graph.outputs[name] for end in graph.loads.get(net, [])]
            spare = bool(tied) and len(tied) == len(graph.inputs[name]) and not driven
        (spares if spare else in_use).add(name)
    return spares, in_use


def kind_of(name, master, lef, tree, gates, spares):
    if master == TILE_MASTER:
        return "tile"
    if name in spares:
        return "spare"
    cls = lef.cls if lef else ""
    if cls.startswith("BLOCK"):
        return "sram"
    if cls == "CORE WELLTAP" or master.startswith("TAPCELL"):
        return "tap"
    if cls == "CORE SPACER" or master.startswith(("FILLER", "DECAP")):
        return "filler"
    if cls in ("CORE TIEHIGH", "CORE TIELOW") or master.startswith("TIE"):
        return "tie"
    if REGISTER_MASTER.match(master):
        return "register"
    if name in gates or master.startswith("ICG"):
        return "clock_gate"
    if name in tree:
        return "clock_tree"
    if HOLD_NAME.match(name):
        return "hold"
    if HOLD_MASTER.match(master):
        return "delay"
    if SETUP_NAME.match(name):
        return "setup"
    if ELECTRICAL_NAME.match(name):
        return "electrical"
    if PORT_NAME.match(name):
        return "port"
    return "logic"


def census(level, components, module, lef, tile_area, tree, gates, spares):
    rows = {kind: [0, 0.0] for kind, _ in KINDS}
    kinds = {}
    netlist = module.instances
    for name, master in components.items():
        kind = kind_of(name, master, lef.get(master), tree, gates, spares)
        if kind == "tile":
            area = tile_area
        elif master in lef:
            area = lef[master].area
        else:
            fail(f"{level}: master {master} of {name} is in no LEF")
        if kind not in PHYSICAL:
            if name not in netlist:
                fail(f"{level}: placed cell {name} is not in the netlist")
            if netlist[name][0] != master:
                fail(f"{level}: {name} is {master} in the layout and {netlist[name][0]} in the netlist")
        rows[kind][0] += 1
        rows[kind][1] += area
        kinds[name] = kind
    missing = [name for name in netlist if name not in components]
    if missing:
        fail(f"{level}: {len(missing)} netlist instances are not placed, first {missing[0]}")
    return rows, kinds


# -----------------------------------------------------------------------------
# Path classes of the hold cells
# -----------------------------------------------------------------------------
# Paths run through a spare cell as through any cell of its master
def function_of(kind, master):
    if kind != "spare":
        return kind
    if REGISTER_MASTER.match(master):
        return "register"
    if master.startswith("TIE"):
        return "tie"
    return "logic"


class Cones:
    """Start and end points behind and ahead of every net, through logic."""

    def __init__(self, graph, kinds, level):
        self.graph = graph
        self.kinds = kinds
        self.level = level
        self.sources = {}
        self.sinks = {}

    def source_of_driver(self, net):
        end = self.graph.driver.get(net)
        if end is None:
            if net.startswith("1'b"):
                return frozenset({"constant"}), []
            fail(f"{self.level}: net {net} has no driver")
        kind, name, pin = end
        if kind == "port":
            return frozenset({"port:" + port_group(name)}), []
        master = self.graph.module.instances[name][0]
        cell = function_of(self.kinds[name], master)
        if cell == "tile":
            return frozenset({"tile:" + port_group(pin)}), []
        if cell == "sram":
            return frozenset({"sram"}), []
        if cell == "register":
            return frozenset({"latch" if LATCH_MASTER.match(master) else "register"}), []
        if cell == "tie":
            return frozenset({"constant"}), []
        if cell == "clock_gate":
            return frozenset({"clock"}), []
        return None, [input_net for _, input_net in self.graph.inputs[name]]

    def sink_of_load(self, end):
        kind, name, pin = end
        if kind == "port":
            return frozenset({"port:" + port_group(name)}), []
        master = self.graph.module.instances[name][0]
        cell = function_of(self.kinds[name], master)
        if cell == "tile":
            return frozenset({"tile:" + port_group(pin)}), []
        if cell == "sram":
            return frozenset({"sram"}), []
        if cell == "register":
            if LATCH_MASTER.match(master):
                return frozenset({"clock" if pin == "CLK" else "latch"}), []
            label = {"CLK": "clock", "SI": "scan", "SE": "scan_enable"}.get(pin, "register")
            return frozenset({label}), []
        if cell == "clock_gate":
            return frozenset({"clock" if pin == "CLK" else "gate"}), []
        return None, [output for _, output in self.graph.outputs[name]]

    def walk(self, net, memo, step):
        stack = [net]
        while stack:
            current = stack[-1]
            if isinstance(memo.get(current), frozenset):
                stack.pop()
                continue
            if current not in memo:
                labels, parts = step(current)
                memo[current] = (labels, parts)
                waiting = False
                for part in parts:
                    if part not in memo:
                        stack.append(part)
                        waiting = True
                    elif isinstance(memo[part], tuple):
                        fail(f"{self.level}: combinational loop through net {part}")
                if waiting:
                    continue
            labels, parts = memo[current]
            merged = set(labels)
            for part in parts:
                if isinstance(memo[part], tuple):
                    fail(f"{self.level}: combinational loop through net {part}")
                merged |= memo[part]
            memo[current] = frozenset(merged)
            stack.pop()
        return memo[net]

    def backward_step(self, net):
        labels, inputs = self.source_of_driver(net)
        return labels or frozenset(), inputs

    def forward_step(self, net):
        labels = set()
        nets = []
        for end in self.graph.loads.get(net, []):
            fixed, outputs = self.sink_of_load(end)
            if fixed is not None:
                labels |= fixed
            nets.extend(outputs)
        return frozenset(labels), nets

    def sources_of(self, net):
        return self.walk(net, self.sources, self.backward_step)

    def sinks_of(self, net):
        return self.walk(net, self.sinks, self.forward_step)


def tile_class(sources, sinks):
    """Every class that a tile hold cell pads, the first one counting it."""
    ports = {label[5:] for label in sources if label.startswith("port:")}
    outputs = {label[5:] for label in sinks if label.startswith("port:")}
    classes = []
    if "scan_in" in ports:
        classes.append("scan_in")
    scan_sinks = {"scan", "latch", "port:scan_out"}
    if sinks and sinks <= scan_sinks:
        classes.append("scan")
    neighbors = [group for group in NEIGHBOR_INPUTS if group in ports]
    if neighbors:
        classes.append(" + ".join(neighbors))
    for group in sorted(outputs - {"scan_out"}):
        classes.append(group)
    for group in STRIP_INPUTS:
        if group in ports and sinks - scan_sinks:
            classes.append(group)
    if {"register", "latch"} & sources and sinks & {"register", "gate", "scan_enable"}:
        classes.append("internal")
    if not sinks <= scan_sinks and sinks & scan_sinks:
        classes.append("scan")
    return list(dict.fromkeys(classes))


def strip_side(label):
    if label.startswith("port:"):
        return "port"
    if label.startswith("tile:"):
        return "tile"
    if label in ("register", "latch", "gate", "scan_enable"):
        return "strip"
    if label == "scan":
        return "scan"
    return label


def strip_class(sources, sinks):
    """Every class that a strip hold cell pads, the first one counting it."""
    source_sides = {strip_side(label) for label in sources} - {"constant", "clock"}
    sink_sides = {strip_side(label) for label in sinks} - {"clock"}
    scan_ports = {"port:scan_in", "tile:scan_out"}
    scan_ends = {"scan", "port:scan_out", "tile:scan_in"}
    classes = []
    if sinks and sinks <= scan_ends:
        classes.append("scan")
    if "scan" in sink_sides:
        sink_sides = sink_sides - {"scan"} | ({"strip"} if not sinks <= scan_ends else set())
    if sources & scan_ports and sinks <= scan_ends:
        source_sides = set()
    order = ["port", "tile", "sram", "strip"]
    for source in order:
        for sink in order:
            if source in source_sides and sink in sink_sides:
                classes.append(f"{source} to {sink}")
    return list(dict.fromkeys(classes))


TILE_CLASSES = NEIGHBOR_INPUTS + ["hmate_w_in + hmate_e_in", "scan_in", "pt_out", "res_a_fwd", "bcast_b_out", "res_a_out",
                                  "res_b_out", "vmate_out", "hmate_w_out", "hmate_e_out"] \
    + STRIP_INPUTS + ["internal", "scan"]
STRIP_CLASSES = ["strip to tile", "tile to strip", "tile to tile", "strip to strip",
                 "port to strip", "strip to port", "port to tile", "tile to port", "port to port",
                 "strip to sram", "port to sram", "tile to sram", "sram to strip", "sram to tile",
                 "sram to port", "sram to sram", "scan"]


def classify(level, graph, kinds, areas, rule):
    cones = Cones(graph, kinds, level)
    hold_cells = sorted(name for name, kind in kinds.items() if kind in ("hold", "delay"))
    rows = collections.OrderedDict()
    shared = collections.Counter()
    touched = collections.Counter()
    details = {}
    for name in hold_cells:
        inputs = graph.inputs[name]
        outputs = graph.outputs[name]
        if len(inputs) != 1 or len(outputs) != 1:
            fail(f"{level}: hold cell {name} has {len(inputs)} inputs and {len(outputs)} outputs")
        sources = cones.sources_of(inputs[0][1])
        sinks = cones.sinks_of(outputs[0][1])
        classes = rule(sources, sinks)
        if not classes:
            fail(f"{level}: hold cell {name} fits no class: sources {sorted(sources)}, sinks {sorted(sinks)}")
        first = classes[0]
        row = rows.setdefault(first, [0, 0.0])
        row[0] += 1
        row[1] += areas[name]
        for other in classes:
            touched[other] += 1
        if len(classes) > 1:
            shared[first] += 1
        details[name] = {"class": first, "also": classes[1:], "sources": sorted(sources), "sinks": sorted(sinks)}
    return rows, shared, touched, details


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
def table(headers, rows):
    cells = [headers] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(cells):
        lines.append("  ".join(cell.ljust(width) if column == 0 else cell.rjust(width)
                               for column, (cell, width) in enumerate(zip(row, widths))).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def number(value):
    return f"{value:,}"


def area(value):
    return f"{value:,.1f}"


def write_rst(path, result):
    levels = result["levels"]
    text = ["Cell census", "===========", ""]
    text.append(
        f"The census reads the final layouts {result['inputs']['tile_def']} and "
        f"{result['inputs']['block_def']} with their netlists. Cell areas are the kit's "
        "LEF sizes, a tile counts at its die area and an SRAM at its macro size.")
    text.append("")
    text.append(
        "Registers, clock gates, ties and physical-only cells are known by their masters, the "
        "clock tree by a trace from the clock ports through buffers, inverters and clock gates, "
        "hold cells by the name hold<n> that hold repair gives and by the HB1xp67 to HB4xp67 "
        "masters, and repair and port buffers by the names that repair gives them. The rest is "
        "logic from synthesis.")
    text.append("")
    text.append(
        "Spare cells are the groups that the layout places for a later metal-only change, each "
        "a TIELOx1, two INVx1, two NAND2x1, two NOR2x1, an AO22x1, a BUFx2 and an SDFHx1, named "
        "spare_<column>_<row>_<kind>. A cell so named is a spare while it stands as placed: the "
        "tie's net stays inside its group, a gate takes every input from the tie and drives "
        "nothing, and the flip-flop, clocked and in its scan chain, takes its D from the tie. "
        "Spares are a class of their own and in no other, so a spare buffer or inverter is never "
        "a hold, repair or port buffer and a spare flip-flop never a register of the design. "
        "They count among the placed cells but not among the logic cells. Path classes run "
        "through a spare as through any cell of its master.")
    text.append("")
    in_use = [(level, levels[level]["spare_in_use"]["count"]) for level in ("tile", "strip")]
    if any(count for _, count in in_use):
        text.append("Cells named as spares but in use, counted by their masters: "
                    + ", ".join(f"{count} in the {level}" for level, count in in_use) + ".")
    else:
        text.append("Every cell named as a spare stands as placed in both levels.")
    text.append("")
    for level in ("tile", "strip"):
        check = levels[level]["clock_tree_names"]
        if check["traced_not_named"] == check["named_not_traced"] == 0:
            text.append(f"In the {level} the trace and the tree builders' names (clk*) agree on "
                        f"all {check['traced']} clock-tree cells.")
        else:
            text.append(f"In the {level} {check['traced']} cells are on the traced clock tree, of which "
                        f"{check['traced_not_named']} are not named clk*, and {check['named_not_traced']} "
                        "buffers or inverters named clk* are not on it.")
        text.append("")
    text.append("Placed cells by kind, per level and flat (the strip with 16 tiles), are given below.")
    text.append("")
    headers = ["Kind", "Tile", "Tile um2", "Strip", "Strip um2", "Flat", "Flat um2"]
    rows = []
    for kind, label in KINDS:
        tile = levels["tile"]["kinds"][kind]
        strip = levels["strip"]["kinds"][kind]
        flat = levels["flat"]["kinds"][kind]
        if tile["count"] == strip["count"] == flat["count"] == 0:
            continue
        rows.append([label, number(tile["count"]), area(tile["area_um2"]), number(strip["count"]),
                     area(strip["area_um2"]), number(flat["count"]), area(flat["area_um2"])])
        if kind == "spare":
            rows.append(["  of which spare scan flops"] + [value for level in ("tile", "strip", "flat")
                                                           for value in (number(levels[level]["spare_flop"]["count"]),
                                                                         area(levels[level]["spare_flop"]["area_um2"]))])
    for key, label in (("placed", "placed, as COMPONENTS"), ("cells", "without physical-only cells"),
                       ("logic_cells", "without physical-only, tie and spare cells")):
        rows.append([label] + [value for level in ("tile", "strip", "flat")
                               for value in (number(levels[level][key]["count"]),
                                             area(levels[level][key]["area_um2"]))])
    text += [table(headers, rows), ""]
    text.append(
        "The strip's figures leave out its 16 tiles, and macros are not counted among the "
        "cells without physical-only cells. Flat is the strip plus 16 times the tile.")
    text.append("")
    rules = {
        "tile": "A hold cell is classed by the start points behind it and the end points ahead of "
                "it, traced through all logic. It is counted once, under the first class that its "
                "paths reach in this order: scan paths (only scan-in pins, lockup latches or "
                "scan_out ahead), inputs from a neighbor tile (the pass-through included), padded "
                "outputs, inputs from the strip, and internal register paths.",
        "strip": "A hold cell of the strip is classed alike, in this order: scan paths, then by "
                 "its start point and next by its end point, each taken first at a block port, "
                 "then at a tile pin, an SRAM pin and a strip register.",
    }
    for level, title, order in (("tile", "Hold cells of the tile by path class", TILE_CLASSES),
                                ("strip", "Hold cells of the strip by path class", STRIP_CLASSES)):
        data = levels[level]["hold_classes"]
        text += [title, "-" * len(title), ""]
        text.append(rules[level] + " The last two columns give how many of the class's cells "
                    "reach another class as well, and how many cells reach the class, first or not.")
        text.append("")
        rows = []
        names = [name for name in order if name in data] + sorted(set(data) - set(order))
        for name in names:
            entry = data[name]
            if entry["count"] == 0 and entry["touched"] == 0:
                continue
            rows.append([name, number(entry["count"]), area(entry["area_um2"]), number(entry["shared"]),
                         number(entry["touched"])])
        total = levels[level]["hold_total"]
        rows.append(["total", number(total["count"]), area(total["area_um2"]), "", ""])
        text += [table(["Class", "Cells", "Area um2", "Also others", "Touched"], rows), ""]
    with open(path, "w") as stream:
        stream.write("\n".join(text))


def level_summary(rows):
    kinds = {kind: {"count": rows[kind][0], "area_um2": round(rows[kind][1], 3)} for kind, _ in KINDS}

    def total(excluded):
        return {"count": sum(rows[kind][0] for kind, _ in KINDS if kind not in excluded),
                "area_um2": round(sum(rows[kind][1] for kind, _ in KINDS if kind not in excluded), 3)}
    return {"kinds": kinds, "placed": total(set()), "cells": total(PHYSICAL | MACROS),
            "logic_cells": total(PHYSICAL | MACROS | {"tie", "spare"})}


def hold_summary(rows, shared, touched, order):
    names = list(order) + sorted(set(rows) - set(order))
    result = {}
    for name in names:
        count, cell_area = rows.get(name, [0, 0.0])
        result[name] = {"count": count, "area_um2": round(cell_area, 3), "shared": shared.get(name, 0),
                        "touched": touched.get(name, 0)}
    return result


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def kit_lefs():
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    names = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "SL", "R")] + ["fakeregfile_128x64.lef"]
    return [os.path.join(lef_dir, name) for name in names]


def only_module(path, name):
    modules = read_verilog(path)
    if len(modules) != 1 or modules[0].name != name:
        fail(f"{path}: expected the one module {name}, found {[module.name for module in modules]}")
    return modules[0]


def run(arguments):
    lef = read_lef(arguments.lef or kit_lefs())

    # Tile
    tile = only_module(arguments.tile_netlist, TILE_MASTER)
    tile_design, tile_area, tile_declared, tile_components = read_def(arguments.tile_def)
    if tile_design != TILE_MASTER:
        fail(f"{arguments.tile_def} holds {tile_design}, not {TILE_MASTER}")
    tile_graph = Graph(arguments.tile_netlist, tile, lef, {})
    clock_ports = [bit for bit, end in tile_graph.driver.items() if end[0] == "port" and bit.endswith("clk")]
    tree, gates = clock_cells(tile_graph, clock_ports)
    tile_spares = spare_cells(tile_graph)
    tile_rows, tile_kinds = census("tile", tile_components, tile, lef, tile_area, tree, gates, tile_spares[0])
    tile_clock = clock_names(tile, tree)

    # Block
    tile_ports = {}
    for name, direction in tile.ports.items():
        width = tile.widths.get(name)
        if width is not None and width[1] != 0:
            fail(f"{arguments.tile_netlist}: port {name} is not declared [n:0]")
        bits = None if width is None else abs(width[0] - width[1]) + 1
        tile_ports[name] = (direction.upper(), bits)
    block = only_module(arguments.block_netlist, "sculptor_tfe")
    block_design, _, block_declared, block_components = read_def(arguments.block_def)
    if block_design != "sculptor_tfe":
        fail(f"{arguments.block_def} holds {block_design}, not sculptor_tfe")
    tiles = sorted(name for name, master in block_components.items() if master == TILE_MASTER)
    if len(tiles) != TILES or not all(TILE_NAME.match(name) for name in tiles):
        fail(f"{arguments.block_def}: {len(tiles)} tile instances, {TILES} named u_tile_r<r>c<c> expected")
    block_graph = Graph(arguments.block_netlist, block, lef, tile_ports)
    clock_ports = [bit for bit, end in block_graph.driver.items() if end[0] == "port" and bit.endswith("clk")]
    tree, gates = clock_cells(block_graph, clock_ports)
    strip_spares = spare_cells(block_graph)
    strip_rows, strip_kinds = census("strip", block_components, block, lef, tile_area, tree, gates, strip_spares[0])
    strip_clock = clock_names(block, tree)

    # Totals
    for level, rows, declared in (("tile", tile_rows, tile_declared), ("strip", strip_rows, block_declared)):
        counted = sum(count for count, _ in rows.values())
        if counted != declared:
            fail(f"{level}: kinds add up to {counted}, COMPONENTS declares {declared}")
    if strip_rows["tile"][0] != TILES:
        fail(f"strip: {strip_rows['tile'][0]} tiles counted")
    flat_rows = {}
    for kind, _ in KINDS:
        count = strip_rows[kind][0] + TILES * tile_rows[kind][0]
        cell_area = strip_rows[kind][1] + TILES * tile_rows[kind][1]
        if kind == "tile":
            count, cell_area = 0, 0.0
        flat_rows[kind] = [count, cell_area]
    flat_declared = block_declared - TILES + TILES * tile_declared
    if sum(count for count, _ in flat_rows.values()) != flat_declared:
        fail("flat: kinds do not add up to the strip's and 16 tiles' COMPONENTS")

    # Hold classes
    tile_areas = {name: lef[master].area for name, master in tile_components.items() if master in lef}
    strip_areas = {name: lef[master].area for name, master in block_components.items() if master in lef}
    tile_hold = classify("tile", tile_graph, tile_kinds, tile_areas, tile_class)
    strip_hold = classify("strip", block_graph, strip_kinds, strip_areas, strip_class)

    result = {"inputs": {"tile_netlist": arguments.tile_netlist, "block_netlist": arguments.block_netlist,
                         "tile_def": arguments.tile_def, "block_def": arguments.block_def},
              "levels": {"tile": level_summary(tile_rows), "strip": level_summary(strip_rows),
                         "flat": level_summary(flat_rows)}}
    result["levels"]["tile"]["clock_tree_names"] = tile_clock
    result["levels"]["strip"]["clock_tree_names"] = strip_clock
    result["levels"]["tile"]["components"] = tile_declared
    result["levels"]["strip"]["components"] = block_declared
    result["levels"]["flat"]["components"] = flat_declared
    flat_spares = {"flop": [0, 0.0], "in_use": [0, 0.0]}
    for level, (spares, in_use), components, copies in (("tile", tile_spares, tile_components, TILES),
                                                         ("strip", strip_spares, block_components, 1)):
        flops = [name for name in spares if name.endswith("_flop")]
        summary = {"flop": [len(flops), sum(lef[components[name]].area for name in flops)],
                   "in_use": [len(in_use), sum(lef[components[name]].area for name in in_use)]}
        for key, (count, cell_area) in summary.items():
            result["levels"][level][f"spare_{key}"] = {"count": count, "area_um2": round(cell_area, 3)}
            flat_spares[key][0] += copies * count
            flat_spares[key][1] += copies * cell_area
    for key, (count, cell_area) in flat_spares.items():
        result["levels"]["flat"][f"spare_{key}"] = {"count": count, "area_um2": round(cell_area, 3)}
    for level, (rows, shared, touched, details), order, source in (
            ("tile", tile_hold, TILE_CLASSES, tile_rows), ("strip", strip_hold, STRIP_CLASSES, strip_rows)):
        counted = sum(count for count, _ in rows.values())
        expected = source["hold"][0] + source["delay"][0]
        if counted != expected:
            fail(f"{level}: {counted} hold cells classed, {expected} counted")
        result["levels"][level]["hold_classes"] = hold_summary(rows, shared, touched, order)
        result["levels"][level]["hold_total"] = {"count": counted,
                                                 "area_um2": round(sum(a for _, a in rows.values()), 3)}
    return result, tile_hold[3], strip_hold[3]


def main():
    parser = argparse.ArgumentParser(description="Placed cells by kind and hold cells by path class.")
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--block-def", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", action="append", help="cell and SRAM LEF files, the kit's by default")
    parser.add_argument("--goal", action="append", default=[], metavar="FIGURE=MAX",
                        help="flat_cells, flat_hold_cells or flat_hold_um2 and its largest value")
    arguments = parser.parse_args()

    goals = {}
    for text in arguments.goal:
        name, _, value = text.partition("=")
        if name not in ("flat_cells", "flat_hold_cells", "flat_hold_um2"):
            print(f"census_cells: FAIL, unknown goal {name}", file=sys.stderr)
            return 1
        try:
            goals[name] = float(value)
        except ValueError:
            print(f"census_cells: FAIL, goal {text} has no number", file=sys.stderr)
            return 1

    try:
        result, tile_details, strip_details = run(arguments)
    except (CensusError, OSError) as error:
        print(f"census_cells: FAIL, {error}", file=sys.stderr)
        return 1

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "cells.json"), "w") as stream:
        json.dump(result, stream, indent=1)
    with open(os.path.join(arguments.out, "hold_cells.json"), "w") as stream:
        json.dump({"tile": tile_details, "strip": strip_details}, stream, indent=0)
    write_rst(os.path.join(arguments.out, "cells.rst"), result)

    levels = result["levels"]
    print(f"{'level':8s} {'placed':>9s} {'cells':>9s} {'hold':>7s} {'cell um2':>11s} {'spare':>7s} {'spare um2':>10s}")
    for level in ("tile", "strip", "flat"):
        data = levels[level]
        hold = data["kinds"]["hold"]["count"] + data["kinds"]["delay"]["count"]
        spare = data["kinds"]["spare"]
        print(f"{level:8s} {data['placed']['count']:9d} {data['cells']['count']:9d} {hold:7d} "
              f"{data['cells']['area_um2']:11.1f} {spare['count']:7d} {spare['area_um2']:10.1f}")
    for level in ("tile", "strip"):
        classes = levels[level]["hold_classes"]
        print(f"{level} hold classes: " + ", ".join(f"{name} {entry['count']}"
                                                   for name, entry in classes.items() if entry["count"]))

    # Goals on the flat figures: placed cells without physical-only ones, and
    # hold cells with the HB cells that carry other names
    flat = levels["flat"]["kinds"]
    figures = {
        "flat_cells": levels["flat"]["cells"]["count"],
        "flat_hold_cells": flat["hold"]["count"] + flat["delay"]["count"],
        "flat_hold_um2": round(flat["hold"]["area_um2"] + flat["delay"]["area_um2"], 1),
    }
    missed = []
    for name, largest in goals.items():
        met = figures[name] <= largest
        print(f"census goal: {name} {figures[name]:g}, at most {largest:g}, {'met' if met else 'MISSED'}")
        if not met:
            missed.append(name)
    if missed:
        print(f"census_cells: FAIL, goals missed: {' '.join(missed)}; written to {arguments.out}")
        return 1
    print(f"census_cells: PASS, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
