#!/usr/bin/env python3
# Cells of a functional change, taken from the synthesis of the patched sources and written as a list that the
# layout's ECO script reads. Registers pair by name: those that only the patched netlist has are the change.
# From their pins the fan-in is copied back to registers, ports and constants. A gate whose function over the
# same sources the released netlist already computes is not copied, and the routed database's net at that gate's
# output is used instead.
import argparse
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl|s?lgcp)")
CONSTANT = {"sg13g2_tielo": 0, "sg13g2_tiehi": 1}
NAMED_NETS = ("u_regs.count_read", "u_regs.count_selected")


def read_directions(lef_paths):
    directions = defaultdict(dict)
    for path in lef_paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def identifier(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


class Netlist:
    def __init__(self, path, directions):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        self.inputs = set()
        self.outputs = set()
        for kind, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text):
            for name in names.split(","):
                name = identifier(name)
                bits = [name]
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
                (self.inputs if kind == "input" else self.outputs).update(bits)
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\)\s*;\s*$", re.S | re.M)
        pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
        for master, name, body in statement.findall(text):
            if master in ("module", "wire", "input", "output", "assign"):
                continue
            name = identifier(name)
            pins = {}
            for pin_name, net in pin.findall(body):
                if net:
                    pins[pin_name] = identifier(net)
            self.cells[name] = (master, pins)
            for pin_name, net in pins.items():
                direction = directions.get(master, {}).get(pin_name)
                if direction is None:
                    sys.exit(f"eco patch: no direction for {master}/{pin_name} ({path})")
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin_name)
                else:
                    self.loads[net].append((name, pin_name))
        if not self.cells:
            sys.exit(f"eco patch: no cells read from {path}")

    def registers(self):
        return {name for name, (master, _) in self.cells.items()
                if SEQUENTIAL.match(master) or not master.startswith("sg13g2_")}

    # what a net is at the boundary of a cone, or None for a gate's output
    def source(self, net):
        if net in self.inputs:
            return ("port", net)
        if net in ("1'b0", "1'b1"):
            return ("constant", int(net[-1]))
        if net not in self.driver:
            return ("undriven", net)
        name, pin_name = self.driver[net]
        master = self.cells[name][0]
        if master in CONSTANT:
            return ("constant", CONSTANT[master])
        if SEQUENTIAL.match(master) or not master.startswith("sg13g2_"):
            return ("register", name, pin_name)
        return None


# structural keys of nets: equal keys compute the same gate over the same sources
class Keys:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.directions = directions
        self.memo = {}
        self.table = {}

    def key(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            boundary = self.netlist.source(current)
            if boundary is not None:
                self.memo[current] = self.intern(boundary)
                stack.pop()
                continue
            name, out_pin = self.netlist.driver[current]
            master, pins = self.netlist.cells[name]
            inputs = [(pin_name, pins[pin_name]) for pin_name in sorted(pins)
                      if self.directions[master][pin_name] != "OUTPUT"]
            missing = [input_net for _, input_net in inputs if input_net not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            self.memo[current] = self.intern((master, out_pin, tuple((pin_name, self.memo[input_net])
                                                                      for pin_name, input_net in inputs)))
            stack.pop()
        return self.memo[net]

    def intern(self, item):
        return self.table.setdefault(item, len(self.table))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="synthesized netlist of the released sources")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched sources")
    parser.add_argument("--database", required=True, help="netlist of the released routed database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco1_", help="name prefix of copied gates and their nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    released = Netlist(args.released, directions)
    patched = Netlist(args.patched, directions)
    database = Netlist(args.database, directions)

    added = sorted(patched.registers() - released.registers())
    dropped = sorted(released.registers() - patched.registers())
    if dropped:
        sys.exit(f"eco patch: the patched netlist lacks {len(dropped)} released registers, such as {dropped[0]}")
    if not added:
        sys.exit("eco patch: the patched netlist adds no register")

    # released nets by key, each with the gate or register that drives it in the routed database
    released_keys = Keys(released, directions)
    patched_keys = Keys(patched, directions)
    translate = {}
    known = {}
    for net, (name, pin_name) in released.driver.items():
        if name in database.cells and database.cells[name][1].get(pin_name):
            key = released_keys.key(net)
            known.setdefault(key, (name, pin_name))

    # a key of the patched netlist in the released table, through the shared boundary items
    def patched_key(net):
        key = patched_keys.key(net)
        if key in translate:
            return translate[key]
        return None

    for net in patched.driver:
        patched_keys.key(net)

    # map the patched table onto the released one: equal items give equal numbers
    for item, number in sorted(patched_keys.table.items(), key=lambda entry: entry[1]):
        if item and item[0] in ("port", "constant", "register", "undriven"):
            translate[number] = released_keys.table.get(item)
        else:
            master, out_pin, inputs = item
            mapped = tuple((pin_name, translate.get(value)) for pin_name, value in inputs)
            if any(value is None for _, value in mapped):
                translate[number] = None
            else:
                translate[number] = released_keys.table.get((master, out_pin, mapped))

    def new_net(net):
        # synthesis numbers its unnamed nets as the released netlist did, so they take the prefix
        return args.prefix + net if re.fullmatch(r"_\d+_", net) else net

    cells = {}
    reused = {}
    order = []

    def reference(net):
        boundary = patched.source(net)
        if boundary and boundary[0] == "port":
            return ("port", net)
        if boundary and boundary[0] == "constant":
            return ("constant", boundary[1])
        if boundary and boundary[0] == "undriven":
            sys.exit(f"eco patch: net {net} of the patched netlist has no driver")
        if boundary and boundary[0] == "register" and boundary[1] in added:
            return ("new", new_net(net))
        if net in NAMED_NETS:
            return ("new", net)
        number = patched_key(net)
        if number is not None and number in known:
            reused[net] = known[number]
            return ("database",) + known[number]
        if boundary and boundary[0] == "register":
            sys.exit(f"eco patch: register {boundary[1]} is in neither the database nor the change")
        return ("new", new_net(net))

    def copy_cone(net):
        pending = [net]
        while pending:
            current = pending.pop()
            ref = reference(current)
            if ref[0] != "new":
                continue
            name, _ = patched.driver[current]
            if name in cells or name in added:
                continue
            master, pins = patched.cells[name]
            cells[name] = (args.prefix + name, master, pins)
            order.append(name)
            pending.extend(net_name for pin_name, net_name in pins.items()
                           if directions[master][pin_name] != "OUTPUT")

    # the added registers and everything that feeds them
    for name in added:
        master, pins = patched.cells[name]
        cells[name] = (name, master, pins)
        order.append(name)
        for pin_name, net in pins.items():
            if directions[master][pin_name] != "OUTPUT" and not (pin_name == "CLK" and net in patched.inputs):
                copy_cone(net)
    for net in NAMED_NETS:
        if net not in patched.driver:
            sys.exit(f"eco patch: the patched netlist has no net {net}")
        name, _ = patched.driver[net]
        if name not in cells:
            master, pins = patched.cells[name]
            cells[name] = (args.prefix + name, master, pins)
            order.append(name)
            pending = [net_name for pin_name, net_name in pins.items() if directions[master][pin_name] != "OUTPUT"]
            for net_name in pending:
                copy_cone(net_name)

    with open(args.out, "w") as handle:
        handle.write(f"# generated by scripts/eco_patch.py from {args.patched}\n")
        for name in order:
            new_name, master, pins = cells[name]
            connections = []
            for pin_name in sorted(pins):
                net = pins[pin_name]
                if directions[master][pin_name] == "OUTPUT":
                    ref = ("new", new_net(net))
                elif pin_name == "CLK" and net in patched.inputs:
                    ref = ("clock", net)
                else:
                    ref = reference(net)
                connections.append(f"{pin_name} {{{' '.join(str(part) for part in ref)}}}")
            kind = "register" if name in added else "gate"
            handle.write(f"{kind} {{{new_name}}} {master} {{{' '.join(connections)}}}\n")
    gates = sum(1 for name in order if name not in added)
    print(f"eco patch: {len(added)} registers and {gates} gates to add, {len(reused)} nets of the routed database "
          f"reused, written to {args.out}")


if __name__ == "__main__":
    main()
