#!/usr/bin/env python3
"""Picture of an ECO: the memories, the release's cells in grey, and what the ECO added or resized.

A cell is new when the release's DEF lacks its name, and resized when its master differs. New and resized cells are
drawn at least --mark pixels wide, so that they show at the scale of the window; fill and decap cells are not drawn.
"""
import argparse

import layout_picture

NOT_DRAWN = ("sg13g2_fill_", "sg13g2_decap_")
# name prefix, text, colour; the first that matches
NEW_KINDS = [
    ("eco_tie_", "tie cells of their own", 0xd62728),
    ("eco_pin_buf", "buffers beside memory address pins", 0x8e44ad),
    ("", "reset tree buffers from the repair", 0x27ae60),
]
RESIZED = ("resized reset tree buffers", 0xf39c12)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF after the ECO")
    parser.add_argument("--release-def", required=True, help="DEF of the release")
    parser.add_argument("--png", required=True)
    parser.add_argument("--window", nargs=4, type=float, help="x0 y0 x1 y1 in um; default the die")
    parser.add_argument("--mark", type=int, default=5, help="least size of a new cell in pixels")
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--title", default="")
    parser.add_argument("--kind", action="append", metavar="PREFIX:TEXT:RRGGBB",
                        help="a kind of new cell by name prefix, in place of the grade's kinds; the first that matches")
    args = parser.parse_args()
    new_kinds = NEW_KINDS
    resized_kind = RESIZED
    if args.kind:
        resized_kind = ("resized cells", RESIZED[1])
        new_kinds = []
        for entry in args.kind:
            prefix, text, colour = entry.split(":")
            new_kinds.append((prefix, text, int(colour, 16)))

    macros = layout_picture.read_lef(args.lef)
    release = {component.name: component.master for component in layout_picture.read_def(args.release_def).components}
    design = layout_picture.read_def(args.def_file)
    if not release or not design.components:
        raise SystemExit("eco picture: FAIL, a DEF without components")
    new = [component for component in design.components
           if component.name not in release and not component.master.startswith(NOT_DRAWN)]
    resized = [component for component in design.components
               if component.name in release and release[component.name] != component.master]
    if not new:
        raise SystemExit("eco picture: FAIL, the DEF has no cell that the release lacks")

    window = tuple(args.window) if args.window else tuple(design.die)
    pixel = (window[2] - window[0]) / (args.width - 12)
    picture = layout_picture.Picture((window[0] - 6 * pixel, window[1] - 110 * pixel,
                                      window[2] + 6 * pixel, window[3] + 24 * pixel), args.width, 2)
    area = picture.style(0xffffff, frame=0x000000)
    picture.box(area, *window)
    plain = picture.style(0xe4e4e4)
    memory = picture.style(0xbcd4e6, frame=0x5f6f86)
    kinds = {text: picture.style(colour, frame=0x000000) for _, text, colour in new_kinds}
    kinds[resized_kind[0]] = picture.style(resized_kind[1], frame=0x000000)

    def inside(box):
        return box[2] > window[0] and box[0] < window[2] and box[3] > window[1] and box[1] < window[3]

    def clip(box):
        return max(box[0], window[0]), max(box[1], window[1]), min(box[2], window[2]), min(box[3], window[3])

    def marked(box):
        half = args.mark * pixel / 2
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        return (min(box[0], x - half), min(box[1], y - half), max(box[2], x + half), max(box[3], y + half))

    for component in design.components:
        if component.master.startswith(NOT_DRAWN) or component.name not in release:
            continue
        box = layout_picture.placed_box(component, macros[component.master])
        if inside(box):
            picture.box(memory if component.master.startswith("RM_") else plain, *clip(box))
    counts = dict.fromkeys(kinds, 0)
    drawn = [(component, next(text for prefix, text, _ in new_kinds if component.name.startswith(prefix)))
             for component in new]
    drawn += [(component, resized_kind[0]) for component in resized]
    for component, text in drawn:
        box = layout_picture.placed_box(component, macros[component.master])
        counts[text] += 1
        if inside(box):
            picture.box(kinds[text], *clip(marked(box)))

    top = window[1] - 16 * pixel
    entries = [(kinds[text], f"{text} ({counts[text]})") for text in kinds]
    entries += [(memory, "memories"), (plain, "other release cells")]
    picture.legend(entries, window[0], top, 3, (args.width - 12) // 3, 16)
    picture.label(window[0], top - 64 * pixel, f"Window x {window[0]:.0f} to {window[2]:.0f} um, y {window[1]:.0f} to "
                  f"{window[3]:.0f} um. New and resized cells drawn at least {args.mark} pixels wide; fill and decap "
                  "cells are not drawn.")
    if args.title:
        picture.label(window[0], window[3] + 12 * pixel, args.title)
    picture.save(args.png)
    print(f"eco picture: {len(new)} new and {len(resized)} resized cells, window x {window[0]:.0f} to {window[2]:.0f} "
          f"um, y {window[1]:.0f} to {window[3]:.0f} um, {args.png}")


if __name__ == "__main__":
    main()
