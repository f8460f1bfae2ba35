#!/usr/bin/env python3
# =============================================================================
# handoff_compare.py : block timing view against flat timing, port by port
# =============================================================================

import argparse
import re
import sys


def read_report(path):
    """{(corner, group, port, delay): (slack or None, sram)} from a compare report."""
    found = {}
    try:
        lines = open(path).read().splitlines()
    except OSError:
        sys.exit(f"CHECK FAIL: handoff compare, {path} missing")
    for line in lines:
        words = line.split()
        if words[:1] != ["compare:"] or len(words) < 6:
            continue
        corner, group, port, delay, slack = words[1:6]
        sram = len(words) > 6 and words[6] == "sram"
        found[corner, group, port, delay] = (None if slack == "none" else float(slack), sram)
    return found


def compare(arguments):
    flat = {}
    model = {}
    for pair in arguments.flat:
        flat.update(read_report(pair))
    for pair in arguments.model:
        model.update(read_report(pair))
    if not flat:
        print("CHECK FAIL: handoff compare, the flat reports hold no port paths")
        return 1

    failures = []
    groups = {}
    for key in sorted(set(flat) | set(model)):
        corner, group, port, delay = key
        flat_slack, sram = flat.get(key, (None, False))
        model_slack, _ = model.get(key, (None, False))
        if key not in flat or key not in model:
            failures.append(f"{corner} {port} {delay}: timed on one side only")
            continue
        if flat_slack is None and model_slack is None:
            failures.append(f"{corner} {port} {delay}: no path on either side")
            continue
        if flat_slack is None or model_slack is None:
            side = "flat" if flat_slack is None else "view"
            failures.append(f"{corner} {port} {delay}: no path in the {side}")
            continue
        difference = model_slack - flat_slack
        entry = groups.setdefault((corner, group, delay), {"worst": None, "count": 0, "sram": False})
        entry["count"] += 1
        entry["sram"] |= sram
        if entry["worst"] is None or abs(difference) > abs(entry["worst"][0]):
            entry["worst"] = (difference, port, flat_slack, model_slack)
        if abs(difference) > arguments.limit:
            failures.append(f"{corner} {port} {delay}: flat {flat_slack:.1f} ps, view {model_slack:.1f} ps, "
                            f"{difference:+.1f} ps")

    print(f"{'corner':6} {'group':7} {'check':5} {'ports':>5} {'worst difference':>17}  port (flat, view)")
    for (corner, group, delay), entry in sorted(groups.items()):
        difference, port, flat_slack, model_slack = entry["worst"]
        check = {"max": "setup", "min": "hold"}[delay]
        note = "  estimate, SRAM typical view" if entry["sram"] else ""
        print(f"{corner:6} {group:7} {check:5} {entry['count']:5} {difference:+14.1f} ps  "
              f"{port} ({flat_slack:.1f}, {model_slack:.1f}){note}")
    for failure in failures[:20]:
        print(f"handoff compare: {failure}")
    if failures:
        print(f"CHECK FAIL: handoff compare, {len(failures)} port paths differ by more than {arguments.limit} ps or lack a path")
        return 1
    print(f"CHECK PASS: handoff compare, every port path of the view within {arguments.limit} ps of flat timing")
    return 0


# A copy of a Liberty view with the delay tables of one pin's arcs raised
def edit(arguments):
    text = open(arguments.liberty).read()
    start = text.find(f'pin("{arguments.pin}")')
    if start < 0:
        sys.exit(f"handoff compare: pin {arguments.pin} not found in {arguments.liberty}")
    depth = 0
    end = start
    for end in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    block = text[start:end]
    tables = re.compile(r"((?:cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\([^)]*\)\s*\{\s*values\s*\()([^)]*)\)")

    def raise_values(match):
        values = re.sub(r"-?\d+(\.\d+)?(e-?\d+)?",
                        lambda number: f"{float(number.group(0)) + arguments.add:g}", match.group(2))
        return match.group(1) + values + ")"

    changed, count = tables.subn(raise_values, block)
    if count == 0:
        sys.exit(f"handoff compare: pin {arguments.pin} has no delay table in {arguments.liberty}")
    open(arguments.out, "w").write(text[:start] + changed + text[end:])
    print(f"handoff compare: {count} tables of {arguments.pin} raised by {arguments.add} in {arguments.out}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    checker = commands.add_parser("check")
    checker.add_argument("--flat", action="append", required=True, help="flat compare report")
    checker.add_argument("--model", action="append", required=True, help="view compare report")
    checker.add_argument("--limit", type=float, default=5.0, help="ps")
    editor = commands.add_parser("edit")
    editor.add_argument("--liberty", required=True)
    editor.add_argument("--pin", required=True)
    editor.add_argument("--add", type=float, required=True, help="library time units")
    editor.add_argument("--out", required=True)
    arguments = parser.parse_args()
    return compare(arguments) if arguments.command == "check" else edit(arguments)


if __name__ == "__main__":
    sys.exit(main())
