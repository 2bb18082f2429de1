import argparse
import json
import math
import os
import re
import sys

from openroad import Design, Tech

UTILIZATION = 0.53
ASPECT = 1.6
DIE_MARGIN = 10.0
HALO = 20.0
SPINE = 80.0
CHANNEL = 140.0
NORTH_STRIP = 40.0
MOUTH = 40.0
PASS_WIDTH = 120.0

MACROS = {
    "bank_t0s": (r"^u_stack\.bank_t0s\.", "upper", "west"),
    "bank_t0l": (r"^u_stack\.bank_t0l\.", "upper", "east"),
    "bank_t1s": (r"^u_stack\.bank_t1s\.", "lower", "west"),
    "bank_t1l": (r"^u_stack\.bank_t1l\.", "lower", "east"),
    "table_s": (r"^u_lin_s\.table\.", "table", "west"),
    "table_l": (r"^u_lin_l\.table\.", "table", "east"),
}
ORIENTATION = {"upper": "R0", "lower": "MX", "table": "R0"}

PIN_PITCH = 2.88
EDGE_INSET = 40.0


def snap(value, grid, mode=round):
    return round(mode(round(value / grid, 6)) * grid, 3)


def fmt(values):
    return " ".join(f"{v:.3f}".rstrip("0").rstrip(".") for v in values)


def load(args):
    tech = Tech()
    for lef in args.lef:
        tech.readLef(lef)
    design = Design(tech)
    design.readVerilog(args.netlist)
    design.link(args.top)
    return tech, design


def scan_area(db, master):
    name = master.getName()
    if not name.startswith("sg13g2_"):
        return None
    twin = db.findMaster("sg13g2_s" + name[len("sg13g2_"):])
    if twin is None or twin.findMTerm("SCE") is None or master.findMTerm("SCE") is not None:
        return None
    return twin.getWidth() * twin.getHeight()


def tie_copies(inst):
    # the flow gives every load of a tie cell a tie of its own
    loads = 0
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if iterm.isOutputSignal() and net is not None:
            loads += sum(1 for other in net.getITerms() if other.isInputSignal())
    return max(loads, 1)


def count_area(db, block):
    dbu2 = block.getDbUnitsPerMicron() ** 2
    cells = 0.0
    flops = 0
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "BLOCK":
            macros.append(inst)
            continue
        area = scan_area(db, master)
        if area is not None:
            flops += 1
        else:
            area = master.getWidth() * master.getHeight()
            if "tie" in master.getName():
                area *= tie_copies(inst)
        cells += area / dbu2
    macro_area = sum(m.getMaster().getWidth() * m.getMaster().getHeight() for m in macros) / dbu2
    return cells, macro_area, flops, macros


def outline(core_area, site_w, row_h):
    # die is ASPECT:1 with a uniform margin, and the core inside it carries the area
    m = DIE_MARGIN
    a, b, c = ASPECT, -2.0 * m * (ASPECT + 1.0), 4.0 * m * m - core_area
    die_h = (-b + math.sqrt(b * b - 4.0 * a * c)) / (2.0 * a)
    x0 = snap(m, site_w)
    y0 = snap(m, row_h)
    core_h = snap(die_h - 2.0 * m, row_h)
    core_w = snap(core_area / core_h, site_w)
    die = (0.0, 0.0, round(core_w + 2 * x0, 3), round(core_h + 2 * y0, 3))
    core = (round(x0, 3), round(y0, 3), round(x0 + core_w, 3), round(y0 + core_h, 3))
    return die, core


def find_macros(macros):
    found = {}
    for role, (pattern, _, _) in MACROS.items():
        hits = [m for m in macros if re.search(pattern, m.getName())]
        if len(hits) != 1:
            sys.exit(f"floorplan: {len(hits)} macros match {pattern}, expected one")
        found[role] = hits[0]
    extra = set(m.getName() for m in macros) - set(m.getName() for m in found.values())
    if extra:
        sys.exit(f"floorplan: macros without a place: {sorted(extra)}")
    return found


def place_macros(found, core, dbu, site_w, row_h):
    cx = (core[0] + core[2]) / 2.0
    size = {r: (i.getMaster().getWidth() / dbu, i.getMaster().getHeight() / dbu) for r, i in found.items()}
    row_height = {row: max(size[r][1] for r, v in MACROS.items() if v[1] == row) for row in ORIENTATION}

    def row_bottom(top, height):
        return round(core[1] + snap(top - height - core[1], row_h, math.floor), 3)

    bottoms = {"upper": row_bottom(core[3] - NORTH_STRIP, row_height["upper"])}
    bottoms["lower"] = row_bottom(bottoms["upper"] - CHANNEL, row_height["lower"])
    bottoms["table"] = row_bottom(bottoms["lower"] - 2.0 * HALO, row_height["table"])

    places = {}
    for role, (_, row, side) in MACROS.items():
        width = size[role][0]
        if side == "west":
            x = snap(cx - SPINE / 2.0 - width, site_w, math.floor)
        else:
            x = snap(cx + SPINE / 2.0, site_w, math.ceil)
        places[role] = (round(x, 3), round(bottoms[row], 3), ORIENTATION[row], width, size[role][1])
    return places


def blockages(places):
    upper = [p for r, p in places.items() if MACROS[r][1] == "upper"]
    lower = [p for r, p in places.items() if MACROS[r][1] == "lower"]
    table = [p for r, p in places.items() if MACROS[r][1] == "table"]
    west = min(p[0] + p[3] for p in upper + lower + table)
    east = max(p[0] for p in upper + lower + table if p[0] > west)
    top = max(p[1] + p[4] for p in upper)
    bottom = min(p[1] for p in table)
    boxes = {"spine": (west + HALO, bottom, east - HALO, top)}

    channel_top = min(p[1] for p in upper)
    channel_bottom = max(p[1] + p[4] for p in lower)
    row_west = min(p[0] for p in upper + lower)
    row_east = max(p[0] + p[3] for p in upper + lower)
    boxes["mouth_west"] = (row_west - HALO, channel_bottom + HALO, row_west + MOUTH, channel_top - HALO)
    boxes["mouth_east"] = (row_east - MOUTH, channel_bottom + HALO, row_east + HALO, channel_top - HALO)
    return {k: tuple(round(v, 3) for v in box) for k, box in boxes.items()}


def pass_registers(block):
    # the raw bus registers next to the ports: the first stage loads raw_in, the second drives raw_out
    west, east, bits = [], [], {"raw_in": 0, "raw_out": 0}
    for bterm in block.getBTerms():
        bus = bterm.getName().split("[")[0]
        if bus not in bits or bterm.getNet() is None:
            continue
        bits[bus] += 1
        for iterm in bterm.getNet().getITerms():
            inst = iterm.getInst()
            if inst.findITerm("CLK") is None:
                continue
            if bus == "raw_in" and iterm.isInputSignal() and iterm.getMTerm().getName() == "D":
                west.append(inst.getName())
            if bus == "raw_out" and iterm.isOutputSignal():
                east.append(inst.getName())
    if not bits["raw_in"] or len(west) != bits["raw_in"] or len(east) != bits["raw_out"]:
        sys.exit(f"floorplan: {len(west)} and {len(east)} pass-through registers found at the "
                 f"{bits['raw_in']} raw_in and {bits['raw_out']} raw_out ports")
    return sorted(west), sorted(east)


def pass_regions(core, places):
    stack = [p for r, p in places.items() if MACROS[r][1] in ("upper", "lower")]
    low = min(p[1] for p in stack)
    high = max(p[1] + p[4] for p in stack)
    return {"pass_west": (core[0], low, core[0] + PASS_WIDTH, high),
            "pass_east": (core[2] - PASS_WIDTH, low, core[2], high)}


def bus_order(names):
    def key(name):
        m = re.match(r"(.*)\[(\d+)\]$", name)
        return (m.group(1), -int(m.group(2))) if m else (name, 0)
    return sorted(names, key=key)


def spread(count, centre, pitch, grid):
    start = centre - (count - 1) * pitch / 2.0
    return [snap(start + i * pitch, grid) for i in range(count)]


def assign_pins(block, die, core, places, pitch_x, pitch_y):
    ports = [b.getName() for b in block.getBTerms()]

    def take(pattern):
        hits = [p for p in ports if re.match(pattern, p)]
        for p in hits:
            ports.remove(p)
        return bus_order(hits)

    sample = take(r"s_axis_")
    phase = take(r"m_axis_")
    clocks = [p for p in ("clk", "rst_n", "pclk", "presetn") if p in ports]
    for p in clocks:
        ports.remove(p)
    apb = take(r"apb_")
    test = take(r"(scan_en|test_mode)$") + take(r"scan_in\[") + take(r"scan_out\[")
    raw_in = take(r"raw_in\[")
    raw_out = take(r"raw_out\[")
    if ports:
        sys.exit(f"floorplan: ports with no edge: {ports}")

    cx = (die[0] + die[2]) / 2.0
    pins = []

    def row(names, edge, xs):
        y = die[3] if edge == "north" else die[1]
        pins.extend((n, "Metal2", x, y, edge) for n, x in zip(names, xs))

    row(sample, "north", spread(len(sample), cx, PIN_PITCH, pitch_x))
    row(phase, "south", spread(len(phase), cx, PIN_PITCH, pitch_x))
    south_west = clocks + apb
    row(south_west, "south", [snap(core[0] + EDGE_INSET + i * PIN_PITCH, pitch_x) for i in range(len(south_west))])
    row(test, "south", [snap(core[2] - EDGE_INSET - (len(test) - 1 - i) * PIN_PITCH, pitch_x) for i in range(len(test))])

    # the raw bus is split over both stack rows, half at the height of each
    stack = sorted((p for r, p in places.items() if MACROS[r][1] in ("upper", "lower")), key=lambda p: -p[1])
    centres = [stack[0][1] + stack[0][4] / 2.0, stack[-1][1] + stack[-1][4] / 2.0]
    height = min(stack[0][4], stack[-1][4])
    for names, edge, x in ((raw_in, "west", die[0]), (raw_out, "east", die[2])):
        half = (len(names) + 1) // 2
        for part, centre in ((names[:half], centres[0]), (names[half:], centres[1])):
            pitch = max(pitch_y, math.floor(height / max(len(part), 1) / pitch_y) * pitch_y)
            ys = spread(len(part), centre, pitch, pitch_y)
            pins.extend((n, "Metal3", x, y, edge) for n, y in zip(part, ys))
    return pins


def read_pins(path):
    pins = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            name, layer, edge, *rect = line.split()
            xmin, ymin, xmax, ymax = (float(v) for v in rect)
            pins.append((name, layer, (xmin + xmax) / 2, (ymin + ymax) / 2, edge))
    if not pins:
        sys.exit(f"floorplan: {path} lists no pin")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="depth_engine")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--outline", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="frozen die size in um; otherwise derived from the netlist")
    parser.add_argument("--pins", help="table of pins from an earlier layout (scripts/def_pins.py), taken as they "
                        "stand instead of being derived from the macro places")
    args = parser.parse_args()

    tech, design = load(args)
    db = tech.getDB()
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    site_w, row_h = 0.48, 3.78
    for lib in db.getLibs():
        s = lib.findSite("CoreSite")
        if s:
            site_w, row_h = s.getWidth() / dbu, s.getHeight() / dbu
    pitch_x, pitch_y = site_w, 0.42

    cells, macro_area, flops, macros = count_area(db, block)
    core_area = (cells + macro_area) / UTILIZATION
    die, core = outline(core_area, site_w, row_h)
    if args.outline:
        width, height = args.outline
        die = (0.0, 0.0, width, height)
        core = (core[0], core[1], snap(width - core[0], site_w, math.floor),
                core[1] + snap(height - 2 * core[1], row_h, math.floor))
    core_um2 = (core[2] - core[0]) * (core[3] - core[1])

    found = find_macros(macros)
    places = place_macros(found, core, dbu, site_w, row_h)
    boxes = blockages(places)
    stages = dict(zip(("pass_west", "pass_east"), pass_registers(block)))
    regions = pass_regions(core, places)
    pins = read_pins(args.pins) if args.pins else assign_pins(block, die, core, places, pitch_x, pitch_y)

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "die_area"), "w") as f:
        f.write(fmt(die) + "\n")
    with open(os.path.join(args.out, "core_area"), "w") as f:
        f.write(fmt(core) + "\n")

    with open(os.path.join(args.out, "macros.tcl"), "w") as f:
        f.write("# generated by flow/floorplan.py\n")
        for role, (x, y, orient, _, _) in places.items():
            f.write(f"place_macro -macro_name {{{found[role].getName()}}} -location {{{fmt((x, y))}}} "
                    f"-orientation {orient} -exact\n")
        f.write("\nset block [ord::get_db_block]\nset dbu [$block getDbUnitsPerMicron]\n")
        for name, box in boxes.items():
            coords = " ".join(f"[expr {{round({fmt((v,))} * $dbu)}}]" for v in box)
            f.write(f"# {name}\n[odb::dbBlockage_create $block {coords}] setSoft\n")
        f.write("\n# each pass-through stage is kept at its own edge, so its wires cross over the stack rows\n")
        for name, box in regions.items():
            coords = " ".join(f"[expr {{round({fmt((v,))} * $dbu)}}]" for v in box)
            f.write(f"set region [odb::dbRegion_create $block {name}]\n$region setRegionType INCLUSIVE\n"
                    f"odb::dbBox_create $region {coords}\nset group [odb::dbGroup_create $region {name}]\n"
                    f"foreach name {{\n")
            for inst in stages[name]:
                f.write(f"  {{{inst}}}\n")
            f.write("} {\n  $group addInst [$block findInst $name]\n}\n")
        f.write("\n# the macros are placed above, so the macro placer has nothing left to do\n"
                "proc rtl_macro_placer {args} {}\n")

    with open(os.path.join(args.out, "pins.tcl"), "w") as f:
        f.write("# generated by flow/floorplan.py\n")
        for name, layer, x, y, _ in pins:
            f.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{fmt((x, y))}}} "
                    f"-force_to_die_boundary\n")

    summary = {
        "die": die, "core": core, "core_area_um2": round(core_um2, 1),
        "cell_area_scan_um2": round(cells, 1), "macro_area_um2": round(macro_area, 1), "flops": flops,
        "utilization": round((cells + macro_area) / core_um2, 4),
        "halo": HALO, "spine": SPINE, "channel": CHANNEL,
        "macros": {found[r].getName(): {"role": r, "x": p[0], "y": p[1], "orientation": p[2],
                                        "width": p[3], "height": p[4]} for r, p in places.items()},
        "blockages": boxes,
        "regions": regions,
        "pins": {name: edge for name, _, _, _, edge in pins},
    }
    with open(os.path.join(args.out, "floorplan.json"), "w") as f:
        json.dump(summary, f, indent=1)
    print(f"floorplan: die {die[2]:g} x {die[3]:g} um, core {core_um2:.0f} um2, "
          f"cells {cells:.0f} um2 ({flops} flops at scan area), macros {macro_area:.0f} um2, "
          f"utilization {100 * summary['utilization']:.2f}%")


main()
