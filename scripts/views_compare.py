import argparse
import re
import sys

# interface of each port, by name and direction, with the port shown for it
INTERFACES = [
    ("sample stream in", r"s_axis_t(data|user|last|valid)", "input", "s_axis_tdata[0]"),
    ("sample stream out", r"s_axis_tready$", "output", "s_axis_tready"),
    ("phase output in", r"m_axis_tready$", "input", "m_axis_tready"),
    ("phase output out", r"m_axis_", "output", "m_axis_tdata[0]"),
    ("pass-through in", r"raw_in\[", "input", "raw_in[0]"),
    ("pass-through out", r"raw_out\[", "output", "raw_out[0]"),
    ("apb in", r"apb_", "input", "apb_pwdata[0]"),
    ("apb out", r"apb_", "output", "apb_prdata[0]"),
    ("scan in", r"scan_in\[", "input", "scan_in[0]"),
    ("scan out", r"scan_out\[", "output", "scan_out[0]"),
    ("test controls", r"(scan_en|test_mode)$", "input", "scan_en"),
    ("resets", r"(rst_n|presetn)$", "input", "rst_n"),
]


def read(path, figures):
    references = {}
    ports = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "reference":
                references[fields[1]] = (fields[2], *(float(f) for f in fields[3:6]))
            elif fields[0] == "port" and fields[2] in ("input", "output"):
                slack = None if fields[4] == "none" else float(fields[4])
                figure = float(fields[6]) if figures and slack is not None else None
                ports[(fields[1], fields[3])] = (fields[2], slack, figure)
    return references, ports


def interface(name, direction):
    for label, pattern, side, shown in INTERFACES:
        if side == direction and re.match(pattern, name):
            return label, shown
    return None, None


def main():
    parser = argparse.ArgumentParser(description="compare port timing of the views with flat timing of the block")
    parser.add_argument("--flat", required=True, help="port timing of the routed block")
    parser.add_argument("--view", required=True, help="port timing of the wrapper on the views")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference in ps")
    parser.add_argument("--skip", nargs="*", default=[], help="ports whose constraint the view can't carry")
    parser.add_argument("--label", required=True)
    args = parser.parse_args()

    try:
        references, flat = read(args.flat, False)
        _, view = read(args.view, True)
    except (OSError, ValueError, IndexError) as error:
        print(f"views check {args.label}: FAIL, unreadable port timing ({error})")
        return 1
    faults = []
    if not references:
        faults.append("no budget reference in the flat timing")
    if not flat or set(flat) != set(view):
        faults.append(f"ports differ: {len(flat)} checks flat, {len(view)} in the view")

    groups = {}
    worst = (0.0, None)
    for key in sorted(flat):
        if key not in view:
            continue
        name, check = key
        direction, flat_slack, _ = flat[key]
        view_direction, view_slack, figure = view[key]
        label, shown = interface(name, direction)
        if label is None or view_direction != direction:
            faults.append(f"{name}: no interface for a port of direction {direction}")
            continue
        group = groups.setdefault((label, check), {"ports": 0, "timed": 0, "worst": None, "shown": None})
        group["ports"] += 1
        if (flat_slack is None) != (view_slack is None):
            faults.append(f"{name} {check}: timed only in the {'view' if flat_slack is None else 'flat layout'}")
            continue
        if flat_slack is None:
            continue
        group["timed"] += 1
        difference = (view_slack - flat_slack) * 1000.0
        row = (difference, name, flat_slack, view_slack, figure)
        if name == shown:
            group["shown"] = row
        if name in args.skip:
            continue
        if group["worst"] is None or abs(difference) > abs(group["worst"][0]):
            group["worst"] = row
        if abs(difference) > abs(worst[0]):
            worst = (difference, f"{name} {check}")

    for clock, (pin, early, late, mean) in sorted(references.items()):
        print(f"reference {clock}: {pin}, early {early:.3f} ns, late {late:.3f} ns; mean register arrival {mean:.3f} ns")
    print(f"{'interface':18} {'check':6} {'ports':>5} {'timed':>5}  {'port':16} {'flat':>8} {'view':>8} "
          f"{'diff ps':>8} {'figure':>8}  {'worst port':16} {'diff ps':>8}")
    order = [entry[0] for entry in INTERFACES]
    for (label, check), group in sorted(groups.items(), key=lambda item: (order.index(item[0][0]), item[0][1])):
        shown = group["shown"]
        if shown is None:
            cells = f"{'-':16} {'none':>8} {'none':>8} {'':>8} {'':>8}"
        else:
            figure = "" if shown[4] is None else f"{shown[4]:8.3f}"
            cells = f"{shown[1]:16} {shown[2]:8.3f} {shown[3]:8.3f} {shown[0]:8.1f} {figure:>8}"
        if group["worst"] is None:
            tail = "not compared" if group["timed"] else ""
        else:
            tail = f"{group['worst'][1]:16} {group['worst'][0]:8.1f}"
        print(f"{label:18} {check:6} {group['ports']:5} {group['timed']:5}  {cells}  {tail}")

    if worst[1] is None:
        faults.append("no port timed in both")
    elif abs(worst[0]) > args.tolerance:
        faults.append(f"{worst[1]} differs by {worst[0]:.1f} ps")
    for fault in faults:
        print(f"fault: {fault}")
    verdict = "FAIL" if faults else "PASS"
    where = f", worst {worst[0]:+.1f} ps at {worst[1]}" if worst[1] else ""
    print(f"views check {args.label}: {verdict}{where} (tolerance {args.tolerance:g} ps)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
