#!/usr/bin/env python3
# Power breakdown by clock tree level, unit, bank and macro

import itertools
import json
import math
import os
import re
import sys

TOLERANCE = 0.005
MAX_LEAVES = 16
MAX_PAIR_LEAVES = 12
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
LEVELS = [
    ("trunk", "root and trunk"),
    ("plane_gate", "plane gates"),
    ("bank_gate", "bank gates"),
    ("delay", "balance delay buffers"),
    ("split", "split buffers"),
    ("tree", "tree inside the taps"),
    ("above_leaf", "level above the leaves"),
    ("leaf", "leaf buffers"),
]
BANKS = [
    (r"^(u_plane_[a-z]+/u_fifo)/entries\[", "{0} entries"),
    (r"^(u_plane_[a-z]+/u_fifo)/", "{0} other"),
    (r"^(u_ingress)/g_word\[", "{0} words"),
    (r"^(u_fetch)/(bank0|bank1|band|tag_entry)\[", "{0} {1}"),
    (r"^(u_parser)/(beat_data)\[", "{0} {1}"),
    (r"^(u_request)/g_word\[", "{0} words"),
]
PHYSICAL = [
    (r"^sg13g2_fill_\d+$", "fill"),
    (r"^sg13g2_decap_\d+$", "decap"),
    (r"^sg13g2_tie(hi|lo)$", "tie"),
    (r"^sg13g2_antenna\w*$", "antenna"),
]
GATE_ROWS = 64
SMALL_RATE = 0.25
SMALL_GROUP = 16
SELECT = "duty of the hold select net"
FORCING = "duty of a net that forces the hold, upper bound"
PAIR = "duties of two nets that force the hold together, upper bound"
UNMEASURED = "no hold net found, Q changes as lower bound"
EVERY = "loads every cycle"
GATED = "duty of its bank gate's enable"
NO_CLOCK = "no clock"
METHODS = [("select", SELECT), ("forcing net", FORCING), ("forcing pair", PAIR), ("unmeasured", UNMEASURED),
           ("every cycle", EVERY), ("bank gate", GATED), ("no clock", NO_CLOCK)]


class Failure(Exception):
    pass


def read_report(path):
    if not os.path.isfile(path):
        raise Failure(f"input: {path} is missing")
    with open(path) as handle:
        try:
            report = json.load(handle)
        except ValueError as error:
            raise Failure(f"report: {path} is not JSON ({error})")
    figures = report.get("figures", {})
    if not isinstance(figures.get("power_mw"), (int, float)):
        raise Failure(f"report: {path} gives no power_mw")
    return figures


def read_instances(path):
    if not os.path.isfile(path):
        raise Failure(f"input: {path} is missing")
    instances = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            missing = [name for name in COLUMNS if name not in header]
            raise Failure(f"instances: {path} header is {' '.join(header)}, missing {' '.join(missing) or 'nothing'}, "
                          f"expected {' '.join(COLUMNS)}")
        for number, raw in enumerate(handle, 2):
            fields = raw.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise Failure(f"instances: {path}:{number} has {len(fields)} fields, not {len(COLUMNS)}")
            name, cell = fields[0], fields[1]
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise Failure(f"instances: {path}:{number} has a figure that is not a number")
            if not all(math.isfinite(value) for value in values):
                raise Failure(f"instances: {path}:{number} has a figure that is not finite")
            if name in instances:
                raise Failure(f"instances: {path}:{number} repeats {name}")
            instances[name] = {"cell": cell, "internal": values[0], "switching": values[1],
                               "leakage": values[2], "total": values[3]}
    if not instances:
        raise Failure(f"instances: {path} has no rows")
    return instances


ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    if not os.path.isfile(path):
        raise Failure(f"input: {path} is missing")
    activity = {}
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    number = 0
    while number < len(lines):
        line = lines[number]
        match = ACTIVITY.match(line)
        if match:
            try:
                toggles, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                raise Failure(f"activity: {path}:{number + 1} line not parsed: {line}")
            if toggles < 0 or not 0 <= duty <= 1:
                raise Failure(f"activity: {path}:{number + 1} has toggles {toggles} and duty {duty}")
            activity[match.group(1).replace("\\", "")] = (toggles, duty)
            number += 1
            continue
        # Skip the closing loop that applies the table, as one balanced command ending the file
        if line.startswith("foreach {objects setter} ") and number >= len(lines) - 8:
            rest = "\n".join(lines[number:])
            if rest.count("{") == rest.count("}") and lines[-1] == "}":
                break
        raise Failure(f"activity: {path}:{number + 1} line not parsed: {line}")
    if not activity:
        raise Failure(f"activity: {path} has no activity lines")
    return activity


def read_levels(path):
    if not os.path.isfile(path):
        raise Failure(f"input: {path} is missing")
    known = {key for key, _ in LEVELS}
    levels = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "clock", "level"]:
            raise Failure(f"levels: {path} header is {' '.join(header)}, expected instance clock level")
        for number, raw in enumerate(handle, 2):
            fields = raw.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[2] not in known:
                raise Failure(f"levels: {path}:{number} line not parsed: {raw.rstrip()}")
            if fields[0] in levels:
                raise Failure(f"levels: {path}:{number} repeats {fields[0]}")
            levels[fields[0]] = (fields[1], fields[2])
    if not levels:
        raise Failure(f"levels: {path} has no clock cells")
    return levels


def read_liberty(path):
    if not os.path.isfile(path):
        raise Failure(f"input: Liberty {path} is missing")
    cells = {}
    cell = pin = None
    depth = cell_depth = pin_depth = 0
    direction = function = None
    with open(path) as handle:
        for raw in handle:
            line = raw.strip()
            match = re.match(r'cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', line)
            if match and cell is None:
                cell, cell_depth = match.group(1), depth
                cells[cell] = {"outputs": {}, "inputs": [], "sequential": False, "gate": False}
            elif cell and re.match(r"(ff|latch|statetable)\s*\(", line):
                cells[cell]["sequential"] = True
            elif cell and line.startswith("clock_gating_integrated_cell"):
                cells[cell]["gate"] = True
            match = re.match(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', line)
            if cell and match and pin is None:
                pin, pin_depth, direction, function = match.group(1), depth, None, None
            if pin:
                match = re.match(r'direction\s*:\s*"?(\w+)"?\s*;', line)
                if match:
                    direction = match.group(1)
                match = re.match(r'function\s*:\s*"([^"]*)"\s*;', line)
                if match:
                    function = match.group(1)
            depth += line.count("{") - line.count("}")
            if pin and depth <= pin_depth:
                if direction == "output":
                    cells[cell]["outputs"][pin] = function
                elif direction == "input" and pin not in cells[cell]["inputs"]:
                    cells[cell]["inputs"].append(pin)
                pin = None
            if cell and depth <= cell_depth:
                cell = None
    if not cells:
        raise Failure(f"input: Liberty {path} has no cells")
    return cells


INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def read_netlist(path):
    if not os.path.isfile(path):
        raise Failure(f"input: {path} is missing")
    with open(path) as handle:
        text = handle.read()
    head = re.search(r"^module\s+\w+\s*\(.*?\);", text, re.S | re.M)
    if not head:
        raise Failure(f"netlist: {path} has no module")
    body = text[head.end():]
    instances = {}
    for match in INSTANCE.finditer(body):
        master, name, pins = match.groups()
        if master in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        name = name[1:] if name.startswith("\\") else name
        connections = {}
        for pin in PIN.finditer(pins):
            net = pin.group(2).strip()
            connections[pin.group(1)] = net[1:] if net.startswith("\\") else net
        instances[name] = (master, connections)
    if not instances:
        raise Failure(f"netlist: {path} has no instances")
    return instances


def unit_of(name):
    parts = name.split("/")
    if parts[0].startswith("spare_"):
        return "spares"
    if len(parts) == 1:
        return "top level"
    if re.match(r"^u_plane_[a-z]+$", parts[0]) and len(parts) > 2:
        return f"{parts[0]}/{parts[1]}"
    return parts[0]


def bank_of(name):
    for pattern, label in BANKS:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups())
    return f"{unit_of(name)} rest"


def in_named_bank(name):
    label = bank_of(name)
    return not (label.endswith(" other") or label.endswith(" rest"))


def group_of(name):
    return re.sub(r"\[\d+\]", "[]", name)


def mask_of(index, count):
    """Truth table of leaf index over all assignments of count leaves"""
    width = 1 << index
    pattern = ((1 << width) - 1) << width
    period = width * 2
    while period < (1 << count):
        pattern |= pattern << period
        period *= 2
    return pattern


class Design:
    def __init__(self, netlist, liberty, activity, levels):
        self.netlist = netlist
        self.liberty = liberty
        self.activity = activity
        self.levels = levels
        self.driver = {}
        self.loads = {}
        for name, (master, connections) in netlist.items():
            cell = liberty.get(master)
            for pin, net in connections.items():
                if cell and pin in cell["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.compiled = {}

    def pin_activity(self, name, pin):
        return self.activity.get(f"{name.replace('/', '.')}.{pin}")

    def net_activity(self, net):
        if net in self.driver:
            return self.pin_activity(*self.driver[net])
        return self.activity.get(net)

    def cell(self, name):
        return self.liberty.get(self.netlist[name][0])

    def is_buffer(self, name):
        cell = self.cell(name)
        return bool(cell) and not cell["sequential"] and list(cell["outputs"].values()) == ["A"] and cell["inputs"] == ["A"]

    def root(self, net):
        seen = set()
        while net in self.driver and net not in seen:
            seen.add(net)
            name, _ = self.driver[net]
            if not self.is_buffer(name):
                break
            net = self.netlist[name][1].get("A", net)
        return net

    def logic_driver(self, net):
        if net not in self.driver:
            return None
        name, pin = self.driver[net]
        cell = self.cell(name)
        if not cell or cell["sequential"] or cell["outputs"].get(pin) in (None, "0", "1"):
            return None
        return name, pin, cell

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            text = self.liberty[master]["outputs"][pin]
            code = text.replace("!", "~").replace("*", "&").replace("+", "|")
            self.compiled[key] = compile(code, f"{master}/{pin}", "eval")
        return self.compiled[key]

    def cone(self, start, q_net, depth):
        """The logic within depth cells of start: leaves, nodes in order, top net"""
        top = self.root(start)
        distance = {}
        frontier = [top]
        step = 0
        while frontier:
            following = []
            for net in frontier:
                if net in distance:
                    continue
                distance[net] = step
                if net == q_net or step >= depth:
                    continue
                found = self.logic_driver(net)
                if found:
                    name, _, cell = found
                    following += [self.root(self.netlist[name][1][pin]) for pin in cell["inputs"] if pin in self.netlist[name][1]]
            frontier = following
            step += 1
        leaves, nodes, done = [], [], set()

        def visit(net):
            if net in done:
                return
            done.add(net)
            found = self.logic_driver(net) if net != q_net and distance.get(net, depth) < depth else None
            if not found:
                leaves.append(net)
                return
            name, pin, cell = found
            inputs = {}
            for input_pin in cell["inputs"]:
                if input_pin in self.netlist[name][1]:
                    source = self.root(self.netlist[name][1][input_pin])
                    visit(source)
                    inputs[input_pin] = source
            nodes.append((net, self.netlist[name][0], pin, inputs))

        visit(top)
        return top, leaves, nodes

    def evaluate(self, top, leaves, nodes, forced):
        count = len(leaves)
        full = (1 << (1 << count)) - 1
        values = {}
        for index, net in enumerate(leaves):
            values[net] = forced[net] * full if net in forced else mask_of(index, count)
        for net, master, pin, inputs in nodes:
            if net in forced:
                values[net] = forced[net] * full
                continue
            scope = {name: values[source] for name, source in inputs.items()}
            values[net] = eval(self.function(master, pin), {}, scope) & full
        return values[top]

    def hold_condition(self, register):
        """Find the nets whose values force the register to hold, with the fewest cycles off them"""
        master, connections = self.netlist[register]
        if "D" not in connections or "Q" not in connections:
            return None
        q_net = connections["Q"]
        best = None
        cones = []
        for depth in (1, 2, 3, 4):
            top, leaves, nodes = self.cone(connections["D"], q_net, depth)
            if q_net not in leaves:
                continue
            if len(leaves) > MAX_LEAVES:
                break
            q_table = mask_of(leaves.index(q_net), len(leaves))
            candidates = []
            for net in [net for net in leaves if net != q_net] + [net for net, *_ in nodes if net != top]:
                activity = self.net_activity(net)
                if activity is not None:
                    candidates.append((net, activity[1]))
            cones.append((top, leaves, nodes, q_table, candidates))
            for net, duty in candidates:
                for value in (0, 1):
                    if self.evaluate(top, leaves, nodes, {net: value}) != q_table:
                        continue
                    rate = 1 - duty if value else duty
                    # Exact when no other input holds the register once the net leaves its hold value
                    low = self.evaluate(top, leaves, nodes, {net: 1 - value, q_net: 0})
                    high = self.evaluate(top, leaves, nodes, {net: 1 - value, q_net: 1})
                    exact = (~low & high) == 0
                    item = (not exact, rate, [net], value)
                    if best is None or item[:2] < best[:2]:
                        best = item
            if best and not best[0]:
                return best
        if best:
            return best

        # Try two nets that hold the register together, which bounds the rate by their sum
        for top, leaves, nodes, q_table, candidates in cones:
            if len(leaves) > MAX_PAIR_LEAVES:
                continue
            for (first, first_duty), (second, second_duty) in itertools.combinations(candidates, 2):
                for first_value, second_value in itertools.product((0, 1), repeat=2):
                    if self.evaluate(top, leaves, nodes, {first: first_value, second: second_value}) != q_table:
                        continue
                    rate = min(1.0, (1 - first_duty if first_value else first_duty) +
                               (1 - second_duty if second_value else second_duty))
                    if best is None or rate < best[1]:
                        best = (True, rate, [first, second], None)
        return best


def classify(instances, levels, liberty):
    kinds = {}
    for name, row in instances.items():
        cell = liberty.get(row["cell"])
        if name in levels:
            kinds[name] = "clock"
        elif re.search(r"(^|/)u_sram$", name) and cell is None:
            kinds[name] = "sram"
        elif any(re.match(pattern, row["cell"]) for pattern, _ in PHYSICAL):
            kinds[name] = "rest"
        elif cell is None:
            raise Failure(f"cells: {name} is a {row['cell']}, which is in no Liberty and is no SRAM macro")
        elif cell["gate"]:
            raise Failure(f"levels: clock gate {name} has no level")
        elif cell["sequential"]:
            kinds[name] = "register"
        elif not cell["outputs"]:
            kinds[name] = "rest"
        else:
            kinds[name] = "logic"
    return kinds


def check_clock_cells(design, instances, kinds):
    """Fail on a cell that the clock passes through without a level"""
    for name in design.levels:
        if name not in instances:
            raise Failure(f"levels: {name} is in no power row")
        if name not in design.netlist:
            raise Failure(f"levels: {name} is not in the netlist")
    for name in design.levels:
        for pin, net in design.netlist[name][1].items():
            if design.driver.get(net) != (name, pin):
                continue
            for load, _ in design.loads.get(net, []):
                if load in design.levels:
                    continue
                cell = design.cell(load)
                if cell and cell["outputs"] and not cell["sequential"]:
                    raise Failure(f"levels: {load} ({design.netlist[load][0]}) takes the clock from {name} and has no level")
    for name in design.netlist:
        if name not in instances:
            raise Failure(f"instances: {name} of the netlist has no power row")


def clock_drivers(design):
    """Map every clock sink pin to its driving clock cell"""
    sinks = {}
    fanout = {}
    for name in design.levels:
        for pin, net in design.netlist[name][1].items():
            if design.driver.get(net) != (name, pin):
                continue
            loads = design.loads.get(net, [])
            fanout[name] = len(loads)
            for load, load_pin in loads:
                if load not in design.levels:
                    sinks[(load, load_pin)] = name
    return sinks, fanout


def upstream_gate(design, cell_name):
    """Give the nearest bank gate above a clock cell"""
    seen = set()
    while cell_name and cell_name not in seen:
        seen.add(cell_name)
        if design.levels[cell_name][1] == "bank_gate":
            return cell_name
        above = None
        for pin, net in design.netlist[cell_name][1].items():
            if design.driver.get(net) == (cell_name, pin):
                continue
            source = design.driver.get(net)
            if source and source[0] in design.levels:
                above = source[0]
        cell_name = above
    return None


def measure_registers(design, instances, kinds, sinks, fanout):
    """Give each register its clock, leaf share and load rate with its method"""
    by_register = {}
    for (load, pin), driver in sinks.items():
        if kinds.get(load) == "register":
            by_register[load] = (driver, pin)
    registers = {}
    for name in sorted(n for n, kind in kinds.items() if kind == "register"):
        row = instances[name]
        driver, _ = by_register.get(name, (None, None))
        item = {"clock": None, "share": 0.0, "low": 0.0, "high": 0.0, "method": NO_CLOCK, "enable": None,
                "changes": 0.0}
        registers[name] = item
        if driver is None:
            continue
        clock = design.levels[driver][0]
        item["clock"] = clock
        item["share"] = instances[driver]["total"] / max(1, fanout[driver])
        port_activity = design.activity.get(clock)
        if not port_activity or port_activity[0] <= 0:
            raise Failure(f"activity: clock port {clock} of {name} has no activity")
        cycles = port_activity[0] / 2
        q_activity = design.pin_activity(name, "Q")
        if q_activity is None:
            raise Failure(f"activity: register {name} has no activity on Q")
        item["changes"] = q_activity[0] / cycles
        gate = upstream_gate(design, driver)
        gate_rate = None
        if gate:
            enable = design.pin_activity(gate, "GATE")
            test = design.pin_activity(gate, "SCE")
            if enable is None or test is None:
                raise Failure(f"activity: bank gate {gate} has no activity on GATE or SCE")
            gate_rate = min(1.0, enable[1] + test[1])
        if "$_DFFE_" in name:
            found = design.hold_condition(name)
            if found is None:
                item.update(low=min(1.0, item["changes"]), high=1.0, method=UNMEASURED)
            else:
                inexact, rate, nets, value = found
                item["enable"] = nets[0] if len(nets) == 1 else None
                if inexact:
                    item.update(low=min(rate, item["changes"]), high=rate, method=FORCING if len(nets) == 1 else PAIR)
                else:
                    item.update(low=rate, high=rate, method=SELECT)
        else:
            item.update(low=1.0, high=1.0, method=EVERY)
        if gate_rate is not None:
            exact = item["method"] == EVERY
            item["high"] = min(item["high"], gate_rate)
            item["low"] = gate_rate if exact else min(item["low"], gate_rate)
            item["method"] = GATED if exact else item["method"] + ", bounded by its bank gate"
    return registers


def milliwatts(watts):
    return watts * 1e3


def summarize_rate(items):
    low = sum(item["low"] for item in items) / len(items)
    high = sum(item["high"] for item in items) / len(items)
    return low, high


def rate_text(low, high):
    if abs(high - low) < 5e-5:
        return f"{high:.4f}"
    return f"{low:.4f} to {high:.4f}"


def method_text(items):
    counts = {}
    for item in items:
        counts[item["method"]] = counts.get(item["method"], 0) + 1
    words = []
    for short, method in METHODS:
        if method in counts:
            words.append(f"{counts.pop(method)} {short}")
    words += [f"{count} {method}" for method, count in sorted(counts.items())]
    return ", ".join(words)


def build_tables(figures, instances, kinds, levels, registers, sinks):
    tables = []

    # Totals against sign-off
    total = sum(row["total"] for row in instances.values())
    internal = sum(row["internal"] for row in instances.values())
    switching = sum(row["switching"] for row in instances.values())
    leakage = sum(row["leakage"] for row in instances.values())
    rows = []
    for label, value, key in [("total", total, "power_mw"), ("internal", internal, "internal_power_mw"),
                              ("switching", switching, "switching_power_mw"), ("leakage", leakage, "leakage_power_mw")]:
        reference = figures.get(key)
        rows.append([label, f"{milliwatts(value):.3f}", f"{reference:.3f}" if isinstance(reference, (int, float)) else "not given"])
    groups = {"clock": 0.0, "register": 0.0, "logic": 0.0, "sram": 0.0, "rest": 0.0}
    for name, kind in kinds.items():
        groups[kind] += instances[name]["total"]
    for label, kind, key in [("clock network", "clock", "clock_power_mw"), ("registers", "register", "sequential_power_mw"),
                             ("logic", "logic", "combinational_power_mw"), ("SRAM macros", "sram", "macro_power_mw"),
                             ("rest", "rest", None)]:
        reference = figures.get(key) if key else None
        rows.append([label, f"{milliwatts(groups[kind]):.3f}",
                     f"{reference:.3f}" if isinstance(reference, (int, float)) else "not given"])
    tables.append(("totals", "Totals", ["figure", "mW", "sign-off mW"], rows))

    # Clock network by level
    rows = []
    by_level = {}
    for name, (clock, level) in levels.items():
        entry = by_level.setdefault(level, {"count": 0, "core_clk": 0.0, "fab_clk": 0.0, "total": 0.0,
                                            "internal": 0.0, "switching": 0.0})
        row = instances[name]
        entry["count"] += 1
        entry[clock] = entry.get(clock, 0.0) + row["total"]
        entry["total"] += row["total"]
        entry["internal"] += row["internal"]
        entry["switching"] += row["switching"]
    for key, label in LEVELS:
        entry = by_level.get(key, {"count": 0, "core_clk": 0.0, "fab_clk": 0.0, "total": 0.0, "internal": 0.0, "switching": 0.0})
        rows.append([label, str(entry["count"]), f"{milliwatts(entry['core_clk']):.3f}", f"{milliwatts(entry['fab_clk']):.3f}",
                     f"{milliwatts(entry['internal']):.3f}", f"{milliwatts(entry['switching']):.3f}", f"{milliwatts(entry['total']):.3f}"])
    rows.append(["clock network", str(len(levels)), f"{milliwatts(sum(e['core_clk'] for e in by_level.values())):.3f}",
                 f"{milliwatts(sum(e['fab_clk'] for e in by_level.values())):.3f}",
                 f"{milliwatts(sum(e['internal'] for e in by_level.values())):.3f}",
                 f"{milliwatts(sum(e['switching'] for e in by_level.values())):.3f}",
                 f"{milliwatts(sum(e['total'] for e in by_level.values())):.3f}"])
    tables.append(("clock_levels", "Clock network by tree level",
                   ["level", "cells", "core_clk mW", "fab_clk mW", "internal mW", "switching mW", "mW"], rows))

    # Clock cells by level and master
    cells = {}
    for name, (clock, level) in levels.items():
        row = instances[name]
        entry = cells.setdefault((level, clock, row["cell"]), [0, 0.0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += row["internal"]
        entry[2] += row["switching"]
        entry[3] += row["total"]
    order = {key: index for index, (key, _) in enumerate(LEVELS)}
    rows = []
    for (level, clock, master), entry in sorted(cells.items(), key=lambda item: (order[item[0][0]], item[0][1], item[0][2])):
        rows.append([dict(LEVELS)[level], clock, master, str(entry[0]), f"{entry[1] / entry[0] * 1e6:.2f}",
                     f"{entry[2] / entry[0] * 1e6:.2f}", f"{milliwatts(entry[3]):.3f}"])
    tables.append(("clock_cells", "Clock cells by level and cell",
                   ["level", "clock", "cell", "cells", "internal uW each", "switching uW each", "mW"], rows))

    # Registers by unit
    units = {}
    for name, item in registers.items():
        entry = units.setdefault(unit_of(name), [0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += instances[name]["total"]
        entry[2] += item["share"]
    rows = [[unit, str(entry[0]), f"{milliwatts(entry[1]):.3f}", f"{milliwatts(entry[2]):.3f}"]
            for unit, entry in sorted(units.items(), key=lambda item: -item[1][1])]
    rows.append(["registers", str(len(registers)), f"{milliwatts(sum(e[1] for e in units.values())):.3f}",
                 f"{milliwatts(sum(e[2] for e in units.values())):.3f}"])
    tables.append(("register_units", "Registers by unit", ["unit", "registers", "mW", "clock driver share mW"], rows))
    cells = {}
    for name, item in registers.items():
        row = instances[name]
        entry = cells.setdefault((row["cell"], item["clock"] or "none"), [0, 0.0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += row["internal"]
        entry[2] += row["switching"]
        entry[3] += row["total"]
    rows = [[cell, clock, str(e[0]), f"{e[1] / e[0] * 1e6:.2f}", f"{milliwatts(e[1]):.3f}", f"{milliwatts(e[2]):.3f}",
             f"{milliwatts(e[3]):.3f}"] for (cell, clock), e in sorted(cells.items())]
    tables.append(("register_cells", "Registers by cell and clock",
                   ["cell", "clock", "registers", "internal uW each", "internal mW", "switching mW", "mW"], rows))

    # Registers by bank, and groups of registers with a load enable
    gate_each = [instances[name]["total"] for name, (clock, level) in levels.items() if level == "plane_gate"]
    gate_power = sum(gate_each) / len(gate_each) if gate_each else 0.0

    def gating_row(label, items, named):
        clocks = sorted({item["clock"] or "none" for _, item in items})
        enables = {}
        for name, item in items:
            if item["enable"] is not None and item["method"] == SELECT:
                enables.setdefault(item["enable"], []).append(name)
        gates = sum(math.ceil(len(names) / GATE_ROWS) for names in enables.values())
        plain = [item for _, item in items]
        low, high = summarize_rate(plain)
        internal = sum(instances[name]["internal"] for name, _ in items)
        power = sum(instances[name]["total"] for name, _ in items)
        share = sum(item["share"] for _, item in items)
        # Registers below a bank gate are gated already
        saving = sum((1 - item["high"]) * (instances[name]["internal"] + item["share"])
                     for name, item in items if item["method"] != GATED)
        changes = sum(item["changes"] for item in plain) / len(plain)
        enabled = sum(1 for name, _ in items if "$_DFFE_" in name)
        row = [label, "/".join(clocks), str(len(items)), str(enabled), f"{milliwatts(power):.3f}", f"{milliwatts(internal):.3f}",
               f"{milliwatts(share):.3f}", rate_text(low, high), f"{changes:.4f}"]
        if (named or high < SMALL_RATE) and not enables and saving > 0:
            row += [f"{milliwatts(saving):.3f}", "not known", ""]
        elif named or high < SMALL_RATE:
            row += [f"{milliwatts(saving):.3f}", str(gates), f"{milliwatts(saving - gates * gate_power):.3f}"]
        else:
            row += ["", "", ""]
        return row + [method_text(plain)]

    columns = ["bank", "clock", "registers", "$_DFFE_", "mW", "internal mW", "clock driver share mW", "load rate",
               "Q changes a cycle", "gated saving mW", "gates", "net saving mW", "registers by method"]
    banks = {}
    for name, item in registers.items():
        banks.setdefault(bank_of(name), []).append((name, item))
    rows = [gating_row(label, items, in_named_bank(items[0][0])) for label, items in sorted(banks.items(), key=lambda entry: -sum(
        instances[name]["total"] for name, _ in entry[1]))]
    tables.append(("register_banks", "Registers by bank", columns, rows))

    groups = {}
    for name, item in registers.items():
        if "$_DFFE_" in name:
            groups.setdefault(group_of(name), []).append((name, item))
    rows = []
    for label, items in sorted(groups.items()):
        if len(items) < SMALL_GROUP:
            continue
        rows.append(gating_row(label, items, False))
    tables.append(("enable_groups", f"Groups of {SMALL_GROUP} or more registers with a load enable",
                   ["group"] + columns[1:], rows))

    # Leaf buffers by their sinks
    leaf_sinks = {}
    for (load, _), driver in sinks.items():
        if levels[driver][1] == "leaf":
            leaf_sinks.setdefault(driver, []).append(load)
    shares = {"named banks": [0, 0.0, 0.0], "other sinks": [0, 0.0, 0.0]}
    counts = {}
    for driver, loads in leaf_sinks.items():
        counts[len(loads)] = counts.get(len(loads), 0) + 1
        for load in loads:
            entry = shares["named banks" if kinds.get(load) == "register" and in_named_bank(load) else "other sinks"]
            entry[0] += 1
            entry[1] += instances[driver]["internal"] / len(loads)
            entry[2] += instances[driver]["total"] / len(loads)
    rows = [[label, str(e[0]), f"{milliwatts(e[1]):.3f}", f"{milliwatts(e[2]):.3f}"] for label, e in shares.items()]
    mixed = sum(1 for loads in leaf_sinks.values()
                if 0 < sum(1 for load in loads if kinds.get(load) == "register" and in_named_bank(load)) < len(loads))
    rows.append([f"all, {len(leaf_sinks)} leaf buffers, {mixed} with both", str(sum(e[0] for e in shares.values())),
                 f"{milliwatts(sum(e[1] for e in shares.values())):.3f}", f"{milliwatts(sum(e[2] for e in shares.values())):.3f}"])
    tables.append(("leaf_shares", "Leaf buffers shared out by their sinks", ["sinks", "pins", "internal mW", "mW"], rows))
    rows = [[str(count), str(number)] for count, number in sorted(counts.items())]
    tables.append(("leaf_fanout", "Leaf buffers by sink count", ["sinks", "leaf buffers"], rows))

    # Logic by unit and by drive
    units = {}
    drives = {}
    for name, kind in kinds.items():
        if kind != "logic":
            continue
        row = instances[name]
        entry = units.setdefault(unit_of(name), [0, 0.0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += row["internal"]
        entry[2] += row["switching"]
        entry[3] += row["total"]
        match = re.search(r"_(\d+)$", row["cell"])
        family = re.sub(r"_\d+$", "", row["cell"])
        drive = drives.setdefault((match.group(1) if match else "?", family), [0, 0.0, 0.0, 0.0])
        drive[0] += 1
        drive[1] += row["internal"]
        drive[2] += row["switching"]
        drive[3] += row["total"]
    rows = [[unit, str(e[0]), f"{milliwatts(e[1]):.3f}", f"{milliwatts(e[2]):.3f}", f"{milliwatts(e[3]):.3f}"]
            for unit, e in sorted(units.items(), key=lambda item: -item[1][3])]
    rows.append(["logic", str(sum(e[0] for e in units.values())), f"{milliwatts(sum(e[1] for e in units.values())):.3f}",
                 f"{milliwatts(sum(e[2] for e in units.values())):.3f}", f"{milliwatts(sum(e[3] for e in units.values())):.3f}"])
    tables.append(("logic_units", "Logic by unit", ["unit", "cells", "internal mW", "switching mW", "mW"], rows))
    rows = []
    for (size, family), e in sorted(drives.items(), key=lambda item: -item[1][3]):
        if e[3] < 1e-6:
            continue
        above = e[1] * (1 - 1 / int(size)) if size.isdigit() else 0.0
        rows.append([family, size, str(e[0]), f"{milliwatts(e[1]):.3f}", f"{milliwatts(e[2]):.3f}", f"{milliwatts(e[3]):.3f}",
                     f"{milliwatts(above):.3f}"])
    tables.append(("logic_cells", "Logic by cell family and drive, 0.001 mW or more",
                   ["family", "drive", "cells", "internal mW", "switching mW", "mW", "internal above drive 1 mW"], rows))

    # SRAM macros and the rest
    rows = [[name, instances[name]["cell"], f"{milliwatts(instances[name]['internal']):.3f}",
             f"{milliwatts(instances[name]['switching']):.3f}", f"{milliwatts(instances[name]['total']):.3f}"]
            for name in sorted(n for n, kind in kinds.items() if kind == "sram")]
    rows.append(["SRAM macros", "", f"{milliwatts(sum(instances[n]['internal'] for n, k in kinds.items() if k == 'sram')):.3f}",
                 f"{milliwatts(sum(instances[n]['switching'] for n, k in kinds.items() if k == 'sram')):.3f}",
                 f"{milliwatts(sum(instances[n]['total'] for n, k in kinds.items() if k == 'sram')):.3f}"])
    tables.append(("srams", "SRAM macros", ["instance", "cell", "internal mW", "switching mW", "mW"], rows))
    rest = {}
    for name, kind in kinds.items():
        if kind != "rest":
            continue
        cell = instances[name]["cell"]
        label = next((label for pattern, label in PHYSICAL if re.match(pattern, cell)), cell)
        entry = rest.setdefault(label, [0, 0.0])
        entry[0] += 1
        entry[1] += instances[name]["total"]
    rows = [[label, str(e[0]), f"{milliwatts(e[1]):.4f}"] for label, e in sorted(rest.items())]
    tables.append(("rest", "Fill, decap, tie and antenna cells", ["kind", "cells", "mW"], rows))
    rows = [[short, method] for short, method in METHODS]
    tables.append(("methods", "Load rate methods", ["method", "meaning"], rows))
    return tables, total


def rst_table(title, columns, rows):
    if not rows:
        rows = [["none"] + [""] * (len(columns) - 1)]
    widths = [max(len(str(row[index])) for row in [columns] + rows) for index in range(len(columns))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "-" * len(title), "", rule, "  ".join(str(c).ljust(w) for c, w in zip(columns, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
    lines += [rule, ""]
    return "\n".join(lines)


def main(argv):
    if len(argv) != 4:
        print("usage: power_breakdown.py SIGNOFF_DIR LEVELS_TSV OUT_DIR", file=sys.stderr)
        return 2
    signoff_dir, levels_path, out_dir = argv[1:]
    liberty_path = os.environ.get("POWER_LIBERTY") or os.path.join(
        os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
    try:
        print(f"power_breakdown: reading {signoff_dir}")
        figures = read_report(os.path.join(signoff_dir, "report.json"))
        instances = read_instances(os.path.join(signoff_dir, "power/instances.tsv"))
        activity = read_activity(os.path.join(signoff_dir, "activity/activity.tcl"))
        levels = read_levels(levels_path)
        liberty = read_liberty(liberty_path)
        netlist = read_netlist(os.path.join(signoff_dir, "layout/final.v"))
        print(f"power_breakdown: {len(instances)} power rows, {len(activity)} activity pins, {len(levels)} clock cells, "
              f"{len(netlist)} netlist instances")

        design = Design(netlist, liberty, activity, levels)
        kinds = classify(instances, levels, liberty)
        check_clock_cells(design, instances, kinds)
        sinks, fanout = clock_drivers(design)
        print("power_breakdown: measuring the load rate of every register")
        registers = measure_registers(design, instances, kinds, sinks, fanout)
        tables, total = build_tables(figures, instances, kinds, levels, registers, sinks)

        # Hold the sum to sign-off's figure
        reference = figures["power_mw"]
        difference = (milliwatts(total) - reference) / reference if reference else float("inf")
        print(f"power_breakdown: sum {milliwatts(total):.3f} mW, sign-off power_mw {reference:.3f} mW, "
              f"difference {difference * 100:+.3f}%")
        if abs(difference) > TOLERANCE:
            raise Failure(f"total: the instances sum to {milliwatts(total):.3f} mW, sign-off's power_mw is {reference:.3f} mW, "
                          f"{difference * 100:+.2f}% against a limit of {TOLERANCE * 100:.1f}%")
    except Failure as failure:
        print(f"power_breakdown: FAIL {failure}")
        return 1
    except Exception as error:
        print(f"power_breakdown: FAIL crash: {type(error).__name__}: {error}")
        raise

    # Write the tables
    os.makedirs(out_dir, exist_ok=True)
    text = []
    for key, title, columns, rows in tables:
        with open(os.path.join(out_dir, f"{key}.tsv"), "w") as handle:
            handle.write("\t".join(columns) + "\n")
            for row in rows:
                handle.write("\t".join(row) + "\n")
        text.append(rst_table(title, columns, rows))
    with open(os.path.join(out_dir, "breakdown.rst"), "w") as handle:
        handle.write("\n".join(text))
    print("\n".join(text))
    print(f"power_breakdown: wrote {len(tables)} tables to {out_dir}")
    print("power_breakdown: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
