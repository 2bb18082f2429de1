"""Picture of a placed or routed DEF with the standard cells coloured by the unit that they belong to."""

import argparse
import collections

import layout_picture

UNITS = [
    ("u_input", "sample input", 0x4e79a7),
    ("u_stack", "stack buffer", 0xf28e2b),
    ("u_lin_s", "linearizer, short", 0x8cd17d),
    ("u_lin_l", "linearizer, long", 0x3b8a3e),
    ("u_fusion", "fusion", 0xe15759),
    ("u_product", "product stage", 0xb07aa1),
    ("u_accum", "moment accumulator", 0x9c755f),
    ("u_solver", "solver", 0xff9da7),
    ("u_cordic0", "CORDIC, f0", 0x86bcb6),
    ("u_cordic1", "CORDIC, f1", 0x2f7f7b),
    ("u_unwrap", "unwrap and test", 0xedc948),
    ("u_output", "phase output", 0x1b3a6b),
    ("u_regs", "register file", 0xa0cbe8),
    ("u_bridge", "APB bridge", 0x6b3d9a),
    ("u_pass", "pass-through", 0xb6992d),
]
OTHER = ("other", "resets, scan outputs", 0x000000)
CLOCK = ("clock", "clock tree", 0x8c8c8c)
NOT_DRAWN = ("sg13g2_fill_", "sg13g2_decap_", "sg13g2_antenna")


def unit_of_name(name, units):
    prefix = name.split(".", 1)[0]
    if prefix == name:
        return None
    return prefix if prefix in units else OTHER[0]


def attribute(design, macros, units):
    """Unit of every cell: its own name, else the units it drives, else the units that drive it."""
    unit = {}
    for component in design.components:
        if component.name.startswith("clkbuf_"):
            unit[component.name] = CLOCK[0]
        else:
            named = unit_of_name(component.name, units)
            if named:
                unit[component.name] = named
    master = {component.name: component.master for component in design.components}

    def is_output(instance, pin):
        return macros[master[instance]].directions.get(pin) == "OUTPUT"

    sinks = collections.defaultdict(list)
    drivers = collections.defaultdict(list)
    for pins in design.nets.values():
        cells = [(instance, pin) for instance, pin in pins if instance != "PIN"]
        sources = [instance for instance, pin in cells if is_output(instance, pin)]
        loads = [instance for instance, pin in cells if not is_output(instance, pin)]
        for source in sources:
            sinks[source].extend(loads)
        for load in loads:
            drivers[load].extend(sources)

    # nearest first: each round takes only the units given in earlier rounds
    for neighbours in (sinks, drivers):
        while True:
            given = {}
            for component in design.components:
                if component.name in unit or component.master.startswith(NOT_DRAWN):
                    continue
                votes = collections.Counter(unit[other] for other in neighbours[component.name]
                                            if unit.get(other, CLOCK[0]) != CLOCK[0])
                if votes:
                    given[component.name] = min(votes.items(), key=lambda item: (-item[1], item[0]))[0]
            if not given:
                break
            unit.update(given)
    return unit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("--oversampling", type=int, default=3)
    args = parser.parse_args()

    macros = layout_picture.read_lef(args.lef)
    design = layout_picture.read_def(args.def_file, ("COMPONENTS", "NETS"))
    units = [name for name, _, _ in UNITS]
    unit = attribute(design, macros, units)

    # die above, legend below, spaced in pixels
    x0, y0, x1, y1 = design.die
    pixel = (x1 - x0) / (args.width - 12)
    legend_height = 190 * pixel
    picture = layout_picture.Picture((x0 - 6 * pixel, y0 - legend_height, x1 + 6 * pixel, y1 + 6 * pixel),
                                     args.width, args.oversampling)
    die = picture.style(0xf2f2f2, frame=0x000000)
    picture.box(die, *design.die)
    groups = UNITS + [OTHER, CLOCK]
    layers = {name: picture.style(colour) for name, _, colour in groups}
    block = picture.style(0xdcdcdc, frame=0x000000, frame_width=2)

    counts = collections.Counter()
    named = collections.Counter()
    unattributed = 0
    for component in design.components:
        macro = macros[component.master]
        if component.master.startswith(NOT_DRAWN):
            continue
        box = layout_picture.placed_box(component, macro)
        if component.master.startswith("RM_"):
            picture.box(block, *box)
            picture.label((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, component.name.removesuffix(".macro"),
                          "centre")
        elif component.name in unit:
            picture.box(layers[unit[component.name]], *box)
            counts[unit[component.name]] += 1
            if unit_of_name(component.name, units) or unit[component.name] == CLOCK[0]:
                named[unit[component.name]] += 1
        else:
            unattributed += 1

    entries = [(layers[name], f"{name} {text}, {counts[name]:,}" if name.startswith("u_") else
                f"{text}, {counts[name]:,}") for name, text, _ in groups]
    bottom = picture.legend(entries, x0, y0 - 16 * pixel, 2, (args.width - 12) // 2, 15)
    picture.label(x0, bottom - 4 * pixel, "Cells by unit, with their count. Logic and buffers without a unit name")
    picture.label(x0, bottom - 19 * pixel, "take the unit of the cells they drive. Fill cells and diodes not drawn.")
    picture.save(args.png)
    for name, _, _ in groups:
        print(f"{name}: {counts[name]} cells, {named[name]} of them by name")
    print(f"units picture: {sum(counts.values())} cells in {len(counts)} groups, {unattributed} unattributed,"
          f" {args.png}")


if __name__ == "__main__":
    main()
