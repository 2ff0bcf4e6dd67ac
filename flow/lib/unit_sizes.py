"""Standard cells, flip-flops and macros of each unit in a flat synthesized netlist"""

import argparse
import gzip
import re
import sys
from collections import Counter, defaultdict

TOKEN = re.compile(r"\\(\S+)\s*(\[\d+\])?|([A-Za-z_][\w$]*)\s*(\[\d+\])?|\d+'[bhdo][0-9a-fA-FxzXZ_]+")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\)\s*,?\s*$")
DECLARATION = re.compile(r"^\s*(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_][\w$]*)\s*;")
LIBERTY = re.compile(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)|\b(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)"
                     r"|\bdirection\s*:\s*\"?(\w+)|\b(ff|latch)\s*\(|\b(memory)\s*\(")
ANONYMOUS = re.compile(r"^_\d+_$|^clockgate\$")


def read_liberty(path, directions, kinds):
    """Pin directions, and whether a cell is a flop, a macro or logic"""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    cell = pin = None
    for match in LIBERTY.finditer(text):
        if match.group(1):
            cell = match.group(1)
            pin = None
            kinds.setdefault(cell, "logic")
        elif match.group(2):
            pin = match.group(2)
        elif match.group(3) and cell and pin:
            directions[cell].setdefault(pin, match.group(3))
        elif match.group(4) and cell:
            kinds[cell] = "flop"
        elif match.group(5) and cell:
            kinds[cell] = "macro"


def read_block(path, directions, kinds):
    """Port directions of a block that the netlist holds as a black box"""
    module = None
    with open(path) as handle:
        for line in handle:
            if module is None:
                found = re.match(r"\s*module\s+(\w+)", line)
                if found:
                    module = found.group(1)
                    kinds[module] = "block"
                continue
            found = DECLARATION.match(line)
            if found and found.group(1) != "wire":
                directions[module][found.group(4)] = found.group(1)
            elif INSTANCE.match(line) or line.strip() == "endmodule":
                break


def nets_of(expression, widths):
    nets = []
    for match in TOKEN.finditer(expression):
        if match.group(0)[0].isdigit():
            continue
        name = match.group(1) or match.group(3)
        index = match.group(2) or match.group(4)
        if index:
            nets.append(name + index)
        elif name in widths:
            high, low = widths[name]
            step = 1 if high >= low else -1
            nets.extend(f"{name}[{bit}]" for bit in range(low, high + step, step))
        else:
            nets.append(name)
    return nets


def read_netlist(path, directions):
    widths = {}
    cells = []
    current = None
    with open(path) as handle:
        for line in handle:
            found = DECLARATION.match(line)
            if found:
                _, high, low, name = found.groups()
                if high is not None:
                    widths[name.lstrip("\\")] = (int(high), int(low))
                continue
            found = INSTANCE.match(line)
            if found and found.group(1) != "module":
                current = {"type": found.group(1), "name": found.group(2).lstrip("\\"), "in": [], "out": []}
                cells.append(current)
                continue
            found = PIN.match(line)
            if found and current is not None:
                pin, expression = found.groups()
                direction = directions[current["type"]].get(pin)
                if direction is None:
                    sys.exit(f"unit_sizes: no Liberty or block netlist gives pin {pin} of {current['type']}")
                side = "out" if direction == "output" else "in"
                current[side].extend(nets_of(expression, widths))
                continue
            if line.lstrip().startswith("."):
                sys.exit(f"unit_sizes: cannot read the connection {line.strip()}")
            if line.strip() == ");":
                current = None
    return cells


def unit_of(name):
    """First level of a hierarchical name, or None for a name at the block's own level"""
    base = name.split("$")[0]
    if "." not in base:
        return None
    return base.split(".")[0]


def group_of(name):
    return re.sub(r"\[\d+\]", "", name.split("$")[0])


def reach(order, neighbours, owners, blocks):
    """Owners reached from each logic cell, in an order that has every neighbour first"""
    reached = {}
    for index in order:
        found = set()
        for other in neighbours[index]:
            if other in blocks:
                continue
            if other in owners:
                found.add(owners[other])
            else:
                found |= reached.get(other, set())
        reached[index] = found
    return reached


# Flops, macros and named cells keep their hierarchical names, but logic cells
# lose theirs in flattening. We count a logic cell with the one owner whose
# flops, macros and named cells it drives, else with the one that feeds it, and
# as shared when neither is unique. A block held as a black box owns nothing.
def place(cells, kinds, key):
    owners = {}
    blocks = set()
    logic = []
    for index, cell in enumerate(cells):
        kind = kinds[cell["type"]]
        if kind == "block":
            blocks.add(index)
        elif kind in ("flop", "macro") or not ANONYMOUS.match(cell["name"]):
            owners[index] = key(cell["name"])
        else:
            logic.append(index)

    driver = {}
    loads = defaultdict(list)
    for index, cell in enumerate(cells):
        for net in cell["out"]:
            driver[net] = index
        for net in cell["in"]:
            loads[net].append(index)
    fanout = {}
    fanin = {}
    for index in logic:
        fanout[index] = {load for net in cells[index]["out"] for load in loads.get(net, [])}
        fanin[index] = {driver[net] for net in cells[index]["in"] if net in driver}

    # depth-first, so that each logic cell follows every logic cell it drives
    order = []
    seen = set()
    for start in logic:
        if start in seen:
            continue
        seen.add(start)
        stack = [(start, iter(fanout[start]))]
        while stack:
            index, pending = stack[-1]
            for load in pending:
                if load in fanout and load not in seen:
                    seen.add(load)
                    stack.append((load, iter(fanout[load])))
                    break
            else:
                stack.pop()
                order.append(index)
    forward = reach(order, fanout, owners, blocks)
    backward = reach(list(reversed(order)), fanin, owners, blocks)

    for index in logic:
        if len(forward[index]) == 1:
            owners[index] = next(iter(forward[index]))
        elif len(backward[index]) == 1:
            owners[index] = next(iter(backward[index]))
        else:
            owners[index] = None
    return owners


def tally(cells, kinds, owners, members):
    counts = defaultdict(Counter)
    for index in members:
        counts[owners[index]][kinds[cells[index]["type"]]] += 1
    return counts


def show(title, counts, names):
    print(f"{title:44s} {'cells':>7s} {'flops':>7s} {'macros':>7s}")
    total = Counter()
    for name in sorted(counts, key=lambda item: (-sum(counts[item].values()), names(item))):
        count = counts[name]
        cells = count["logic"] + count["flop"]
        print(f"{names(name):44s} {cells:7d} {count['flop']:7d} {count['macro']:7d}")
        total.update(count)
    print(f"{'total':44s} {total['logic'] + total['flop']:7d} {total['flop']:7d} {total['macro']:7d}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of the cells and macros")
    parser.add_argument("--block", nargs="*", default=[], help="netlists of the blocks held as black boxes")
    parser.add_argument("--groups", type=int, default=1000, help="list the register groups of units with this many flops")
    arguments = parser.parse_args()

    directions = defaultdict(dict)
    kinds = {}
    for path in arguments.lib:
        read_liberty(path, directions, kinds)
    for path in arguments.block:
        read_block(path, directions, kinds)
    cells = read_netlist(arguments.netlist, directions)

    def unit_name(name):
        return unit_of(name) or "(block level)"

    owners = place(cells, kinds, unit_name)
    counted = [index for index, cell in enumerate(cells) if kinds[cell["type"]] != "block"]
    counts = tally(cells, kinds, owners, counted)
    print(f"# units of {arguments.netlist}")
    show("unit", counts, lambda name: name or "(shared)")

    for unit in sorted(name for name in counts if name and counts[name]["flop"] >= arguments.groups):
        def group_name(name, unit=unit):
            return group_of(name) if unit_name(name) == unit else "(other units)"

        group_owners = place(cells, kinds, group_name)
        members = [index for index in counted if owners[index] == unit]
        for index in members:
            if group_owners[index] in (None, "(other units)"):
                group_owners[index] = f"{unit} (logic of several groups)"
        print()
        print(f"# register groups of {unit}")
        show("group", tally(cells, kinds, group_owners, members), str)


if __name__ == "__main__":
    main()
