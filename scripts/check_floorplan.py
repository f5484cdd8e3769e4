# ============================================================================
# check_floorplan.py : placed design against the floorplan and scan targets
# ============================================================================
"""Run as: openroad -python scripts/check_floorplan.py --odb DB --settings MK
Prints one line for each check and exits non-zero if any fails or cannot run."""

import argparse
import re
import sys

import odb

PLANNED_TOLERANCE = 1.0
PLACED_TOLERANCE = 3.0
ASPECT_TOLERANCE = 0.005
CORNER_REACH_UM = 100.0
ROUTING_LAYERS = ("Metal1", "Metal5")
TARGETS = {"CORE_UTILIZATION": 0.52, "CORE_ASPECT": 1.5, "PLACE_DENSITY": 0.6, "MACRO_SPACING": 60.0}
PIN_SIDES = {
    "west": ("tun_", "tod_"),
    "north": ("bb_", "ifft_"),
    "east": ("duc_",),
    "south": ("ring_", "scan_", "core_rst_n", "core_clk"),
}
SCAN_TWINS = {"sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2", "sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2"}
PLAIN_FLOPS = {"sg13g2_dfrbpq_1", "sg13g2_dfrbpq_2", "sg13g2_dfrbp_1", "sg13g2_dfrbp_2"}
BUFFERS = re.compile(r"^sg13g2_(buf|dlygate)")


class Results:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")
        if not passed:
            self.failed += 1

    def note(self, name, detail):
        print(f"NOTE  {name:<22} {detail}")


def read_settings(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def gap(a, b):
    """Edge-to-edge distance between two boxes, 0 if they touch or overlap."""
    dx = max(b.xMin() - a.xMax(), a.xMin() - b.xMax(), 0)
    dy = max(b.yMin() - a.yMax(), a.yMin() - b.yMax(), 0)
    return max(dx, dy)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
def check_settings(results, settings):
    for name, target in TARGETS.items():
        if name not in settings:
            results.check(f"setting {name}", False, "missing from the flow settings")
            continue
        try:
            value = float(settings[name])
        except ValueError:
            results.check(f"setting {name}", False, f"'{settings[name]}' is not a number")
            continue
        if name == "MACRO_SPACING":
            results.check(f"setting {name}", value >= target, f"{value:g} um, at least {target:g}")
        elif name == "PLACE_DENSITY":
            results.check(f"setting {name}", value <= target, f"{value:g}, at most {target:g}")
        else:
            results.check(f"setting {name}", abs(value - target) < 1e-9, f"{value:g}, target {target:g}")
    layers = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    results.check("setting layers", layers == ROUTING_LAYERS, f"{layers[0]} to {layers[1]}")


# ----------------------------------------------------------------------------
# Outline and utilisation
# ----------------------------------------------------------------------------
def read_floorplan_report(path):
    """Cell and macro areas that the floorplan stage planned, in um2."""
    found = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^(cells planned|macro area|planned utilisation)\s+([\d.]+)\s+(um2|%)\s*$", line)
            if match:
                found[match.group(1)] = float(match.group(2))
    missing = {"cells planned", "macro area", "planned utilisation"} - set(found)
    if missing:
        raise ValueError(f"{path} has no line for {', '.join(sorted(missing))}")
    return found


def corners(text):
    values = [float(value) for value in text.split()]
    if len(values) != 4:
        raise ValueError(f"'{text}' is not four corners")
    return values


def check_outline(results, block, settings, report):
    dbu = block.getDbUnitsPerMicron()
    for name, box in (("DIE_AREA", block.getDieArea()), ("CORE_AREA", block.getCoreArea())):
        built = [um(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]
        if name not in settings:
            results.check(f"outline {name}", False, "missing from the flow settings")
            continue
        planned = corners(settings[name])
        results.check(f"outline {name}", all(abs(a - b) < 0.5 / dbu for a, b in zip(built, planned)),
                      f"built {' '.join(f'{value:.2f}' for value in built)}, settings {settings[name]}")

    core = block.getCoreArea()
    aspect = core.dx() / core.dy()
    results.check("aspect", abs(aspect / TARGETS["CORE_ASPECT"] - 1) <= ASPECT_TOLERANCE,
                  f"core {um(block, core.dx()):.2f} x {um(block, core.dy()):.2f} um, {aspect:.4f} against 1.5")

    core_um2 = core.dx() * core.dy() / dbu ** 2
    planned = 100.0 * (report["cells planned"] + report["macro area"]) / core_um2
    target = 100 * TARGETS["CORE_UTILIZATION"]
    results.check("utilisation planned", abs(planned - target) <= PLANNED_TOLERANCE
                  and abs(planned - report["planned utilisation"]) < 0.01,
                  f"{planned:.2f}% (cells {report['cells planned']:.0f} um2 planned and SRAMs over the core,"
                  f" {report['planned utilisation']:.2f}% reported), target {target:g} +/- {PLANNED_TOLERANCE:g}")

    cells = macros = 0.0
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.getName().startswith(
                ("sg13g2_fill", "sg13g2_decap")):
            continue
        if not inst.isPlaced():
            unplaced += 1
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macros += area
        else:
            cells += area
    core_area = core.dx() * core.dy()
    utilization = 100.0 * (cells + macros) / core_area
    results.check("placed", unplaced == 0, f"{unplaced} instances unplaced")
    results.check("utilisation placed", abs(utilization - target) <= PLACED_TOLERANCE,
                  f"{utilization:.1f}% (cells {cells / dbu ** 2:.0f} um2 and SRAMs over the core),"
                  f" target {target:g} +/- {PLACED_TOLERANCE:g}")


# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
def pin_edge(inst):
    """Which edge of the placed instance holds its signal pins."""
    box = inst.getBBox()
    lows = highs = 0
    for iterm in inst.getITerms():
        if iterm.getSigType() != "SIGNAL" or iterm.getNet() is None:
            continue
        found, x, y = iterm.getAvgXY()
        if not found:
            continue
        if y - box.yMin() < box.yMax() - y:
            lows += 1
        else:
            highs += 1
    if lows and highs:
        return None
    return "bottom" if lows else "top" if highs else None


def anchored(boxes, core, spacing):
    """SRAMs against a core edge, and those packed at the keep-out beside them in a row."""
    found = {name for name, box in boxes.items() if box.xMin() == core.xMin() or box.xMax() == core.xMax()
             or box.yMin() == core.yMin() or box.yMax() == core.yMax()}
    grown = True
    while grown:
        grown = False
        for name, box in boxes.items():
            if name in found:
                continue
            if any(abs(gap(box, boxes[other]) - spacing) <= 1 and box.yMin() < boxes[other].yMax()
                   and boxes[other].yMin() < box.yMax() for other in found):
                found.add(name)
                grown = True
    return found


def check_macros(results, block, spacing_um):
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    results.check("SRAM count", len(macros) == 10, f"{len(macros)} placed, 10 planned")
    spacing = spacing_um * block.getDbUnitsPerMicron()
    boxes = {inst.getName(): inst.getBBox() for inst in macros}

    for inst in macros:
        name, box = inst.getName(), inst.getBBox()
        orient = inst.getOrient()
        results.check(f"orientation {name}", orient in ("R0", "MX"), orient)

        flush = [edge for edge, hit in (("west", box.xMin() == core.xMin()), ("east", box.xMax() == core.xMax()),
                                        ("south", box.yMin() == core.yMin()), ("north", box.yMax() == core.yMax()))
                 if hit]
        packed = [other for other in anchored(boxes, core, spacing) if other != name and abs(
            gap(box, boxes[other]) - spacing) <= 1 and box.yMin() < boxes[other].yMax() and boxes[other].yMin() < box.yMax()]
        results.check(f"flush {name}", bool(flush or packed),
                      ", ".join(flush) if flush else f"at the keep-out from {packed[0]}" if packed
                      else "touches no core edge and no SRAM row")

        near = [(other, gap(box, other_box)) for other, other_box in boxes.items() if other != name]
        closest = min(near, key=lambda item: item[1])
        results.check(f"keep-out {name}", closest[1] >= spacing - 1,
                      f"{um(block, closest[1]):.1f} um to {closest[0]}")

        # The strip in front of the pin edge must be core area free of SRAMs
        edge = pin_edge(inst)
        if edge is None:
            results.check(f"pins {name}", False, "signal pins not on one long edge")
            continue
        if edge == "bottom":
            strip = (box.xMin(), box.yMin() - spacing, box.xMax(), box.yMin())
        else:
            strip = (box.xMin(), box.yMax(), box.xMax(), box.yMax() + spacing)
        inside = strip[1] >= core.yMin() and strip[3] <= core.yMax()
        blocked = [other for other, other_box in boxes.items() if other != name and overlaps(
            strip, (other_box.xMin(), other_box.yMin(), other_box.xMax(), other_box.yMax()))]
        results.check(f"pins {name}", inside and not blocked,
                      f"{edge} edge faces " + ("the core edge" if not inside else
                                               f"{blocked[0]}" if blocked else "the logic"))


# ----------------------------------------------------------------------------
# Pins and layers
# ----------------------------------------------------------------------------
def check_pins(results, block, tech):
    die = block.getDieArea()
    low, high = (tech.findLayer(name).getRoutingLevel() for name in ROUTING_LAYERS)
    wrong_side, wrong_layer, unplaced = [], [], []
    corner = None
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        expected = next((side for side, prefixes in PIN_SIDES.items() if name.startswith(prefixes)), None)
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            unplaced.append(name)
            continue
        box = boxes[0]
        side = ("west" if box.xMin() <= die.xMin() else "east" if box.xMax() >= die.xMax()
                else "south" if box.yMin() <= die.yMin() else "north" if box.yMax() >= die.yMax() else "inside")
        if side != expected:
            wrong_side.append(f"{name} on {side}")
        level = box.getTechLayer().getRoutingLevel()
        if not low <= level <= high:
            wrong_layer.append(f"{name} on {box.getTechLayer().getName()}")
        if name == "core_clk":
            corner = um(block, box.xMin() - die.xMin()) if side == "south" else None
    results.check("pins placed", not unplaced, f"{len(unplaced)} without a shape {unplaced[:5]}")
    results.check("pin sides", not wrong_side, f"{len(wrong_side)} on the wrong edge {wrong_side[:5]}")
    results.check("pin layers", not wrong_layer, f"{len(wrong_layer)} off Metal1 to Metal5 {wrong_layer[:5]}")
    results.check("core_clk corner", corner is not None and corner <= CORNER_REACH_UM,
                  f"{corner:.1f} um from the southwest corner" if corner is not None else "not on the south edge")


def check_layers(results, block, tech):
    low, high = block.getMinRoutingLayer(), block.getMaxRoutingLayer()
    names = {layer.getRoutingLevel(): layer.getName() for layer in tech.getLayers() if layer.getRoutingLevel()}
    results.check("routing layers", (names.get(low), names.get(high)) == ROUTING_LAYERS,
                  f"{names.get(low)} to {names.get(high)}")

    above = set()
    top_level = tech.findLayer(ROUTING_LAYERS[1]).getRoutingLevel()
    for net in block.getNets():
        if net.isSpecial():
            for swire in net.getSWires():
                for box in swire.getWires():
                    if box.getTechLayer() is not None and box.getTechLayer().getName() == "TopMetal2":
                        above.add(f"{net.getName()} on TopMetal2")
            continue
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while (opcode := decoder.next()) != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > top_level:
                above.add(f"{net.getName()} on {layer.getName()}")
                break
    results.check("wiring layers", not above, f"{len(above)} nets above their layers {sorted(above)[:5]}")


# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
def driver_of(net):
    """The instance terminal or port that drives a net, through buffers."""
    for _ in range(64):
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
            return ports[0] if ports else None
        inst = drivers[0].getInst()
        if not BUFFERS.match(inst.getMaster().getName()):
            return drivers[0]
        net = next((iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal()), None)
        if net is None:
            return None
    return None


def check_scan(results, block, settings):
    plan = {}
    for name in ("SCAN_CORE_CHAINS", "SCAN_RING_CHAINS", "SCAN_MAX_LENGTH"):
        if not settings.get(name, "").isdigit():
            results.check(f"setting {name}", False, "missing from the flow settings")
            return
        plan[name] = int(settings[name])
    ports = [bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_in[")]
    chains = plan["SCAN_CORE_CHAINS"] + plan["SCAN_RING_CHAINS"]
    results.check("scan ports", len(ports) == chains, f"{len(ports)} scan_in ports for {chains} planned chains")

    flops = [inst for inst in block.getInsts() if inst.getMaster().getName() in SCAN_TWINS]
    plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName() in PLAIN_FLOPS]
    results.check("scan flops", bool(flops) and not plain, f"{len(flops)} scan flops, {len(plain)} plain {plain[:3]}")

    gates = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_slgcp")]
    loose = []
    for gate in gates:
        net = gate.findITerm("SCE").getNet()
        source = driver_of(net) if net is not None else None
        if not isinstance(source, odb.dbBTerm) or source.getName() != "scan_en":
            loose.append(gate.getName())
    results.check("clock gates on scan_en", bool(gates) and not loose,
                  f"{len(gates)} gates, {len(loose)} not forced on by scan_en {loose[:3]}")

    # A chain link is a scan input driven by another flop or by a scan_in port
    links, own = {}, 0
    for flop in flops:
        net = flop.findITerm("SCD").getNet()
        source = driver_of(net) if net is not None else None
        if isinstance(source, odb.dbITerm) and source.getInst().getName() == flop.getName():
            own += 1
        elif source is not None:
            links[flop.getName()] = source
    if not links:
        results.note("scan chains", f"not yet stitched: all {own} scan inputs loop back to their own flop")
        return

    results.check("scan chains stitched", own == 0, f"{own} flops outside every chain")
    following = {}
    heads = {}
    for flop, source in links.items():
        if isinstance(source, odb.dbBTerm):
            heads[source.getName()] = flop
        else:
            following[source.getInst().getName()] = flop
    lengths = {}
    for port, flop in sorted(heads.items()):
        length, seen = 0, set()
        while flop is not None and flop not in seen:
            seen.add(flop)
            length += 1
            flop = following.get(flop)
        lengths[port] = length
    results.check("scan chain count", len(lengths) == chains,
                  f"{len(lengths)} chains, {plan['SCAN_CORE_CHAINS']} core and {plan['SCAN_RING_CHAINS']} ring planned")
    longest = max(lengths.values()) if lengths else 0
    results.check("scan chain length", longest <= plan["SCAN_MAX_LENGTH"],
                  f"longest {longest} flops, limit {plan['SCAN_MAX_LENGTH']}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan-report", required=True)
    args = parser.parse_args()

    results = Results()
    settings = read_settings(args.settings)
    check_settings(results, settings)

    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, args.odb)
        block = db.getChip().getBlock()
    except Exception as error:
        results.check("database", False, f"cannot read {args.odb}: {error}")
        return 1
    tech = db.getTech()
    spacing = float(settings.get("MACRO_SPACING", TARGETS["MACRO_SPACING"]))

    try:
        report = read_floorplan_report(args.floorplan_report)
    except (OSError, ValueError) as error:
        results.check("floorplan report", False, str(error))
        report = None

    for step in (lambda: check_outline(results, block, settings, report),
                 lambda: check_macros(results, block, max(spacing, TARGETS["MACRO_SPACING"])),
                 lambda: check_pins(results, block, tech),
                 lambda: check_layers(results, block, tech),
                 lambda: check_scan(results, block, settings)):
        try:
            step()
        except Exception as error:
            results.check("check could not run", False, f"{type(error).__name__}: {error}")

    print(f"{'FAILED' if results.failed else 'PASSED'}: {results.failed} checks failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
