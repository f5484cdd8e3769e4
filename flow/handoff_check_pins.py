# ============================================================================
# handoff_check_pins.py : pin order file against the hand-off netlist
# ============================================================================
"""Run as: python3 flow/handoff_check_pins.py --netlist NETLIST --module NAME --pins CSV"""

import argparse
import csv
import re
import sys

COLUMNS = ["pin", "edge", "layer", "x_um", "y_um", "width_um"]
EDGES = {"west", "north", "east", "south", "top"}
SUPPLIES = {"VDD", "VSS"}


def netlist_ports(path, module):
    """Port bits of the module, in declaration order."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^\s*module\s+\\?{re.escape(module)}\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not match:
        raise ValueError(f"no module {module} in {path}")
    ports = []
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", match.group(1), re.M):
        for name in (name.strip().lstrip("\\") for name in names.split(",")):
            if not name:
                continue
            if msb:
                step = 1 if int(lsb) >= int(msb) else -1
                ports += [(f"{name}[{bit}]", direction) for bit in range(int(msb), int(lsb) + step, step)]
            else:
                ports.append((name, direction))
    if not ports:
        raise ValueError(f"module {module} in {path} declares no port")
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--pins", required=True)
    args = parser.parse_args()

    faults = []
    try:
        ports = netlist_ports(args.netlist, args.module)
        with open(args.pins, newline="") as handle:
            rows = list(csv.reader(handle))
    except (OSError, ValueError) as error:
        print(f"FAIL  input {error}")
        print("pin order check: FAILED, 1 findings")
        sys.exit(1)

    if not rows or rows[0] != COLUMNS:
        faults.append(f"header {','.join(rows[0]) if rows else 'missing'}, not {','.join(COLUMNS)}")
        rows = rows[:1]
    listed = {}
    for number, row in enumerate(rows[1:], 2):
        try:
            name, edge, layer, x, y, width = row
            x, y, width = float(x), float(y), float(width)
        except ValueError:
            faults.append(f"line {number} not read: {','.join(row)}")
            continue
        if edge not in EDGES or not layer or width <= 0:
            faults.append(f"line {number}: {name} has edge {edge!r}, layer {layer!r}, width {width}")
            continue
        listed.setdefault(name, []).append(edge)

    names = {name for name, _ in ports}
    missing = [name for name, _ in ports if name not in listed]
    extra = sorted(set(listed) - names - SUPPLIES)
    supplies = sorted(SUPPLIES - set(listed))
    doubled = sorted(name for name, edges in listed.items() if name not in SUPPLIES and len(edges) > 1)
    print(f"ports    {len(ports):5d} in the netlist, {len(set(listed) - SUPPLIES)} in {args.pins}")
    print(f"supply   {sum(len(listed.get(name, [])) for name in SUPPLIES):5d} strap rows")
    for name in missing:
        faults.append(f"pin {name} of the netlist is missing from the pin order")
    for name in extra:
        faults.append(f"pin {name} of the pin order is not in the netlist")
    for name in supplies:
        faults.append(f"supply {name} has no row")
    for name in doubled:
        faults.append(f"pin {name} has {len(listed[name])} rows")

    for fault in faults[:40]:
        print(f"FAIL  {fault}")
    if len(faults) > 40:
        print(f"FAIL  and {len(faults) - 40} more")
    if faults:
        print(f"pin order check: FAILED, {len(faults)} findings")
        sys.exit(1)
    print("pin order check: PASSED")


if __name__ == "__main__":
    main()
