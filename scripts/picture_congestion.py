"""Heat map of the global route: usage over capacity per gcell, from the router's gcell grid."""

import argparse
import csv

import layout_picture

# viridis at ten steps of 5% below 100%, lowest bin first, then red for gcells with no free track
COLOURS = [0x440154, 0x482878, 0x3e4989, 0x31688e, 0x26828e, 0x1f9e89, 0x35b779, 0x6ece58, 0xb5de2b, 0xfde725,
           0xe31a1c]
LOWEST = 50.0
STEP = 5.0


def read_usage(path, directions):
    """Per gcell (x, y in um): usage over capacity in percent, each direction's layers summed, worse direction."""
    gcells = []
    with open(path) as table:
        for row in csv.DictReader(table):
            totals = {"HORIZONTAL": [0.0, 0.0], "VERTICAL": [0.0, 0.0]}
            for key, value in row.items():
                if key.endswith("_capacity"):
                    layer = key.removesuffix("_capacity")
                    totals[directions[layer]][0] += float(value)
                    totals[directions[layer]][1] += float(row[layer + "_usage"])
            ratio = max(usage / capacity for capacity, usage in totals.values() if capacity > 0)
            gcells.append((float(row["x"]), float(row["y"]), 100 * ratio))
    return gcells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="for the die and the macros")
    parser.add_argument("--usage", required=True, help="gcell table of flow/gcell_usage.tcl")
    parser.add_argument("--source", required=True, help="name of the database, for the picture")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=600)
    args = parser.parse_args()

    macros = layout_picture.read_lef(args.lef)
    design = layout_picture.read_def(args.def_file)
    gcells = read_usage(args.usage, layout_picture.read_layer_directions(args.lef))
    lowest = min(percent for _, _, percent in gcells)
    highest = max(percent for _, _, percent in gcells)

    x0, y0, x1, y1 = design.die
    pixel = (x1 - x0) / (args.width - 12)
    picture = layout_picture.Picture((x0 - 6 * pixel, y0 - 112 * pixel, x1 + 6 * pixel, y1 + 6 * pixel), args.width)
    bins = [picture.style(colour) for colour in COLOURS]
    outline = picture.style(0xffffff, frame=0xffffff, pattern=1, frame_width=2)
    die = picture.style(0xffffff, frame=0x000000, pattern=1)

    # a gcell ends where the next begins, the last ones at the die edge
    columns = sorted({x for x, _, _ in gcells}) + [x1]
    rows = sorted({y for _, y, _ in gcells}) + [y1]
    column_end = dict(zip(columns, columns[1:]))
    row_end = dict(zip(rows, rows[1:]))
    counts = [0] * len(COLOURS)
    for x, y, percent in gcells:
        level = len(COLOURS) - 1 if percent >= 100 else min(max(int((percent - LOWEST) // STEP), 0), len(COLOURS) - 2)
        counts[level] += 1
        picture.box(bins[level], x, y, column_end[x], row_end[y])
    blocks = [layout_picture.placed_box(component, macros[component.master]) for component in design.components
              if component.master.startswith("RM_")]
    for block in blocks:
        picture.box(outline, *block)
    size = columns[1] - columns[0]
    full_outside = sum(1 for x, y, percent in gcells if percent >= 100 and not any(
        b[0] <= x + size / 2 <= b[2] and b[1] <= y + size / 2 <= b[3] for b in blocks))
    picture.box(die, *design.die)

    # colour scale under the die
    top = y0 - 18 * pixel
    width = (args.width - 12) / len(COLOURS) * pixel
    for level, layer in enumerate(bins):
        picture.box(layer, x0 + level * width, top - 6 * pixel, x0 + (level + 1) * width, top + 6 * pixel)
        edge = LOWEST + level * STEP if level or lowest >= LOWEST else 0
        picture.label(x0 + level * width, top - 15 * pixel, f"{edge:g}", "centre" if level else "left")
    picture.label(x1, top - 15 * pixel, "%", "right")
    picture.label(x0, top - 36 * pixel, f"Source: {args.source}, gcells of {size:g} um.")
    picture.label(x0, top - 50 * pixel, "Usage over capacity, each direction's layers summed, the worse shown.")
    picture.label(x0, top - 64 * pixel, "Usage counts the tracks held back by the layer reserves and blocked")
    picture.label(x0, top - 78 * pixel,
                  f"by macros, pins and the grid. Red: no free track (100%). Lowest {lowest:.0f}%.")
    picture.save(args.png)
    shares = ", ".join(f"{LOWEST + level * STEP:g}%: {count}" for level, count in enumerate(counts[:-1]))
    shares += f", full: {counts[-1]} ({full_outside} centred outside the macros)"
    print(f"congestion picture: {len(gcells)} gcells, {lowest:.1f}% to {highest:.1f}%, by bin from {shares},"
          f" {args.png}")


if __name__ == "__main__":
    main()
