#!/usr/bin/env python3
# Threshold-voltage share of the netlist

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import Netlist  # noqa: E402

MACROS = ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default="build/flow/final/waitara_rme.v")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    # Read the netlist
    print(f"slvt-share: reading {arguments.netlist}")
    try:
        netlist = Netlist(arguments.netlist)
    except (OSError, ValueError) as error:
        print(f"slvt-share: ERROR {error}")
        print("SLVT-SHARE FAIL: netlist not read")
        return 1

    # Count the standard cells by threshold voltage
    counts = {"L": 0, "R": 0, "SL": 0}
    skipped = 0
    macros = 0
    unknown = set()
    for master, _ in netlist.instances.values():
        if master in MACROS:
            macros += 1
            continue
        if PHYSICAL.match(master):
            skipped += 1
            continue
        found = FLAVOUR.search(master)
        if found:
            counts[found.group(1)] += 1
        else:
            unknown.add(master)
    total = sum(counts.values())
    print(f"slvt-share: {total} standard cells, {macros} macros, {skipped} tap and fill cells left out")
    if unknown:
        print(f"slvt-share: ERROR masters of no known flavour: {', '.join(sorted(unknown))}")
        print("SLVT-SHARE FAIL: unknown masters")
        return 1
    if total == 0:
        print("SLVT-SHARE FAIL: no standard cells")
        return 1

    # Report each share and judge the SLVT one
    for tag in ("L", "R", "SL"):
        print(f"slvt-share: {NAMES[tag]:4s} {counts[tag]:7d} cells {100.0 * counts[tag] / total:6.2f}%")
    share = 100.0 * counts["SL"] / total
    if share > arguments.limit:
        print(f"SLVT-SHARE FAIL: {share:.2f}% is above {arguments.limit:.0f}%")
        return 1
    print(f"SLVT-SHARE PASS: {share:.2f}% is at most {arguments.limit:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
