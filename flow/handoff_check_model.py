# ============================================================================
# handoff_check_model.py : timing model arcs against the block's own timing
# ============================================================================
"""Run as: python3 flow/handoff_check_model.py --model LIB --arcs TXT --cell NAME --tolerance-ps PS"""

import argparse
import bisect
import re
import sys

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([(){};:,])|(\\\n)|(\n)|([^\s(){};:,"]+))', re.S)


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise ValueError(f"unreadable Liberty near {text[position:position + 40]!r}")
            return
        position = match.end()
        comment, string, mark, joined, newline, word = match.groups()
        if comment or joined:
            continue
        if newline:
            yield ("newline", None)
        elif string is not None:
            yield ("word", string[1:-1])
        elif mark:
            yield (mark, mark)
        elif word:
            yield ("word", word)


class Group:
    def __init__(self, kind, names):
        self.kind, self.names = kind, names
        self.attributes, self.groups = {}, []

    def all(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse(text):
    stream = [token for token in tokens(text)]
    position = 0
    root = Group("root", [])
    stack = [root]
    while position < len(stream):
        kind, value = stream[position]
        if kind in ("newline", ";"):
            position += 1
            continue
        if kind == "}":
            stack.pop()
            if not stack:
                raise ValueError("unbalanced braces in the Liberty")
            position += 1
            continue
        if kind != "word":
            raise ValueError(f"unexpected {value!r} in the Liberty")
        name = value
        position += 1
        while position < len(stream) and stream[position][0] == "newline":
            position += 1
        mark = stream[position][0] if position < len(stream) else None
        if mark == ":":
            # A simple attribute ends at its semicolon or at the line's end
            position += 1
            words = []
            while position < len(stream) and stream[position][0] not in (";", "newline", "}"):
                words.append(stream[position][1])
                position += 1
            stack[-1].attributes[name] = " ".join(words)
        elif mark == "(":
            position += 1
            arguments = []
            while stream[position][0] != ")":
                if stream[position][0] == "word":
                    arguments.append(stream[position][1])
                position += 1
            position += 1
            while position < len(stream) and stream[position][0] == "newline":
                position += 1
            if position < len(stream) and stream[position][0] == "{":
                group = Group(name, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attributes.setdefault(name, []).append(arguments)
        else:
            raise ValueError(f"attribute {name} has neither a value nor arguments")
    if len(stack) != 1:
        raise ValueError("the Liberty ends inside a group")
    return root


def numbers(text):
    return [float(value) for value in re.split(r"[\s,]+", text.strip()) if value]


def table(group):
    """Values and the load axis of a scalar or one-dimensional table."""
    values = [value for row in group.attributes.get("values", []) for item in row for value in numbers(item)]
    index = [value for row in group.attributes.get("index_1", []) for item in row for value in numbers(item)]
    if not values or (index and len(index) != len(values)) or (not index and len(values) != 1):
        raise ValueError(f"table {group.kind} has {len(values)} values on {len(index)} loads")
    return index, values


def at_load(index, values, load):
    if not index:
        return values[0]
    if load <= index[0]:
        low = 0
    elif load >= index[-1]:
        low = len(index) - 2
    else:
        low = bisect.bisect_right(index, load) - 1
    share = (load - index[low]) / (index[low + 1] - index[low])
    return values[low] + share * (values[low + 1] - values[low])


def model_arcs(library, cell_name):
    """{key: ns} of every arc of the cell, keyed as the block's arcs file."""
    cells = [cell for cell in library.all("library")[0].all("cell") if cell.names == [cell_name]] \
        if library.all("library") else []
    if len(cells) != 1:
        raise ValueError(f"the model holds {len(cells)} cells named {cell_name}")
    pins = {}
    for group in cells[0].groups:
        for pin in ([group] if group.kind == "pin" else group.all("pin") if group.kind == "bus" else []):
            pins[pin.names[0]] = pin

    arcs, tables, unknown = {}, {}, []
    for name, pin in pins.items():
        for timing in pin.all("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin")
            sense = timing.attributes.get("timing_sense", "positive_unate")
            for values in timing.groups:
                edge = {"cell_rise": "rise", "cell_fall": "fall",
                        "rise_constraint": "rise", "fall_constraint": "fall"}.get(values.kind)
                if edge is None:
                    continue
                if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                    source = edge if sense == "positive_unate" else {"rise": "fall", "fall": "rise"}[edge]
                    key = ("clock_tree", name, kind[:3], source, edge)
                    arcs[key] = table(values)[1][0]
                elif kind in ("rising_edge", "falling_edge"):
                    key = ("output", name, related, "rise" if kind == "rising_edge" else "fall", edge, "max")
                    tables[key] = (table(values), float(pin.attributes.get("capacitance", "nan")))
                elif re.fullmatch(r"(setup|hold)_(rising|falling)", kind):
                    check, clock_edge = kind.split("_")
                    key = ("input", name, related, "rise" if clock_edge == "rising" else "fall", check, edge)
                    arcs[key] = table(values)[1][0]
                else:
                    unknown.append(f"{name} {kind} from {related}")
    return arcs, tables, unknown


# ----------------------------------------------------------------------------
# Block timing
# ----------------------------------------------------------------------------
def block_arcs(path):
    arcs, loads, bad = {}, {}, []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            try:
                if fields[0] == "load" and len(fields) == 3:
                    loads[fields[1]] = float(fields[2])
                elif fields[0] == "clock_tree" and len(fields) == 6:
                    arcs[tuple(fields[:5])] = float(fields[5])
                elif fields[0] == "output" and len(fields) == 7:
                    arcs[tuple(fields[:6])] = float(fields[6])
                elif fields[0] == "input" and len(fields) == 7:
                    arcs[tuple(fields[:6])] = float(fields[6])
                else:
                    bad.append(number)
            except (IndexError, ValueError):
                bad.append(number)
    return arcs, loads, bad


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True)
    parser.add_argument("--arcs", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--tolerance-ps", type=float, required=True)
    args = parser.parse_args()

    faults = []
    try:
        with open(args.model) as handle:
            arcs, tables, unknown = model_arcs(parse(handle.read()), args.cell)
        block, loads, bad = block_arcs(args.arcs)
    except (OSError, ValueError) as error:
        print(f"FAIL  input {error}")
        print("model check: FAILED, 1 findings")
        sys.exit(1)

    if bad:
        faults.append(f"arcs file: {len(bad)} lines not read, first line {bad[0]}")
    if not block:
        faults.append(f"arcs file: no port timing in {args.arcs}")
    for arc in unknown:
        faults.append(f"arc {arc} is of a kind this check does not compare")

    # Output tables are read at the SDC's load plus the pin's own
    # capacitance, which the chip's timer adds to the net as a driver's
    for key, ((index, values), capacitance) in tables.items():
        port = key[1]
        if port not in loads:
            faults.append(f"output {port} has no load in the arcs file")
            continue
        arcs[key] = at_load(index, values, loads[port] + capacitance)

    # Hold to an output has no arc of its own: the model gives the latest
    # arrival for it, so the earliest is reported beside it
    earliest = {key[:5]: value for key, value in block.items() if key[0] == "output" and key[5] == "min"}
    block = {key: value for key, value in block.items() if not (key[0] == "output" and key[5] == "min")}

    limit = args.tolerance_ps / 1000.0
    worst = {}
    compared = 0
    for key in sorted(set(arcs) | set(block)):
        label = " ".join(key)
        if key not in block:
            faults.append(f"arc {label}: the model has {arcs[key]:.4f} ns, the block no such path")
            continue
        if key not in arcs:
            faults.append(f"arc {label}: the block has {block[key]:.4f} ns, the model no arc")
            continue
        compared += 1
        difference = arcs[key] - block[key]
        kind = key[0] if key[0] != "input" else f"input {key[4]}"
        if kind not in worst or abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, label, arcs[key], block[key])
        if abs(difference) > limit:
            faults.append(f"arc {label}: model {arcs[key]:.4f} ns, block {block[key]:.4f} ns, "
                          f"{difference * 1000:+.1f} ps")

    print(f"arcs     {compared} compared, tolerance {args.tolerance_ps:g} ps")
    for kind in sorted(worst):
        difference, label, model, own = worst[kind]
        print(f"worst    {kind:<14} {difference * 1000:+8.1f} ps  {label} (model {model:.4f}, block {own:.4f} ns)")
    spread = [block[key + ("max",)] - value for key, value in earliest.items() if key + ("max",) in block]
    if spread:
        print(f"outputs  earliest arrival up to {max(spread) * 1000:.1f} ps before the latest, "
              f"which the model does not carry")

    for fault in faults[:40]:
        print(f"FAIL  {fault}")
    if len(faults) > 40:
        print(f"FAIL  and {len(faults) - 40} more")
    if faults:
        print(f"model check: FAILED, {len(faults)} findings")
        sys.exit(1)
    print("model check: PASSED")


if __name__ == "__main__":
    main()
