# ============================================================================
# handoff_pins.py : pin order of the block and its edge check
# ============================================================================
"""Run as: openroad -python flow/handoff_pins.py --odb DB --out CSV"""

import argparse
import sys

import odb

# Edge of each pin by name prefix, as the floorplan places them
PLAN = {
    "west": ("tun_", "tod_"),
    "north": ("bb_", "ifft_"),
    "east": ("duc_",),
    "south": ("core_clk", "core_rst_n", "ring_", "scan_"),
}
SUPPLY_LAYER = "TopMetal1"


def planned_edge(name):
    return next((edge for edge, prefixes in PLAN.items() if name.startswith(prefixes)), None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    rows, faults = [], []
    for bterm in block.getBTerms():
        name = bterm.getName()
        supply = bterm.getSigType() in ("POWER", "GROUND")
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            faults.append(f"unplaced {name} has no shape")
            continue
        for box in boxes if supply else boxes[:1]:
            layer = box.getTechLayer().getName()
            if supply:
                edge = "top"
            elif box.xMin() <= die.xMin():
                edge = "west"
            elif box.xMax() >= die.xMax():
                edge = "east"
            elif box.yMin() <= die.yMin():
                edge = "south"
            elif box.yMax() >= die.yMax():
                edge = "north"
            else:
                edge = "inside"
            x = (box.xMin() + box.xMax()) / 2
            y = (box.yMin() + box.yMax()) / 2
            # Width along the edge, and across a supply strap
            width = box.getDY() if edge in ("west", "east") else box.getDX()
            rows.append((edge, name, layer, x, y, width))

            expected = "top" if supply else planned_edge(name)
            if supply and layer != SUPPLY_LAYER:
                faults.append(f"supply {name} has a pin on {layer}")
            elif expected is None:
                faults.append(f"pin side {name} matches no planned prefix")
            elif edge != expected:
                faults.append(f"pin side {name} on {edge}, planned {expected}")

    # West and east run south to north, north, south and top run west to east
    along = {"west": 4, "east": 4, "north": 3, "south": 3, "top": 3, "inside": 3}
    order = ["west", "north", "east", "south", "top", "inside"]
    rows.sort(key=lambda row: (order.index(row[0]), row[along[row[0]]], row[4], row[1]))

    with open(args.out, "w") as handle:
        handle.write("pin,edge,layer,x_um,y_um,width_um\n")
        for edge, name, layer, x, y, width in rows:
            handle.write(f"{name},{edge},{layer},{x / dbu:.3f},{y / dbu:.3f},{width / dbu:.3f}\n")

    counts = {edge: len({row[1] for row in rows if row[0] == edge}) for edge in order}
    for edge in order:
        if counts[edge]:
            print(f"{edge:<8} {counts[edge]:5d} pins")
    for fault in faults:
        print(f"FAIL  {fault}")
    if faults:
        print(f"pin order: FAILED, {len(faults)} findings")
        sys.exit(1)
    print(f"pin order: PASSED, {len(rows)} shapes of {len(block.getBTerms())} pins in {args.out}")


if __name__ == "__main__":
    main()
