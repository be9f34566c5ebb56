#!/usr/bin/env python3
# Functional patch from a resynthesized netlist

import argparse
import fnmatch
import random
import re
import sys

WORDS = 4
WORD_BITS = 8192
BITS = WORDS * WORD_BITS
MASK = (1 << BITS) - 1
FANOUT_LIMIT = 8
HELD_LOW = ("test_mode", "scan_en")


def log(message):
    print("functional_patch: " + message, flush=True)


# Liberty functions

def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    direction = None
    depth = 0
    cell_depth = pin_depth = -1
    text = open(path).read()
    for line in text.splitlines():
        stripped = line.strip()
        match = re.match(r'cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', stripped)
        if match:
            cell = {"inputs": [], "outputs": {}, "sequential": False}
            cells[match.group(1)] = cell
            cell_depth = depth
        elif cell is not None:
            pin_match = re.match(r'pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', stripped)
            if pin_match and pin is None:
                pin = pin_match.group(1)
                pin_depth = depth
                direction = None
            if re.match(r'(ff|latch|statetable)\s*\(', stripped):
                cell["sequential"] = True
            if pin is not None:
                dir_match = re.match(r'direction\s*:\s*"?(\w+)"?', stripped)
                if dir_match:
                    direction = dir_match.group(1)
                    if direction == "input":
                        cell["inputs"].append(pin)
                    elif direction == "output":
                        cell["outputs"].setdefault(pin, None)
                func_match = re.match(r'function\s*:\s*"([^"]*)"', stripped)
                if func_match and direction == "output":
                    cell["outputs"][pin] = func_match.group(1)
        depth += line.count("{") - line.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
        if cell is not None and depth <= cell_depth:
            cell = None
    for name, cell in cells.items():
        for pin, function in cell["outputs"].items():
            if function is not None and re.search(r'\b(IQ|IQN|int_GATE)\b', function):
                cell["sequential"] = True
    return cells


def compile_function(function):
    # Turn a Liberty function into a Python expression over the dict v
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^()'01]", function.replace(" ", "*").replace("**", "*"))
    out = []
    for token in tokens:
        if token == "!":
            out.append("~")
        elif token == "*":
            out.append("&")
        elif token == "+":
            out.append("|")
        elif token in "^()":
            out.append(token)
        elif token == "0":
            out.append("0")
        elif token == "1":
            out.append("MASK")
        elif token == "'":
            raise ValueError("postfix negation in " + function)
        else:
            out.append("v['%s']" % token)
    return compile("(" + " ".join(out) + ") & MASK", function, "eval")


# Flat netlists as written by write_verilog

IDENT = r'(?:\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\d+\])?)'


def clean(name):
    # An escaped identifier keeps its brackets as the database writes them, escaped
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return re.sub(r'\s+', '', name)


class Netlist:
    def __init__(self, path, cells):
        self.insts = {}
        self.inputs = []
        self.outputs = []
        self.assigns = []
        text = open(path).read()
        body = text[text.index(";") + 1:]
        for match in re.finditer(r'^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(' + IDENT + r')\s*;', body, re.M):
            kind, width, high, low, name = match.groups()
            name = clean(name)
            bits = [name] if not width else ["%s[%d]" % (name, index) for index in range(int(low), int(high) + 1)]
            (self.inputs if kind == "input" else self.outputs).extend(bits)
        for match in re.finditer(r'^\s*assign\s+(' + IDENT + r')\s*=\s*(' + IDENT + r"|1'b[01])\s*;", body, re.M):
            self.assigns.append((clean(match.group(1)), clean(match.group(2))))
        for match in re.finditer(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(' + IDENT + r')\s*\((.*?)\);', body, re.M | re.S):
            master, name, pins = match.groups()
            if master in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            connections = {}
            for pin_match in re.finditer(r'\.(\w+)\s*\(\s*(\{[^}]*\}|' + IDENT + r"|1'b[01])?\s*\)", pins):
                pin, net = pin_match.groups()
                if not net:
                    continue
                if net.startswith("{"):
                    bits = re.findall(IDENT + r"|1'b[01]", net[1:-1])
                    for index, bit in enumerate(reversed(bits)):
                        connections["%s[%d]" % (pin, index)] = clean(bit)
                else:
                    connections[pin] = clean(net)
            self.insts[clean(name)] = (master, connections)
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for name, (master, connections) in self.insts.items():
            if master not in cells:
                continue
            cell = cells[master]
            for pin, net in connections.items():
                if pin in cell["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        # A macro's pin is an input where a cell or a port drives its net
        for name, (master, connections) in list(self.insts.items()):
            if master in cells:
                continue
            inputs = [pin for pin, net in connections.items() if net in self.driver or net in self.inputs or net.startswith("1'b")]
            outputs = [pin for pin in connections if pin not in inputs]
            cells[master + "@" + name] = {"inputs": inputs, "outputs": {pin: None for pin in outputs}, "sequential": True}
            self.insts[name] = (master + "@" + name, connections)
            for pin in outputs:
                self.driver[connections[pin]] = (name, pin)
            for pin in inputs:
                self.loads.setdefault(connections[pin], []).append((name, pin))
        for target, source in self.assigns:
            self.loads.setdefault(source, []).append(("assign", target))


# Cell places from the start database's DEF

def read_places(path):
    places = {}
    in_components = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*-\s+(\S+)\s+\S+\s+.*\+\s+(?:PLACED|FIXED|FIRM|LOCKED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                places[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    if not places:
        raise ValueError("no placed component in " + path)
    return places


# Bit-parallel simulation

def free_value(key, seed):
    rng = random.Random("%s:%s" % (seed, key))
    words = []
    for word in range(WORDS):
        # word 0 and 3 uniform, 1 and 2 biased toward rare conditions
        if word in (0, 3):
            words.append(rng.getrandbits(WORD_BITS))
        else:
            bias = rng.choice([1, 2, 3]) if word == 1 else rng.choice([1, 3, 4])
            value = rng.getrandbits(WORD_BITS)
            for _ in range(bias - 1):
                value &= rng.getrandbits(WORD_BITS)
            if rng.random() < 0.5:
                value = ~value & ((1 << WORD_BITS) - 1)
            words.append(value)
    result = 0
    for index, word in enumerate(words):
        result |= word << (index * WORD_BITS)
    return result


def simulate(netlist, seed):
    cells = netlist.cells
    values = {"1'b0": 0, "1'b1": MASK}
    for port in netlist.inputs:
        values[port] = 0 if port.split("[")[0] in HELD_LOW else free_value("port:" + port, seed)
    pending = {}
    order = []
    for name, (master, connections) in netlist.insts.items():
        cell = cells[master]
        if cell["sequential"] or any(function is None for function in cell["outputs"].values()):
            for pin in cell["outputs"]:
                if pin in connections:
                    values[connections[pin]] = free_value("state:%s/%s" % (name, pin), seed)
            continue
        waiting = [connections[pin] for pin in cell["inputs"] if pin in connections]
        pending[name] = waiting
        order.append(name)
    compiled = {}
    ready = [name for name in order]
    evaluated = set()
    progress = True
    while progress:
        progress = False
        next_ready = []
        for name in ready:
            master, connections = netlist.insts[name]
            cell = cells[master]
            if not all(net in values for net in pending[name]):
                next_ready.append(name)
                continue
            v = {pin: values.get(connections.get(pin), 0) for pin in cell["inputs"]}
            for pin, function in cell["outputs"].items():
                key = (master, pin)
                if key not in compiled:
                    compiled[key] = compile_function(function)
                if pin in connections:
                    values[connections[pin]] = eval(compiled[key], {"MASK": MASK}, {"v": v})
            evaluated.add(name)
            progress = True
        ready = next_ready
        for target, source in netlist.assigns:
            if source in values and target not in values:
                values[target] = values[source]
                progress = True
    if ready:
        raise ValueError("%d cells in a loop or without driven inputs, first %s" % (len(ready), ready[0]))
    for target, source in netlist.assigns:
        if target not in values:
            raise ValueError("assign to %s from undriven %s" % (target, source))
    return values


# Patch search

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="flat netlist of the start database")
    parser.add_argument("--new", required=True, help="flat netlist of the resynthesized RTL")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the start database, for cell places")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--seed", default="rbd")
    parser.add_argument("--inserted", action="append", default=[], help="output ports that scan rewired, not compared")
    args = parser.parse_args()

    log("reading Liberty")
    cells = read_liberty(args.liberty)
    log("reading %s" % args.old)
    old = Netlist(args.old, cells)
    log("reading %s" % args.new)
    new = Netlist(args.new, cells)
    log("reading %s" % args.def_file)
    places = read_places(args.def_file)
    log("old: %d cells, new: %d cells" % (len(old.insts), len(new.insts)))

    log("simulating %d patterns" % BITS)
    old_values = simulate(old, args.seed)
    new_values = simulate(new, args.seed)

    # Index the old nets by value, with their loads
    by_value = {}
    for net, value in old_values.items():
        if net.startswith("1'b") or value in (0, MASK):
            continue
        by_value.setdefault(value, []).append(net)

    # Compare every register and macro input, and every output
    changed = []
    missing = []
    compared = 0
    for name, (master, connections) in sorted(new.insts.items()):
        cell = cells[master]
        if not (cell["sequential"] or any(function is None for function in cell["outputs"].values())):
            continue
        if name not in old.insts:
            missing.append(name)
            continue
        old_connections = old.insts[name][1]
        for pin in cell["inputs"]:
            if "CLK" in pin or pin not in connections:
                continue
            if pin not in old_connections:
                missing.append("%s/%s" % (name, pin))
                continue
            compared += 1
            if new_values[connections[pin]] != old_values[old_connections[pin]]:
                changed.append((name, pin))
    for port in new.outputs:
        if any(fnmatch.fnmatch(port, pattern) for pattern in args.inserted):
            continue
        if port in old_values and new_values.get(port) != old_values[port]:
            changed.append(("port", port))
        compared += 1
    log("%d register, macro and output pins compared, %d differ" % (compared, len(changed)))
    if missing:
        for item in missing[:20]:
            log("no match in the start netlist for %s" % item)
        raise SystemExit("functional_patch: FAIL %d registers or pins of the new netlist are missing" % len(missing))
    for name, pin in changed:
        log("differs: %s/%s" % (name, pin))
    if any(name == "port" for name, pin in changed):
        raise SystemExit("functional_patch: FAIL an output port changed, which this patch does not handle")

    # Build each changed input from old nets, copying gates of the new netlist only where no
    # old net carries the same function
    added_loads = {}
    made = {}
    new_cells = []
    serial = [0]

    def old_load_count(net):
        count = 0
        for inst, pin in old.loads.get(net, []):
            if inst == "assign":
                count += 1
            elif not old.insts[inst][0].startswith("sg13g2_antenna"):
                count += 1
        return count + added_loads.get(net, 0)

    # Rank old nets by the distance from the changed register to their nearest cell
    # Release 1.1 carries many copies of some signals (the plane clear reaches each decoder
    # through placement buffers), and a copy at the far end of the block would pull a long wire
    # over the channel, so the nearest copy with room is taken.
    def distance(net, anchor):
        best = None
        for inst, pin in [old.driver.get(net)] + old.loads.get(net, []):
            if inst is None or inst == "assign" or inst not in places:
                continue
            x, y = places[inst]
            length = abs(x - anchor[0]) + abs(y - anchor[1])
            best = length if best is None else min(best, length)
        return best if best is not None else 1 << 40

    def ranked(value, anchor):
        return sorted(by_value.get(value, []), key=lambda n: (distance(n, anchor), old_load_count(n), n))

    # An old net is taken only while it has room for one more load, and each use counts one
    def source(net, removed_net, anchor):
        if net in made and made[net][0] == "new":
            return made[net]
        value = new_values[net]
        for candidate in ranked(value, anchor):
            if candidate == removed_net or old.driver.get(candidate) is None and candidate not in old.inputs:
                continue
            if old_load_count(candidate) < FANOUT_LIMIT:
                added_loads[candidate] = added_loads.get(candidate, 0) + 1
                return ("old", candidate)
        if net in made:
            return made[net]

        # Invert a complement where every old net of the value is full
        for candidate in ranked(~value & MASK, anchor):
            if candidate == removed_net or old.driver.get(candidate) is None and candidate not in old.inputs:
                continue
            if old_load_count(candidate) < FANOUT_LIMIT:
                added_loads[candidate] = added_loads.get(candidate, 0) + 1
                serial[0] += 1
                unit = re.match(r"u_plane_(\w)/", candidate)
                label = (unit.group(1) + "_") if unit else ""
                cell_name = "%s%s%d" % (args.prefix, label, serial[0])
                net_name = "%s%snet%d" % (args.prefix, label, serial[0])
                new_cells.append((cell_name, "sg13g2_inv_1", {"A": candidate, "Y": net_name}, "inverse of " + candidate))
                made[net] = ("new", net_name)
                return made[net]
        if net not in new.driver:
            raise SystemExit("functional_patch: FAIL no old net and no driver for %s" % net)
        inst, out_pin = new.driver[net]
        master, connections = new.insts[inst]
        if cells[master]["sequential"]:
            raise SystemExit("functional_patch: FAIL register output %s has no old match" % net)
        serial[0] += 1
        unit = re.match(r"u_plane_(\w)/", inst)
        label = (unit.group(1) + "_") if unit else ""
        cell_name = "%s%s%d" % (args.prefix, label, serial[0])
        net_name = "%s%snet%d" % (args.prefix, label, serial[0])
        pins = {}
        for pin in cells[master]["inputs"]:
            if pin not in connections:
                continue
            kind, joined = source(connections[pin], removed_net, anchor)
            pins[pin] = joined
        pins[out_pin] = net_name
        new_cells.append((cell_name, master, pins, inst))
        made[net] = ("new", net_name)
        return made[net]

    reconnect = []
    for name, pin in changed:
        old_net = old.insts[name][1][pin]
        if name not in places:
            raise SystemExit("functional_patch: FAIL register %s is not placed in the DEF" % name)
        kind, joined = source(new.insts[name][1][pin], old_net, places[name])
        reconnect.append((name, pin, old_net, joined))
        log("%s/%s: %s -> %s (%s)" % (name, pin, old_net, joined, kind))

    # Check the patched function on the patterns
    values = dict(old_values)
    for cell_name, master, pins, origin in new_cells:
        cell = cells[master]
        v = {pin: values[pins[pin]] for pin in cell["inputs"] if pin in pins}
        for pin, function in cell["outputs"].items():
            if pin in pins:
                values[pins[pin]] = eval(compile_function(function), {"MASK": MASK}, {"v": v})
    for name, pin, old_net, joined in reconnect:
        if values[joined] != new_values[new.insts[name][1][pin]]:
            raise SystemExit("functional_patch: FAIL the patched input %s/%s differs from the new netlist" % (name, pin))
    log("patched inputs equal the new netlist on every pattern")
    for net, count in sorted(added_loads.items()):
        log("old net %s gains %d loads, %d in all" % (net, count, old_load_count(net)))

    # Write the patch for the stage script
    with open(args.tcl, "w") as out:
        out.write("# generated by eco/functional_patch.py from %s and %s\n" % (args.old, args.new))
        out.write("set patch_cells {\n")
        for cell_name, master, pins, origin in new_cells:
            pin_list = " ".join("%s {%s}" % (pin, net) for pin, net in sorted(pins.items()))
            out.write("  {%s %s {%s} {%s}}\n" % (cell_name, master, pin_list, origin))
        out.write("}\n")
        out.write("set patch_reconnect {\n")
        for name, pin, old_net, joined in reconnect:
            out.write("  {{%s} %s {%s} {%s}}\n" % (name, pin, old_net, joined))
        out.write("}\n")
    log("%d gates copied, %d inputs reconnected, wrote %s" % (len(new_cells), len(reconnect), args.tcl))


if __name__ == "__main__":
    main()
