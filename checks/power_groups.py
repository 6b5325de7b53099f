#!/usr/bin/env python3
"""Power of one sign-off power report by unit, class and register group, as reStructuredText tables."""

import argparse
import collections
import json
import math
import os
import re
import sys

REQUIRED_COLUMNS = ("instance", "cell", "total_w")
CLOCK_TREE = re.compile(r"^(clkbuf_|clk_tap_|clk_trunk_|clk_tree_|clk_gate_tap_|clk_tile_tap_|fabric_clk_)")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")
REGISTER = re.compile(r"^sg13g2_(sdf|dfr|dll)")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna)")
ECO_CELL = re.compile(r"^eco_([a-z0-9_]+?)_+[0-9]+_$")
CLASSES = ("clock tree", "registers", "logic", "SRAM and macros")

# Cells by the names that the layout scripts and the repairs give them
LAYOUT_CLASSES = (
    ("registers", None),
    ("clock gates", None),
    ("clock trunk and register tree", re.compile(r"^(clk_trunk_|clk_tree_|fabric_clk_trunk_)")),
    ("pads ahead of the clock taps", re.compile(r"^(clk|fabric_clk)_.*_pad[0-9]*$")),
    ("clock taps", re.compile(r"^(clk_tap_|clk_gate_tap_|clk_tile_tap_|fabric_clk_tap|fabric_clk_gate_tap)")),
    ("leaf trees", re.compile(r"^clkbuf_")),
    ("spare cells", re.compile(r"^spare_")),
    ("control chains", re.compile(r"^control_")),
    ("repair on the broadcast nets", None),
    ("repair on the control nets", None),
    ("repair, other nets", re.compile(r"^(rebuffer|split|load_slew|fanout|wire|max_cap|input|output|strong_buffer)[0-9]*$")),
    ("hold buffers", re.compile(r"^hold[0-9]+$")),
    ("logic", None),
)
REPAIR = re.compile(r"^(rebuffer|split|load_slew|fanout|wire|max_cap|input|output|hold|strong_buffer)[0-9]*$")
BROADCAST_SOURCE = re.compile(r"^u_broadcast\.op_data")
CONTROL_SOURCE = re.compile(r"^(u_sequencer\.(cmd_start|cfg_slot_map)|u_rst_sync\.|control_|rst_n$|scan_en$|test_mode$)")
OUTPUT_PINS = ("X", "Y", "Q", "Q_N", "GCLK", "L_LO", "L_HI")


class Failure(Exception):
    pass


def load_report(instances_path, report_path):
    # The sign-off run keeps its report.json one folder above power/.
    if report_path is None:
        folder = os.path.dirname(os.path.abspath(instances_path))
        for candidate in (os.path.join(folder, "report.json"), os.path.join(os.path.dirname(folder), "report.json")):
            if os.path.isfile(candidate):
                report_path = candidate
                break
        else:
            raise Failure(f"no report.json beside {instances_path} or in the folder above")
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise Failure(f"cannot read {report_path}: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise Failure(f"{report_path} has no figures")
    totals = {}
    for key in ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw"):
        value = figures.get(key)
        if not isinstance(value, (int, float)) or not math.isfinite(value):
            raise Failure(f"{report_path} has no figure {key}")
        totals[key] = float(value)
    if totals["power_mw"] <= 0.0:
        raise Failure(f"{report_path} gives power_mw {totals['power_mw']}")
    return report_path, report.get("name", "?"), totals


def load_instances(path):
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    rows = []
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in REQUIRED_COLUMNS if column not in header]
        if missing:
            raise Failure(f"{path}: no column {', '.join(missing)} in the header")
        index = {column: header.index(column) for column in REQUIRED_COLUMNS}
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Failure(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
            name = fields[index["instance"]].replace("\\", "").strip()
            cell = fields[index["cell"]].strip()
            try:
                power = float(fields[index["total_w"]])
            except ValueError:
                power = math.nan
            if not name or not cell or not math.isfinite(power):
                raise Failure(f"{path}:{number}: cannot read {line.strip()[:80]!r}")
            rows.append((name, cell, power * 1e3))
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def cell_class(name, cell):
    if not cell.startswith("sg13g2_"):
        return "SRAM and macros"
    if CLOCK_GATE.match(cell) or CLOCK_TREE.match(name):
        return "clock tree"
    if REGISTER.match(cell):
        return "registers"
    return "logic"


def read_drivers(path):
    """Net to driving instance, and each cell's input nets, from a flat gate netlist"""
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    drivers = {}
    inputs = {}
    ports = set(re.findall(r"^\s*input\s+(?:\[[0-9:]+\]\s*)?(\\?\S+?)\s*;", text, re.M))
    for match in re.finditer(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        name = match[2].lstrip("\\")
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]]+)\s*\)", match[3]):
            net = net.strip().lstrip("\\")
            if pin in OUTPUT_PINS:
                drivers[net] = name
            else:
                inputs.setdefault(name, []).append(net)
    if not drivers:
        raise Failure(f"{path}: no standard cells found")
    for port in ports:
        drivers.setdefault(port.lstrip("\\"), port.lstrip("\\"))
    return drivers, inputs


def repair_source(name, drivers, inputs):
    # Back through repair buffers to the first cell or port that is not one
    seen = set()
    while REPAIR.match(name) and name not in seen:
        seen.add(name)
        nets = inputs.get(name, [])
        if len(nets) != 1 or nets[0] not in drivers:
            return ""
        name = drivers[nets[0]]
    return name


def layout_class(name, cell, netlist):
    if not cell.startswith("sg13g2_"):
        return "tiles and macros"
    if REGISTER.match(cell) and not name.startswith("spare_"):
        return "registers"
    if CLOCK_GATE.match(cell):
        return "clock gates"
    if netlist and REPAIR.match(name) and not name.startswith("hold"):
        source = repair_source(name, *netlist)
        if BROADCAST_SOURCE.match(source):
            return "repair on the broadcast nets"
        if CONTROL_SOURCE.match(source):
            return "repair on the control nets"
    for label, pattern in LAYOUT_CLASSES:
        if pattern and pattern.match(name):
            return label
    return "logic"


def generate_wildcards(path):
    return re.sub(r"\[[0-9]+\]", "[*]", path)


def register_group(name):
    base = name.split("$", 1)[0]
    while re.search(r"\[[0-9]+\]$", base):
        base = re.sub(r"\[[0-9]+\]$", "", base)
    return "unnamed" if re.fullmatch(r"_*[0-9]+_*", base) else generate_wildcards(base)


def unit_of(name, cell, block):
    if block:
        return re.sub(r"[0-9]+$", "*", name)
    if CLOCK_TREE.match(name):
        return "clock tree"
    if "." in name:
        return generate_wildcards(name.split(".", 1)[0])
    eco = ECO_CELL.match(name)
    if eco:
        return f"ECO cells ({eco.group(1)})"
    if REGISTER.match(cell) or cell in ("sg13g2_tiehi", "sg13g2_tielo"):
        group = register_group(name)
        if group.startswith("write_"):
            return "write register"
    return "top-level glue"


def simple_table(header, rows, align):
    cells = [header] + rows
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        text = [value.rjust(width) if side == "r" else value.ljust(width) for value, width, side in zip(row, widths, align)]
        return "  ".join(text).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--report", help="the run's report.json (default: beside, or one folder up)")
    parser.add_argument("--groups", type=int, default=0, help="print only the N largest register groups")
    parser.add_argument("--netlist", help="the run's gate netlist, for the layout classes of the repair buffers")
    arguments = parser.parse_args()

    try:
        report_path, name, totals = load_report(arguments.instances, arguments.report)
        rows = load_instances(arguments.instances)
        netlist = read_drivers(arguments.netlist) if arguments.netlist else None
    except Failure as failure:
        sys.exit(f"power_groups: FAIL, {failure}")

    # Blocks placed as macros carry no power of their own in the top's rows, so the
    # report's macro figure less the power of every other macro row stands in for them.
    blocks = [row for row in rows if not row[1].startswith("sg13g2_") and row[2] == 0.0]
    other_macros = sum(power for _, cell, power in rows if not cell.startswith("sg13g2_"))
    block_power = totals["macro_power_mw"] - other_macros if blocks else 0.0

    by_unit = collections.defaultdict(lambda: collections.Counter())
    unit_cells = collections.Counter()
    groups = collections.defaultdict(lambda: [0, 0.0])
    for instance, cell, power in rows:
        block = not cell.startswith("sg13g2_") and power == 0.0
        unit = unit_of(instance, cell, block)
        if block:
            power = block_power / len(blocks)
        by_unit[unit][cell_class(instance, cell)] += power
        if not PHYSICAL.match(cell):
            unit_cells[unit] += 1
        if REGISTER.match(cell):
            group = groups[register_group(instance)]
            group[0] += 1
            group[1] += power

    # Rows against the report
    total = sum(sum(classes.values()) for classes in by_unit.values())
    difference = (total - totals["power_mw"]) / totals["power_mw"]
    summary = (f"{name}: {totals['power_mw']:.3f} mW in the report, and the {len(rows)} rows"
               + (f" with {len(blocks)} blocks at {block_power:.3f} mW" if blocks else "")
               + f" add up to {total:.3f} mW ({100 * difference:+.2f}%).")
    print(summary)
    if abs(difference) > 0.01:
        sys.exit(f"power_groups: FAIL, the rows of {arguments.instances} differ from power_mw of {report_path} "
                 f"by {100 * difference:+.2f}%, more than 1%")
    print()

    # Units and classes
    header = ["Unit", "Cells"] + [f"{label}, mW" for label in CLASSES] + ["Total, mW", "Share"]
    table = []
    for unit in sorted(by_unit, key=lambda unit: -sum(by_unit[unit].values())):
        unit_total = sum(by_unit[unit].values())
        table.append([f"``{unit}``" if unit.startswith(("u_", "g_")) else unit, str(unit_cells[unit])]
                     + [f"{by_unit[unit][label]:.3f}" for label in CLASSES]
                     + [f"{unit_total:.3f}", f"{100 * unit_total / total:.1f}%"])
    class_totals = [sum(classes[label] for classes in by_unit.values()) for label in CLASSES]
    table.append(["total", str(sum(unit_cells.values()))] + [f"{value:.3f}" for value in class_totals]
                 + [f"{total:.3f}", "100.0%"])
    table.append(["report", ""] + [f"{totals[key]:.3f}" for key in ("clock_power_mw", "sequential_power_mw",
                                                                   "combinational_power_mw", "macro_power_mw")]
                 + [f"{totals['power_mw']:.3f}", ""])
    print(simple_table(header, table, "lr" + "r" * (len(header) - 2)))
    print()

    # Layout classes
    by_layout = collections.defaultdict(lambda: [0, 0.0])
    for instance, cell, power in rows:
        if PHYSICAL.match(cell):
            continue
        block = not cell.startswith("sg13g2_") and power == 0.0
        entry = by_layout[layout_class(instance, cell, netlist)]
        entry[0] += 1
        entry[1] += block_power / len(blocks) if block else power
    labels = ["tiles and macros"] + [label for label, _ in LAYOUT_CLASSES]
    table = [[label, str(by_layout[label][0]), f"{by_layout[label][1]:.3f}"] for label in labels if label in by_layout]
    table.append(["total", str(sum(count for count, _ in by_layout.values())),
                  f"{sum(power for _, power in by_layout.values()):.3f}"])
    print(simple_table(["Layout class", "Cells", "mW"], table, "lrr"))
    if not netlist:
        print("Without --netlist the repair buffers of the broadcast and control nets count with the other nets.")
    print()

    # Register groups
    ordered = sorted(groups.items(), key=lambda item: -item[1][1])
    register_total = sum(power for _, power in groups.values())
    shown = ordered[:arguments.groups] if arguments.groups > 0 else ordered
    header = ["Register group", "Flops", "mW", "uW per flop", "Share of registers"]
    table = [[f"``{group}``", str(flops), f"{power:.3f}", f"{1e3 * power / flops:.2f}",
              f"{100 * power / register_total:.1f}%"] for group, (flops, power) in shown]
    rest = ordered[len(shown):]
    if rest:
        flops = sum(count for _, (count, _) in rest)
        power = sum(value for _, (_, value) in rest)
        table.append([f"other {len(rest)} groups", str(flops), f"{power:.3f}", f"{1e3 * power / flops:.2f}",
                      f"{100 * power / register_total:.1f}%"])
    flops = sum(count for count, _ in groups.values())
    table.append(["total", str(flops), f"{register_total:.3f}", f"{1e3 * register_total / flops:.2f}", "100.0%"])
    print(simple_table(header, table, "lrrrr"))


if __name__ == "__main__":
    main()
