#!/usr/bin/env python3
"""Give the patched synthesis release 1.2's names for its unnamed clock gates and flops.

Usage: keep_names.py RELEASE_NETLIST PATCHED_NETLIST OUTPUT

Yosys numbers the cells that it creates, so a resynthesis of the patched RTL gives most clock gates
and some flops other numbers than release 1.2's synthesis, from which the layout keeps its names.
The equivalence check pairs registers by name, and an unpaired clock gate or flop leaves every
register behind it unproved. Each numbered clock gate is matched by the named registers that it
clocks, and each numbered flop by its clock, the registers in its input cone and the named nets
beside it. Only unique matches are renamed; the function is untouched.
"""

import collections
import re
import sys

NUMBERED = re.compile(r"^_\d+_$")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def parse(path):
    """Cells of a flat gate-level netlist as (type, name, {pin: net})."""
    text = open(path).read()
    cells = []
    for cell_type, name, body in re.findall(r"\n  (\S+) (\\\S+ |\S+) \((.*?)\);", text, re.S):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*?)\)", body)}
        cells.append((cell_type, name.strip(), pins))
    return text, cells


def index(cells):
    drivers = {}
    loads = collections.defaultdict(list)
    for cell in cells:
        for pin, net in cell[2].items():
            if pin in OUTPUT_PINS:
                drivers[net] = cell
            else:
                loads[net].append(cell)
    return drivers, loads


def is_register(cell_type):
    return cell_type.startswith(("DFF", "SDF", "ICG", "DLL"))


def plain(name):
    return name.lstrip("\\")


class Netlist:
    def __init__(self, path):
        self.text, self.cells = parse(path)
        self.drivers, self.loads = index(self.cells)

    def gate_signature(self, cell):
        clocked = self.loads.get(cell[2].get("GCLK"), [])
        return frozenset(plain(load[1]) for load in clocked if not NUMBERED.match(load[1]))

    def input_cone(self, cell, names):
        leaves = set()
        seen = set()
        stack = [net for pin, net in cell[2].items() if pin not in OUTPUT_PINS and pin != "CLK"]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.drivers.get(net)
            if net.startswith("1'b") or driver is None:
                leaves.add(net)
                continue
            if is_register(driver[0]):
                name = names.get(driver[1], driver[1])
                leaves.add("numbered" if NUMBERED.match(name) else plain(name))
                continue
            stack += [net for pin, net in driver[2].items() if pin not in OUTPUT_PINS]
        return frozenset(leaves)

    def beside(self, cell):
        found = set()
        for pin, net in cell[2].items():
            if pin == "CLK":
                continue
            if not NUMBERED.match(net):
                found.add(pin + ":" + plain(net))
            if pin in OUTPUT_PINS:
                for load in self.loads.get(net, []):
                    output = load[2].get("Y", "")
                    if load[0].startswith(("INV", "BUF")) and not NUMBERED.match(output):
                        found.add("y:" + plain(output))
        return frozenset(found)

    def clock(self, cell, names):
        driver = self.drivers.get(cell[2].get("CLK"))
        if driver is None:
            return "port:" + str(cell[2].get("CLK"))
        return plain(names.get(driver[1], driver[1]))

    def flop_signature(self, cell, names):
        return (self.clock(cell, names), self.input_cone(cell, names), self.beside(cell))


def unique_matches(release_signatures, patched_signatures):
    matches = {}
    for signature, names in patched_signatures.items():
        if len(names) == 1 and len(release_signatures.get(signature, [])) == 1:
            matches[names[0]] = release_signatures[signature][0]
    return matches


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    release = Netlist(sys.argv[1])
    patched = Netlist(sys.argv[2])

    # match the clock gates by the registers that they clock
    signatures = ({}, {})
    for netlist, table in zip((release, patched), signatures):
        for cell in netlist.cells:
            if cell[0].startswith("ICG") and NUMBERED.match(cell[1]):
                table.setdefault(netlist.gate_signature(cell), []).append(cell[1])
    names = unique_matches(*signatures)
    gates = len(names)
    numbered_gates = sum(1 for cell in patched.cells if cell[0].startswith("ICG") and NUMBERED.match(cell[1]))

    # match the flops, with the gates' release names in their signatures
    identity = {name: name for name in names.values()}
    release_flops = collections.defaultdict(list)
    patched_flops = collections.defaultdict(list)
    for cell in release.cells:
        if cell[0].startswith("DFF") and NUMBERED.match(cell[1]):
            release_flops[release.flop_signature(cell, identity)].append(cell[1])
    for cell in patched.cells:
        if cell[0].startswith("DFF") and NUMBERED.match(cell[1]):
            patched_flops[patched.flop_signature(cell, names)].append(cell[1])
    flops = unique_matches(release_flops, patched_flops)
    names.update(flops)
    numbered_flops = sum(len(group) for group in patched_flops.values())

    # move other numbered cells off the names that the matched cells take
    taken = set(names.values())
    used = {cell[1] for cell in patched.cells}
    moved = 0
    for cell in patched.cells:
        if cell[1] in names or cell[1] not in taken:
            continue
        new_name = cell[1][:-1] + "p_"
        while new_name in used or new_name in taken:
            new_name = new_name[:-1] + "p_"
        names[cell[1]] = new_name
        used.add(new_name)
        moved += 1

    text = re.sub(r"(?m)^(  \S+ )(_\d+_)( \()",
                  lambda match: match.group(1) + names.get(match.group(2), match.group(2)) + match.group(3),
                  patched.text)
    with open(sys.argv[3], "w") as output:
        output.write(text)
    print(f"keep_names: {gates} of {numbered_gates} numbered clock gates and {len(flops)} of {numbered_flops}"
          f" numbered flops take their release 1.2 names, {moved} other cells renamed out of the way")


if __name__ == "__main__":
    main()
