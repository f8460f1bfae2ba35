#!/usr/bin/env python3
# =============================================================================
# flat_bad.py : faulty copies of the block SPEF
# =============================================================================

import argparse
import re
import sys


def net_sections(lines):
    start = None
    for number, line in enumerate(lines):
        if line.startswith("*D_NET"):
            start = number
        elif line.startswith("*END") and start is not None:
            yield start, number
            start = None


# The tile's clock pin gets a resistor and a load of its own, which delays
# that one tile's tree.
def slow_clock(lines, instance, pin, resistance, capacitance):
    index = None
    for line in lines:
        if line.startswith("*NAME_MAP"):
            continue
        words = line.split()
        if len(words) == 2 and words[1] == instance:
            index = words[0]
            break
        if line.startswith("*PORTS") or line.startswith("*D_NET"):
            break
    if index is None:
        sys.exit(f"flat bad: {instance} not in the name map")
    node = f"{index}:{pin}"

    for start, end in net_sections(lines):
        if not any(line.startswith(f"*I {node} ") for line in lines[start:end]):
            continue
        section = None
        changed = {"cap": 0, "res": 0}
        for number in range(start, end):
            words = lines[number].split()
            if words and words[0] in ("*CAP", "*RES"):
                section = words[0]
                continue
            if section == "*CAP" and len(words) == 3 and words[1] == node:
                words[2] = f"{float(words[2]) + capacitance:g}"
                changed["cap"] += 1
            elif section == "*RES" and len(words) == 4 and node in words[1:3]:
                words[3] = f"{resistance:g}"
                changed["res"] += 1
            else:
                continue
            lines[number] = " ".join(words) + "\n"
        if changed["cap"] != 1 or changed["res"] != 1:
            sys.exit(f"flat bad: {node} has {changed['cap']} capacitors and {changed['res']} resistors, not one of each")
        head = lines[start].split()
        lines[start] = f"{head[0]} {head[1]} {float(head[2]) + capacitance:g}\n"
        print(f"flat bad: net {head[1]} at {instance}/{pin}: {resistance:g} ohm and {capacitance * 1000:g} fF more")
        return lines
    sys.exit(f"flat bad: no net reaches {instance}/{pin}")


def drop_nets(lines, every):
    kept = []
    last = 0
    dropped = 0
    for count, (start, end) in enumerate(net_sections(lines)):
        if count % every == 0:
            kept.extend(lines[last:start])
            last = end + 1
            dropped += 1
    kept.extend(lines[last:])
    print(f"flat bad: {dropped} nets dropped, one in {every}")
    return kept


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--slow-clock", metavar="INSTANCE/PIN")
    parser.add_argument("--resistance", type=float, default=5000.0, help="ohm")
    parser.add_argument("--capacitance", type=float, default=0.03, help="pF")
    parser.add_argument("--drop-every", type=int)
    args = parser.parse_args()

    with open(args.spef) as stream:
        lines = stream.readlines()
    if args.slow_clock:
        instance, pin = args.slow_clock.split("/")
        lines = slow_clock(lines, instance, pin, args.resistance, args.capacitance)
    if args.drop_every:
        lines = drop_nets(lines, args.drop_every)
    with open(args.out, "w") as stream:
        stream.writelines(lines)


if __name__ == "__main__":
    main()
