#!/usr/bin/env python3
# =============================================================================
# flat_take.py : settled copy of a level's final database
# =============================================================================

import argparse
import hashlib
import os
import shutil
import sys
import time


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# The final stage writes the database first and the netlist last, so a
# netlist older than the database, or either written in the last minute,
# means that the stage is still running.
def unsettled(database, netlist, settle):
    for path in (database, netlist):
        if not os.path.isfile(path):
            sys.exit(f"flat take: {path} missing")
    now = time.time()
    if os.path.getmtime(netlist) < os.path.getmtime(database):
        return f"{netlist} is older than {database}"
    for path in (database, netlist):
        age = now - os.path.getmtime(path)
        if age < settle:
            return f"{path} written {age:.0f} s ago"
    return ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="copies go to OUT.odb and OUT.v")
    parser.add_argument("--settle", type=float, default=60)
    parser.add_argument("--wait", type=float, default=30)
    parser.add_argument("--tries", type=int, default=40)
    args = parser.parse_args()

    pairs = [(args.database, args.out + ".odb"), (args.netlist, args.out + ".v")]
    for attempt in range(args.tries):
        reason = unsettled(args.database, args.netlist, args.settle)
        if not reason:
            before = [digest(source) for source, _ in pairs]
            for source, copy in pairs:
                shutil.copyfile(source, copy + ".part")
            after = [digest(source) for source, _ in pairs]
            copies = [digest(copy + ".part") for _, copy in pairs]
            if before == after == copies:
                for _, copy in pairs:
                    os.replace(copy + ".part", copy)
                with open(args.out + ".manifest", "w") as manifest:
                    for (source, copy), value in zip(pairs, before):
                        stamp = time.strftime("%Y-%m-%d %H:%M:%S", time.localtime(os.path.getmtime(source)))
                        manifest.write(f"{value}  {source}  {stamp}\n")
                print(f"flat take: {args.database} and {args.netlist}")
                return
            reason = "rewritten while it was copied"
        print(f"flat take: {reason}, trying again in {args.wait:.0f} s")
        time.sleep(args.wait)
    sys.exit(f"flat take: {args.database} did not settle in {args.tries} tries")


if __name__ == "__main__":
    main()
