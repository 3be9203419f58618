#!/usr/bin/env python3
# Power breakdown by group, unit and clock gate

import argparse
import json
import re
import sys
from collections import defaultdict

GROUPS = (("clock", "Clock", "clock network"), ("register", "Sequential", "registers"),
          ("logic", "Combinational", "combinational logic"), ("macro", "Macro", "macros"))
KINDS = ("internal", "switching", "leakage")
UNIT = re.compile(r"^(u_\w+|g_\w+\[\d+\])\.")
RECORD = re.compile(r'\{\s*"name": "((?:[^"\\]|\\.)*)",\s*"internal": (\S+),\s*"switching": (\S+),'
                    r'\s*"leakage": (\S+),\s*"total": (\S+)\s*\}')
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)\s*;")
PORTS = "output ports"
# report_power adds its design totals in single precision, so the instance sums may differ from them
# by 0.1% of the figure or 1 uW, whichever is larger.
TOLERANCE = 1e-3
FLOOR = 1e-3


class Cell:
    def __init__(self, fields):
        self.name, self.master, self.group = fields[:3]
        self.clock_density, self.output_density, self.enable_duty = (
            None if value == "-" else float(value) for value in fields[3:6])
        self.inputs = []
        self.clock_inputs = []
        self.outputs = []
        for entry in fields[6:]:
            port, direction, net = entry.split(":", 2)
            if net == "-":
                continue
            {"i": self.inputs, "c": self.clock_inputs, "o": self.outputs}[direction].append((port, net))
        self.unit = None
        self.gate = None
        self.sinks = frozenset()


def read_cells(path):
    cells = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6 or fields[2] not in ("clock", "register", "logic", "macro", "none"):
                raise ValueError(f"{path} line {number} is not a cell entry")
            cell = Cell(fields)
            cells[cell.name] = cell
    if not cells:
        raise ValueError(f"{path} lists no cells")
    return cells


def read_instances(path):
    with open(path) as report:
        text = report.read()
    powers = {}
    for match in RECORD.finditer(text):
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        powers[name] = tuple(float(value) * 1e3 for value in match.group(2, 3, 4, 5))
    records = text.count('"name"')
    if records == 0 or records != len(powers):
        raise ValueError(f"{path} has {records} instance records, {len(powers)} of them read")
    return powers


def read_design(path):
    with open(path) as report:
        groups = json.load(report)
    return {key: {kind: float(groups[key][kind]) * 1e3 for kind in KINDS + ("total",)}
            for key in ("Total", "Clock", "Sequential", "Combinational", "Macro", "Pad")}


# Attribute cells to units
# Synthesis flattens the design and names most logic cells by number, so a name prefix alone leaves
# most of the logic without a unit. Those cells take the unit whose registers, clock gates or macros
# they feed, and registers named after a top-level net take the unit of their clock gate.
def unit_of_name(name):
    match = UNIT.match(name)
    return match.group(1) if match else None


def attribute_units(cells, output_nets):
    drivers = {}
    loads = defaultdict(list)
    for cell in cells.values():
        for _, net in cell.outputs:
            drivers[net] = cell
        for _, net in cell.inputs + cell.clock_inputs:
            loads[net].append(cell)

    for cell in cells.values():
        cell.unit = unit_of_name(cell.name)

    # Trace clock pins back to their gate
    def gate_of(cell):
        seen = set()
        while cell.clock_inputs:
            driver = drivers.get(cell.clock_inputs[0][1])
            if driver is None or driver.name in seen:
                return None
            if driver.enable_duty is not None or driver.master.startswith("ICG"):
                return driver
            seen.add(driver.name)
            cell = driver
        return None

    for cell in cells.values():
        if cell.group in ("register", "clock", "macro") and cell.clock_inputs:
            cell.gate = gate_of(cell)
        if cell.group == "clock" and cell.unit is None:
            behind = cell.gate is not None and cell.gate.unit is not None
            cell.unit = "clock tree after unit gates" if behind else "clock tree trunk"
        elif cell.group == "register" and cell.unit is None:
            behind = cell.gate is not None and cell.gate.unit is not None
            cell.unit = cell.gate.unit if behind else "top-level registers"
        elif cell.group in ("macro", "none") and cell.unit is None:
            cell.unit = "other"
        elif re.match(r"^hold\d+$", cell.name):
            cell.unit = "hold buffers"
        elif re.match(r"^(input|output)\d+$", cell.name):
            cell.unit = "port buffers"

    # Collect the sinks of unnamed logic
    # Hold and port buffers keep their own rows but pass the sinks of their loads on.
    sinks = {}
    fixed = {name for name, cell in cells.items() if cell.group != "logic" or unit_of_name(name)}

    def load_units(cell):
        units = set()
        for _, net in cell.outputs:
            if net in output_nets:
                units.add(PORTS)
            for load in loads.get(net, ()):
                if load.name in fixed:
                    units.add(load.unit)
                else:
                    units |= sinks[load.name]
        return frozenset(units)

    for start in cells.values():
        if start.name in fixed or start.name in sinks:
            continue
        stack = [(start, False)]
        active = set()
        while stack:
            cell, expanded = stack.pop()
            if cell.name in sinks:
                continue
            if expanded:
                active.discard(cell.name)
                sinks[cell.name] = load_units(cell)
                continue
            active.add(cell.name)
            stack.append((cell, True))
            for _, net in cell.outputs:
                for load in loads.get(net, ()):
                    if load.name in fixed or load.name in sinks:
                        continue
                    if load.name in active:
                        raise ValueError(f"combinational loop through {load.name}")
                    stack.append((load, False))

    for name, units in sinks.items():
        cell = cells[name]
        cell.sinks = units - {PORTS}
        if cell.unit is not None:
            continue
        if len(cell.sinks) == 1:
            cell.unit = next(iter(cell.sinks))
        elif cell.sinks:
            cell.unit = "shared logic"
        elif PORTS in units:
            cell.unit = "output logic"
        else:
            cell.unit = "other"


def output_nets(netlist, top):
    nets = set()
    inside = False
    with open(netlist) as source:
        for line in source:
            if not inside:
                inside = re.match(rf"^\s*module\s+{top}\b", line) is not None
                continue
            if re.match(r"^\s*endmodule", line):
                break
            match = PORT.match(line)
            if match and match.group(1) == "output":
                _, high, low, name = match.groups()
                if high is None:
                    nets.add(name)
                else:
                    nets |= {f"{name}[{bit}]" for bit in range(min(int(low), int(high)), max(int(low), int(high)) + 1)}
    if not nets:
        raise ValueError(f"no outputs of module {top} in {netlist}")
    return nets


# Tables
def order_units(units):
    named = sorted(unit for unit in units if UNIT.match(unit + "."))
    rows = ("top-level registers", "shared logic", "output logic", "clock tree trunk",
            "clock tree after unit gates", "hold buffers", "port buffers", "other")
    return named + [row for row in rows if row in units]


def table(title, labels, columns, rows):
    width = max([len(labels)] + [len(label) for label, _ in rows])
    groups = "".join(f" | {heading:^{10 * len(names) - 1}s}" for heading, names in columns)
    names = "".join(" | " + " ".join(f"{name:>9s}" for name in group) for _, group in columns)
    lines = [""] + title.split("\n")
    if any(heading for heading, _ in columns):
        lines.append(f"{'':{width}s}{groups}")
    lines += [f"{labels:{width}s}{names}", "-" * (width + len(names))]
    for label, cells in rows:
        text = ""
        position = 0
        for _, group in columns:
            text += " | " + " ".join(f"{cell:>9s}" for cell in cells[position:position + len(group)])
            position += len(group)
        lines.append(f"{label:{width}s}{text}")
    return lines


def figures(sums):
    return [f"{sums[kind]:.3f}" for kind in KINDS + ("total",)]


def ratio_text(part, whole):
    return f"{part / whole:.3f}" if whole > 0 else "-"


def corner_tables(corner, title, reports, cells, windows, cycles):
    lines = [f"Power at {corner} ({title}) in mW, over " + " and ".join(
        f"{cycles[window]} cycles of the {window} window" for window in windows)]
    first, last = windows[0], windows[-1]
    power_columns = [(f"{window} window", ["internal", "switching", "leakage", "total"]) for window in windows]
    ratio_column = [("", [f"{last}/{first}"])]

    # By group
    rows = []
    for key, design_key, label in GROUPS + (("cells", None, "standard cells"), ("all", "Total", "total")):
        sums = {}
        for window in windows:
            design = reports[window]["design"]
            if design_key:
                sums[window] = design[design_key]
            else:
                sums[window] = {kind: design["Total"][kind] - design["Macro"][kind] for kind in KINDS + ("total",)}
        rows.append((label, sum((figures(sums[window]) for window in windows), [])
                     + [ratio_text(sums[last]["total"], sums[first]["total"])]))
    lines += table("By group, as report_power gives it", "group", power_columns + ratio_column, rows)

    # By unit
    totals = {window: defaultdict(lambda: defaultdict(float)) for window in windows}
    groups = {window: defaultdict(lambda: defaultdict(float)) for window in windows}
    for window in windows:
        for name, power in reports[window]["instances"].items():
            cell = cells[name]
            if cell.group in ("macro", "none"):
                continue
            for kind, value in zip(KINDS + ("total",), power):
                totals[window][cell.unit][kind] += value
            groups[window][cell.unit][cell.group] += power[3]
    units = order_units(set().union(*(totals[window].keys() for window in windows)))
    cell_totals = {window: {kind: sum(totals[window][unit][kind] for unit in units) for kind in KINDS + ("total",)}
                   for window in windows}
    rows = []
    for unit in units + ["standard cells"]:
        sums = {window: totals[window][unit] if unit in units else cell_totals[window] for window in windows}
        rows.append((unit, sum((figures(sums[window]) for window in windows), [])
                     + [ratio_text(sums[last]["total"], sums[first]["total"])]))
    lines += table("By unit, standard cells only, from report_power -instances", "unit", power_columns + ratio_column, rows)

    # By unit and group
    rows = []
    for unit in units:
        parts = groups[last][unit]
        share = 100.0 * totals[last][unit]["total"] / cell_totals[last]["total"] if cell_totals[last]["total"] else 0.0
        rows.append((unit, [f"{parts['clock']:.3f}", f"{parts['register']:.3f}", f"{parts['logic']:.3f}",
                            f"{totals[last][unit]['total']:.3f}", f"{share:.1f}%"]))
    lines += table(f"By unit and group, {last} window", "unit",
                   [("", ["clock", "registers", "logic", "total", "share"])], rows)
    return lines


# Clock gates and clocked registers
def gate_tables(corner, reports, cells_by_window, windows, period_ns):
    cells = cells_by_window[windows[0]]
    last = windows[-1]
    power = reports[last]["instances"]
    idle_cells = cells_by_window[last]
    per_cycle = period_ns * 1e-9

    def clocked(cell):
        return (idle_cells[cell.name].clock_density or 0.0) * per_cycle >= 0.5

    def held(cell):
        return (idle_cells[cell.name].output_density or 0.0) * per_cycle < 0.01

    behind = defaultdict(list)
    for cell in cells.values():
        if cell.gate is not None:
            behind[cell.gate.name].append(cell)
    gates = [cell for cell in cells.values() if cell.group == "clock" and cell.enable_duty is not None]
    cell_total = sum(value[3] for name, value in power.items() if cells[name].group not in ("macro", "none"))
    rows = []
    quiet = []
    for gate in gates:
        registers = [cell for cell in behind[gate.name] if cell.group == "register"]
        buffers = [cell for cell in behind[gate.name] if cell.group == "clock" and cell.enable_duty is None]
        register_power = sum(power[cell.name][3] for cell in registers)
        clock_power = power[gate.name][3] + sum(power[cell.name][3] for cell in buffers)
        total = clock_power + register_power
        duties = [cells_by_window[window][gate.name].enable_duty for window in windows]
        if duties[-1] < 0.05 and total < 0.01 * cell_total:
            quiet.append(total)
            continue
        running = [cell for cell in registers if clocked(cell)]
        rows.append((total, gate.name, [f"{duty:.2f}" for duty in duties]
                     + [str(len(registers)), str(len(running)), str(len([cell for cell in running if held(cell)])),
                        f"{clock_power:.3f}", f"{register_power:.3f}", f"{total:.3f}"]))
    rows.sort(key=lambda row: -row[0])
    lines = table(f"Clock gates at {corner}, with the enable duty in each window, the registers behind each gate,\n"
                  f"those that the {last} window clocks and those of them that hold their value, and the {last}\n"
                  "power in mW of the gate with its clock buffers and of its registers. Gates that are closed in\n"
                  "that window and carry less than 1% of its standard-cell power are summed in the last line.",
                  "clock gate", [("enable duty", windows), ("registers", ["behind", "clocked", "held"]),
                                 (f"{last} mW", ["gate", "registers", "total"])],
                  [(name, cells_text) for _, name, cells_text in rows])
    lines.append(f"{len(quiet)} more gates closed in the {last} window, {sum(quiet):.3f} mW together")

    # Ungated registers
    by_unit = defaultdict(list)
    for cell in cells.values():
        if cell.group == "register" and cell.gate is None:
            by_unit[cell.unit].append(cell)
    rows = []
    for unit in order_units(by_unit.keys()):
        registers = by_unit[unit]
        rows.append((unit, [str(len(registers)), str(len([cell for cell in registers if held(cell)])),
                            f"{sum(power[cell.name][3] for cell in registers):.3f}"]))
    lines += table(f"Registers on the ungated clock at {corner} in the {last} window, with those that hold their"
                   " value, and their power in mW", "unit", [("", ["registers", "held", "mW"])], rows)

    # Shared logic
    shared = defaultdict(lambda: [0, 0.0])
    for name, value in power.items():
        cell = cells[name]
        if cell.unit == "shared logic":
            key = ", ".join(compress_units(cell.sinks))
            shared[key][0] += 1
            shared[key][1] += value[3]
    rows = sorted(shared.items(), key=lambda item: -item[1][1])[:10]
    lines += table(f"Shared logic at {corner} in the {last} window by the units that it feeds, largest ten", "feeds",
                   [("", ["cells", "mW"])], [(key, [str(count), f"{mw:.3f}"]) for key, (count, mw) in rows])
    return lines


def compress_units(units):
    # Write g_bank[0] to g_bank[7] as g_bank[0-7]
    banks = defaultdict(list)
    others = []
    for unit in sorted(units):
        match = re.match(r"^(\w+)\[(\d+)\]$", unit)
        if match:
            banks[match.group(1)].append(int(match.group(2)))
        else:
            others.append(unit)
    for name, numbers in banks.items():
        numbers.sort()
        if len(numbers) > 1 and numbers == list(range(numbers[0], numbers[-1] + 1)):
            others.append(f"{name}[{numbers[0]}-{numbers[-1]}]")
        else:
            others.append(name + "[" + ",".join(map(str, numbers)) + "]")
    return sorted(others)


def check_sums(label, design, instances, cells):
    sums = {key: defaultdict(float) for key, _, _ in GROUPS}
    for name, power in instances.items():
        cell = cells.get(name)
        if cell is None:
            raise ValueError(f"{label}: the power report names {name}, which the cell table lacks")
        if cell.group == "none":
            if power[3] != 0.0:
                raise ValueError(f"{label}: {name} has no Liberty view but {power[3]:.6f} mW")
            continue
        for kind, value in zip(KINDS + ("total",), power):
            sums[cell.group][kind] += value
    missing = [name for name, cell in cells.items() if cell.group != "none" and name not in instances]
    if missing:
        raise ValueError(f"{label}: no power reported for {len(missing)} cells, such as {missing[0]}")
    for key, design_key, _ in GROUPS:
        for kind in KINDS + ("total",):
            wanted = design[design_key][kind]
            seen = sums[key][kind]
            if abs(seen - wanted) > max(TOLERANCE * abs(wanted), FLOOR):
                raise ValueError(f"{label}: the {key} cells add up to {seen:.6f} mW of {kind} power, "
                                 f"but report_power gives {wanted:.6f} mW")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", action="append", required=True, help="window,cells.tsv")
    parser.add_argument("--report", action="append", required=True,
                        help="corner,window,cycles,power.json,instances.json")
    parser.add_argument("--title", action="append", required=True, help="corner,description")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="minke_vxu")
    parser.add_argument("--detail", required=True, help="corner of the clock-gate and register tables")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        cells_by_window = {}
        for spec in args.cells:
            window, path = spec.split(",", 1)
            cells_by_window[window] = read_cells(path)
        windows = list(cells_by_window)
        first = cells_by_window[windows[0]]
        for window in windows[1:]:
            other = cells_by_window[window]
            if other.keys() != first.keys() or any(other[name].group != cell.group for name, cell in first.items()):
                raise ValueError(f"the cell tables of the {windows[0]} and {window} windows differ")
        attribute_units(first, output_nets(args.netlist, args.top))
        for window in windows[1:]:
            for name, cell in cells_by_window[window].items():
                cell.unit = first[name].unit
                cell.gate = first[name].gate

        titles = dict(spec.split(",", 1) for spec in args.title)
        reports = defaultdict(dict)
        cycles = {}
        for spec in args.report:
            corner, window, count, design_path, instances_path = spec.split(",")
            if window not in cells_by_window:
                raise ValueError(f"no cell table for the {window} window")
            design = read_design(design_path)
            instances = read_instances(instances_path)
            check_sums(f"{corner} {window}", design, instances, first)
            reports[corner][window] = {"design": design, "instances": instances}
            cycles[window] = int(count)
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"power ratio: cannot break the power down: {error}")
        return 1

    lines = []
    for corner in reports:
        if sorted(reports[corner]) != sorted(windows):
            print(f"power ratio: the {corner} reports do not cover the windows {' '.join(windows)}")
            return 1
        lines += corner_tables(corner, titles.get(corner, corner), reports[corner], first, windows, cycles)
        lines.append("")
    if args.detail not in reports:
        print(f"power ratio: no reports at {args.detail} for the clock-gate tables")
        return 1
    lines += gate_tables(args.detail, reports[args.detail], cells_by_window, windows, args.period_ns)
    lines += ["", "Units: a cell named under a unit instance belongs to that unit. A register named after a top-level",
              "net belongs to the unit of the clock gate that drives its clock, or else is a top-level register.",
              "Unnamed logic belongs to the unit whose registers, clock gates or macros it feeds, to shared logic",
              "when it feeds several, and to output logic when it feeds only output ports. Clock cells without a",
              "unit name form the clock tree, split at the unit clock gates. A register is clocked when its clock",
              "pin toggles at least once in two cycles, and holds its value when its output toggles less than once",
              "in a hundred cycles."]
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    for line in lines:
        print(f"power ratio: | {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
