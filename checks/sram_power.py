#!/usr/bin/env python3
"""Counted SRAM clock energy on the workload, beside the sign-off power figures"""

import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

CLOCK_PIN = "A_CLK"
ENABLE_PINS = ("A_MEN", "A_WEN", "A_REN")
MACRO_INSTANCE = "u_macro"

PROBE_LINE = re.compile(
    r"^sram_power: (?P<path>\S+) time_ns=(?P<time>[0-9]+(?:\.[0-9]+)?) edges=(?P<edges>[0-9]+) "
    r"unknown=(?P<unknown>[0-9]+) A_MEN\.A_WEN\.A_REN(?P<states>(?: [01]{3}=[0-9]+){8})$")

# Sign-off's own cells and its count of each tile must add up to its total within this share
TOTAL_TOLERANCE = 0.001

# The probe's run and sign-off's workload must last the same time within this share
TIME_TOLERANCE = 0.001


class Failure(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")


# Probe lines

def read_probes(path):
    probes = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.startswith("sram_power:"):
            continue
        match = PROBE_LINE.match(line)
        if not match:
            raise Failure(f"{path}:{number}: probe line not understood: {line}")
        counts = {}
        for item in match["states"].split():
            state, count = item.split("=")
            counts[tuple(int(bit) for bit in state)] = int(count)
        edges = int(match["edges"])
        unknown = int(match["unknown"])
        if sum(counts.values()) + unknown != edges:
            raise Failure(f"{path}:{number}: the state counts do not add up to the {edges} edges")
        if unknown:
            raise Failure(f"{path}:{number}: {unknown} edges saw an unknown enable, which no Liberty condition prices")
        if match["path"] in probes:
            raise Failure(f"{path}:{number}: {match['path']} reported twice")
        probes[match["path"]] = {"time_ns": float(match["time"]), "edges": edges, "counts": counts}
    if not probes:
        raise Failure(f"{path}: no probe lines")
    times = {probe["time_ns"] for probe in probes.values()}
    if len(times) != 1:
        raise Failure(f"{path}: the probes end at different times {sorted(times)}")
    return probes


# Liberty

LIBERTY_TOKEN = re.compile(r'\\\n|\s+|/\*.*?\*/|//[^\n]*|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)

# A simple attribute may end at the end of its line instead of a semicolon.
NEWLINE = object()


def liberty_tokens(text):
    tokens = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise Failure(f"Liberty text not understood near: {text[position:position + 40]!r}")
        token = match.group()
        position = match.end()
        if token.isspace():
            if "\n" in token:
                tokens.append(NEWLINE)
        elif not token.startswith(("/*", "//", "\\")):
            tokens.append(token[1:-1] if token.startswith('"') else token)
    tokens.append(NEWLINE)
    return tokens


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.lists = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or name in group.names)]


def parse_statements(tokens, position, group):
    while True:
        while position < len(tokens) and tokens[position] is NEWLINE:
            position += 1
        if position >= len(tokens) or tokens[position] == "}":
            return position
        name = tokens[position]
        position += 1
        if tokens[position] == ":":
            value = []
            position += 1
            while tokens[position] not in (";", "}") and tokens[position] is not NEWLINE:
                value.append(tokens[position])
                position += 1
            group.attributes[name] = " ".join(value)
            if tokens[position] == ";":
                position += 1
            continue
        if tokens[position] != "(":
            raise Failure(f"Liberty statement {name} not understood")
        arguments = []
        position += 1
        while tokens[position] != ")":
            if tokens[position] != "," and tokens[position] is not NEWLINE:
                arguments.append(tokens[position])
            position += 1
        position += 1
        while position < len(tokens) and tokens[position] is NEWLINE:
            position += 1
        if position < len(tokens) and tokens[position] == "{":
            child = Group(name, arguments)
            position = parse_statements(tokens, position + 1, child)
            if position >= len(tokens) or tokens[position] != "}":
                raise Failure(f"Liberty group {name}({', '.join(arguments)}) is not closed")
            position += 1
            group.groups.append(child)
        else:
            group.lists[name] = arguments
        if position < len(tokens) and tokens[position] == ";":
            position += 1


def parse_liberty(path):
    tokens = liberty_tokens(read_text(path))
    root = Group("", [])
    try:
        position = parse_statements(tokens, 0, root)
    except IndexError:
        raise Failure(f"{path}: the Liberty text ends inside a statement")
    if position != len(tokens):
        raise Failure(f"{path}: unbalanced braces in the Liberty text")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise Failure(f"{path}: expected one library group, found {len(libraries)}")
    return libraries[0]


def energy_unit_joules(library, path):
    units = {"ff": 1e-15, "pf": 1e-12}
    capacitance = library.lists.get("capacitive_load_unit")
    voltage = re.fullmatch(r"([0-9.]+)(m?)V", library.attributes.get("voltage_unit", ""))
    if not capacitance or len(capacitance) != 2 or capacitance[1].lower() not in units or not voltage:
        raise Failure(f"{path}: no capacitive_load_unit or voltage_unit, so the energy unit is unknown")
    volts = float(voltage[1]) * (1e-3 if voltage[2] else 1.0)
    return float(capacitance[0]) * units[capacitance[1].lower()] * volts * volts


def scalar_energy(group, kind, where):
    tables = group.find(kind)
    if not tables:
        return 0.0
    if len(tables) > 1:
        raise Failure(f"{where}: {kind} given twice")
    values = tables[0].lists.get("values")
    if tables[0].names != ["scalar"] or not values or len(values) != 1:
        raise Failure(f"{where}: {kind} is a table, and the check takes scalar energies only")
    try:
        return float(values[0])
    except ValueError:
        raise Failure(f"{where}: {kind} value {values[0]!r} is not a number")


def clock_conditions(path, cell_name):
    library = parse_liberty(path)
    cells = library.find("cell", cell_name)
    if len(cells) != 1:
        raise Failure(f"{path}: no cell {cell_name}")
    pins = cells[0].find("pin", CLOCK_PIN)
    if len(pins) != 1:
        raise Failure(f"{path}: cell {cell_name} has no pin {CLOCK_PIN}")
    scale = energy_unit_joules(library, path)
    conditions = []
    for group in pins[0].find("internal_power"):
        when = group.attributes.get("when")
        where = f"{path}: {cell_name}/{CLOCK_PIN} internal_power when {when!r}"
        if when is None:
            raise Failure(f"{path}: an internal_power group of {cell_name}/{CLOCK_PIN} has no when condition")
        conditions.append({
            "when": " ".join(when.split()),
            "test": compile_condition(when, where),
            "rise_j": scalar_energy(group, "rise_power", where) * scale,
            "fall_j": scalar_energy(group, "fall_power", where) * scale,
        })
    if not conditions:
        raise Failure(f"{path}: {cell_name}/{CLOCK_PIN} has no internal_power groups")
    return conditions


# Liberty boolean conditions: ! and ' for not, & * and a space for and, | + for or, ^ for xor

CONDITION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|(.))")


def compile_condition(text, where):
    tokens = []
    for name, constant, symbol in CONDITION_TOKEN.findall(text):
        if name:
            if name not in ENABLE_PINS:
                raise Failure(f"{where}: pin {name} is not one of the counted pins {', '.join(ENABLE_PINS)}")
            tokens.append(("pin", ENABLE_PINS.index(name)))
        elif constant:
            tokens.append(("constant", int(constant)))
        elif symbol.strip():
            tokens.append(("symbol", symbol))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", None)

    def take(symbol):
        nonlocal position
        if peek() != ("symbol", symbol):
            raise Failure(f"{where}: expected {symbol!r} in the condition")
        position += 1

    def primary():
        nonlocal position
        kind, value = peek()
        if kind == "symbol" and value == "!":
            position += 1
            inner = primary()
            term = lambda state: not inner(state)
        elif kind == "symbol" and value == "(":
            position += 1
            term = either()
            take(")")
        elif kind == "pin":
            position += 1
            term = lambda state, index=value: bool(state[index])
        elif kind == "constant":
            position += 1
            term = lambda state, constant=value: bool(constant)
        else:
            raise Failure(f"{where}: the condition cannot be read")
        while peek() == ("symbol", "'"):
            position += 1
            term = lambda state, inner=term: not inner(state)
        return term

    # Inversion binds first, then xor, then and, then or
    def exclusive():
        nonlocal position
        terms = [primary()]
        while peek() == ("symbol", "^"):
            position += 1
            terms.append(primary())
        return lambda state: sum(term(state) for term in terms) % 2 == 1

    def product():
        nonlocal position
        terms = [exclusive()]
        while True:
            kind, value = peek()
            if kind == "symbol" and value in ("&", "*"):
                position += 1
            elif not (kind in ("pin", "constant") or (kind == "symbol" and value in ("!", "("))):
                break
            terms.append(exclusive())
        return lambda state: all(term(state) for term in terms)

    def either():
        nonlocal position
        terms = [product()]
        while peek()[0] == "symbol" and peek()[1] in ("|", "+"):
            position += 1
            terms.append(product())
        return lambda state: any(term(state) for term in terms)

    test = either()
    if position != len(tokens):
        raise Failure(f"{where}: text left over after the condition")
    return test


def state_name(state):
    return " & ".join(("" if bit else "!") + pin for pin, bit in zip(ENABLE_PINS, state))


def condition_of(state, conditions, liberty):
    matches = [condition for condition in conditions if condition["test"](state)]
    if not matches:
        raise Failure(f"{liberty}: no internal_power condition of {CLOCK_PIN} holds for {state_name(state)}")
    if len(matches) > 1:
        raise Failure(f"{liberty}: conditions {', '.join(repr(m['when']) for m in matches)} both hold for {state_name(state)}")
    return matches[0]


# Sign-off runs

def read_instances(run):
    path = Path(run) / "power" / "instances.tsv"
    text = read_text(path)
    rows = {}
    reader = csv.DictReader(text.splitlines(), delimiter="\t")
    if reader.fieldnames is None or not {"instance", "cell", "total_w"} <= set(reader.fieldnames):
        raise Failure(f"{path}: no instance, cell and total_w columns")
    for row in reader:
        try:
            rows[row["instance"]] = (row["cell"], float(row["total_w"]))
        except (TypeError, ValueError):
            raise Failure(f"{path}: row {row['instance']} has no number in total_w")
    return rows


def read_report(run):
    path = Path(run) / "report.json"
    try:
        report = json.loads(read_text(path))
        power = report["checks"]["power"]
        return {
            "name": report["name"],
            "power_mw": float(report["figures"]["power_mw"]),
            "macro_power_mw": float(report["figures"].get("macro_power_mw", 0.0)),
            "workload_ns": float(power["figures"]["workload_ns"]["value"]),
        }
    except (ValueError, KeyError, TypeError):
        raise Failure(f"{path}: no power_mw figure or power check with its workload_ns")


# Power goal of the top's configuration and the files it includes

def substitute(text, variables, path):
    def value(match):
        if match[1] not in variables:
            raise Failure(f"{path}: ${match[1]} is not defined")
        return variables[match[1]]
    return re.sub(r"\$([A-Za-z_][A-Za-z0-9_]*)", value, text)


def power_goals(config, defines):
    try:
        top = tomllib.loads(read_text(config))
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"{config}: {error}")
    variables = {name: str(value) for name, value in top.get("vars", {}).items()}
    variables.update(defines)
    goals = []
    pending = [(config, top)]
    seen = set()
    while pending:
        path, table = pending.pop(0)
        for goal in table.get("goal", []):
            if goal.get("figure") == "power_mw":
                if "max" not in goal:
                    raise Failure(f"{path}: the power_mw goal has no max")
                goals.append((float(goal["max"]), str(path)))
        for name in table.get("include", []):
            included = substitute(name, variables, path)
            if included in seen:
                continue
            seen.add(included)
            try:
                pending.append((included, tomllib.loads(read_text(included))))
            except tomllib.TOMLDecodeError as error:
                raise Failure(f"{included}: {error}")
    if not goals:
        raise Failure(f"{config}: no power_mw goal in it or the files it includes")
    return min(goals)


# Goal on the counted measure, from the committed file of counted goals

def counted_goal(path, top, grade):
    try:
        goals = tomllib.loads(read_text(path))
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"{path}: {error}")
    key = f"grade{grade}_mw"
    if top not in goals or key not in goals[top]:
        raise Failure(f"{path}: no {key} for {top}")
    try:
        return float(goals[top][key])
    except (TypeError, ValueError):
        raise Failure(f"{path}: {top}.{key} is not a number")


# Tables

def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    numeric = [all(re.fullmatch(r"[-+]?[0-9.]+%?", str(row[column])) for row in rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(str(cell).rjust(width) if right else str(cell).ljust(width)
                         for cell, width, right in zip(row, widths, numeric))
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("probe_log", help="simulation log with the probe lines")
    parser.add_argument("--liberty", required=True, help="typical Liberty of the SRAM")
    parser.add_argument("--cell", required=True, help="SRAM cell name")
    parser.add_argument("--tile", required=True, help="tile module, as the top's table names its instances' cell")
    parser.add_argument("--tile-run", required=True, help="sign-off run folder of the tile")
    parser.add_argument("--top-run", required=True, help="sign-off run folder of the top")
    parser.add_argument("--config", help="sign-off configuration of the top")
    parser.add_argument("--define", action="append", default=[], metavar="NAME=VALUE",
                        help="configuration variable, as given to sign-off")
    parser.add_argument("--goals", help="file of the goals on the counted measure")
    parser.add_argument("--grade", help="speed grade, the goals' key")
    parser.add_argument("--figures-only", action="store_true",
                        help="give the figures without goals or verdict, as for an earlier release")
    options = parser.parse_args()

    try:
        defines = dict(item.split("=", 1) for item in options.define)
    except ValueError:
        print(f"sram power: FAIL, a --define is not NAME=VALUE: {options.define}")
        return 1

    try:
        probes = read_probes(options.probe_log)
        conditions = clock_conditions(options.liberty, options.cell)
        tile_rows = read_instances(options.tile_run)
        tile_report = read_report(options.tile_run)
        top_rows = read_instances(options.top_run)
        top_report = read_report(options.top_run)
        if not options.figures_only:
            if not (options.config and options.goals and options.grade):
                raise Failure("--config, --goals and --grade are needed for a verdict")
            goal, goal_file = power_goals(options.config, defines)
            counted_max = counted_goal(options.goals, top_report["name"].removesuffix(f"-{options.grade}"),
                                       options.grade)

        # Tiles of the top, each counted with the tile run's power
        tiles = sorted(name for name, (cell, _) in top_rows.items() if cell == options.tile)
        if not tiles:
            raise Failure(f"{options.top_run}: the top's table has no instance of {options.tile}")
        own_mw = 1e3 * sum(power for name, (cell, power) in top_rows.items() if cell != options.tile)
        counted_total = own_mw + len(tiles) * tile_report["power_mw"]
        # A run of the power check alone gives the top's own cells without the tiles, which only a
        # whole run adds, and is taken for figures only.
        if (options.figures_only and top_report["macro_power_mw"] == 0.0
                and abs(own_mw - top_report["power_mw"]) <= TOTAL_TOLERANCE * top_report["power_mw"]):
            print(f"{options.top_run} is a run of the power check alone, so its tiles are added from {options.tile_run}")
            top_report["power_mw"] = counted_total
        if abs(counted_total - top_report["power_mw"]) > TOTAL_TOLERANCE * top_report["power_mw"]:
            raise Failure(f"{options.top_run}: its {top_report['power_mw']:.3f} mW is not its own cells' {own_mw:.3f} mW "
                          f"and {len(tiles)} tiles at {tile_report['power_mw']:.3f} mW of {options.tile_run}")

        # Every tile of the top has exactly one probe, and sign-off's SRAM row beside it
        time_ns = next(iter(probes.values()))["time_ns"]
        for report, run in ((tile_report, options.tile_run), (top_report, options.top_run)):
            if abs(report["workload_ns"] - time_ns) > TIME_TOLERANCE * time_ns:
                raise Failure(f"{run}: sign-off's workload lasts {report['workload_ns']:.3f} ns and the probe's run "
                              f"{time_ns:.3f} ns, so they are not the same workload")
        by_tile = {}
        for path in probes:
            parts = path.split(".")
            if len(parts) < 5 or parts[2] not in tiles:
                raise Failure(f"{options.probe_log}: {path} is in no tile of the top's table ({', '.join(tiles)})")
            inside = ".".join(parts[3:-1] + [MACRO_INSTANCE])
            if parts[2] in by_tile:
                raise Failure(f"{options.probe_log}: two SRAMs in {parts[2]}")
            by_tile[parts[2]] = (inside, probes[path])
        missing = [tile for tile in tiles if tile not in by_tile]
        if missing:
            raise Failure(f"{options.probe_log}: no probe line of {', '.join(missing)}")

        # Counted energy of each SRAM
        rows = []
        state_rows = {}
        signoff_sram_mw = None
        counted_srams_mw = 0.0
        for tile in tiles:
            inside, probe = by_tile[tile]
            if inside not in tile_rows:
                raise Failure(f"{options.tile_run}: no row {inside} in power/instances.tsv")
            cell, power_w = tile_rows[inside]
            if cell != options.cell:
                raise Failure(f"{options.tile_run}: {inside} is a {cell}, not a {options.cell}")
            signoff_sram_mw = 1e3 * power_w
            energy_j = 0.0
            for state, count in probe["counts"].items():
                if count == 0:
                    continue
                condition = condition_of(state, conditions, options.liberty)
                energy_j += count * (condition["rise_j"] + condition["fall_j"])
                entry = state_rows.setdefault(state, [condition, 0])
                entry[1] += count
            counted_mw = 1e3 * energy_j / (probe["time_ns"] * 1e-9)
            counted_srams_mw += counted_mw
            rows.append([f"{tile}.{inside}", f"{signoff_sram_mw:.3f}", f"{counted_mw:.3f}"])
    except Failure as failure:
        print(f"sram power: FAIL, the check cannot run: {failure}")
        return 1

    # Report
    print(f"SRAM power of the workload at the typical corner ({options.cell}, {time_ns:.3f} ns simulated)")
    print()
    print(table(["SRAM instance", "Sign-off (mW)", "Counted (mW)"], rows))
    print()
    all_edges = sum(probe["edges"] for probe in probes.values())
    print(table(["Enable state", "Liberty condition", "Rise (pJ)", "Fall (pJ)", "Share of edges"],
                [[state_name(state), condition["when"], f"{condition['rise_j'] / 1e-12:.4f}",
                  f"{condition['fall_j'] / 1e-12:.4f}", f"{100.0 * count / all_edges:.2f}%"]
                 for state, (condition, count) in sorted(state_rows.items())]))
    print()
    replaced = len(tiles) * signoff_sram_mw
    corrected_mw = top_report["power_mw"] - replaced + counted_srams_mw
    print(table(["Top power", "mW"], [
        [f"{top_report['name']}, sign-off", f"{top_report['power_mw']:.3f}"],
        [f"less {len(tiles)} x the tile's sign-off SRAM", f"-{replaced:.3f}"],
        ["plus the counted SRAMs", f"+{counted_srams_mw:.3f}"],
        ["with the counted SRAMs", f"{corrected_mw:.3f}"],
    ]))
    print()
    if options.figures_only:
        print(f"sram power: figures only, {top_report['power_mw']:.3f} mW at sign-off and {corrected_mw:.3f} mW "
              "with the counted SRAMs, no goal given")
        return 0
    print(table(["Measure", "Power (mW)", "Goal (mW)", "Goal from"], [
        ["sign-off", f"{top_report['power_mw']:.3f}", f"{goal:.3f}", goal_file],
        ["counted SRAMs", f"{corrected_mw:.3f}", f"{counted_max:.3f}", options.goals],
    ]))
    print()
    print(f"Sign-off measures one tile's SRAM ({options.tile_run}) and counts every tile with it.")
    print(f"The counted figure is the {CLOCK_PIN} energy of each enable state at its rising edge, with the fall energy "
          "taken in the same cycle. The SRAM's other pin energies, its net switching and its leakage are left out.")
    failed = False
    if top_report["power_mw"] > goal:
        print(f"sram power: FAIL, sign-off's {top_report['power_mw']:.3f} mW is over its goal of {goal:.3f} mW")
        failed = True
    if corrected_mw > counted_max:
        print(f"sram power: FAIL, {corrected_mw:.3f} mW with the counted SRAMs is over the counted goal of "
              f"{counted_max:.3f} mW")
        failed = True
    if failed:
        return 1
    print(f"sram power: PASS, {top_report['power_mw']:.3f} mW within {goal:.3f} mW on sign-off's measure, "
          f"{corrected_mw:.3f} mW within {counted_max:.3f} mW with the counted SRAMs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
