#!/usr/bin/env python3
"""Fan-in cones of changed registers in a synthesized netlist, written as Tcl for the layout ECO.

usage: cones.py NETLIST LIBERTY... --registers NAME... --out FILE.tcl [--summary FILE]
"""

import argparse
import re
import sys


# Liberty: pin directions and sequential cells

def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = group_body(text, match.end() - 1)
            pins = {}
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end() - 1)
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)\"?", pin_body)
                if direction is None:
                    continue
                pins[pin.group(2)] = direction.group(1)
            sequential = re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body) is not None
            sequential |= "clock_gating_integrated_cell" in body
            cells[name] = {"pins": pins, "sequential": sequential}
    return cells


def group_body(text, brace):
    depth = 0
    for position in range(brace, len(text)):
        character = text[position]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:position]
    raise ValueError("unbalanced Liberty group")


# Netlist: the top module's ports and instances

IDENTIFIER = r"(\\\S+|[A-Za-z_][\w$]*)"


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    statements = text.split(";")
    inputs = set()
    outputs = set()
    instances = {}
    for statement in statements:
        words = statement.strip()
        if not words:
            continue
        head = words.split()[0]
        if head in ("input", "output"):
            declared = words[len(head):].strip()
            width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", declared, re.S)
            names = (width.group(3) if width else declared).split(",")
            for name in names:
                name = plain(name)
                if width:
                    high, low = int(width.group(1)), int(width.group(2))
                    bits = ["%s[%d]" % (name, bit) for bit in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                (inputs if head == "input" else outputs).update(bits)
            continue
        if head in ("module", "endmodule", "wire", "inout"):
            continue
        if head == "assign":
            raise ValueError("assign statements are not read: %s" % words[:80])
        match = re.match(r"([\w$]+)\s+" + IDENTIFIER + r"\s*\((.*)\)\s*$", words, re.S)
        if match is None:
            raise ValueError("unread statement: %s" % words[:80])
        cell, name, body = match.group(1), plain(match.group(2)), match.group(3)
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", body.strip(), re.S):
            net = pin.group(2).strip()
            if net:
                pins[pin.group(1)] = plain(net)
        instances[name] = (cell, pins)
    return inputs, outputs, instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--registers", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    inputs, outputs, instances = read_netlist(args.netlist)

    drivers = {}
    for name, (cell, pins) in instances.items():
        if cell not in cells:
            raise SystemExit("cones: no Liberty view of %s (%s)" % (cell, name))
        for pin, net in pins.items():
            direction = cells[cell]["pins"].get(pin)
            if direction is None:
                raise SystemExit("cones: %s has no pin %s in Liberty" % (cell, pin))
            if direction == "output":
                if net in drivers:
                    raise SystemExit("cones: net %s has two drivers" % net)
                drivers[net] = (name, pin)

    # Changed registers and the nets at their data pins
    registers = []
    for wanted in args.registers:
        found = [name for name in instances if name == wanted or name.startswith(wanted + "$")]
        if len(found) != 1:
            raise SystemExit("cones: register %s matches %d instances" % (wanted, len(found)))
        name = found[0]
        cell, pins = instances[name]
        if not cells[cell]["sequential"] or "D" not in pins:
            raise SystemExit("cones: %s is no flip-flop with a D pin" % name)
        registers.append((name, pins["D"]))

    # Walk back from each data pin to registers, macros and ports
    cone = []
    leaves = {}
    seen = set()
    stack = [net for _, net in registers]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in inputs:
            leaves[net] = ("port", net, "")
            continue
        if net not in drivers:
            raise SystemExit("cones: net %s has no driver" % net)
        name, pin = drivers[net]
        cell, pins = instances[name]
        if cells[cell]["sequential"] or not cells[cell]["pins"] or cell not in cells or is_macro(cell, cells):
            leaves[net] = ("register" if cells[cell]["sequential"] else "macro", name, pin)
            continue
        cone.append(name)
        for input_pin, input_net in pins.items():
            if cells[cell]["pins"][input_pin] == "input":
                stack.append(input_net)

    cone.sort()
    with open(args.out, "w") as out:
        out.write("# generated by eco/cones.py from %s; do not edit\n" % args.netlist)
        out.write("set eco_registers {\n")
        for name, net in registers:
            out.write("  {%s %s}\n" % (tcl(name), tcl(net)))
        out.write("}\n")
        out.write("set eco_leaves {\n")
        for net in sorted(leaves):
            kind, source, pin = leaves[net]
            out.write("  {%s %s %s %s}\n" % (tcl(net), kind, tcl(source), pin or "{}"))
        out.write("}\n")
        out.write("set eco_cells {\n")
        for name in cone:
            cell, pins = instances[name]
            connections = " ".join("%s %s" % (pin, tcl(net)) for pin, net in sorted(pins.items()))
            out.write("  {%s %s {%s}}\n" % (tcl(name), cell, connections))
        out.write("}\n")

    kinds = {}
    for kind, _, _ in leaves.values():
        kinds[kind] = kinds.get(kind, 0) + 1
    types = {}
    for name in cone:
        types[instances[name][0]] = types.get(instances[name][0], 0) + 1
    print("cones: %d registers, %d cells, %d leaves (%s)" % (
        len(registers), len(cone), len(leaves), ", ".join("%d %s" % (count, kind) for kind, count in sorted(kinds.items()))))
    for cell, count in sorted(types.items(), key=lambda item: -item[1]):
        print("  %-20s %d" % (cell, count))


def is_macro(cell, cells):
    return not cell.startswith("sg13g2_")


def tcl(name):
    return "{%s}" % name


if __name__ == "__main__":
    main()
