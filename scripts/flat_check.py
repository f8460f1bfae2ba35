#!/usr/bin/env python3
# =============================================================================
# flat_check.py : judge the flat timing reports of both corners
# =============================================================================

import argparse
import re
import sys

GROUPS = ["quad-mate", "feed-through-bcast", "feed-through-res", "pass-through", "pass-through-port"]
CHECKS = {"SS": "setup", "FF": "hold"}

SLACK = re.compile(r"^flat: (SS|FF) (setup|hold) (\S+) (-?\d+\.\d) ps (\d+) endpoints\b")
SKEW = re.compile(r"^flat: (SS|FF) skew clk (-?\d+\.\d) ps over (\d+) pins\b")
ANNOTATION = re.compile(r"^flat: (SS|FF) parasitics (\d+) unannotated drivers (\d+) with loads (\d+) partial$")
PART = re.compile(r"^flat: (SS|FF) part ((tiles|strip|srams) -?\d+\.\d ps over \d+ pins|(setup|hold) ports-(in|out) (-?\d+\.\d ps \d+ endpoints|none))\b")
REFERENCE = re.compile(r"^flat: (SS|FF) reference \S+ \S+$")


def expected(corner):
    names = [f"{CHECKS[corner]} {group}" for group in GROUPS]
    names += ["setup registers", "hold registers", "skew clk", "parasitics"]
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", action="append", required=True, help="CORNER=FILE")
    parser.add_argument("--skew-limit", type=float, required=True)
    parser.add_argument("--unannotated-limit", type=int, required=True)
    args = parser.parse_args()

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
            elif PART.match(line) or REFERENCE.match(line):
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

    for miss in misses:
        print(f"miss: {miss}")
    if misses:
        print(f"CHECK FAIL: flat timing, {len(misses)} misses")
        sys.exit(1)
    print("CHECK PASS: flat timing")


if __name__ == "__main__":
    main()
