#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys
from collections import defaultdict


class BreakdownError(Exception):
    pass


def fail(message):
    raise BreakdownError(message)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    with open(path, encoding="utf-8", errors="strict") as handle:
        return handle.read()


# liberty

def unquote(value):
    return value.strip().strip('"').strip()


def read_liberty(path, cells):
    text = re.sub(r"/\*.*?\*/", " ", read_text(path), flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(r"([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*\{|\}|([A-Za-z_]\w*)\s*:\s*([^;{}]*);")
    library = None
    stack = []
    cell = None
    pin = None
    for match in token.finditer(text):
        if match.group(1):
            kind, name = match.group(1), unquote(match.group(2))
            stack.append(kind)
            if kind == "library" and len(stack) == 1:
                library = name
            elif kind == "cell" and len(stack) == 2:
                cell = {"library": library, "pins": {}, "clocks": set(), "sequential": False,
                        "clock_gate": False, "function": {}}
                cells[name] = cell
            elif cell is not None and kind in ("ff", "latch", "ff_bank", "latch_bank", "statetable") and len(stack) == 3:
                cell["sequential"] = True
            elif cell is not None and kind in ("pin", "bus", "bundle") and len(stack) == 3:
                # a bus given bit by bit is connected by its name in the netlist
                pin = re.sub(r"\[\d+\]$", "", name)
                cell["pins"].setdefault(pin, None)
        elif match.group(3):
            attribute, value = match.group(3), unquote(match.group(4))
            if cell is None or not stack:
                continue
            if len(stack) == 2 and attribute == "clock_gating_integrated_cell":
                cell["clock_gate"] = True
            elif len(stack) == 3 and pin is not None and stack[-1] in ("pin", "bus", "bundle"):
                if attribute == "direction":
                    cell["pins"][pin] = value
                elif attribute == "clock" and value == "true":
                    cell["clocks"].add(pin)
                elif attribute == "function":
                    cell["function"][pin] = value.replace(" ", "")
        else:
            if not stack:
                fail(f"{path}: unbalanced braces")
            kind = stack.pop()
            if kind == "cell" and len(stack) == 1:
                cell = None
            elif kind in ("pin", "bus", "bundle") and len(stack) == 2:
                pin = None
    if stack:
        fail(f"{path}: unbalanced braces")
    if library is None:
        fail(f"{path}: no library group")


# netlist

def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def statements(text):
    # an escaped name runs to the next white space and may hold any character
    current = []
    for token in re.finditer(r"\\\S*|[^\\;]+|;", text):
        if token.group(0) == ";":
            yield " ".join("".join(current).split())
            current = []
        else:
            current.append(token.group(0) + (" " if token.group(0).startswith("\\") else ""))
    if "".join(current).strip():
        yield " ".join("".join(current).split())


def read_netlist(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    instances = {}
    aliases = []
    top = None
    for line in statements(text):
        if not line:
            continue
        head = line.split(" ", 1)[0]
        if head == "module":
            if top is not None:
                fail(f"{path}: more than one module")
            top = plain(re.split(r"[\s(]", line[7:].strip(), 1)[0])
            continue
        if head == "endmodule":
            break
        if top is None:
            fail(f"{path}: unparsed text before the module: {line[:120]}")
        if head in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
            continue
        if head == "assign":
            sides = re.fullmatch(r"assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]]+|\d+'[bh][01xz]+)", line)
            if not sides:
                fail(f"{path}: unparsed assignment: {line[:120]}")
            aliases.append((plain(sides.group(1)), plain(sides.group(2))))
            continue
        cell = re.match(r"(\\\S+|[\w$]+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*)\)$", line)
        if not cell:
            fail(f"{path}: unparsed statement: {line[:120]}")
        master, name, connections = cell.group(1), plain(cell.group(2)), cell.group(3)
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|(?:\\\S+\s|[^()\\])*?)\s*\)", connections):
            value = pin.group(2).strip()
            if value.startswith("{"):
                nets = [plain(part) for part in value[1:-1].split(",") if part.strip()]
            elif value:
                nets = [plain(value)]
            else:
                nets = []
            pins[pin.group(1)] = [net for net in nets if not re.fullmatch(r"\d+'[bh][01xzXZ]+", net)]
        if name in instances:
            fail(f"{path}: instance {name} twice")
        instances[name] = (master, pins)
    if top is None:
        fail(f"{path}: no module")
    return top, instances, aliases


# classes and units

CLASSES = ["clock tree", "clock gates", "flops", "logic", "repair and other buffers", "antenna, fill and tap",
           "macros"]

# Scan and reset pins reach nearly every register, so they say nothing about the unit.
CONTROL_PINS = {"RESET_B", "SET_B", "SCD", "SCE"}
SYNTHESIS_NAME = re.compile(r"_\d+_")
UNIT_NAME = re.compile(r"((?:u|g)_\w+?)(\[\d+\])*$")


def unit_of_name(name, macro=False):
    if "." not in name and not macro:
        return None
    match = UNIT_NAME.match(name.split(".", 1)[0])
    return match.group(1) if match else "other"


def is_buffer(cell):
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    if len(outputs) != 1 or len(inputs) != 1:
        return False
    return re.sub(r"[()\s]", "", cell["function"].get(outputs[0], "")) == inputs[0]


# a buffer or an inverter, either of which passes a clock's toggles unchanged
def is_repeater(cell):
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    if len(outputs) != 1 or len(inputs) != 1:
        return False
    return re.sub(r"[()\s]", "", cell["function"].get(outputs[0], "")) in (inputs[0], "!" + inputs[0])


class Design:
    def __init__(self, netlist, cells):
        self.top, self.instances, aliases = read_netlist(netlist)
        self.cells = cells
        self.alias = {}
        for left, right in aliases:
            self.alias[left] = self.net(right)
        self.drivers = defaultdict(list)
        self.sinks = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            if cell is None:
                fail(f"{netlist}: no liberty cell {master} for instance {name}")
            for pin, nets in pins.items():
                if pin not in cell["pins"]:
                    fail(f"{netlist}: {master} has no pin {pin} ({name})")
                for net in nets:
                    if cell["pins"][pin] == "output":
                        self.drivers[self.net(net)].append(name)
                    else:
                        self.sinks[self.net(net)].append((name, pin))
        self.kind = {name: self.kind_of(name) for name in self.instances}
        self.clock_tree = self.find_clock_tree()
        self.cell_class = {name: self.class_of(name) for name in self.instances}

    def net(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def kind_of(self, name):
        cell = self.cells[self.instances[name][0]]
        if not cell["library"].startswith("sg13g2_stdcell"):
            return "macro"
        if cell["clock_gate"]:
            return "gate"
        if cell["sequential"]:
            return "register"
        if not any(direction == "output" for direction in cell["pins"].values()):
            return "physical"
        return "combinational"

    def outputs(self, name):
        master, pins = self.instances[name]
        cell = self.cells[master]
        return [self.net(net) for pin, nets in pins.items() if cell["pins"][pin] == "output" for net in nets]

    def inputs(self, name):
        master, pins = self.instances[name]
        cell = self.cells[master]
        return [self.net(net) for pin, nets in pins.items() if cell["pins"][pin] != "output" for net in nets]

    # A combinational cell belongs to the clock tree when its output reaches a clock pin
    # through combinational cells alone. Clock gates and dividers end the walk.
    def find_clock_tree(self):
        tree = set()
        pending = []
        for name, (master, pins) in self.instances.items():
            for pin in self.cells[master]["clocks"]:
                pending.extend(self.net(net) for net in pins.get(pin, []))
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for driver in self.drivers.get(net, []):
                if self.kind[driver] == "combinational" and driver not in tree:
                    tree.add(driver)
                    pending.extend(self.inputs(driver))
        return tree

    def class_of(self, name):
        kind = self.kind[name]
        if kind == "macro":
            return "macros"
        if kind == "gate":
            return "clock gates"
        if kind == "register":
            return "flops"
        if kind == "physical":
            return "antenna, fill and tap"
        if name in self.clock_tree:
            return "clock tree"
        if is_buffer(self.cells[self.instances[name][0]]) and not SYNTHESIS_NAME.fullmatch(name):
            return "repair and other buffers"
        return "logic"

    # Each cell goes to the unit of the nearest register, clock gate or macro that its output
    # reaches through combinational cells, counting data pins only. Ties go to the unit with
    # more such ends. A cell that reaches none goes to the unit of the nearest one that drives
    # it, and failing that to other. Named hierarchy, where the netlist kept it, comes first.
    def units(self):
        forward = self.nearest(self.forward_ends)
        backward = self.nearest(self.backward_ends)
        result = {}
        rules = defaultdict(int)
        for name in self.instances:
            named = unit_of_name(name, self.kind[name] == "macro")
            if self.cell_class[name] == "clock tree":
                rule, unit = "clock", "clock tree"
            elif named:
                rule, unit = "name", named
            elif self.kind[name] != "combinational":
                rule, unit = "none", "other"
            elif choose(forward[name]):
                rule, unit = "fed", choose(forward[name])
            elif choose(backward[name]):
                rule, unit = "feeding", choose(backward[name])
            else:
                rule, unit = "none", "other"
            result[name] = unit
            rules[rule] += 1
        return result, rules

    def end_unit(self, name):
        return unit_of_name(name, self.kind[name] == "macro") or "other"

    def forward_ends(self, name):
        ends = {}
        steps = []
        for net in self.outputs(name):
            for sink, pin in self.sinks.get(net, []):
                kind = self.kind[sink]
                if kind == "combinational":
                    steps.append(sink)
                elif kind in ("register", "gate", "macro"):
                    cell = self.cells[self.instances[sink][0]]
                    if pin in CONTROL_PINS or pin in cell["clocks"]:
                        continue
                    merge(ends, {self.end_unit(sink): (1, 1)}, 0)
        return ends, steps

    def backward_ends(self, name):
        ends = {}
        steps = []
        for net in self.inputs(name):
            for driver in self.drivers.get(net, []):
                kind = self.kind[driver]
                if kind == "combinational":
                    steps.append(driver)
                elif kind in ("register", "gate", "macro"):
                    merge(ends, {self.end_unit(driver): (1, 1)}, 0)
        return ends, steps

    def nearest(self, ends_of):
        links = {}
        done = {}
        for start in self.instances:
            if self.kind[start] != "combinational" or start in done:
                continue
            stack = [(start, False)]
            active = set()
            while stack:
                name, expanded = stack.pop()
                if name in done:
                    continue
                if name not in links:
                    links[name] = ends_of(name)
                ends, steps = links[name]
                if expanded:
                    ends = dict(ends)
                    for step in steps:
                        if step in done:
                            merge(ends, done[step], 1)
                    done[name] = ends
                    active.discard(name)
                    del links[name]
                    continue
                active.add(name)
                stack.append((name, True))
                for step in steps:
                    # a loop through combinational cells is cut where it closes
                    if step not in done and step not in active:
                        stack.append((step, False))
        return defaultdict(dict, done)


def merge(into, other, extra):
    for unit, (depth, count) in other.items():
        depth += extra
        if unit not in into or depth < into[unit][0]:
            into[unit] = (depth, count)
        elif depth == into[unit][0]:
            into[unit] = (depth, into[unit][1] + count)


def choose(ends):
    if not ends:
        return None
    return min(ends.items(), key=lambda item: (item[1][0], -item[1][1], item[0]))[0]


# one run: figures, instance power, pin activity

FIGURES = ["internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "power_mw"]


class Run:
    def __init__(self, folder):
        self.folder = folder
        report = read_text(os.path.join(folder, "report.json"))
        try:
            figures = json.loads(report)["figures"]
            self.top = json.loads(report)["top"]
        except (ValueError, KeyError) as error:
            fail(f"{folder}/report.json: {error}")
        for key in FIGURES:
            if not isinstance(figures.get(key), (int, float)):
                fail(f"{folder}/report.json: no figure {key}")
        self.figures = figures
        self.power = self.read_instances(os.path.join(folder, "power", "instances.tsv"))
        self.activity = self.read_activity(os.path.join(folder, "activity"))
        self.netlist = os.path.join(folder, "layout", "final.v")

    @staticmethod
    def read_instances(path):
        lines = read_text(path).split("\n")
        if lines[-1] == "":
            lines.pop()
        if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: not an instance power table")
        power = {}
        for number, line in enumerate(lines[1:], 2):
            fields = line.split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: unparsed line")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: unparsed line")
            if not all(math.isfinite(value) for value in values):
                fail(f"{path}:{number}: power not finite")
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                fail(f"{path}:{number}: parts do not add up to the total")
            power[fields[0]] = (fields[1], values)
        return power

    @staticmethod
    def read_activity(folder):
        table = os.path.join(folder, "pins.tsv")
        source = os.path.join(folder, "activity.tcl")
        activity = {}
        if os.path.isfile(table):
            lines = read_text(table).rstrip("\n").split("\n")
            if lines[0].split("\t") != ["pin", "toggles_per_s", "duty"]:
                fail(f"{table}: not a pin activity table")
            for number, line in enumerate(lines[1:], 2):
                fields = line.split("\t")
                try:
                    activity[fields[0]] = (float(fields[1]), float(fields[2]))
                except (ValueError, IndexError):
                    fail(f"{table}:{number}: unparsed line")
        else:
            # sign-off's settings, then the loop that applies them, which holds no data
            entry = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
            lines = read_text(source).split("\n")
            for number, line in enumerate(lines, 1):
                if line.startswith("foreach "):
                    break
                match = entry.fullmatch(line)
                if not match:
                    fail(f"{source}:{number}: unparsed line")
                try:
                    activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    fail(f"{source}:{number}: unparsed line")
        if not activity:
            fail(f"{folder}: no activity")
        return activity

    def rate(self, pin):
        if pin not in self.activity:
            fail(f"{self.folder}: no activity for {pin}")
        return self.activity[pin][0]


class Column:
    def __init__(self, label, folder, lane_folder):
        self.label = label
        self.run = Run(folder)
        self.lane = Run(lane_folder) if lane_folder else None
        if self.run.top == "prc_top" and self.lane is None:
            fail(f"{folder}: the top needs the lane's folder")
        if self.lane and self.lane.top != "prc_lane":
            fail(f"{lane_folder}: not a lane")

    def lane_count(self):
        return sum(1 for cell, _ in self.run.power.values() if cell == "prc_lane")

    # Sign-off counts every lane in the top's figures, the own runs count the top's cells only.
    def figures(self):
        figures = dict(self.run.figures)
        if not self.lane:
            return figures
        own = figures["internal_power_mw"] + figures["switching_power_mw"] + figures["leakage_power_mw"]
        lanes = self.lane_count() * self.lane.figures["power_mw"]
        if abs(figures["power_mw"] - own) <= 1e-4 * own:
            figures["macro_power_mw"] += lanes
            figures["power_mw"] += lanes
        elif abs(figures["power_mw"] - own - lanes) > 2e-3 * figures["power_mw"]:
            fail(f"{self.run.folder}: total {figures['power_mw']:.3f} mW is neither the top's own "
                 f"{own:.3f} mW nor that and {lanes:.3f} mW of lanes")
        return figures


# tables

def table(headings, rows):
    cells = [headings] + rows
    widths = [max(len(str(row[i])) for row in cells) for i in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(str(h).ljust(w) for h, w in zip(headings, widths)).rstrip(), rule]
    for row in rows:
        out.append("  ".join(str(c).rjust(w) if i else str(c).ljust(w) for i, (c, w) in enumerate(zip(row, widths))).rstrip())
    out.append(rule)
    return "\n".join(out)


def heading(text):
    return f"{text}\n{'-' * len(text)}"


def milliwatts(value):
    return f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--column", nargs="+", action="append", required=True, metavar=("LABEL", "FOLDER"))
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells)

    columns = []
    for entry in arguments.column:
        if len(entry) not in (2, 3):
            fail("a column is a label, a folder and, for the top, the lane's folder")
        columns.append(Column(entry[0], entry[1], entry[2] if len(entry) == 3 else None))
    level = columns[0].run.top
    if any(column.run.top != level for column in columns):
        fail("the columns are of different levels")

    design = Design(columns[0].run.netlist, cells)
    units, rules = design.units()
    for column in columns:
        for name, (cell, _) in column.run.power.items():
            if name not in design.instances and not cell.startswith(("sg13g2_fill", "sg13g2_decap")):
                fail(f"{column.run.folder}: instance {name} is not in {columns[0].run.netlist}")
        for name in design.instances:
            if name not in column.run.power:
                fail(f"{column.run.folder}: no power for {name}")
    labels = [column.label for column in columns]
    print(heading(f"Power of {level}"))
    print()
    print(f"Figures in mW at the typical corner. The runs are {', '.join(labels)}.")
    print()

    # by class from the figures
    names = [("internal", "internal_power_mw"), ("switching", "switching_power_mw"),
             ("leakage", "leakage_power_mw"), ("clock", "clock_power_mw"),
             ("sequential", "sequential_power_mw"), ("combinational", "combinational_power_mw"),
             ("macro", "macro_power_mw"), ("total", "power_mw")]
    figures = [column.figures() for column in columns]
    print(heading("By power group"))
    print()
    print(table(["group"] + labels, [[name] + [milliwatts(f[key]) for f in figures] for name, key in names]))
    print()

    # by unit and by cell class from the instances
    def instance_sums(column, key_of):
        sums = defaultdict(float)
        counts = defaultdict(int)
        for name, (cell, values) in column.run.power.items():
            key = key_of(name, cell)
            sums[key] += values[3] * 1e3
            counts[key] += 1
        if column.lane:
            for name, (cell, _) in column.run.power.items():
                if cell == "prc_lane":
                    sums[key_of(name, cell)] += column.lane.figures["power_mw"]
        return sums, counts

    def unit_key(name, cell):
        if name in units:
            return units[name]
        return "other"

    def class_key(name, cell):
        if name in design.cell_class:
            return design.cell_class[name]
        return "antenna, fill and tap"

    for title, key_of, order in (("By unit", unit_key, None), ("By cell class", class_key, CLASSES)):
        results = [instance_sums(column, key_of) for column in columns]
        keys = order or sorted(set().union(*(sums for sums, _ in results)),
                               key=lambda key: (key in ("clock tree", "other"), key == "other", key))
        for key in set().union(*(sums for sums, _ in results)):
            if key not in keys:
                fail(f"instances of no known class: {key}")
        rows = []
        for key in keys:
            rows.append([key, results[0][1].get(key, 0)] + [milliwatts(sums.get(key, 0.0)) for sums, _ in results])
        rows.append(["total", sum(results[0][1].values())] + [milliwatts(sum(sums.values())) for sums, _ in results])
        for (sums, _), column, figure in zip(results, columns, figures):
            if abs(sum(sums.values()) - figure["power_mw"]) > 2e-3 * figure["power_mw"]:
                fail(f"{column.run.folder}: instances add up to {sum(sums.values()):.3f} mW, "
                     f"the figures to {figure['power_mw']:.3f} mW")
        print(heading(title))
        print()
        if order is None:
            print(f"A cell that kept its hierarchical name ({rules['name']}) belongs to that unit. Of the rest, "
                  f"{rules['fed']} take the unit of the nearest registers or macros that they feed, "
                  f"{rules['feeding']} that of the nearest ones that drive them, and {rules['none']} stay in other, "
                  f"which also holds the fill cells.")
            if columns[0].lane:
                print("Each lane is counted at the total of the lane's own run, together with the top's cells that feed it.")
            print()
        print(table(["unit" if order is None else "class", "cells"] + labels, rows))
        print()

    # load duty of the register groups
    gates = {}
    for name in design.instances:
        if design.kind[name] != "register":
            continue
        master, pins = design.instances[name]
        clocks = [design.net(net) for pin in cells[master]["clocks"] for net in pins.get(pin, [])]
        if len(clocks) != 1:
            fail(f"register {name} has {len(clocks)} clock nets")
        gates[name] = clock_gate_of(design, clocks[0])
    groups = defaultdict(list)
    for name, gate in gates.items():
        stem = re.sub(r"(\[\d+\])?(\$\S*)?$", "", name)
        groups[(stem, gate)].append(name)
    rows = []
    for (stem, gate), members in sorted(groups.items(), key=lambda item: (units[item[1][0]], item[0][0])):
        row = [stem, units[members[0]], len(members)]
        for column in columns:
            if gate is None:
                duty = 1.0
            else:
                source = column.run.rate(f"{gate}.CLK")
                duty = column.run.rate(f"{gate}.GCLK") / source if source > 0 else 0.0
            flop_power = sum(column.run.power[name][1][3] for name in members) * 1e6
            row += [f"{duty:.4f}", f"{flop_power:.1f}"]
        rows.append(row)
    headings = ["register group", "unit", "flops"]
    for label in labels:
        headings += [f"duty, {label}", f"µW, {label}"]
    print(heading("Register groups"))
    print()
    print("A group loads at every edge of its clock unless a clock gate drives it. Behind a gate, the duty")
    print("is the gated clock's toggle rate over that of the gate's own clock.")
    print()
    print(table(headings, rows))


def clock_gate_of(design, net):
    seen = set()
    while net not in seen:
        seen.add(net)
        drivers = design.drivers.get(net, [])
        if len(drivers) != 1:
            return None
        driver = drivers[0]
        if design.kind[driver] == "gate":
            return driver
        if driver not in design.clock_tree or not is_repeater(design.cells[design.instances[driver][0]]):
            return None
        inputs = design.inputs(driver)
        if len(inputs) != 1:
            return None
        net = inputs[0]
    return None


if __name__ == "__main__":
    try:
        main()
    except BreakdownError as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        sys.exit(1)
