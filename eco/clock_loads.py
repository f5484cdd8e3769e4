#!/usr/bin/env python3
# ============================================================================
# clock_loads.py : clock cells whose driver an ECO cell replaced
# ============================================================================
"""Run as: openroad -python eco/clock_loads.py --start START.odb --final FINAL.odb
--list LIST... --out OUT.txt"""

import argparse
import sys

import odb


def clock_drivers(path):
    """Driver instance of every instance input on a clock net, by name."""
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    drivers = {}
    for net in block.getNets():
        if net.getSigType() != "CLOCK":
            continue
        driver = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                driver = iterm.getInst().getName()
        for iterm in net.getITerms():
            if iterm.isInputSignal():
                drivers[iterm.getInst().getName()] = driver
    return drivers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--list", required=True, nargs="+")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    changed = set()
    for path in options.list:
        with open(path) as handle:
            changed.update(line.strip() for line in handle if line.strip())

    start = clock_drivers(options.start)
    final = clock_drivers(options.final)
    if not start or not final:
        print("clock_loads: no clock net in a database")
        return 1

    # A load counts only where the ECO's own cells took or left its driver
    loads = []
    for name, driver in sorted(final.items()):
        before = start.get(name)
        if name in changed or name not in start or before == driver:
            continue
        if driver in changed or before in changed:
            loads.append(name)
    with open(options.out, "w") as handle:
        handle.write("".join(name + "\n" for name in loads))
    print(f"clock_loads: {len(loads)} clock cells with a driver that the ECO put in or took out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
