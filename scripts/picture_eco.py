#!/usr/bin/env python3
# The region of a functional ECO: the release's cells in grey, its reply registers and phase output registers
# darker, and the cells that the ECO added by kind. A cell is new when the release's DEF does not have its name.
import argparse

import layout_picture

NOT_DRAWN = ("sg13g2_fill_", "sg13g2_decap_")
RELEASE_GROUPS = [
    ("u_regs.access_rdata", "reply registers (release)", 0x8c8c8c),
    ("u_output.m_axis_tdata", "phase output registers (release)", 0x5f6f86),
]
# name prefix, text, colour; the first that matches
NEW_KINDS = [
    ("u_regs.invalid_count", "count flops", 0xd62728),
    ("u_regs.u_count_gate", "count clock gate", 0x1f3fbf),
    ("eco1_count_clock", "leaf drivers under the gate", 0x3fa9f5),
    ("eco1_reply_merge", "reply merge gates", 0x8e44ad),
    ("eco1_error_merge", "reply merge gates", 0x8e44ad),
    ("eco1_", "count logic from synthesis", 0xf39c12),
    ("", "repair buffers", 0x27ae60),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF after the ECO")
    parser.add_argument("--release-def", required=True, help="DEF of the release")
    parser.add_argument("--png", required=True)
    parser.add_argument("--margin", type=float, default=40.0, help="um around the new cells")
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    macros = layout_picture.read_lef(args.lef)
    release = {component.name for component in layout_picture.read_def(args.release_def).components}
    design = layout_picture.read_def(args.def_file)
    if not release or not design.components:
        raise SystemExit("eco picture: a DEF without components")

    new = [component for component in design.components
           if component.name not in release and not component.master.startswith(NOT_DRAWN)]
    if not new:
        raise SystemExit("eco picture: the DEF has no cell that the release lacks")
    boxes = [layout_picture.placed_box(component, macros[component.master]) for component in new]
    window = (min(box[0] for box in boxes) - args.margin, min(box[1] for box in boxes) - args.margin,
              max(box[2] for box in boxes) + args.margin, max(box[3] for box in boxes) + args.margin)
    window = (max(window[0], design.die[0]), max(window[1], design.die[1]), min(window[2], design.die[2]),
              min(window[3], design.die[3]))
    pixel = (window[2] - window[0]) / (args.width - 12)
    picture = layout_picture.Picture((window[0] - 6 * pixel, window[1] - 110 * pixel,
                                      window[2] + 6 * pixel, window[3] + 24 * pixel), args.width, 2)

    area = picture.style(0xffffff, frame=0x000000)
    picture.box(area, *window)
    plain = picture.style(0xe4e4e4)
    groups = {prefix: picture.style(colour) for prefix, _, colour in RELEASE_GROUPS}
    kinds = {}
    for prefix, text, colour in NEW_KINDS:
        if text not in kinds:
            kinds[text] = picture.style(colour, frame=0x000000)

    def inside(box):
        return box[2] > window[0] and box[0] < window[2] and box[3] > window[1] and box[1] < window[3]

    def clip(box):
        return max(box[0], window[0]), max(box[1], window[1]), min(box[2], window[2]), min(box[3], window[3])

    counts = dict.fromkeys(kinds, 0)
    for component in design.components:
        if component.master.startswith(NOT_DRAWN) or component.name not in release:
            continue
        box = layout_picture.placed_box(component, macros[component.master])
        if not inside(box):
            continue
        style = plain
        for prefix, _, _ in RELEASE_GROUPS:
            if component.name.startswith(prefix):
                style = groups[prefix]
        picture.box(style, *clip(box))
    for component, box in zip(new, boxes):
        name = component.name.replace("\\", "")
        text = next(text for prefix, text, _ in NEW_KINDS if name.startswith(prefix))
        picture.box(kinds[text], *clip(box))
        counts[text] += 1

    top = window[1] - 16 * pixel
    entries = [(kinds[text], f"{text} ({counts[text]})") for text in kinds]
    entries += [(groups[prefix], text) for prefix, text, _ in RELEASE_GROUPS]
    entries += [(plain, "other release cells")]
    picture.legend(entries, window[0], top, 3, (args.width - 12) // 3, 16)
    picture.label(window[0], top - 64 * pixel, f"Window x {window[0]:.0f} to {window[2]:.0f} um, y {window[1]:.0f} to "
                  f"{window[3]:.0f} um. Fill and decap cells are not drawn.")
    if args.title:
        picture.label(window[0], window[3] + 12 * pixel, args.title)
    picture.save(args.png)
    print(f"eco picture: {len(new)} new cells in x {window[0]:.0f} to {window[2]:.0f} um, y {window[1]:.0f} to "
          f"{window[3]:.0f} um, {args.png}")


if __name__ == "__main__":
    main()
