#!/usr/bin/env python3
# =============================================================================
# census_clock.py : clock census tables from the flat sessions
# =============================================================================

import argparse
import re
import statistics
import sys
from collections import defaultdict

TILE = re.compile(r"^(u_tile_r(\d)c(\d))/")
GROUP = re.compile(r"^u_tile_r\dc\d/(\w+)\[(\d+)\]$")

INPUT_GROUPS = ["bcast_a_in", "bcast_b_in", "res_b_in", "vmate_in", "hmate_w_in", "hmate_e_in", "pt_in"]
OUTPUT_GROUPS = ["res_a_out", "res_b_out", "res_a_fwd", "vmate_out", "hmate_w_out", "hmate_e_out",
                 "pt_out", "bcast_b_out"]

CLASSES = [
    ("vertical", "vertical neighbours in a column half (vmate)"),
    ("horizontal", "horizontal neighbours in one column pair (hmate, pt)"),
    ("centre", "column 1/2 across the centre split (hmate, pt)"),
    ("pt c0-c1", "pass-through c0 to c1"),
    ("pt c1-c2", "pass-through c1 to c2"),
    ("pt c2-c3", "pass-through c2 to c3"),
    ("strip-inner", "strip launch to inner tile (bcast_a_in)"),
    ("strip-outer", "strip launch to outer tile (bcast_b_in, fed through)"),
    ("tile-strip", "tile launch to strip capture"),
    ("port-c0", "pt_in port to column 0"),
    ("c3-port", "column 3 to pt_out port"),
    ("tile-result", "tile result to res ports"),
    ("other", "other pairs"),
]


def location(name):
    match = TILE.match(name)
    if match:
        return match.group(1)
    return "strip" if "/" in name else "port"


def row_col(tile):
    match = TILE.match(tile + "/")
    return int(match.group(2)), int(match.group(3))


def half(row):
    return "n" if row < 2 else "s"


class Corner:
    def __init__(self, path):
        self.tile_clk = {}
        self.sources = defaultdict(list)
        self.captures = defaultdict(list)
        self.launches = defaultdict(list)
        self.sinks = defaultdict(list)
        self.registers = {}
        self.tree = {}
        self.parent = {}
        self.nominal = {}
        self.holds = []
        self.mean_flat = None
        self.reference = None
        self.name = None
        with open(path) as raw:
            for line in raw:
                field = line.split()
                if not field:
                    continue
                kind = field[0]
                if kind == "corner":
                    self.name = field[1]
                elif kind == "tile_clk":
                    self.tile_clk[field[1]] = field[2:]
                elif kind == "source":
                    self.sources[field[1]].append(field[2])
                elif kind == "capture":
                    self.captures[field[1]].append(field[2])
                elif kind == "launch":
                    self.launches[field[1]].append(field[2])
                elif kind == "sink":
                    self.sinks[field[1]].append(field[2])
                elif kind == "register":
                    self.registers[field[1]] = (float(field[2]), float(field[3]))
                elif kind == "tree":
                    self.tree[field[1]] = (float(field[2]), float(field[3]))
                    self.parent[field[1]] = field[4] if len(field) > 4 else ""
                elif kind == "nominal":
                    self.nominal[field[1]] = (float(field[2]) + float(field[3])) / 2
                elif kind == "mean_clock_arrival":
                    self.mean_flat = float(field[1])
                elif kind == "reference":
                    self.reference = field[1]
                elif kind == "hold":
                    self.holds.append(field[1:])
        if not self.tile_clk or not self.tree or not self.registers:
            sys.exit(f"census: {path} holds no arrivals")
        strip = [mid(times) for pin, times in self.registers.items() if location(pin) == "strip"]
        self.mean_strip = statistics.fmean(strip)
        # Port pairs take the traced strip register nearest the strip's mean
        # as their other end, since the flat reference may be a tile's.
        traced = [pin for pin in self.tree if location(pin) == "strip" and pin.endswith("/CLK")]
        self.port_partner = min(traced, key=lambda pin: abs(self.mid(pin) - self.mean_strip))

    def times(self, pin):
        return self.tree.get(pin) or self.registers[pin]

    def mid(self, pin):
        return mid(self.times(pin))

    def pin_arrival(self, tile):
        loads = self.tile_clk[tile]
        return min(self.mid(load) for load in loads), loads

    def ancestors(self, pin):
        chain = []
        while pin:
            chain.append(pin)
            pin = self.parent.get(pin, "")
        return chain

    def divergence(self, launch, capture):
        above = set(self.ancestors(launch))
        for pin in self.ancestors(capture):
            if pin in above:
                return pin
        return None


def mid(times):
    return (times[0] + times[1]) / 2


def classify(launch, capture, group):
    source, target = location(launch), location(capture)
    if source == "port" and group == "pt_in":
        return "port-c0"
    if target == "port":
        return "c3-port" if capture.startswith("pt_out") else "tile-result"
    if source == "strip" and target.startswith("u_tile"):
        row, _ = row_col(target)
        return "strip-inner" if row in (1, 2) else "strip-outer"
    if source.startswith("u_tile") and target == "strip":
        return "tile-strip"
    if source.startswith("u_tile") and target.startswith("u_tile") and source != target:
        (row_a, col_a), (row_b, col_b) = row_col(source), row_col(target)
        if group == "vmate_in" and col_a == col_b and half(row_a) == half(row_b):
            return "vertical"
        if group in ("hmate_w_in", "hmate_e_in", "pt_in") and row_a == row_b and abs(col_a - col_b) == 1:
            return "centre" if {col_a, col_b} == {1, 2} else "horizontal"
    return "other"


def pairs(corner):
    found = defaultdict(set)
    for pin, captures in corner.captures.items():
        group = GROUP.match(pin).group(1)
        for launch in corner.sources.get(pin, []):
            if not launch.endswith("/CLK") and location(launch) != "port":
                continue
            for capture in captures:
                found[classify(launch, capture, group)].add((launch, capture))
                if group == "pt_in" and location(launch) != "port":
                    low = min(row_col(location(launch))[1], row_col(location(capture))[1])
                    found[f"pt c{low}-c{low + 1}"].add((launch, capture))
    for pin, sinks in corner.sinks.items():
        group = GROUP.match(pin).group(1)
        for capture in sinks:
            for launch in corner.launches.get(pin, []):
                found[classify(launch, capture, group)].add((launch, capture))
    return found


def fmt(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def pin_table(corners):
    rows = []
    for tile in sorted(corners[0].tile_clk):
        row = [tile]
        for corner in corners:
            load = min(corner.tile_clk[tile], key=corner.mid)
            early, late = corner.times(load)
            row += [fmt(corner.nominal.get(load)), fmt(early), fmt(late)]
        rows.append(row)
    header = ["Tile"]
    for corner in corners:
        header += [f"{corner.name} nominal", f"{corner.name} early", f"{corner.name} late"]
    return table(header, rows)


def strip_table(corners, found):
    rows = []
    inner = sorted({location(capture) for _, capture in found[corners[0].name].get("strip-inner", ())})
    kinds = [(f"launch to {tile}", "strip-inner", tile) for tile in inner]
    kinds += [("launch to inner tiles", "strip-inner", None), ("launch to outer tiles", "strip-outer", None),
              ("capture from tiles", "tile-strip", None)]
    for label, key, tile in kinds:
        row = [label]
        for corner in corners:
            side = 0 if key != "tile-strip" else 1
            pins = {pair[side] for pair in found[corner.name].get(key, ())
                    if tile is None or location(pair[1]) == tile}
            values = [corner.mid(pin) for pin in pins]
            if values:
                row += [str(len(values)), fmt(min(values)), fmt(statistics.fmean(values)), fmt(max(values))]
            else:
                row += ["0", "-", "-", "-"]
        rows.append(row)
    header = ["Strip registers"]
    for corner in corners:
        header += [f"{corner.name} count", "min", "mean", "max"]
    return table(header, rows)


def interface(corner):
    groups = defaultdict(lambda: defaultdict(set))
    for records in (corner.captures, corner.launches):
        for pin, registers in records.items():
            tile, group = location(pin), GROUP.match(pin).group(1)
            for register in registers:
                if location(register) == tile:
                    groups[tile][group].add(register)
    return groups


def spread_tables(corner):
    groups = interface(corner)
    tile_rows, group_rows = [], []
    worst = defaultdict(lambda: [None, [], None, None])
    for tile in sorted(corner.tile_clk):
        pin, _ = corner.pin_arrival(tile)
        every = set()
        for group, registers in groups[tile].items():
            every |= registers
            insertion = [corner.mid(register) - pin for register in registers]
            entry = worst[group]
            low, high = min(insertion), max(insertion)
            entry[0] = low if entry[0] is None else min(entry[0], low)
            entry[1].append(statistics.fmean(insertion))
            entry[2] = high if entry[2] is None else max(entry[2], high)
            entry[3] = max(entry[3] or 0, len(registers))
        insertion = [corner.mid(register) - pin for register in every]
        own = [mid(times) - pin for name, times in corner.registers.items() if name.startswith(tile + "/")]
        tile_rows.append([tile, fmt(pin), str(len(every)), fmt(min(insertion)), fmt(statistics.fmean(insertion)),
                          fmt(max(insertion)), fmt(max(insertion) - min(insertion)), str(len(own)),
                          fmt(statistics.fmean(own))])
    for group in INPUT_GROUPS + OUTPUT_GROUPS:
        if group not in worst:
            kind = "no register in the tile (feed-through)" if group in ("res_b_in", "res_a_fwd", "bcast_b_out") \
                else "none found"
            group_rows.append([group, "-", "-", "-", "-", "-", kind])
            continue
        low, means, high, count = worst[group]
        side = "capture" if group in INPUT_GROUPS else "launch"
        group_rows.append([group, str(count), fmt(low), fmt(min(means)), fmt(max(means)), fmt(high), side])
    tiles = table(["Tile", "Pin", "Interface", "Min", "Mean", "Max", "Spread", "All registers", "Mean"], tile_rows)
    per_group = table(["Group", "Registers", "Min", "Least mean", "Greatest mean", "Max", "Registers are"],
                      group_rows)
    return tiles, per_group


def class_rows(corner, found):
    clock_to_output, hold_time, crpr, slack = (defaultdict(list) for _ in range(4))
    for label, start, end, hold_slack, margin, credit, first, first_arrival in corner.holds:
        tile, group = label.split("/")
        launch = start if start.endswith("/CLK") or "/" not in start else start
        capture = end[:-2] + "/CLK" if end.endswith("/D") else end
        key = classify(launch, capture, group)
        keys = [key]
        if group == "pt_in" and location(launch).startswith("u_tile"):
            low = min(row_col(location(launch))[1], row_col(tile)[1])
            keys.append(f"pt c{low}-c{low + 1}")
        for key in keys:
            if launch in corner.tree or launch in corner.registers:
                clock_to_output[key].append(float(first_arrival) - corner.times(launch)[0])
            if capture.endswith("/CLK"):
                hold_time[key].append(float(margin))
            crpr[key].append(abs(float(credit)))
            slack[key].append(float(hold_slack))
    rows, noncommon = [], []
    reference = corner.mean_strip
    for key, text in CLASSES:
        chosen = found.get(key, set())
        if not chosen and key not in clock_to_output:
            continue
        differences, derated, credited, lengths = [], [], [], []
        for launch, capture in sorted(chosen):
            if location(launch) == "port":
                difference = corner.mid(capture) - reference
                hold_view = corner.times(capture)[1] - reference
                divergence = corner.divergence(corner.port_partner, capture)
                other = corner.port_partner
            elif location(capture) == "port":
                difference = reference - corner.mid(launch)
                hold_view = reference - corner.times(launch)[0]
                divergence = corner.divergence(launch, corner.port_partner)
                other = corner.port_partner
            else:
                difference = corner.mid(capture) - corner.mid(launch)
                hold_view = corner.times(capture)[1] - corner.times(launch)[0]
                divergence = corner.divergence(launch, capture)
                other = None
                if divergence:
                    common = corner.times(divergence)
                    credited.append(hold_view - (common[1] - common[0]))
            differences.append(difference)
            derated.append(hold_view)
            if divergence:
                base = corner.mid(divergence)
                ends = [pin for pin in (launch, capture) if location(pin) != "port"] + ([other] if other else [])
                lengths.append((sum(corner.mid(pin) - base for pin in ends), divergence,
                                [corner.mid(pin) - base for pin in ends]))
        count = str(len(chosen))
        rows.append([text, count,
                     fmt(max(differences)) if differences else "-",
                     fmt(min(differences)) if differences else "-",
                     fmt(max(derated)) if derated else "-",
                     fmt(max(credited)) if credited else "-",
                     fmt(min(clock_to_output[key])) if clock_to_output[key] else "-",
                     fmt(min(hold_time[key])) if hold_time[key] else "-",
                     fmt(max(hold_time[key])) if hold_time[key] else "-",
                     fmt(min(slack[key])) if slack[key] else "-"])
        if lengths:
            longest = max(lengths, key=lambda entry: entry[0])
            shortest = min(lengths, key=lambda entry: entry[0])
            noncommon.append([text, fmt(shortest[0]), fmt(longest[0]),
                              " + ".join(fmt(part) for part in longest[2]), longest[1],
                              fmt(max(crpr[key])) if crpr[key] else "-"])
    classes = table(["Boundary", "Pairs", "Max", "Min", "Late-early max", "Less CRPR", "Least CLK-QN", "Hold min",
                     "Hold max", "Hold slack"], rows)
    lengths = table(["Boundary", "Least", "Greatest", "Launch + capture", "Divergence at", "CRPR max"],
                    noncommon)
    return classes, lengths


def main():
    parser = argparse.ArgumentParser(description="Clock census tables from the flat sessions")
    parser.add_argument("--raw", action="append", required=True, help="CORNER=raw file of census.tcl")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    corners = []
    for entry in options.raw:
        name, path = entry.split("=", 1)
        corner = Corner(path)
        if corner.name != name:
            sys.exit(f"census: {path} is corner {corner.name}, not {name}")
        corners.append(corner)
    found = {corner.name: pairs(corner) for corner in corners}

    text = ["Clock arrival at each tile's clock pin, in ps, taken at the tile's first clock buffer input.", "",
            pin_table(corners), "",
            "Strip registers that launch to or capture from tile pins, midway arrival in ps.", "",
            strip_table(corners, found), ""]
    summary = []
    for corner in corners:
        tiles, per_group = spread_tables(corner)
        classes, lengths = class_rows(corner, found[corner.name])
        text += [f"{corner.name}: interface registers of each tile about its pin, midway insertion in ps, "
                 f"beside the mean of all its registers.", "", tiles, "",
                 f"{corner.name}: insertion of each port group's registers, worst over the 16 tiles, in ps.", "",
                 per_group, "",
                 f"{corner.name}: capture minus launch arrival per boundary, midway, and late capture less early "
                 f"launch, in ps. Port classes count against the strip's mean arrival of "
                 f"{corner.mean_strip:.1f} ps (flat mean {fmt(corner.mean_flat)} ps).", "",
                 classes, "",
                 f"{corner.name}: non-common clock path of each boundary's pairs, midway, in ps. Port classes "
                 f"pair the tile register with the strip register nearest the strip's mean, {corner.port_partner}.", "",
                 lengths, ""]
        pins = [corner.pin_arrival(tile)[0] for tile in corner.tile_clk]
        summary.append(f"census: {corner.name} tile clock pins {min(pins):.1f} to {max(pins):.1f} ps, "
                       f"{sum(len(chosen) for chosen in found[corner.name].values())} register pairs")
    with open(options.out, "w") as out:
        out.write("\n".join(text))
    print("\n".join(summary))
    print(f"census: tables in {options.out}")


if __name__ == "__main__":
    main()
