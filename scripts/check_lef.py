import argparse
import re
import sys

# pin edges and parts of an edge (specification, Floorplan), layers by edge as the floorplan script places them
PLACES = [
    (r"s_axis_", "north", "centre"),
    (r"m_axis_", "south", "centre"),
    (r"(apb_|clk$|pclk$|rst_n$|presetn$)", "south", "west"),
    (r"(scan_|test_mode$)", "south", "east"),
    (r"raw_in\[", "west", None),
    (r"raw_out\[", "east", None),
]
EDGE_LAYERS = {"north": "Metal2", "south": "Metal2", "west": "Metal3", "east": "Metal3"}
SUPPLY_LAYER = "TopMetal1"
TOP_LAYER = "TopMetal1"
GRID = 0.001


def statements(path):
    with open(path) as lef:
        text = re.sub(r"#[^\n]*", "", lef.read())
    return [s.split() for s in re.split(r";|\n", text) if s.split()]


def layer_stack(tech):
    with open(tech) as lef:
        text = lef.read()
    found = re.findall(r"^\s*LAYER\s+(\S+)\s*\n\s*TYPE\s+(\w+)", text, re.MULTILINE)
    return [(name, kind) for name, kind in found if kind in ("ROUTING", "CUT")]


def read_macro(path, top):
    macro = {"pins": {}, "obs": {}, "size": None, "class": None}
    inside = False
    pin = None
    obs = False
    layer = None
    for words in statements(path):
        key = words[0]
        if key == "MACRO":
            inside = words[1] == top
            continue
        if not inside:
            continue
        if key == "END" and len(words) == 2 and words[1] == top:
            inside = False
        elif key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "CLASS" and pin is None and not obs:
            macro["class"] = words[1]
        elif key == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][words[1]] = pin
        elif key == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif key == "USE" and pin is not None:
            pin["use"] = words[1]
        elif key == "OBS":
            obs = True
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            box = tuple(float(w) for w in words[-4:])
            if obs:
                macro["obs"].setdefault(layer, []).append(box)
            elif pin is not None:
                pin["shapes"].append((layer, box))
        elif key == "END" and len(words) == 1 and obs:
            obs = False
        elif key == "END" and len(words) == 2 and pin is not None and words[1] in macro["pins"]:
            pin = None
    return macro


def union_area(boxes, frame):
    x0, y0, x1, y1 = frame
    boxes = [(max(a, x0), max(b, y0), min(c, x1), min(d, y1)) for a, b, c, d in boxes]
    boxes = [b for b in boxes if b[0] < b[2] and b[1] < b[3]]
    xs = sorted({x for b in boxes for x in (b[0], b[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= left and b[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def read_liberty_pins(path):
    pins = {}
    with open(path) as lib:
        name = None
        for line in lib:
            found = re.match(r"\s*pin\s*\(\s*\"?([^\"\)]+)\"?\s*\)", line)
            if found:
                name = found.group(1)
            found = re.match(r"\s*direction\s*:\s*(\w+)", line)
            if found and name is not None:
                pins[name] = found.group(1).upper()
                name = None
    return pins


def main():
    parser = argparse.ArgumentParser(description="hold a block's LEF abstract to its pin plan and layers")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--size", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--lib", nargs="*", default=[], help="Liberty views whose pins must equal the abstract's")
    parser.add_argument("--same-as", help="another abstract of the block, whose size, pins and blockage layers "
                        "must be the same")
    args = parser.parse_args()

    faults = []
    layers = layer_stack(args.tech_lef)
    stack = [name for name, _ in layers]
    if TOP_LAYER not in stack or "Metal1" not in stack:
        print(f"lef: FAIL, {args.tech_lef} has no Metal1 or {TOP_LAYER}")
        return 1
    routing = [name for name, kind in layers[stack.index("Metal1"):stack.index(TOP_LAYER) + 1] if kind == "ROUTING"]
    above = stack[stack.index(TOP_LAYER) + 1:]
    macro = read_macro(args.lef, args.top)
    if macro["size"] is None:
        print(f"lef: FAIL, no macro {args.top} in {args.lef}")
        return 1
    width, height = macro["size"]
    if abs(width - args.size[0]) > GRID or abs(height - args.size[1]) > GRID:
        faults.append(f"size {width} x {height}, outline {args.size[0]} x {args.size[1]}")
    if macro["class"] != "BLOCK":
        faults.append(f"class {macro['class']}, not BLOCK")

    # signal pins on their edge, part and layer
    edges = {}
    for name, pin in sorted(macro["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            used = {layer for layer, _ in pin["shapes"]}
            if used != {SUPPLY_LAYER}:
                faults.append(f"{name}: supply pin on {sorted(used)}, not {SUPPLY_LAYER}")
            continue
        place = next(((edge, part) for pattern, edge, part in PLACES if re.match(pattern, name)), None)
        if place is None:
            faults.append(f"{name}: no edge planned")
            continue
        edge, part = place
        if not pin["shapes"]:
            faults.append(f"{name}: no shape")
            continue
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            touches = {"north": abs(y1 - height) <= GRID, "south": abs(y0) <= GRID,
                       "west": abs(x0) <= GRID, "east": abs(x1 - width) <= GRID}[edge]
            if not touches:
                faults.append(f"{name}: shape ({x0}, {y0}, {x1}, {y1}) off the {edge} edge")
            if layer != EDGE_LAYERS[edge]:
                faults.append(f"{name}: on {layer}, the {edge} edge has {EDGE_LAYERS[edge]}")
        x0, y0, x1, y1 = pin["shapes"][0][1]
        edges.setdefault(edge, []).append((name, part, (x0 + x1) / 2.0, (y0 + y1) / 2.0))

    for edge, pins in sorted(edges.items()):
        along = 2 if edge in ("north", "south") else 3
        length = width if along == 2 else height
        for part in ("centre", "west", "east"):
            group = [p for p in pins if p[1] == part]
            if not group:
                continue
            positions = [p[2] for p in group]
            # centred within about one pin pitch
            if part == "centre" and abs(sum(positions) / len(positions) - length / 2.0) > 3.0:
                faults.append(f"{edge} edge: {group[0][0]} group centred at {sum(positions) / len(positions):.2f}, "
                              f"not {length / 2.0:.2f}")
            if part == "west" and max(positions) >= length / 2.0:
                faults.append(f"{edge} edge: {max(group, key=lambda p: p[2])[0]} outside the west part")
            if part == "east" and min(positions) <= length / 2.0:
                faults.append(f"{edge} edge: {min(group, key=lambda p: p[2])[0]} outside the east part")
        centres = sorted(p[2] if along == 2 else p[3] for p in pins)
        pitch = min((b - a for a, b in zip(centres, centres[1:])), default=0.0)
        if pitch <= GRID:
            faults.append(f"{edge} edge: two pins at one place")
        print(f"lef: {edge} edge, {len(pins)} pins on {EDGE_LAYERS[edge]}, closest pitch {pitch:.2f} um")

    # blockages over the whole block on every layer it uses, and nothing above its top layer
    for layer in routing:
        covered = union_area(macro["obs"].get(layer, []), (0.0, 0.0, width, height))
        if covered < width * height - GRID:
            faults.append(f"{layer}: blockage covers {100.0 * covered / (width * height):.2f}% of the block")
    for layer in above:
        count = len(macro["obs"].get(layer, [])) + sum(
            1 for pin in macro["pins"].values() for shape in pin["shapes"] if shape[0] == layer)
        if count:
            faults.append(f"{layer}: {count} shapes above {TOP_LAYER}")
    unknown = sorted(set(macro["obs"]) - set(stack))
    if unknown:
        faults.append(f"blockage on layers the technology does not have: {' '.join(unknown)}")
    print(f"lef: blockage layers {' '.join(sorted(set(macro['obs']) & set(stack), key=stack.index))}")

    # the same pins as each timing view
    abstract = {n: p["direction"] for n, p in macro["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    for lib in args.lib:
        timing = read_liberty_pins(lib)
        for name in sorted(set(abstract) ^ set(timing)):
            faults.append(f"{name}: only in {args.lef if name in abstract else lib}")
        for name in sorted(set(abstract) & set(timing)):
            if abstract[name] != timing[name]:
                faults.append(f"{name}: {abstract[name]} in the abstract, {timing[name]} in {lib}")

    # a drop-in: the same size, pins and blockage layers as the other abstract
    if args.same_as:
        other = read_macro(args.same_as, args.top)
        if other["size"] != macro["size"]:
            faults.append(f"size {macro['size']}, {args.same_as} has {other['size']}")
        for name in sorted(set(macro["pins"]) ^ set(other["pins"])):
            faults.append(f"{name}: only in {args.lef if name in macro['pins'] else args.same_as}")
        for name in sorted(set(macro["pins"]) & set(other["pins"])):
            mine, theirs = macro["pins"][name], other["pins"][name]
            if (mine["direction"], mine["use"], sorted(mine["shapes"])) != \
                    (theirs["direction"], theirs["use"], sorted(theirs["shapes"])):
                faults.append(f"{name}: differs from {args.same_as}")
        if sorted(macro["obs"]) != sorted(other["obs"]):
            faults.append(f"blockage layers {sorted(macro['obs'])}, {args.same_as} has {sorted(other['obs'])}")
        print(f"lef: compared with {args.same_as}, {len(other['pins'])} pins there")

    for fault in faults:
        print(f"lef: fault: {fault}")
    print(f"lef: {'FAIL' if faults else 'PASS'}, {len(abstract)} signal pins, {width} x {height} um, "
          f"{len(args.lib)} timing views, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
