#!/usr/bin/env python3

import argparse
import bisect
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

GATE_CELL = re.compile(r"sg13g2_slgcp_\d+$")
FLOP_CELL = re.compile(r"sg13g2_s?df\w*$")
BUFFER_CELL = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER_CELL = re.compile(r"sg13g2_inv_\d+$")
MACRO_CELL = re.compile(r"RM_\w+$")
DECLARATION = re.compile(r"(input|output|inout|wire)\b")
INSTANCE = re.compile(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", re.S)
# the command's run starts from random register values and this one from unknown ones, so a register's
# first value after reset can make one toggle more there
TOGGLE_MARGIN = 1.5
HOLD_STATES = [{"D": 1, "Q": 1, "SCD": 0, "SCE": 0, "RESET_B": 1}, {"D": 0, "Q": 0, "SCD": 0, "SCE": 0, "RESET_B": 1}]


class InputError(Exception):
    pass


# netlist

def split_pins(text, where):
    pins = {}
    position = 0
    while True:
        start = text.find(".", position)
        if start < 0:
            break
        match = re.compile(r"\.(\w+)\s*\(").match(text, start)
        if not match:
            raise InputError(f"{where}: unreadable pin list near '{text[start:start + 40]}'")
        depth = 1
        index = match.end()
        while depth:
            if index >= len(text):
                raise InputError(f"{where}: unbalanced pin list")
            character = text[index]
            if character == "\\":
                while index < len(text) and not text[index].isspace():
                    index += 1
                continue
            depth += {"(": 1, ")": -1}.get(character, 0)
            index += 1
        pins[match.group(1)] = text[match.end():index - 1].strip()
        position = index
    return pins


def net_name(text):
    return re.sub(r"\s+", "", text.replace("\\", ""))


def read_netlist(path):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    text = re.sub(r"//[^\n]*", "", path.read_text())
    body = re.search(r"\bmodule\b.*?\);(.*)\bendmodule\b", text, re.S)
    if not body:
        raise InputError(f"{path}: no module")
    instances = {}
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        if not statement or DECLARATION.match(statement):
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise InputError(f"{path}: unparsed statement '{statement[:80]}'")
        name = match.group(2).lstrip("\\")
        pins = split_pins(match.group(3), f"{path}: {name}")
        instances[name] = (match.group(1), {pin: net_name(net) for pin, net in pins.items()})
    if not instances:
        raise InputError(f"{path}: no instances")
    return instances


def kind_of(cell):
    for kind, pattern in (("gate", GATE_CELL), ("flop", FLOP_CELL), ("buffer", BUFFER_CELL),
                          ("inverter", INVERTER_CELL), ("macro", MACRO_CELL)):
        if pattern.match(cell):
            return kind
    return "other"


class ClockNetwork:
    def __init__(self, instances, roots):
        self.instances = instances
        self.loads = defaultdict(list)
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                self.loads[net].append((name, pin))
        self.root_of = {}
        self.trees = {}
        for root in roots:
            if root not in self.loads:
                raise InputError(f"clock {root}: no net of that name in the netlist")
            self.trees[root] = self.trace(root, root)
            for gate in self.trees[root]["gates"]:
                self.root_of[gate] = root
        self.branches = {gate: self.trace(instances[gate][1]["GCLK"], gate) for gate in self.root_of}
        clocked = {flop for tree in [*self.trees.values(), *self.branches.values()] for flop in tree["flops"]}
        unclocked = [name for name, (cell, _) in instances.items() if kind_of(cell) == "flop" and name not in clocked]
        if unclocked:
            raise InputError(f"{len(unclocked)} flops on no traced clock, such as {unclocked[0]}")

    def trace(self, start, label):
        tree = {"buffers": [], "flops": [], "gates": [], "macros": [], "others": []}
        pending = [(start, 0)]
        seen = {start}
        while pending:
            net, inversions = pending.pop()
            for name, pin in self.loads[net]:
                cell, pins = self.instances[name]
                kind = kind_of(cell)
                if kind in ("buffer", "inverter") and pin == "A":
                    output = pins.get("X" if kind == "buffer" else "Y")
                    if output is None:
                        raise InputError(f"{name}: {cell} without its output pin")
                    tree["buffers"].append(name)
                    if output not in seen:
                        seen.add(output)
                        pending.append((output, inversions + (kind == "inverter")))
                    continue
                if (kind, pin) in (("buffer", "X"), ("inverter", "Y"), ("gate", "GCLK")):
                    continue
                if (kind, pin) in (("gate", "CLK"), ("flop", "CLK"), ("macro", "A_CLK")):
                    if inversions % 2:
                        raise InputError(f"{label}: {name}.{pin} takes the inverted clock")
                    tree[kind + "s"].append(name)
                    continue
                tree["others"].append(f"{name}.{pin}")
        return tree


def register_name(instance):
    return instance.split("$_")[0] if "$_" in instance else instance


def split_path(name):
    return re.findall(r"(?:[^.\[]|\[[^\]]*\])+", name)


def unit_of(name):
    return name.split(".")[0] if name.startswith("u_") and "." in name else "(top)"


# dump

class Scope:
    def __init__(self, name):
        self.name = name
        self.children = {}
        self.variables = {}


def read_header(stream, path):
    root = Scope("")
    stack = [root]
    timescale_ps = None
    words = []
    for line in stream:
        words.extend(line.split())
        if not words or words[-1] != "$end":
            if words and words[0] not in ("$scope", "$var", "$upscope", "$timescale", "$enddefinitions",
                                          "$date", "$version", "$comment"):
                raise InputError(f"{path}: unparsed header line '{line.strip()[:60]}'")
            continue
        keyword = words[0]
        if keyword == "$scope":
            scope = stack[-1].children.setdefault(words[2], Scope(words[2]))
            stack.append(scope)
        elif keyword == "$upscope":
            stack.pop()
        elif keyword == "$var":
            width = int(words[2])
            code = words[3]
            name = words[4]
            msb, lsb = width - 1, 0
            if len(words) > 6 and words[5].startswith("["):
                bounds = words[5].strip("[]").split(":")
                msb = int(bounds[0])
                lsb = int(bounds[-1])
            stack[-1].variables[name] = (code, width, msb, lsb)
        elif keyword == "$timescale":
            match = re.fullmatch(r"(\d+)\s*(s|ms|us|ns|ps|fs)", " ".join(words[1:-1]))
            if not match:
                raise InputError(f"{path}: unreadable timescale {words}")
            scale = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}[match.group(2)]
            timescale_ps = int(match.group(1)) * scale
        elif keyword == "$enddefinitions":
            if timescale_ps is None:
                raise InputError(f"{path}: no timescale")
            return root, timescale_ps
        words = []
    raise InputError(f"{path}: header without $enddefinitions")


def find_scope(scope, component, depth=2):
    if component in scope.children:
        return [scope.children[component]]
    if depth == 0:
        return []
    found = []
    for child in scope.children.values():
        if not re.search(r"\[\d+\]$", child.name):
            found.extend(find_scope(child, component, depth - 1))
    return found


def resolve_scope(top, components, what):
    scope = top
    for component in components:
        found = find_scope(scope, component)
        if len(found) != 1:
            raise InputError(f"{what}: scope {component} {'not found' if not found else 'ambiguous'} in the dump")
        scope = found[0]
    return scope


def resolve_bit(top, name):
    components = split_path(name)
    last = components[-1]
    match = re.fullmatch(r"(.*)\[(\d+)\]", last)
    variable, bit = (match.group(1), int(match.group(2))) if match else (last, None)
    scope = resolve_scope(top, components[:-1], name)
    holders = [scope] if variable in scope.variables else [
        child for child in scope.children.values() if variable in child.variables]
    if len(holders) != 1:
        raise InputError(f"{name}: register {variable} {'not found' if not holders else 'ambiguous'} in the dump")
    code, width, msb, lsb = holders[0].variables[variable]
    if bit is None:
        if width != 1:
            raise InputError(f"{name}: {width} bits in the dump, one in the netlist")
        return code, 0, width
    if not min(msb, lsb) <= bit <= max(msb, lsb):
        raise InputError(f"{name}: bit outside [{msb}:{lsb}] in the dump")
    return code, (msb - bit) if msb >= lsb else (bit - msb), width


def signal(scope, name, what):
    if name not in scope.variables:
        raise InputError(f"{what}: no {name} in the dump")
    return scope.variables[name][0]


def widen(value, width):
    if len(value) >= width:
        return value[-width:]
    fill = value[0] if value[0] in "xz" else "0"
    return fill * (width - len(value)) + value


# liberty

def liberty_cells(path, wanted):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    text = path.read_text(errors="replace")
    cells = {}
    for cell in wanted:
        match = re.search(r"\n\s*cell\s*\(\s*\"?" + re.escape(cell) + r"\"?\s*\)\s*\{", text)
        if not match:
            raise InputError(f"{path}: no cell {cell}")
        cells[cell] = group_body(text, match.end() - 1)
    return cells


def group_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise InputError("unbalanced Liberty group")


def subgroups(body, keyword):
    groups = []
    depth = 0
    position = 0
    for match in re.finditer(r"\b" + keyword + r"\s*\(([^)]*)\)\s*\{", body):
        depth += body.count("{", position, match.start()) - body.count("}", position, match.start())
        position = match.start()
        if depth == 0:
            groups.append((match.group(1).strip().strip('"'), group_body(body, match.end() - 1)))
    return groups


def top_level(body):
    depth = 0
    kept = []
    for character in body:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            kept.append(character)
    return "".join(kept)


def interpolate(points, value):
    if value <= points[0]:
        low = 0
    elif value >= points[-1]:
        low = len(points) - 2
    else:
        low = max(i for i in range(len(points) - 1) if points[i] <= value)
    return low, (value - points[low]) / (points[low + 1] - points[low])


def table_value(body, kind, slew, load=None):
    groups = subgroups(body, kind)
    if len(groups) != 1:
        raise InputError(f"{kind}: {len(groups)} tables")
    table = groups[0][1]
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"',
            re.search(r"values\s*\((.*?)\)\s*;", table, re.S).group(1))]
    first = re.search(r'index_1\s*\(\s*"([^"]*)"', table)
    second = re.search(r'index_2\s*\(\s*"([^"]*)"', table)
    if first is None:
        if len(rows) != 1 or len(rows[0]) != 1:
            raise InputError(f"{kind}: a table without index_1")
        return rows[0][0]
    slews = [float(value) for value in first.group(1).split(",")]
    if second is None:
        values = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        if len(values) != len(slews):
            raise InputError(f"{kind}: {len(slews)} indices, {len(values)} values")
        low, share = interpolate(slews, slew)
        return values[low] + share * (values[low + 1] - values[low])
    if load is None:
        raise InputError(f"{kind}: a table by load where no load is known")
    loads = [float(value) for value in second.group(1).split(",")]
    if len(rows) != len(slews) or any(len(row) != len(loads) for row in rows):
        raise InputError(f"{kind}: table of {len(rows)} rows against {len(slews)} x {len(loads)} indices")
    low, share = interpolate(slews, slew)
    column, part = interpolate(loads, load)
    at = [rows[row][column] + part * (rows[row][column + 1] - rows[row][column]) for row in (low, low + 1)]
    return at[0] + share * (at[1] - at[0])


def pin_capacitance(cell_body, pin):
    bodies = [body for name, body in subgroups(cell_body, "pin") if name == pin]
    match = re.search(r"(?<!_)capacitance\s*:\s*([-+0-9.eE]+)", top_level(bodies[0])) if len(bodies) == 1 else None
    if match is None:
        raise InputError(f"no capacitance of pin {pin}")
    return float(match.group(1))


def output_energy(cell_body, pin, slew, load):
    bodies = [body for name, body in subgroups(cell_body, "pin") if name == pin]
    if len(bodies) != 1:
        raise InputError(f"no single pin {pin}")
    arcs = subgroups(bodies[0], "internal_power")
    if len(arcs) != 1:
        raise InputError(f"pin {pin}: {len(arcs)} internal power groups")
    return table_value(arcs[0][1], "rise_power", slew, load) + table_value(arcs[0][1], "fall_power", slew, load)


def condition_holds(when, state):
    expression = when.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    expression = expression.replace("+", " or ").replace("|", " or ")
    try:
        return bool(eval(expression, {"__builtins__": {}}, state))
    except (NameError, SyntaxError):
        raise InputError(f"unreadable condition '{when}'")


def clock_pin_energy(cell_body, slew):
    pins = [body for name, body in subgroups(cell_body, "pin") if name == "CLK"]
    if len(pins) != 1:
        raise InputError("no single CLK pin")
    powers = subgroups(pins[0], "internal_power")
    energies = []
    for state in HOLD_STATES:
        matching = []
        default = None
        for _, body in powers:
            when = re.search(r'when\s*:\s*"([^"]*)"', top_level(body))
            if when is None:
                default = body
            elif condition_holds(when.group(1), state):
                matching.append(body)
        if len(matching) > 1:
            raise InputError(f"several clock pin conditions for the state {state}")
        chosen = matching[0] if matching else default
        if chosen is None:
            raise InputError(f"no clock pin energy for the state {state}")
        energies.append(table_value(chosen, "rise_power", slew) + table_value(chosen, "fall_power", slew))
    return sum(energies) / len(energies)


# command's power and activity

def read_instance_power(path):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    power = {}
    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise InputError(f"{path}:{number}: {len(fields)} columns")
            power[fields[0]] = (float(fields[2]), float(fields[3]))
    return power


def read_pin_activity(path, pins):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    rates = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in path.open():
        match = pattern.match(line.strip())
        if not match:
            continue
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        if name in pins:
            rates[name] = float(match.group(2))
    missing = sorted(pins - set(rates))
    if missing:
        raise InputError(f"{path}: no activity for {len(missing)} pins, such as {missing[0]}")
    return rates


# counting

def locate(design, top, network, roots):
    macros = {}
    gates = {}
    bits = {}
    if design == "rtl":
        clocks = {signal(top, root, f"clock {root}"): root for root in roots}
        for gate in network.root_of:
            scope = resolve_scope(top, split_path(gate)[:-1], gate)
            gates[gate] = {"gated_clk": signal(scope, "gated_clk", gate),
                           "opening": [(signal(scope, "enable", gate), "1"), (signal(scope, "test_enable", gate), "1"),
                                       (signal(scope, "rst_n", gate), "0")]}
        for flops in [tree["flops"] for tree in [*network.trees.values(), *network.branches.values()]]:
            for flop in flops:
                bits[flop] = resolve_bit(top, register_name(flop))
        macro_scopes = {macro: resolve_scope(top, split_path(macro), macro)
                        for tree in network.trees.values() for macro in tree["macros"]}
    else:
        nets = {name.lstrip("\\"): variable for name, variable in top.variables.items()}

        def net(name, what):
            if name not in nets:
                raise InputError(f"{what}: net {name} not in the dump")
            code, width, _, _ = nets[name]
            if width != 1:
                raise InputError(f"{what}: net {name} has {width} bits in the dump")
            return code

        clocks = {net(root, f"clock {root}"): root for root in roots}
        for gate in network.root_of:
            pins = network.instances[gate][1]
            gates[gate] = {"gated_clk": net(pins["GCLK"], gate),
                           "opening": [(net(pins["GATE"], gate), "1"), (net(pins["SCE"], gate), "1")]}
        for flops in [tree["flops"] for tree in [*network.trees.values(), *network.branches.values()]]:
            for flop in flops:
                bits[flop] = (net(network.instances[flop][1]["Q"], flop), 0, 1)
        macro_scopes = {}
        for tree in network.trees.values():
            for macro in tree["macros"]:
                if macro not in top.children:
                    raise InputError(f"{macro}: no scope in the dump")
                macro_scopes[macro] = top.children[macro]
    for macro, scope in macro_scopes.items():
        macros[macro] = {name: signal(scope, name, macro) for name in ("A_MEN", "A_WEN", "A_REN", "A_DOUT")}
        macros[macro]["width"] = scope.variables["A_DOUT"][1]
    return clocks, gates, macros, bits


def write_probe(arguments, network):
    scope = arguments.scope
    lines = ["module clock_gate_probe;", "  string path;", "", "  initial begin",
             '    if (!$value$plusargs("dump=%s", path))',
             '      $fatal(1, "clock_gate_probe: no +dump=FILE");',
             "    $dumpfile(path);"]
    nets = set(root for root, _ in arguments.clock)
    for gate in network.root_of:
        pins = network.instances[gate][1]
        nets.update(pins[pin] for pin in ("GCLK", "GATE", "SCE"))
    for tree in [*network.trees.values(), *network.branches.values()]:
        nets.update(network.instances[flop][1]["Q"] for flop in tree["flops"])
    for name in sorted(nets):
        reference = f"\\{name} " if not re.fullmatch(r"[A-Za-z_]\w*", name) else name
        lines.append(f"    $dumpvars(0, {scope}.{reference});")
    for tree in network.trees.values():
        for macro in sorted(tree["macros"]):
            lines.append(f"    $dumpvars(1, {scope}.\\{macro} );")
    lines += ["  end", "", "endmodule", ""]
    arguments.write_probe.write_text("\n".join(lines))
    print(f"{arguments.write_probe}: {len(nets)} nets and the macros' ports under {scope}")


def count(arguments):
    instances = read_netlist(arguments.netlist)
    roots = [root for root, _ in arguments.clock]
    periods = dict(arguments.clock)
    network = ClockNetwork(instances, roots)

    with arguments.dump.open() as stream:
        header, timescale_ps = read_header(stream, arguments.dump)
        top = resolve_scope(header, arguments.scope.split("."), "the design scope")

        located = locate(arguments.design, top, network, roots)
        clock_codes, gates, macros, watched_bits = located
        widths = {}
        flop_group = {}
        watched = defaultdict(list)
        for owner, tree in [*network.trees.items(), *network.branches.items()]:
            for flop in tree["flops"]:
                name = register_name(flop)
                code, position, width = watched_bits[flop]
                widths[code] = width
                variable = re.sub(r"\[\d+\]$", "", name)
                gated = owner in network.branches
                group = owner if gated else f"{unit_of(name)} ({owner})"
                flop_group[flop] = (owner, group, variable)
                watched[code].append((position, (group, (group, variable)), flop))

        gate_codes = defaultdict(list)
        for gate, codes in gates.items():
            gate_codes[codes["gated_clk"]].append((gate, "gated_clk"))
            for code, _ in codes["opening"]:
                gate_codes[code].append((gate, "opening"))
        for macro, codes in macros.items():
            for role in ("A_MEN", "A_WEN", "A_REN", "A_DOUT"):
                widths[codes[role]] = codes["width"] if role == "A_DOUT" else 1
        tracked = set(clock_codes) | set(gate_codes) | set(watched) | {
            codes[role] for codes in macros.values() for role in ("A_MEN", "A_WEN", "A_REN", "A_DOUT")}
        for code in clock_codes:
            widths[code] = 1
        for code in gate_codes:
            widths.setdefault(code, 1)

        values = {code: "x" * widths[code] for code in tracked}
        cycles = dict.fromkeys(roots, 0)
        edges = defaultdict(int)
        stray_edges = defaultdict(int)
        passes = defaultdict(int)
        unknown_enable = defaultdict(int)
        changed = defaultdict(int)
        off_edge = defaultdict(int)
        toggles = defaultdict(int)
        known_from = {}
        edge_times = defaultdict(list)
        accesses = {macro: defaultdict(int) for macro in macros}
        macro_root = {macro: root for root, tree in network.trees.items() for macro in tree["macros"]}
        gate_by_root = defaultdict(list)
        for gate, root in network.root_of.items():
            gate_by_root[root].append(gate)
        flop_root = {flop: network.root_of.get(owner, owner) for flop, (owner, _, _) in flop_group.items()}

        time = 0
        last_time = -1
        block = {}

        def settle():
            rising = {clock_codes[code] for code, value in block.items()
                      if code in clock_codes and values[code] == "0" and value == "1"}
            for root in rising:
                cycles[root] += 1
                edge_times[root].append(time)
                for gate in gate_by_root[root]:
                    codes = gates[gate]
                    levels = [(values[code], opening) for code, opening in codes["opening"]]
                    if any(level == opening for level, opening in levels):
                        passes[gate] += 1
                        edge_times[gate].append(time)
                    elif any(level not in "01" for level, _ in levels):
                        unknown_enable[gate] += 1
                        edge_times[gate].append(time)
                    if values[codes["gated_clk"]] == "0" and block.get(codes["gated_clk"]) == "1":
                        edges[gate] += 1
            for code, value in block.items():
                if code in gate_codes and values[code] == "0" and value == "1":
                    for gate, role in gate_codes[code]:
                        if role == "gated_clk" and network.root_of[gate] not in rising:
                            stray_edges[gate] += 1
            for macro, codes in macros.items():
                if macro_root[macro] not in rising:
                    continue
                enable, write, read = (values[codes[name]] for name in ("A_MEN", "A_WEN", "A_REN"))
                counts = accesses[macro]
                counts["enabled"] += enable == "1"
                counts["writes"] += enable == "1" and write == "1"
                if enable == "1" and read == "1":
                    counts["reads"] += 1
                    after = block.get(codes["A_DOUT"], values[codes["A_DOUT"]])
                    counts["reads_unchanged"] += widen(after, codes["width"]) == values[codes["A_DOUT"]]
            groups = set()
            strays = set()
            for code, value in block.items():
                if code not in watched:
                    continue
                after = widen(value, widths[code])
                before = values[code]
                if after == before:
                    continue
                for position, keys, flop in watched[code]:
                    if after[position] == before[position]:
                        continue
                    if before[position] in "01" and after[position] in "01":
                        toggles[flop] += 1
                    elif after[position] in "01":
                        known_from[flop] = time
                    (groups if flop_root[flop] in rising else strays).update(keys)
            for key in groups:
                changed[key] += 1
            for key in strays:
                off_edge[key] += 1
            for code, value in block.items():
                values[code] = widen(value, widths[code])
            block.clear()

        for line in stream:
            line = line.strip()
            if not line:
                continue
            head = line[0]
            if head == "#":
                settle()
                time = int(line[1:])
                if time < last_time:
                    raise InputError(f"{arguments.dump}: time runs backwards at {time}")
                last_time = time
            elif head in "01xzXZ":
                code = line[1:]
                if code in tracked:
                    block[code] = head.lower()
            elif head in "bB":
                value, code = line[1:].split()
                if code in tracked:
                    block[code] = value.lower()
            elif head in "rR":
                continue
            elif line.startswith("$"):
                continue
            else:
                raise InputError(f"{arguments.dump}: unparsed line '{line[:60]}'")
        settle()

    length_ns = last_time * timescale_ps / 1000.0
    if abs(length_ns - arguments.workload_ns) > min(periods.values()):
        raise InputError(f"{arguments.dump}: ends at {length_ns:.3f} ns, "
                         f"the workload at {arguments.workload_ns:.3f} ns")
    for root in roots:
        expected = length_ns / periods[root]
        if cycles[root] == 0 or abs(cycles[root] - expected) > 1:
            raise InputError(f"clock {root}: {cycles[root]} rising edges in {length_ns:.3f} ns, "
                             f"{expected:.1f} expected at {periods[root]} ns")
    if stray_edges:
        gate, number = sorted(stray_edges.items())[0]
        raise InputError(f"{len(stray_edges)} gated clocks rise off their clock's edge, "
                         f"such as {gate} ({number} times)")
    mismatched = {gate: (edges[gate], passes[gate]) for gate in gates if edges[gate] != passes[gate]}
    if mismatched:
        gate, (seen, sampled) = sorted(mismatched.items())[0]
        raise InputError(f"{len(mismatched)} gates whose clock edges differ from their sampled enable, such as {gate}: "
                         f"{seen} edges, {sampled} cycles enabled")
    return {
        "network": network, "flop_group": flop_group, "cycles": cycles, "length_ns": length_ns, "edges": edges,
        "unknown_enable": unknown_enable, "changed": changed, "off_edge": off_edge, "toggles": toggles,
        "accesses": accesses, "periods": periods, "known_from": known_from, "edge_times": edge_times,
    }


def estimate(arguments, counted):
    network = counted["network"]
    flop_cells = {network.instances[flop][0] for flop in counted["flop_group"]}
    gate_loads = {gate: [(name, pin) for name, pin in network.loads[network.instances[gate][1]["GCLK"]] if name != gate]
                  for gate in network.branches}
    load_cells = {network.instances[name][0] for loads in gate_loads.values() for name, _ in loads}
    gate_cells = {network.instances[gate][0] for gate in network.branches}
    cells = liberty_cells(arguments.liberty, sorted(flop_cells | load_cells | gate_cells))
    energy = {cell: clock_pin_energy(cells[cell], arguments.slew) for cell in sorted(flop_cells)}

    gate_energy = {}
    for gate, loads in gate_loads.items():
        load = sum(pin_capacitance(cells[network.instances[name][0]], pin) for name, pin in loads)
        gate_energy[gate] = output_energy(cells[network.instances[gate][0]], "GCLK", arguments.slew, load)

    branch_energy = {}
    if arguments.instance_power:
        power = read_instance_power(arguments.instance_power)
        rates = read_pin_activity(arguments.activity, {f"{gate}.GCLK" for gate in network.branches})
        for gate, branch in network.branches.items():
            cells_in_branch = [gate, *branch["buffers"]]
            missing = [name for name in cells_in_branch if name not in power]
            if missing:
                raise InputError(f"{arguments.instance_power}: no power for {missing[0]}")
            watts = power[gate][1] + sum(sum(power[name]) for name in branch["buffers"])
            rate = rates[f"{gate}.GCLK"]
            branch_energy[gate] = (2.0 * watts / rate * 1e12 if rate > 0 else None, rate)
    return energy, gate_energy, branch_energy


def report(arguments, counted, energy, gate_energy, branch_energy):
    network = counted["network"]
    cycles = counted["cycles"]
    length_ns = counted["length_ns"]
    changed = counted["changed"]
    rows = []
    group_flops = defaultdict(list)
    variable_flops = defaultdict(list)
    for flop, (owner, group, variable) in counted["flop_group"].items():
        group_flops[group].append(flop)
        variable_flops[(group, variable)].append(flop)

    def flop_energy(flops):
        return sum(energy[network.instances[flop][0]] for flop in flops)

    print(f"{arguments.dump}: {length_ns:.2f} ns, " + ", ".join(
        f"{root} {cycles[root]} cycles of {counted['periods'][root]} ns" for root in cycles))
    print(f"clock pin energy at {arguments.slew} ns with the output held: " + ", ".join(
        f"{cell} {value:.5f} pJ a cycle" for cell, value in sorted(energy.items())))
    print("flops: their clock pins; tree: the gate's output arc" +
          (", its net and the buffers behind it, from the command's power by instance" if branch_energy else "") +
          "; both for the cycles clocked without a change")
    print()
    print(f"{'gate':<52} {'clock':>5} {'regs':>5} {'bufs':>4} {'enabled':>7} {'duty':>6} {'changed':>7} "
          f"{'share':>6} {'unchanged':>9} {'flops mW':>8} {'tree mW':>8} {'mW':>7}")
    for gate in sorted(network.branches, key=lambda name: (unit_of(name), name)):
        root = network.root_of[gate]
        branch = network.branches[gate]
        flops = group_flops.get(gate, [])
        total = cycles[root]
        enabled = counted["edges"][gate]
        hits = changed.get(gate, 0)
        unchanged = enabled - hits
        flops_mw = flop_energy(flops) * unchanged / length_ns
        tree_energy, command_rate = branch_energy.get(gate, (None, None))
        tree_energy = gate_energy[gate] + (tree_energy or 0.0)
        tree_mw = tree_energy * unchanged / length_ns
        name = gate[:-len(".u_cell")] if gate.endswith(".u_cell") else gate
        print(f"{name:<52} {root:>5} {len(flops):>5} {len(branch['buffers']):>4} {enabled:>7} {enabled / total:6.1%} "
              f"{hits:>7} {hits / total:6.1%} {unchanged:>9} {flops_mw:8.4f} {tree_mw:8.4f} "
              f"{flops_mw + tree_mw:7.4f}")
        rows.append({
            "gate": name, "clock": root, "registers": len(flops), "buffers": len(branch["buffers"]),
            "macros": branch["macros"], "others": branch["others"], "enabled_cycles": enabled,
            "unknown_enable_cycles": counted["unknown_enable"].get(gate, 0), "changed_cycles": hits,
            "cycles": total, "unchanged_clocked_cycles": unchanged, "flops_mw": flops_mw, "tree_mw": tree_mw,
            "tree_pj_per_edge": tree_energy, "gate_output_pj_per_edge": gate_energy[gate],
            "flops_pj_per_edge": flop_energy(flops),
            "command_edges": command_rate * length_ns * 1e-9 / 2 if command_rate is not None else None,
            "variables": {variable: {"registers": len(members), "changed_cycles": changed.get((gate, variable), 0)}
                          for (group, variable), members in sorted(variable_flops.items()) if group == gate},
        })
    gated_flops = sum(row["registers"] for row in rows)
    print(f"{len(rows)} gates, {gated_flops} registers behind them; unchanged clocked cycles cost "
          f"{sum(row['flops_mw'] + row['tree_mw'] for row in rows):.4f} mW")

    print()
    print(f"{'free-running registers':<52} {'clock':>5} {'regs':>5} {'changed':>7} {'share':>6} {'unchanged':>9} "
          f"{'flops mW':>8}")
    free = []
    for group in sorted(group for group in group_flops if group not in network.branches):
        flops = group_flops[group]
        root = counted["flop_group"][flops[0]][0]
        total = cycles[root]
        hits = changed.get(group, 0)
        unchanged = total - hits
        flops_mw = flop_energy(flops) * unchanged / length_ns
        print(f"{group:<52} {root:>5} {len(flops):>5} {hits:>7} {hits / total:6.1%} {unchanged:>9} {flops_mw:8.4f}")
        variables = []
        for (owner, variable), members in sorted(variable_flops.items()):
            if owner != group:
                continue
            hits_variable = changed.get((group, variable), 0)
            mw = flop_energy(members) * (total - hits_variable) / length_ns
            variables.append({"register": variable, "registers": len(members), "changed_cycles": hits_variable,
                              "unchanged_cycles": total - hits_variable, "flops_mw": mw})
            print(f"  {variable:<50} {'':>5} {len(members):>5} {hits_variable:>7} {hits_variable / total:6.1%} "
                  f"{total - hits_variable:>9} {mw:8.4f}")
        free.append({"group": group, "clock": root, "registers": len(flops), "changed_cycles": hits,
                     "cycles": total, "unchanged_cycles": unchanged, "flops_mw": flops_mw, "variables": variables})

    print()
    print(f"{'macro':<52} {'clock':>5} {'enabled':>7} {'reads':>7} {'writes':>7} {'unchanged':>9}")
    macros = []
    for root, tree in counted["network"].trees.items():
        for macro in sorted(tree["macros"]):
            counts = counted["accesses"][macro]
            print(f"{macro:<52} {root:>5} {counts['enabled']:>7} {counts['reads']:>7} {counts['writes']:>7} "
                  f"{counts['reads_unchanged']:>9}")
            macros.append({"macro": macro, "clock": root, **counts})

    others = {owner: tree["others"] for owner, tree in [*network.trees.items(), *network.branches.items()]
              if tree["others"]}
    for owner, pins in sorted(others.items()):
        print(f"clock {owner} also reaches {len(pins)} other pins, such as {pins[0]}")
    unknown = [row["unknown_enable_cycles"] for row in rows if row["unknown_enable_cycles"]]
    if unknown:
        print(f"{len(unknown)} gates with an unknown enable in up to {max(unknown)} cycles, counted neither way")
    strays = [value for key, value in counted["off_edge"].items() if isinstance(key, str)]
    if strays:
        print(f"{len(strays)} register groups changed off their clock's edge, up to {max(strays)} times "
              f"(asynchronous reset)")

    return {"dump": str(arguments.dump), "length_ns": length_ns, "cycles": cycles, "slew_ns": arguments.slew,
            "clock_pin_energy_pj": energy, "gates": rows, "free_running": free, "macros": macros,
            "toggles": dict(counted["toggles"])}


def compare_toggles(arguments, counted):
    network = counted["network"]
    flops = list(counted["flop_group"])
    rates = read_pin_activity(arguments.activity, {f"{flop}.Q" for flop in flops} |
                              {f"{gate}.GCLK" for gate in network.branches})
    length_s = counted["length_ns"] * 1e-9
    differing = []
    unexplained = []
    for flop in flops:
        command = rates[f"{flop}.Q"] * length_s
        mine = counted["toggles"].get(flop, 0)
        if abs(command - mine) <= TOGGLE_MARGIN + 1e-4 * mine:
            continue
        # the command's run starts from random values, this one from unknown ones: each clock edge that the
        # register takes, or may take, before its value is known here can toggle it there
        owner = counted["flop_group"][flop][0]
        known = counted["known_from"].get(flop, float("inf"))
        unknown_edges = bisect.bisect_left(counted["edge_times"][owner], known)
        differing.append((flop, mine, command, unknown_edges))
        if abs(command - mine) > unknown_edges + TOGGLE_MARGIN:
            unexplained.append(flop)
    print(f"toggles of {len(flops)} register outputs against the command's activity: {len(differing)} differ, "
          f"{len(unexplained)} by more than their clock edges while unknown here")
    for flop, mine, command, unknown_edges in sorted(differing, key=lambda row: -abs(row[2] - row[1]))[:8]:
        print(f"  {flop}: {mine} in the dump, {command:.1f} by the command, {unknown_edges} edges while unknown")
    gates_unexplained = 0
    for gate in network.branches:
        command_edges = rates[f"{gate}.GCLK"] * length_s / 2
        difference = abs(command_edges - counted["edges"][gate])
        if difference > TOGGLE_MARGIN:
            unknown = counted["unknown_enable"].get(gate, 0)
            gates_unexplained += difference > unknown + TOGGLE_MARGIN
            print(f"  {gate}: {counted['edges'][gate]} edges in the dump, {command_edges:.1f} by the command, "
                  f"{unknown} cycles with an unknown enable")
    print(f"gated clock edges against the command's activity: {gates_unexplained} gates differ by more than "
          f"their cycles with an unknown enable")
    return len(unexplained) + gates_unexplained


def clock_argument(text):
    name, _, period = text.partition("=")
    try:
        return name, float(period)
    except ValueError:
        raise argparse.ArgumentTypeError(f"'{text}' is not NAME=PERIOD_NS")


def main():
    parser = argparse.ArgumentParser(
        description="Clock gate enables against the cycles in which the registers behind each gate change, "
                    "from a dump of the workload and the final netlist's clock network.")
    parser.add_argument("--netlist", type=Path, required=True, help="final netlist")
    parser.add_argument("--dump", type=Path, help="value change dump of the workload")
    parser.add_argument("--design", choices=["netlist", "rtl"], default="netlist",
                        help="what the dump simulated: the final netlist or the RTL")
    parser.add_argument("--write-probe", type=Path, help="write a module that dumps what the table needs, and stop")
    parser.add_argument("--workload-ns", type=float, help="the workload's length, where the dump has to end")
    parser.add_argument("--scope", default="depth_engine_tb.dut", help="the design's scope in the dump")
    parser.add_argument("--clock", type=clock_argument, action="append", required=True, metavar="PORT=NS")
    parser.add_argument("--liberty", type=Path, help="typical-corner cell Liberty")
    parser.add_argument("--slew", type=float, default=0.1, help="clock pin transition for the energies, ns")
    parser.add_argument("--instance-power", type=Path, help="the command's power by instance, for the gated trees")
    parser.add_argument("--activity", type=Path, help="the command's activity, with --instance-power")
    parser.add_argument("--compare", action="store_true", help="compare register toggles with --activity")
    parser.add_argument("--json", type=Path, help="also write the table here")
    arguments = parser.parse_args()
    if (arguments.instance_power is None) != (arguments.activity is None):
        parser.error("--instance-power and --activity go together")
    if arguments.compare and arguments.activity is None:
        parser.error("--compare needs --activity")

    try:
        if arguments.write_probe:
            write_probe(arguments, ClockNetwork(read_netlist(arguments.netlist), [root for root, _ in arguments.clock]))
            return 0
        if arguments.dump is None or arguments.liberty is None or arguments.workload_ns is None:
            parser.error("--dump, --workload-ns and --liberty are needed for the table")
        counted = count(arguments)
        energy, gate_energy, branch_energy = estimate(arguments, counted)
        table = report(arguments, counted, energy, gate_energy, branch_energy)
        differences = compare_toggles(arguments, counted) if arguments.compare else 0
    except (InputError, OSError, ValueError, UnicodeDecodeError) as error:
        print(f"CLOCK GATE ACTIVITY FAIL: {error}")
        return 1
    if arguments.json:
        arguments.json.write_text(json.dumps(table, indent=1, default=str))
    if differences:
        print(f"CLOCK GATE ACTIVITY FAIL: {differences} differences from the command's activity")
        return 1
    print("CLOCK GATE ACTIVITY PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
