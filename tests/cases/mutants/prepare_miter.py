#!/usr/bin/env python3
"""Prepare the flattened slice miter in RTLIL for its induction proof.

usage: prepare_miter.py SOURCE.il TARGET.il INVARIANTS.svh [DEFINE]...

Every register behind a gated_clock_box becomes a register with the box's
enable, the box a wire from its clock, and each free_word box a free input,
which a macro of the mutated slice shares with its twin.
Then each register of u_mutant whose twin in u_env.u_slice has the same name
and width is removed, its output is tied to the twin's, and a check is added
that both would load the same next value from the first cycle after reset
on. That check is the step of the invariant that the two are equal, so the
proof still covers it, and logic that is the same on both sides is shared. Registers that the invariants
compare only under a flag keep a copy of their own.
"""

import re
import sys

GOLDEN = "u_env.u_slice."
MUTANT = "u_mutant."


class Design:
    def __init__(self, lines):
        self.lines = lines
        self.cells = []
        start = None
        for number, line in enumerate(lines):
            if line.startswith("  cell "):
                start = number
            elif start is not None and line == "  end":
                self.cells.append((start, number))
                start = None
        self.ends = dict(self.cells)

    def kind(self, cell):
        return self.lines[cell[0]].split()[1]

    def connection(self, cell, port):
        for line in self.lines[cell[0]:cell[1]]:
            match = re.match(r"^    connect \\" + port + r" (.*)$", line)
            if match:
                return match.group(1)
        return None

    def width(self, cell):
        for line in self.lines[cell[0]:cell[1]]:
            match = re.match(r"^    parameter \\WIDTH (\d+)$", line)
            if match:
                return int(match.group(1))
        return None

    def rewrite(self, replaced, added):
        """Lines with the cells at the keys of replaced swapped for their values,
        and the added lines at the end of the first module."""
        out = []
        index = 0
        while index < len(self.lines):
            if index in replaced:
                if not replaced[index]:
                    while out and out[-1].startswith("  attribute "):
                        out.pop()
                out.extend(replaced[index])
                index = self.ends[index] + 1
            elif self.lines[index] == "end" and added:
                out.extend(added)
                added = []
                out.append(self.lines[index])
                index += 1
            else:
                out.append(self.lines[index])
                index += 1
        return out


def gate_enables(design):
    gates = {}
    replaced = {}
    added = []
    for cell in design.cells:
        if design.kind(cell) == "\\gated_clock_box":
            gates[design.connection(cell, "gated")] = design.connection(cell, "enable")
            added.append(f"  connect {design.connection(cell, 'gated')} {design.connection(cell, 'clock')}")
            replaced[cell[0]] = []
        elif design.kind(cell) == "\\free_word":
            word = design.connection(cell, "word")
            if word.startswith("\\" + MUTANT):
                added.append(f"  connect {word} {word.replace(MUTANT, GOLDEN, 1)}")
                replaced[cell[0]] = []
            else:
                replaced[cell[0]] = [design.lines[cell[0]].replace("cell \\free_word ", "cell $anyseq ", 1),
                                     "    parameter \\WIDTH 128", f"    connect \\Y {word}", "  end"]
    if not gates:
        sys.exit("no gated_clock_box in the design")

    counts = dict.fromkeys(gates, 0)
    for cell in design.cells:
        clock = design.connection(cell, "CLK")
        if clock not in gates:
            continue
        if design.kind(cell) != "$dff":
            sys.exit(f"a {design.kind(cell)} cell behind a gate: {design.lines[cell[0]]}")
        body = design.lines[cell[0] + 1:cell[1]]
        replaced[cell[0]] = ([design.lines[cell[0]].replace("cell $dff ", "cell $dffe ", 1),
                              "    parameter \\EN_POLARITY 1'1"]
                             + body + [f"    connect \\EN {gates[clock]}", "  end"])
        counts[clock] += 1

    # Any other use of a gated clock would escape the change.
    for cell in design.cells:
        if cell[0] in replaced:
            continue
        for line in design.lines[cell[0]:cell[1]]:
            if line.startswith("    connect ") and line.split(" ", 6)[-1] in gates:
                sys.exit(f"a gated clock reaches {design.lines[cell[0]]}")

    for gated, count in counts.items():
        print(f"{gated}: {count} registers take the enable {gates[gated]}")
    return design.rewrite(replaced, added)


def active_text(path, defines):
    """The lines of an include file that its ifdef blocks keep."""
    kept = []
    stack = [True]
    for line in open(path):
        words = line.split()
        if words and words[0] in ("`ifdef", "`ifndef"):
            stack.append(stack[-1] and ((words[1] in defines) == (words[0] == "`ifdef")))
        elif words and words[0] == "`else":
            stack[-1] = not stack[-1] and stack[-2]
        elif words and words[0] == "`endif":
            stack.pop()
        elif stack[-1]:
            kept.append(line)
    return "".join(kept)


def merge_registers(design, invariants, defines):
    kept = set()
    for match in re.finditer(r"SAME_WHEN\(([^,]+), ([\w.\[\]]+)\)", active_text(invariants, defines)):
        if match.group(1).strip() not in ("condition", "1'b1"):
            kept.add(re.sub(r"\[.*?\]", "", match.group(2)).split(".")[-1])

    registers = {}
    for cell in design.cells:
        if design.kind(cell) in ("$dff", "$dffe", "$aldff"):
            registers[design.connection(cell, "Q")] = cell

    replaced = {}
    added = []
    merged = 0
    for output, cell in registers.items():
        if not output.startswith("\\" + GOLDEN):
            continue
        twin_output = output.replace(GOLDEN, MUTANT, 1)
        twin = registers.get(twin_output)
        if twin is None or design.width(twin) != design.width(cell):
            continue
        base = re.sub(r"\[.*?\]", "", output.split(" ")[0]).split(".")[-1]
        if base in kept:
            continue

        # next value on each side, from the golden's present value; the
        # synchronizer's stages have the same inputs
        bits = design.width(cell)
        if design.kind(cell) == "$aldff":
            pairs = [(design.connection(cell, port), design.connection(twin, port), width)
                     for port, width in (("D", bits), ("AD", bits), ("ALOAD", 1))]
        else:
            pairs = [(None, None, bits)]
        for number, (golden, mutant, width) in enumerate(pairs):
            same = f"$merge${merged}${number}$same"
            if golden is None:
                golden, mutant = next_values(design, cell, twin, output, bits, f"$merge${merged}", added)
            added += [f"  wire {same}",
                      f"  cell $eq {same}$eq",
                      "    parameter \\A_SIGNED 0", "    parameter \\B_SIGNED 0",
                      f"    parameter \\A_WIDTH {width}", f"    parameter \\B_WIDTH {width}",
                      "    parameter \\Y_WIDTH 1",
                      f"    connect \\A {golden}", f"    connect \\B {mutant}",
                      f"    connect \\Y {same}", "  end",
                      f"  cell $assert {same}$assert", f"    connect \\A {same}", "    connect \\EN \\started", "  end"]
        added.append(f"  connect {twin_output} {output}")
        replaced[twin[0]] = []
        merged += 1

    print(f"{merged} registers of the mutated slice merged with their twins")
    return design.rewrite(replaced, added)


def next_values(design, cell, twin, output, bits, name, added):
    values = []
    for side, register in (("golden", cell), ("mutant", twin)):
        data = design.connection(register, "D")
        if design.kind(register) == "$dffe":
            value = f"{name}${side}"
            added += [f"  wire width {bits} {value}",
                      f"  cell $mux {value}$mux", f"    parameter \\WIDTH {bits}",
                      f"    connect \\A {output}", f"    connect \\B {data}",
                      f"    connect \\S {design.connection(register, 'EN')}",
                      f"    connect \\Y {value}", "  end"]
            values.append(value)
        else:
            values.append(data)
    return values


def main():
    source, target, invariants = sys.argv[1:4]
    lines = gate_enables(Design(open(source).read().split("\n")))
    lines = merge_registers(Design(lines), invariants, set(sys.argv[4:]))
    open(target, "w").write("\n".join(lines))


if __name__ == "__main__":
    main()
