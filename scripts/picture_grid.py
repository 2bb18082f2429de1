"""Picture of the power grid of a DEF in a window of the die: rails, macro pins, straps and vias."""

import argparse

import layout_picture

# layer, text, VDD colour, VSS colour
WIRES = [
    ("Metal1", "Metal1 rails", 0x1f4fb4, 0x7fa4ea),
    ("Metal4", "Metal4 macro supply pins", 0x2e7d32, 0x9ccc9c),
    ("Metal5", "Metal5 macro straps", 0xd35400, 0xf5b041),
    ("TopMetal1", "TopMetal1 straps, block pins", 0x8e1b5c, 0xd98cb8),
]
VIAS = [
    ("stack", "rail stacks, Via1 to TopVia1", 0xffd400),
    ("Via4", "Via4, pin to Metal5", 0x000000),
    ("TopVia1", "TopVia1, Metal5 to TopMetal1", 0x00d0ff),
]
NOT_DRAWN = ("sg13g2_fill_", "sg13g2_decap_", "sg13g2_antenna")


def inside(window, x0, y0, x1, y1):
    return x1 > window[0] and x0 < window[2] and y1 > window[1] and y0 < window[3]


def clip(window, x0, y0, x1, y1):
    return max(x0, window[0]), max(y0, window[1]), min(x1, window[2]), min(y1, window[3])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"),
                        help="window in um")
    parser.add_argument("--width", type=int, default=600)
    args = parser.parse_args()

    macros = layout_picture.read_lef(args.lef)
    design = layout_picture.read_def(args.def_file, ("COMPONENTS", "VIAS", "SPECIALNETS"))
    window = tuple(args.window)
    pixel = (window[2] - window[0]) / (args.width - 12)
    picture = layout_picture.Picture((window[0] - 6 * pixel, window[1] - 120 * pixel,
                                      window[2] + 6 * pixel, window[3] + 20 * pixel), args.width, 2)

    # cells and macros, under the grid
    area = picture.style(0xffffff, frame=0x000000)
    picture.box(area, *window)
    cell = picture.style(0xe4e4e4)
    block = picture.style(0xcfcfcf, frame=0x000000, frame_width=2)
    pin_layers = {}
    for name, _, vdd, vss in WIRES:
        pin_layers[name, "VDD"] = picture.style(vdd)
        pin_layers[name, "VSS"] = picture.style(vss)
    macro_pins = []
    for component in design.components:
        macro = macros[component.master]
        box = layout_picture.placed_box(component, macro)
        if component.master.startswith(NOT_DRAWN) or not inside(window, *box):
            continue
        if component.master.startswith("RM_"):
            shown = clip(window, *box)
            picture.box(block, *shown)
            picture.label((shown[0] + shown[2]) / 2, shown[3] - 10 * pixel, component.name.removesuffix(".macro"),
                          "centre", plate=True)
            for pin, shapes in macro.shapes.items():
                if pin.startswith(("VDD", "VSS")):
                    for layer, *rectangle in shapes:
                        macro_pins.append((pin[:3], layer, *layout_picture.placed_shape(component, macro, *rectangle)))
        else:
            picture.box(cell, *clip(window, *box))

    # wires layer by layer, then the vias over them
    for name, _, _, _ in WIRES:
        for net, layer, x0, y0, x1, y1 in macro_pins:
            if layer == name and inside(window, x0, y0, x1, y1):
                picture.box(pin_layers[name, net], *clip(window, x0, y0, x1, y1))
        for net, layer, shape, x0, y0, x1, y1 in design.special_wires:
            if layer == name and shape != "DRCFILL" and inside(window, x0, y0, x1, y1):
                picture.box(pin_layers[name, net], *clip(window, x0, y0, x1, y1))
    via_layers = {kind: picture.style(colour) for kind, _, colour in VIAS}
    stacks = {}
    for _, via, _, x, y in design.special_vias:
        stacks.setdefault((x, y), []).extend(design.vias[via].boxes(x, y))
    counts = dict.fromkeys(via_layers, 0)
    for (x, y), boxes in stacks.items():
        cuts = {layer for layer, *_ in boxes}
        kind = "stack" if "Via1" in cuts else "Via4" if "Via4" in cuts else "TopVia1"
        outline = (min(b[1] for b in boxes), min(b[2] for b in boxes), max(b[3] for b in boxes),
                   max(b[4] for b in boxes))
        if inside(window, *outline):
            picture.box(via_layers[kind], *clip(window, *outline))
            counts[kind] += 1

    # net names over the TopMetal1 straps
    for net, layer, shape, x0, y0, x1, y1 in design.special_wires:
        if layer == "TopMetal1" and inside(window, x0, y0, x1, y1) and x1 - x0 < y1 - y0:
            picture.label((x0 + x1) / 2, window[3] + (12 if net == "VDD" else 4) * pixel, net, "centre")

    # legend: wires with a VDD and a VSS swatch, vias and cells
    top = window[1] - 16 * pixel
    swatch = 10 * pixel
    picture.label(window[0], top, "VDD")
    picture.label(window[0] + 30 * pixel, top, "VSS")
    for row, (name, text, _, _) in enumerate(WIRES):
        middle = top - (row + 1) * 15 * pixel
        for column, net in enumerate(("VDD", "VSS")):
            left = window[0] + (4 + column * 30) * pixel
            picture.box(pin_layers[name, net], left, middle - swatch / 2, left + swatch, middle + swatch / 2)
        picture.label(window[0] + 62 * pixel, middle, text)
    entries = [(via_layers[kind], f"{text} ({counts[kind]})") for kind, text, _ in VIAS]
    entries += [(cell, "standard cells"), (block, "macro")]
    picture.legend(entries, window[0] + (args.width - 12) / 2 * pixel, top, 1, 0, 15)
    picture.label(window[0], top - 84 * pixel, f"Window x {window[0]:g} to {window[2]:g} um, y {window[1]:g} to"
                  f" {window[3]:g} um, with its via count.")
    picture.save(args.png)
    print(f"grid picture: {len(stacks)} via positions in the die, {sum(counts.values())} in the window, {args.png}")


if __name__ == "__main__":
    main()
