# ============================================================================
# handoff_check_lef.py : abstract LEF read back against the database
# ============================================================================
"""Run as: openroad -python flow/handoff_check_lef.py --odb DB --tech-lef LEF --lef ABSTRACT"""

import argparse
import sys

import odb

BLOCKED_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
SUPPLY_LAYER = "TopMetal1"
# The abstract states areas to four decimals
AREA_TOLERANCE_UM2 = 0.0001


def antenna_areas(mterm):
    """Largest gate and diffusion area entries of a pin, 0 where there is none."""
    gate = diff = 0.0
    if mterm.hasDefaultAntennaModel():
        gate = max([area for area, _ in mterm.getDefaultAntennaModel().getGateArea()], default=0.0)
    diff = max([area for area, _ in mterm.getDiffArea()], default=0.0)
    return gate, diff


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", required=True)
    args = parser.parse_args()

    design = odb.dbDatabase.create()
    odb.read_db(design, args.odb)
    block = design.getChip().getBlock()
    expected = {bterm.getName(): bterm.getSigType() for bterm in block.getBTerms()}

    # The abstract goes into a database of its own, as the chip reads it
    abstract = odb.dbDatabase.create()
    odb.read_lef(abstract, args.tech_lef)
    library = odb.read_lef(abstract, args.lef)
    master = library.findMaster(block.getName()) if library else None

    faults = []
    if master is None:
        print(f"FAIL  macro {block.getName()} not found in {args.lef}")
        sys.exit(1)

    found = {}
    for mterm in master.getMTerms():
        layers = {box.getTechLayer().getName() for mpin in mterm.getMPins() for box in mpin.getGeometry()
                  if box.getTechLayer() is not None}
        found[mterm.getName()] = (mterm.getSigType(), layers)
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    shapeless = sorted(name for name, (_, layers) in found.items() if not layers)
    print(f"pins     {len(found):5d} in the LEF, {len(expected)} in the database")
    if missing:
        faults.append(f"pins {len(missing)} missing from the LEF, first {missing[0]}")
    if extra:
        faults.append(f"pins {len(extra)} not in the database, first {extra[0]}")
    if shapeless:
        faults.append(f"pins {len(shapeless)} without a shape, first {shapeless[0]}")

    for supply in ("VDD", "VSS"):
        kind, layers = found.get(supply, (None, set()))
        if layers != {SUPPLY_LAYER}:
            faults.append(f"supply {supply} on {sorted(layers) or 'no layer'}, not {SUPPLY_LAYER}")
        else:
            print(f"supply   {supply} on {SUPPLY_LAYER}, {kind}")

    width, height = master.getWidth(), master.getHeight()
    blocked = {}
    for box in master.getObstructions():
        layer = box.getTechLayer()
        if layer is not None:
            blocked.setdefault(layer.getName(), []).append(box)
    for name in BLOCKED_LAYERS:
        whole = any(box.xMin() <= 0 and box.yMin() <= 0 and box.xMax() >= width and box.yMax() >= height
                    for box in blocked.get(name, []))
        if not whole:
            faults.append(f"obstruction {name} does not cover the outline")
    print(f"blocked  {' '.join(sorted(blocked))}")

    # Antenna areas of each signal pin against the cells on its net, from the
    # kit's antenna data as the database holds it
    checked = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        mterm = master.findMTerm(name)
        if bterm.getSigType() in ("POWER", "GROUND") or mterm is None:
            continue
        gate = diff = 0.0
        net = bterm.getNet()
        for iterm in net.getITerms() if net else []:
            cell_gate, cell_diff = antenna_areas(iterm.getMTerm())
            gate, diff = gate + cell_gate, diff + cell_diff
        stated_gate, stated_diff = antenna_areas(mterm)
        direction = bterm.getIoType()
        for kind, stated, design, needed in (("ANTENNAGATEAREA", stated_gate, gate, direction == "INPUT"),
                                             ("ANTENNADIFFAREA", stated_diff, diff, direction == "OUTPUT")):
            if needed and design <= 0:
                faults.append(f"antenna {name} is an {direction.lower()} with no {kind[7:11].lower()} area on its net")
            elif (needed or design > 0) and stated <= 0:
                faults.append(f"antenna {name} has no {kind}, the design has {design:.4f} um2")
            elif abs(stated - design) > AREA_TOLERANCE_UM2:
                faults.append(f"antenna {name} {kind} {stated:.4f} um2, the design has {design:.4f} um2")
        checked += 1
    print(f"antenna  {checked:5d} signal pins compared with the cells on their nets")
    if checked == 0:
        faults.append("antenna no signal pin compared")

    die = block.getDieArea()
    if (width, height) != (die.dx(), die.dy()):
        faults.append(f"size {width} x {height} against the die's {die.dx()} x {die.dy()}")

    for fault in faults:
        print(f"FAIL  {fault}")
    if faults:
        print(f"abstract check: FAILED, {len(faults)} findings")
        sys.exit(1)
    print("abstract check: PASSED")


if __name__ == "__main__":
    main()
