#!/usr/bin/env python3
"""Routed length by layer of chosen nets of a DEF, and how far each runs beside its largest neighbours.

The neighbours are the ones that the coupling report lists for the net (largest coupling first). Two wires run
beside each other where they lie on the same layer, in the same direction, with centre lines at most --spacing um
apart; the overlap of their spans is summed over all segment pairs. Exits 1 on a net that the DEF lacks, a net
without routing, or a line of the NETS section that can't be read.
"""
import argparse
import re
import sys
from collections import defaultdict


def unescape(name):
    return name.replace("\\", "")


def read_nets(path, wanted):
    """segments per wanted net: (layer, x1, y1, x2, y2) in database units, and the DEF's units"""
    segments = {}
    units = None
    with open(path) as stream:
        in_nets = False
        current = None
        text = []
        for line in stream:
            if units is None:
                found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
            if not in_nets:
                if re.match(r"^NETS \d+", line):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = unescape(stripped.split()[1])
                current = name if name in wanted else None
                text = []
            if current is not None:
                text.append(stripped)
                if stripped.endswith(";"):
                    segments[current] = parse_routing(" ".join(text), current)
                    current = None
    if units is None:
        sys.exit(f"net_routes: FAIL, no UNITS line in {path}")
    return segments, units


def parse_routing(text, name):
    found = []
    if "+ ROUTED" not in text:
        return found
    routing = text[text.index("+ ROUTED") + len("+ ROUTED"):]
    for part in re.split(r"\bNEW\b", routing):
        tokens = re.findall(r"\(\s*[^)]*\)|[A-Za-z_][\w\[\]]*|;|\+", part)
        if not tokens:
            continue
        layer = tokens[0]
        previous = None
        for token in tokens[1:]:
            if token.startswith("("):
                values = token.strip("() ").split()
                if len(values) < 2:
                    sys.exit(f"net_routes: FAIL, can't read point {token} of {name}")
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                if previous is not None and (x, y) != previous:
                    found.append((layer, previous[0], previous[1], x, y))
                previous = (x, y)
            elif token in ("RECT", "VIRTUAL", "MASK", "TAPER", "TAPERRULE", "STYLE", "SHAPE", ";", "+"):
                if token in ("RECT", "VIRTUAL", ";", "+"):
                    previous = None if token != "VIRTUAL" else previous
            else:
                # a via keeps the point; on the far side the wire goes on from the same place
                continue
    return found


def beside(first, second, spacing):
    total = 0
    for layer, ax1, ay1, ax2, ay2 in first:
        for other_layer, bx1, by1, bx2, by2 in second:
            if layer != other_layer:
                continue
            if ay1 == ay2 and by1 == by2 and abs(ay1 - by1) <= spacing:
                low = max(min(ax1, ax2), min(bx1, bx2))
                high = min(max(ax1, ax2), max(bx1, bx2))
                total += max(0, high - low)
            elif ax1 == ax2 and bx1 == bx2 and abs(ax1 - bx1) <= spacing:
                low = max(min(ay1, ay2), min(by1, by2))
                high = min(max(ay1, ay2), max(by1, by2))
                total += max(0, high - low)
    return total


def read_coupling(path):
    """net -> list of (neighbour, fF) from the coupling report"""
    found = {}
    with open(path) as stream:
        next(stream)
        for line in stream:
            if ":" in line.split()[0] or line.startswith("summary"):
                continue
            fields = line.split(None, 9)
            if len(fields) < 10:
                continue
            neighbours = []
            for entry in fields[9].split(";"):
                words = entry.split()
                if len(words) >= 2:
                    neighbours.append((unescape(words[0]), float(words[1])))
            found[unescape(fields[0])] = neighbours
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--coupling", required=True, help="the coupling report of the same layout")
    parser.add_argument("--spacing", type=float, default=1.0, help="um between centre lines")
    parser.add_argument("nets", nargs="+")
    args = parser.parse_args()
    coupling = read_coupling(args.coupling)
    wanted = set(args.nets)
    for name in args.nets:
        if name not in coupling:
            sys.exit(f"net_routes: FAIL, {name} is not in {args.coupling}")
        wanted.update(other for other, _ in coupling[name])
    segments, units = read_nets(args.def_file, wanted)
    spacing = args.spacing * units
    for name in args.nets:
        if not segments.get(name):
            sys.exit(f"net_routes: FAIL, {name} has no routing in {args.def_file}")
        by_layer = defaultdict(int)
        for layer, x1, y1, x2, y2 in segments[name]:
            by_layer[layer] += abs(x2 - x1) + abs(y2 - y1)
        lengths = ", ".join(f"{layer} {length / units:.1f}" for layer, length in sorted(by_layer.items()))
        print(f"{name}: {sum(by_layer.values()) / units:.1f} um ({lengths})")
        for other, value in coupling[name]:
            run = beside(segments[name], segments.get(other, []), spacing) / units
            print(f"  beside {other}: {run:.1f} um within {args.spacing:.1f} um, {value:.2f} fF")
    print("net_routes: PASS")


if __name__ == "__main__":
    main()
