#!/usr/bin/env python3
# =============================================================================
# flat_check.py : judge the flat timing reports of both corners
# =============================================================================

import argparse
import re
import sys
import tomllib

GROUPS = ["quad-mate", "feed-through-bcast", "feed-through-res", "pass-through", "pass-through-port"]
CHECKS = {"SS": "setup", "FF": "hold"}
PASS_THROUGH = ["ports-in:pt_*", "ports-out:pt_*"]
PIN_PAIRS = ["vertical", "horizontal", "centre"]
BOUNDARIES = ["vertical", "horizontal", "centre", "strip-to-tile", "tile-to-strip"]
REQUIRED_BOUNDARIES = ["vertical", "horizontal", "centre", "strip-to-tile"]
TILES = 16

SLACK = re.compile(r"^flat: (SS|FF) (setup|hold) (\S+) (-?\d+\.\d) ps (\d+) endpoints\b")
SKEW = re.compile(r"^flat: (SS|FF) skew clk (-?\d+\.\d) ps over (\d+) pins\b")
ANNOTATION = re.compile(r"^flat: (SS|FF) parasitics (\d+) unannotated drivers (\d+) with loads (\d+) partial$")
PIN = re.compile(r"^flat: (SS|FF) pin (u_tile_r\dc\d) -?\d+\.\d ps, mean of its \d+ registers -?\d+\.\d ps$")
PIN_PAIR = re.compile(r"^flat: (SS|FF) pin-pair (\S+) (-?\d+\.\d) ps over (\d+) pairs\b")
STRIP_PAIR = re.compile(r"^flat: (SS|FF) strip-pair (launch|capture) (-?\d+\.\d) ps over (\d+) tiles\b")
BOUNDARY = re.compile(r"^flat: (SS|FF) boundary (\S+) (-?\d+\.\d) ps over (\d+) nets\b")
PORT_REGISTERS = re.compile(r"^flat: (SS|FF) port-registers (\S+) mean -?\d+\.\d ps over (\d+) pins\b")
PART = re.compile(r"^flat: (SS|FF) part ((tiles|strip|srams) -?\d+\.\d ps over \d+ pins|boundary other -?\d+\.\d ps"
                  r"|unbudgeted ports \d+:)")
REFERENCE = re.compile(r"^flat: (SS|FF) reference \S+ \S+$")
ABSENT = re.compile(r"^flat: (SS|FF) (boundary (tile-to-strip|other)|strip-pair capture) none$")


def limits(pairs, option):
    found = {}
    for pair in pairs:
        name, _, value = pair.partition("=")
        try:
            found[name] = float(value)
        except ValueError:
            sys.exit(f"flat check: {option} {pair} is no CLASS=PS")
    return found


# Port budgets of one mode from a sign-off configuration and its include,
# the include's entries first. For each key the first entry that matches a
# port binds, so every entry is kept in order with its key.
def write_budgets(config, mode, out):
    entries = []
    seen = set()
    while config and config not in seen:
        seen.add(config)
        try:
            with open(config, "rb") as stream:
                data = tomllib.load(stream)
        except (OSError, tomllib.TOMLDecodeError) as error:
            sys.exit(f"flat check: {config}: {error}")
        entries = data.get("timing", {}).get("port", []) + entries
        config = data.get("include")
    lines = []
    for entry in entries:
        if "modes" in entry and mode not in entry["modes"]:
            continue
        if entry.get("against", "mean") != "mean":
            sys.exit(f"flat check: port {entry['name']} is budgeted against {entry['against']}, "
                     f"which this check does not time")
        for key in ("input_ns", "output_ns"):
            if key in entry:
                least, most = entry[key]
                lines.append(f"{{{key} {{{entry['name']}}} {least:g} {most:g}}}")
    if not lines:
        sys.exit(f"flat check: no port budget of mode {mode}")
    with open(out, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def expected(corner):
    names = [f"{CHECKS[corner]} {group}" for group in GROUPS]
    names += [f"{check} {group}" for check in ("setup", "hold") for group in PASS_THROUGH]
    names += ["setup registers", "hold registers", "skew clk", "parasitics", "port-registers clk"]
    names += [f"pin-pair {name}" for name in PIN_PAIRS]
    names += [f"boundary {name}" for name in REQUIRED_BOUNDARIES]
    names += ["strip-pair launch"]
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", action="append", help="CORNER=FILE")
    parser.add_argument("--skew-limit", type=float)
    parser.add_argument("--unannotated-limit", type=int)
    parser.add_argument("--pin-pair-limit", action="append", default=[], help="CLASS=PS")
    parser.add_argument("--strip-pair-limit", type=float)
    parser.add_argument("--boundary-limit", action="append", default=[], help="CLASS=PS")
    parser.add_argument("--budgets-from", help="sign-off configuration whose port budgets are written out")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--budgets-out")
    args = parser.parse_args()

    if args.budgets_from:
        if not args.budgets_out:
            sys.exit("flat check: --budgets-from needs --budgets-out")
        write_budgets(args.budgets_from, args.mode, args.budgets_out)
        return
    for option in ("report", "skew_limit", "unannotated_limit", "strip_pair_limit"):
        if getattr(args, option) is None:
            sys.exit(f"flat check: --{option.replace('_', '-')} is required")
    pin_pair_limits = limits(args.pin_pair_limit, "--pin-pair-limit")
    boundary_limits = limits(args.boundary_limit, "--boundary-limit")
    for name in PIN_PAIRS:
        if name not in pin_pair_limits:
            sys.exit(f"flat check: no pin pair limit for {name}")
    for name in BOUNDARIES:
        if name not in boundary_limits:
            sys.exit(f"flat check: no boundary limit for {name}")

    misses = []
    for entry in args.report:
        corner, _, path = entry.partition("=")
        if corner not in CHECKS:
            sys.exit(f"flat check: unknown corner {corner}")
        try:
            with open(path) as stream:
                lines = stream.read().splitlines()
        except OSError as error:
            misses.append(f"{corner} report unreadable: {error}")
            continue

        found = set()
        pins = set()
        for line in lines:
            print(line)
            if match := SLACK.match(line):
                name = f"{match[2]} {match[3]}"
                slack, failing = float(match[4]), int(match[5])
                if slack < 0 or failing:
                    misses.append(f"{corner} {name} {slack} ps, {failing} endpoints")
            elif match := SKEW.match(line):
                name = "skew clk"
                if float(match[2]) > args.skew_limit:
                    misses.append(f"{corner} skew clk {match[2]} ps over the {args.skew_limit:g} ps limit")
            elif match := ANNOTATION.match(line):
                name = "parasitics"
                loaded, partial = int(match[3]), int(match[4])
                if loaded + partial > args.unannotated_limit:
                    misses.append(f"{corner} parasitics: {loaded} drivers with loads unannotated and "
                                  f"{partial} partial, over the limit of {args.unannotated_limit}")
            elif match := PIN_PAIR.match(line):
                name = f"pin-pair {match[2]}"
                if match[2] not in pin_pair_limits:
                    misses.append(f"{corner} {name}: no such class")
                elif float(match[3]) > pin_pair_limits[match[2]]:
                    misses.append(f"{corner} {name} {match[3]} ps over the {pin_pair_limits[match[2]]:g} ps limit")
            elif match := STRIP_PAIR.match(line):
                name = f"strip-pair {match[2]}"
                if float(match[3]) > args.strip_pair_limit:
                    misses.append(f"{corner} {name} {match[3]} ps over the {args.strip_pair_limit:g} ps limit")
            elif match := BOUNDARY.match(line):
                name = f"boundary {match[2]}"
                if match[2] not in boundary_limits:
                    misses.append(f"{corner} {name}: no such class")
                elif float(match[3]) > boundary_limits[match[2]]:
                    misses.append(f"{corner} {name} {match[3]} ps over the {boundary_limits[match[2]]:g} ps limit")
            elif match := PORT_REGISTERS.match(line):
                name = f"port-registers {match[2]}"
            elif match := PIN.match(line):
                name = f"pin {match[2]}"
                pins.add(match[2])
            elif PART.match(line) or REFERENCE.match(line) or ABSENT.match(line):
                continue
            else:
                misses.append(f"{corner} unparsed line: {line}")
                continue
            if name in found:
                misses.append(f"{corner} {name} printed twice")
            found.add(name)

        for name in expected(corner):
            if name not in found:
                misses.append(f"{corner} {name} missing from {path}")
        if len(pins) != TILES:
            misses.append(f"{corner} {len(pins)} tile clock pins in {path}, not {TILES}")

    for miss in misses:
        print(f"miss: {miss}")
    if misses:
        print(f"CHECK FAIL: flat timing, {len(misses)} misses")
        sys.exit(1)
    print("CHECK PASS: flat timing")


if __name__ == "__main__":
    main()
