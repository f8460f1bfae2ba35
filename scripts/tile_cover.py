#!/usr/bin/env python3
# =============================================================================
# tile_cover.py : top-level signal shapes clear of the tiles
# =============================================================================

import argparse
import gzip
import re
import sys
import time

ORIENTS = {
    "N": (1, 0, 0, 1), "R0": (1, 0, 0, 1),
    "S": (-1, 0, 0, -1), "R180": (-1, 0, 0, -1),
    "W": (0, -1, 1, 0), "R90": (0, -1, 1, 0),
    "E": (0, 1, -1, 0), "R270": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "MY": (-1, 0, 0, 1),
    "FS": (1, 0, 0, -1), "MX": (1, 0, 0, -1),
    "FW": (0, 1, 1, 0), "MXR90": (0, 1, 1, 0),
    "FE": (0, -1, -1, 0), "MYR90": (0, -1, -1, 0),
}

# Net keywords that carry no geometry, with their argument counts
NET_SKIP = {"USE": 1, "SOURCE": 1, "WEIGHT": 1, "PATTERN": 1, "ESTCAP": 1,
            "ORIGINAL": 1, "XTALK": 1, "FREQUENCY": 1, "SHIELDNET": 1,
            "NONDEFAULTRULE": 1, "FIXEDBUMP": 0, "SYNTHESIZED": 0}
ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NOT_SIGNAL = {"POWER", "GROUND"}


class CheckError(Exception):
    pass


def transform(matrix, x, y):
    a, b, c, d = matrix
    return a * x + b * y, c * x + d * y


def transform_rect(matrix, rect):
    x1, y1 = transform(matrix, rect[0], rect[1])
    x2, y2 = transform(matrix, rect[2], rect[3])
    return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def subtract(pieces, cut):
    left = []
    for piece in pieces:
        if not overlaps(piece, cut):
            left.append(piece)
            continue
        x1, y1, x2, y2 = piece
        if y1 < cut[1]:
            left.append((x1, y1, x2, cut[1]))
        if cut[3] < y2:
            left.append((x1, cut[3], x2, y2))
        low, high = max(y1, cut[1]), min(y2, cut[3])
        if x1 < cut[0]:
            left.append((x1, low, cut[0], high))
        if cut[2] < x2:
            left.append((cut[2], low, x2, high))
    return left


# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------
LEF_TOKEN = re.compile(r'"[^"]*"|#[^\n]*|[^\s]+')
LEF_BLOCKS = {"LAYER", "VIA", "VIARULE", "MACRO", "SITE", "NONDEFAULTRULE"}
LEF_SECTIONS = {"UNITS", "PROPERTYDEFINITIONS", "SPACING"}
GENERATED_VIA = ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL",
                 "ORIGIN", "OFFSET", "PATTERN")


def lef_tokens(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return [token for token in LEF_TOKEN.findall(stream.read()) if token[0] != "#"]


def split_statements(tokens):
    words = []
    for token in tokens:
        if token == ";":
            yield words
            words = []
        else:
            words.append(token)
    if words:
        raise CheckError(f"statement without its semicolon: {' '.join(words[:6])}")


def find_end(tokens, start, name):
    position = start
    while True:
        try:
            position = tokens.index("END", position)
        except ValueError:
            raise CheckError(f"LEF block {name} has no END") from None
        if position + 1 < len(tokens) and tokens[position + 1] == name:
            return position
        position += 1


def rect_of(values):
    x1, y1, x2, y2 = values
    return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)


class Technology:
    def __init__(self):
        self.units = 1000
        self.routing = []
        self.width = {}
        self.vias = {}
        self.macros = {}

    def micron(self, text):
        return int(round(float(text) * self.units))

    def read_lef(self, path, macro_names):
        tokens = lef_tokens(path)
        position = 0
        while position < len(tokens):
            word = tokens[position]
            if word in LEF_BLOCKS:
                name = tokens[position + 1]
                end = find_end(tokens, position + 2, name)
                body = tokens[position + 2:end]
                if word == "LAYER":
                    self.layer(name, body)
                elif word == "VIA":
                    self.via(name, body)
                elif word == "MACRO" and name in macro_names:
                    self.macros[name] = self.macro(name, body)
                position = end + 2
            elif word in LEF_SECTIONS:
                end = find_end(tokens, position + 1, word)
                if word == "UNITS":
                    for words in split_statements(tokens[position + 1:end]):
                        if words[:2] == ["DATABASE", "MICRONS"]:
                            self.units = int(float(words[2]))
                position = end + 2
            elif word == "END":
                position += 2
            else:
                try:
                    position = tokens.index(";", position) + 1
                except ValueError:
                    raise CheckError(f"{path}: unread LEF statement {word}") from None

    def layer(self, name, body):
        kind = None
        for words in split_statements(body):
            if words[0] == "TYPE":
                kind = words[1]
            elif words[0] == "WIDTH" and len(words) == 2 and name not in self.width:
                self.width[name] = self.micron(words[1])
        if kind == "ROUTING" and name not in self.routing:
            if name not in self.width:
                raise CheckError(f"LEF routing layer {name} has no WIDTH")
            self.routing.append(name)

    def via(self, name, body):
        while body and body[0].upper() in ("DEFAULT", "GENERATED"):
            body = body[1:]
        shapes = []
        layer = None
        rule = {}
        for words in split_statements(body):
            head = words[0]
            if head == "LAYER":
                layer = words[1]
            elif head == "RECT":
                shapes.append((layer, rect_of([self.micron(value) for value in words[-4:]])))
            elif head == "POLYGON":
                values = [self.micron(value) for value in words[1:] if value != "MASK"]
                shapes.append((layer, (min(values[0::2]), min(values[1::2]),
                                       max(values[0::2]), max(values[1::2]))))
            elif head == "ROWCOL":
                rule[head] = [int(value) for value in words[1:]]
            elif head in GENERATED_VIA:
                rule[head] = [self.micron(value) if re.match(r"^-?[0-9.]+$", value) else value
                              for value in words[1:]]
        if rule:
            shapes = self.generated_via(name, rule)
        self.vias[name] = shapes

    # The cut array is centred on the origin and each metal encloses it by
    # its own margins, then ORIGIN moves the whole via and OFFSET each metal.
    def generated_via(self, name, rule):
        if "PATTERN" in rule:
            raise CheckError(f"via {name} has a cut PATTERN, which this check does not read")
        try:
            cut_x, cut_y = rule["CUTSIZE"]
            bottom, cut, top = rule["LAYERS"]
            space_x, space_y = rule["CUTSPACING"]
            bottom_x, bottom_y, top_x, top_y = rule["ENCLOSURE"]
        except (KeyError, ValueError):
            raise CheckError(f"via {name} lacks a cut size, layers, spacing or enclosure") from None
        rows, columns = (int(value) for value in rule.get("ROWCOL", [1, 1]))
        origin_x, origin_y = rule.get("ORIGIN", [0, 0])
        offsets = rule.get("OFFSET", [0, 0, 0, 0])
        array_x = columns * cut_x + (columns - 1) * space_x
        array_y = rows * cut_y + (rows - 1) * space_y
        left, low = origin_x - array_x // 2, origin_y - array_y // 2
        shapes = [(cut, (left, low, left + array_x, low + array_y))]
        for layer, enclose_x, enclose_y, shift_x, shift_y in (
                (bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
                (top, top_x, top_y, offsets[2], offsets[3])):
            shapes.append((layer, (left + shift_x - enclose_x, low + shift_y - enclose_y,
                                   left + shift_x + array_x + enclose_x,
                                   low + shift_y + array_y + enclose_y)))
        return shapes

    def macro(self, name, body):
        size = None
        pins = {}
        pin = None
        layer = None
        in_port = False
        position = 0
        while position < len(body):
            word = body[position]
            if word == "PIN":
                pin = body[position + 1]
                pins.setdefault(pin, [])
                position += 2
                continue
            if word in ("PORT", "OBS"):
                in_port = word == "PORT" and pin is not None
                position += 1
                continue
            if word == "END":
                if pin is not None and body[position + 1] == pin:
                    pin = None
                    position += 2
                else:
                    in_port = False
                    position += 1
                continue
            end = body.index(";", position)
            words = body[position:end]
            position = end + 1
            if word == "SIZE":
                size = (self.micron(words[1]), self.micron(words[3]))
            elif word == "LAYER":
                layer = words[1]
            elif word == "RECT" and in_port:
                if "ITERATE" in words:
                    raise CheckError(f"macro {name} pin {pin} has a RECT ITERATE shape")
                pins[pin].append((layer, rect_of([self.micron(value) for value in words[-4:]])))
            elif word in ("POLYGON", "VIA", "PATH") and in_port:
                raise CheckError(f"macro {name} pin {pin} has a {word} shape, read only as RECT")
        if size is None:
            raise CheckError(f"LEF macro {name} has no SIZE")
        return size, pins

    def via_layers(self, shapes):
        return sorted({layer for layer, _ in shapes if layer in self.routing},
                      key=self.routing.index)


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------
def unescape(name):
    return name.replace("\\", "")


def statements(stream, section):
    words = []
    for line in stream:
        tokens = line.split()
        if not tokens:
            continue
        if tokens[0] == "END" and not words:
            if tokens[1:2] != [section]:
                raise CheckError(f"section {section} ends with {line.strip()}")
            return
        if tokens[-1] == ";" and tokens.count(";") == 1:
            words.extend(tokens)
            yield words
            words = []
            continue
        for token in tokens:
            words.append(token)
            if token == ";":
                yield words
                words = []
    raise CheckError(f"the DEF ends inside {section}")


class Layout:
    def __init__(self, tech, tile_macro):
        self.tech = tech
        self.tile_macro = tile_macro
        self.units = None
        self.vias = {}
        self.rules = {}
        self.tiles = {}
        self.sections = set()
        self.special = []
        self.nets = 0
        self.declared_nets = None
        self.signal_nets = 0
        self.clock_nets = 0
        self.routed_nets = 0
        self.skipped_nets = []
        self.shapes = {}
        self.over = 0
        self.misses = []
        self.grid = {}
        self.grid_step = 10000

    def read(self, path):
        handlers = {"VIAS": self.via, "NONDEFAULTRULES": self.rule, "COMPONENTS": self.component,
                    "SPECIALNETS": self.special_net, "NETS": self.net}
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                head = words[0]
                if head == "UNITS":
                    self.units = int(words[3])
                    if self.units != self.tech.units:
                        raise CheckError(f"DEF units {self.units} differ from the LEF's {self.tech.units}")
                elif head in handlers:
                    if head == "NETS":
                        if "COMPONENTS" not in self.sections:
                            raise CheckError("NETS comes before COMPONENTS")
                        self.declared_nets = int(words[1])
                    handler = handlers[head]
                    for statement in statements(stream, head):
                        handler(statement)
                    if head == "COMPONENTS":
                        self.index_tiles()
                elif head == "END" and words[1:2] == ["DESIGN"]:
                    self.sections.add("END DESIGN")
                    break
                elif len(words) >= 2 and words[-1] == ";" and re.match(r"^[0-9]+$", words[1]):
                    for _ in statements(stream, head):
                        pass
                else:
                    continue
                self.sections.add(head)
        if self.units is None:
            raise CheckError("the DEF has no UNITS")
        for name in ("COMPONENTS", "NETS", "END DESIGN"):
            if name not in self.sections:
                raise CheckError(f"the DEF has no {name}")
        if self.nets != self.declared_nets:
            raise CheckError(f"NETS declares {self.declared_nets} nets and holds {self.nets}")

    # Vias and rules
    def via(self, words):
        name = words[1]
        shapes = []
        rule = {}
        index = 2
        while index < len(words) - 1:
            word = words[index]
            if word != "+":
                raise CheckError(f"via {name}: unread word {word}")
            key = words[index + 1]
            if key == "RECT":
                layer = words[index + 2]
                index += 3
                if words[index] == "+" and words[index + 1] == "MASK":
                    index += 3
                shapes.append((layer, rect_of([int(words[index + k]) for k in (1, 2, 5, 6)])))
                index += 8
            elif key == "POLYGON":
                layer = words[index + 2]
                index += 3
                points = []
                while index < len(words) and words[index] != "+" and words[index] != ";":
                    if words[index] not in ("(", ")", "MASK"):
                        points.append(int(words[index]))
                    index += 1
                xs, ys = points[0::2], points[1::2]
                shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
            elif key in GENERATED_VIA:
                index += 2
                values = []
                while words[index] not in ("+", ";"):
                    values.append(words[index])
                    index += 1
                rule[key] = [int(v) if re.match(r"^-?[0-9]+$", v) else v for v in values]
            else:
                raise CheckError(f"via {name}: unread keyword {key}")
        if rule:
            shapes = self.tech.generated_via(name, rule)
        if not shapes:
            raise CheckError(f"via {name} has no shapes")
        self.vias[name] = shapes

    def rule(self, words):
        name = words[1]
        widths = {}
        for index, word in enumerate(words):
            if word == "LAYER" and words[index + 2] == "WIDTH":
                widths[words[index + 1]] = int(words[index + 3])
        self.rules[name] = widths

    # Tiles
    def component(self, words):
        if len(words) < 3 or words[2] != self.tile_macro:
            return
        name = unescape(words[1])
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                break
        else:
            raise CheckError(f"tile {name} is not placed")
        if orient not in ORIENTS:
            raise CheckError(f"tile {name} has orientation {orient}")
        size, pins = self.tech.macros[self.tile_macro]
        matrix = ORIENTS[orient]
        corner = transform_rect(matrix, (0, 0, size[0], size[1]))
        shift_x, shift_y = x - corner[0], y - corner[1]

        def place(rect):
            box = transform_rect(matrix, rect)
            return box[0] + shift_x, box[1] + shift_y, box[2] + shift_x, box[3] + shift_y

        placed = {pin: [(layer, place(rect)) for layer, rect in shapes] for pin, shapes in pins.items()}
        self.tiles[name] = (place((0, 0, size[0], size[1])), placed)

    def index_tiles(self):
        step = self.grid_step
        for name, (box, _) in self.tiles.items():
            for column in range(box[0] // step, (box[2] - 1) // step + 1):
                for row in range(box[1] // step, (box[3] - 1) // step + 1):
                    self.grid.setdefault((column, row), []).append(name)

    # Nets
    def special_net(self, words):
        name = unescape(words[1])
        use = None
        for index, word in enumerate(words):
            if word == "USE" and words[index - 1] == "+":
                use = words[index + 1]
        if use not in NOT_SIGNAL:
            raise CheckError(f"special net {name} has USE {use}; only power and ground are left out")
        self.special.append((name, use))

    def net(self, words):
        self.nets += 1
        name = unescape(words[1])
        index = 2
        tile_pins = []
        while index < len(words) and words[index] == "(":
            close = words.index(")", index)
            instance = unescape(words[index + 1])
            if instance in self.tiles:
                tile_pins.append((instance, unescape(words[index + 2])))
            index = close + 1
        use = None
        rule = None
        routes = []
        while index < len(words):
            word = words[index]
            if word == ";":
                break
            if word != "+":
                raise CheckError(f"net {name}: unread word {word}")
            key = words[index + 1]
            if key in ROUTING:
                end = index + 2
                while end < len(words) and words[end] != "+" and words[end] != ";":
                    end += 1
                routes.append((index + 2, end))
                index = end
            elif key in NET_SKIP:
                if key == "USE":
                    use = words[index + 2]
                elif key == "NONDEFAULTRULE":
                    rule = words[index + 2]
                index += 2 + NET_SKIP[key]
            elif key == "PROPERTY":
                index += 2
                while index < len(words) and words[index] not in ("+", ";"):
                    index += 1
            else:
                raise CheckError(f"net {name}: unread statement + {key}")
        if use in NOT_SIGNAL:
            self.skipped_nets.append((name, use))
            return
        self.signal_nets += 1
        self.clock_nets += use == "CLOCK"
        if not routes:
            return
        self.routed_nets += 1
        widths = {}
        if rule is not None:
            if rule not in self.rules:
                raise CheckError(f"net {name}: no nondefault rule {rule}")
            widths = self.rules[rule]
        allowed = {}
        for tile, pin in tile_pins:
            pins = self.tiles[tile][1]
            if pin not in pins:
                raise CheckError(f"net {name}: tile {tile} has no pin {pin}")
            for layer, rect in pins[pin]:
                allowed.setdefault((tile, layer), []).append(rect)
        for start, end in routes:
            self.route(name, words, start, end, widths, allowed)

    # A via switches the path to its other metal, where the next wire starts
    def route(self, name, words, index, end, widths, allowed):
        tech = self.tech
        layer = None
        width = None
        point = None
        extension = None
        while index < end:
            word = words[index]
            if word == "NEW" or layer is None:
                if word == "NEW":
                    index += 1
                layer = words[index]
                if layer not in tech.routing:
                    raise CheckError(f"net {name}: routing on {layer}, not a routing layer")
                index += 1
                width = widths.get(layer, tech.width[layer])
                point = None
                while index < end and words[index] in ("TAPER", "TAPERRULE", "STYLE"):
                    if words[index] == "TAPER":
                        width = tech.width[layer]
                        index += 1
                    elif words[index] == "TAPERRULE":
                        taper = self.rules.get(words[index + 1])
                        if taper is None:
                            raise CheckError(f"net {name}: no taper rule {words[index + 1]}")
                        width = taper.get(layer, tech.width[layer])
                        index += 2
                    else:
                        raise CheckError(f"net {name}: STYLE wiring is not read")
                continue
            if word == "(":
                close = index + 3 if words[index + 3] == ")" else index + 4
                if words[close] != ")":
                    raise CheckError(f"net {name}: unread point {' '.join(words[index:index + 5])}")
                x = point[0] if words[index + 1] == "*" else int(words[index + 1])
                y = point[1] if words[index + 2] == "*" else int(words[index + 2])
                step_extension = int(words[index + 3]) if close == index + 4 else width // 2
                if point is not None:
                    self.wire(name, layer, point, (x, y), width, extension, step_extension, allowed)
                point = (x, y)
                extension = step_extension
                index = close + 1
            elif word == "RECT":
                if point is None or words[index + 1] != "(" or words[index + 6] != ")":
                    raise CheckError(f"net {name}: unread RECT")
                x1, y1, x2, y2 = (int(words[index + k]) for k in range(2, 6))
                self.shape(name, layer, (point[0] + min(x1, x2), point[1] + min(y1, y2),
                                         point[0] + max(x1, x2), point[1] + max(y1, y2)),
                           "patch", allowed)
                index += 7
            elif word == "VIRTUAL":
                x = point[0] if words[index + 2] == "*" else int(words[index + 2])
                y = point[1] if words[index + 3] == "*" else int(words[index + 3])
                point = (x, y)
                extension = width // 2
                index += 5
            elif word == "MASK":
                index += 2
            elif word in self.vias or word in tech.vias:
                if point is None:
                    raise CheckError(f"net {name}: via {word} without a point")
                shapes = self.vias.get(word) or tech.vias[word]
                matrix = ORIENTS["N"]
                if index + 1 < end and words[index + 1] in ORIENTS:
                    matrix = ORIENTS[words[index + 1]]
                    index += 1
                for via_layer, rect in shapes:
                    if via_layer not in tech.routing:
                        continue
                    box = transform_rect(matrix, rect)
                    self.shape(name, via_layer, (box[0] + point[0], box[1] + point[1],
                                                 box[2] + point[0], box[3] + point[1]),
                               "via " + word, allowed)
                via_layers = tech.via_layers(shapes)
                if layer not in via_layers or len(via_layers) != 2:
                    raise CheckError(f"net {name}: via {word} does not land on {layer}")
                layer = via_layers[1] if layer == via_layers[0] else via_layers[0]
                width = widths.get(layer, tech.width[layer])
                extension = width // 2
                index += 1
            else:
                raise CheckError(f"net {name}: unread routing word {word}, neither a point, "
                                 f"a patch nor a via that the DEF or the LEF defines")

    # Each end extends by half the width unless the point gives its own value
    def wire(self, name, layer, start, finish, width, start_extension, finish_extension, allowed):
        half = width // 2
        (x1, y1), (x2, y2) = start, finish
        if x1 != x2 and y1 != y2:
            raise CheckError(f"net {name}: diagonal wire on {layer} from {start} to {finish}")
        if (x1, y1) > (x2, y2):
            (x1, y1), (x2, y2) = (x2, y2), (x1, y1)
            start_extension, finish_extension = finish_extension, start_extension
        if x1 == x2 and y1 != y2:
            rect = (x1 - half, y1 - start_extension, x1 + half, y2 + finish_extension)
        elif y1 == y2 and x1 != x2:
            rect = (x1 - start_extension, y1 - half, x2 + finish_extension, y1 + half)
        else:
            grow = max(start_extension, finish_extension, half)
            rect = (x1 - grow, y1 - grow, x1 + grow, y1 + grow)
        self.shape(name, layer, rect, "wire", allowed)

    # A shape over a tile box is clear when the part inside the box lies
    # within that tile's own pin rectangles, on the shape's layer, of the pins
    # that the DEF puts on the shape's net. A wire's end extension is part of
    # its shape, so it is allowed exactly as far as it stays on the pin.
    def shape(self, name, layer, rect, kind, allowed):
        self.shapes[layer] = self.shapes.get(layer, 0) + 1
        step = self.grid_step
        seen = None
        for column in range(rect[0] // step, (rect[2] - 1) // step + 1):
            for row in range(rect[1] // step, (rect[3] - 1) // step + 1):
                for tile in self.grid.get((column, row), ()):
                    if seen is not None and tile in seen:
                        continue
                    box = self.tiles[tile][0]
                    if not overlaps(rect, box):
                        continue
                    seen = (seen or set()) | {tile}
                    self.over += 1
                    inside = (max(rect[0], box[0]), max(rect[1], box[1]),
                              min(rect[2], box[2]), min(rect[3], box[3]))
                    pieces = [inside]
                    for pin in allowed.get((tile, layer), ()):
                        pieces = subtract(pieces, pin)
                        if not pieces:
                            break
                    if pieces:
                        self.misses.append((layer, tile, name, kind, rect))


def microns(rect, units):
    return "({:.3f} {:.3f}) ({:.3f} {:.3f})".format(*(value / units for value in rect))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--tile-macro", default="tfe_tile")
    parser.add_argument("--tiles", type=int, help="the number of tiles the DEF must place")
    parser.add_argument("--report")
    parser.add_argument("--show", type=int, default=3, help="misses shown per layer")
    arguments = parser.parse_args()
    began = time.time()

    # Views and layout
    tech = Technology()
    layout = Layout(tech, arguments.tile_macro)
    try:
        for path in arguments.lef:
            tech.read_lef(path, {arguments.tile_macro})
        if arguments.tile_macro not in tech.macros:
            raise CheckError(f"no LEF gives the macro {arguments.tile_macro}")
        if not tech.routing:
            raise CheckError("no LEF gives a routing layer")
        layout.read(arguments.def_path)
        if not layout.tiles:
            raise CheckError(f"the DEF places no {arguments.tile_macro}")
        if arguments.tiles is not None and len(layout.tiles) != arguments.tiles:
            raise CheckError(f"the DEF places {len(layout.tiles)} tiles, not {arguments.tiles}")
        if layout.routed_nets == 0:
            raise CheckError("the DEF has no routed signal net")
    except CheckError as error:
        print(f"tile cover: {error}")
        print(f"CHECK FAIL: tile cover, {arguments.def_path} could not be judged")
        return 1
    except Exception as error:
        print(f"tile cover: {type(error).__name__}: {error}")
        print(f"CHECK FAIL: tile cover, {arguments.def_path} could not be judged")
        return 1

    # Summary
    units = layout.units
    total = sum(layout.shapes.values())
    layers = [layer for layer in tech.routing if layer in layout.shapes]
    size = tech.macros[arguments.tile_macro][0]
    print(f"tile cover: {arguments.def_path}")
    print(f"tile cover: {len(layout.tiles)} tiles of {arguments.tile_macro}, "
          f"{size[0] / units:.3f} x {size[1] / units:.3f} um")
    print(f"tile cover: {layout.nets} nets read, {layout.signal_nets} signal and clock "
          f"({layout.clock_nets} clock), {layout.routed_nets} routed")
    left_out = [f"{name} ({use.lower()})" for name, use in layout.special + layout.skipped_nets]
    print(f"tile cover: power and ground nets left out, they are not signals: "
          f"{', '.join(left_out[:8]) or 'none'}{' and more' if len(left_out) > 8 else ''}")
    print("tile cover: shapes by layer: " + ", ".join(f"{layer} {layout.shapes[layer]}" for layer in layers))
    print(f"tile cover: {total} shapes of {layout.routed_nets} nets, {layout.over} over a tile box, "
          f"{layout.over - len(layout.misses)} of these within a pin of their own net")

    # Misses
    misses = layout.misses
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write(f"{'layer':6} {'tile':14} {'kind':20} {'net':40} shape_um\n")
            for layer, tile, name, kind, rect in misses:
                report.write(f"{layer:6} {tile:14} {kind:20} {name:40} {microns(rect, units)}\n")
    if misses:
        by_layer = {}
        by_tile = {}
        for miss in misses:
            by_layer.setdefault(miss[0], []).append(miss)
            by_tile[miss[1]] = by_tile.get(miss[1], 0) + 1
        print("tile cover: misses by layer: " + ", ".join(
            f"{layer} {len(by_layer[layer])}" for layer in tech.routing if layer in by_layer))
        print("tile cover: misses by tile: " + ", ".join(
            f"{tile} {count}" for tile, count in sorted(by_tile.items())))
        for layer in (layer for layer in tech.routing if layer in by_layer):
            for _, tile, name, kind, rect in by_layer[layer][:arguments.show]:
                print(f"tile cover: miss {layer} {tile} {kind} of {name} at {microns(rect, units)}")
    print(f"tile cover: {time.time() - began:.0f} s")
    if misses:
        nets = len({miss[2] for miss in misses})
        print(f"CHECK FAIL: tile cover, {len(misses)} shapes of {nets} nets over "
              f"{len({miss[1] for miss in misses})} tiles")
        return 1
    print(f"CHECK PASS: tile cover, {total} shapes of {layout.routed_nets} nets clear of "
          f"{len(layout.tiles)} tiles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
