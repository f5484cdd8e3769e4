# ============================================================================
# handoff_antenna.py : antenna areas of the block's pins into its LEF
# ============================================================================
"""Run as: openroad -python flow/handoff_antenna.py --odb DB --lef ABSTRACT --cell-lef LEF..."""

import argparse
import re
import sys

import odb


def cell_antennas(paths):
    """{(macro, pin): {"gate": um2, "diff": um2}} from the kit's LEF text, largest layer entry."""
    found = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                line = line.split("#")[0]
                if match := re.match(r"\s*MACRO\s+(\S+)", line):
                    macro, pin = match[1], None
                elif macro and (match := re.match(r"\s*PIN\s+(\S+)", line)):
                    pin = match[1]
                    found.setdefault((macro, pin), {})
                elif pin and (match := re.match(r"\s*END\s+(\S+)", line)) and match[1] == pin:
                    pin = None
                elif pin and (match := re.match(r"\s*ANTENNA(GATE|DIFF)AREA\s+([\d.eE+-]+)", line)):
                    kind = match[1].lower()
                    entry = found[(macro, pin)]
                    entry[kind] = max(entry.get(kind, 0.0), float(match[2]))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--cell-lef", nargs="+", required=True)
    args = parser.parse_args()

    kit = cell_antennas(args.cell_lef)
    if not any(kit.values()):
        sys.exit(f"handoff antenna: no antenna areas in {' '.join(args.cell_lef)}")

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()

    # Gate area of every input on the port's net, diffusion of every driver
    # and diode on it
    areas, faults = {}, []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name, net = bterm.getName(), bterm.getNet()
        gate = diff = 0.0
        for iterm in net.getITerms() if net else []:
            key = (iterm.getInst().getMaster().getName(), iterm.getMTerm().getName())
            if key not in kit:
                faults.append(f"{name}: {key[0]}/{key[1]} is in no cell LEF")
                continue
            if not kit[key]:
                faults.append(f"{name}: {key[0]}/{key[1]} has no antenna area in the cell LEF")
            gate += kit[key].get("gate", 0.0)
            diff += kit[key].get("diff", 0.0)
        layer = bterm.getBPins()[0].getBoxes()[0].getTechLayer().getName() if bterm.getBPins() else None
        if bterm.getIoType() == "INPUT" and gate <= 0:
            faults.append(f"{name}: input with no gate on its net")
        if bterm.getIoType() == "OUTPUT" and diff <= 0:
            faults.append(f"{name}: output with no driver diffusion on its net")
        areas[name] = (gate, diff, layer)
    if faults:
        for fault in faults[:20]:
            print(f"handoff antenna: {fault}")
        sys.exit(f"handoff antenna: {len(faults)} pins without their antenna area")

    # Into each PIN of the abstract, after its USE line
    with open(args.lef) as handle:
        lines = handle.read().split("\n")
    text, pin, written = [], None, set()
    for line in lines:
        text.append(line)
        if match := re.match(r"  PIN (\S+)$", line):
            pin = match[1]
        elif pin and re.match(r"    USE \S+ ;$", line) and pin in areas:
            gate, diff, layer = areas[pin]
            if diff > 0:
                text.append(f"    ANTENNADIFFAREA {diff:.4f} LAYER {layer} ;")
            if gate > 0:
                text.append("    ANTENNAMODEL OXIDE1 ;")
                text.append(f"    ANTENNAGATEAREA {gate:.4f} LAYER {layer} ;")
            written.add(pin)
            pin = None
    if set(areas) - written:
        sys.exit(f"handoff antenna: {len(set(areas) - written)} pins not found in {args.lef}, "
                 f"first {sorted(set(areas) - written)[0]}")
    with open(args.lef, "w") as handle:
        handle.write("\n".join(text))

    inputs = [area for area in areas.values() if area[0] > 0]
    outputs = [area for area in areas.values() if area[1] > 0]
    print(f"handoff antenna: {len(areas)} pins, gate area on {len(inputs)} "
          f"({min(a[0] for a in inputs):.4f} to {max(a[0] for a in inputs):.4f} um2), "
          f"diffusion on {len(outputs)} "
          f"({min(a[1] for a in outputs):.4f} to {max(a[1] for a in outputs):.4f} um2)")


if __name__ == "__main__":
    main()
