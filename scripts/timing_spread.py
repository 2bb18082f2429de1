import argparse
import hashlib
import json
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SESSION = Path(__file__).resolve().parent.parent / "flow" / "timing_spread.tcl"
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
MACROS = ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]

# flow corner: (sign-off corner, cell view, memory view)
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C", "slow_1p08V_125C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m40C", "fast_1p32V_m55C"),
}
CELL_LIBRARIES = {
    "kit": f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_{{view}}.lib",
    "platform": f"{FLOW_HOME}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_{{view}}.lib",
}
SIDES = {"max": "setup", "min": "hold"}
# data inputs whose hold the flow repairs with buffers at the port
INPUT_PORTS = ("s_axis_", "apb_", "raw_in", "scan_in")


class Failure(Exception):
    pass


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def read_slacks(path):
    """Worst slack of each endpoint and side, and the worst figure of each side, from a table of the timer."""
    endpoints = {"max": {}, "min": {}}
    worst = {}
    unannotated = None
    ended = False
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        try:
            if fields[0] == "slack":
                # the sign-off's rows carry a port flag ahead of the slack
                side, role, slack, pin, start = fields[1], fields[2], float(fields[-3]), fields[-2], fields[-1]
                if side not in endpoints or len(fields) not in (6, 7):
                    raise ValueError
                known = endpoints[side].get(pin)
                if known is None or slack < known[0]:
                    endpoints[side][pin] = (slack, role, start)
            elif fields[0] == "worst":
                worst[fields[1]] = float(fields[2])
            elif fields[0] == "unannotated_drivers":
                unannotated = int(fields[1])
            elif fields[0] == "end":
                ended = True
        except (IndexError, ValueError):
            raise Failure(f"{path}:{number}: cannot read '{line[:120]}'")
    if not ended:
        raise Failure(f"{path}: cut short, no end line")
    for side in SIDES:
        if side not in worst or not endpoints[side]:
            raise Failure(f"{path}: no {SIDES[side]} slacks")
    return endpoints, worst, unannotated


def signoff_layout(folder, root, layout):
    report = Path(folder) / "report.json"
    try:
        inputs = json.loads(report.read_text())["inputs"]
    except (OSError, ValueError, KeyError) as error:
        raise Failure(f"{report}: cannot read its inputs ({error})")
    wanted = digest(layout)
    layouts = {name: value for name, value in inputs.items() if name.endswith(".def")}
    for name, value in layouts.items():
        if value == wanted and (root / name).resolve() == Path(layout).resolve():
            return name
    raise Failure(f"{report}: signed off {', '.join(f'{n} ({v[:8]})' for n, v in layouts.items()) or 'no DEF'}, "
                  f"not {layout} ({wanted[:8]})")


def flow_session(arguments, root, work, mode, sdc, corner):
    signoff_corner, cell_view, memory_view = CORNERS[corner]
    libraries = [CELL_LIBRARIES[arguments.liberty].format(view=cell_view)]
    libraries += [f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/{macro}_{memory_view}.lib" for macro in MACROS]
    lefs = [f"{FLOW_HOME}/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
            f"{FLOW_HOME}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"]
    lefs += [f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/lef/{macro}.lef" for macro in MACROS]
    if arguments.parasitics == "signoff":
        spef = Path(arguments.signoff) / "parasitics" / f"{signoff_corner}.spef"
    else:
        spef = Path(arguments.parasitics) / f"{corner}.spef"
    for path in libraries + lefs + [spef, root / sdc]:
        if not Path(path).is_file():
            raise Failure(f"missing {path}")
    table = work / f"{mode}_{corner}.tsv"
    log = work / f"{mode}_{corner}.log"
    table.unlink(missing_ok=True)
    environment = dict(os.environ, SPREAD_LEFS=" ".join(lefs), SPREAD_LIBS=" ".join(libraries),
                       SPREAD_DEF=str(Path(arguments.layout).resolve()), SPREAD_SPEF=str(Path(spef).resolve()),
                       SPREAD_SDC=str((root / sdc).resolve()), SPREAD_ROOT=str(root), SPREAD_OUT=str(table.resolve()))
    command = [arguments.timer, "-no_splash", "-no_init", "-threads", "1", "-exit", str(SESSION)]
    try:
        with open(log, "w") as stream:
            status = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT).returncode
    except OSError as error:
        raise Failure(f"{mode} {corner}: cannot run {arguments.timer} ({error.strerror})")
    if status != 0:
        raise Failure(f"{mode} {corner}: the timer exited {status}, see {log}")
    return read_slacks(table)


def compare(flow, signoff, count):
    """Spread at the union of both sides' worst endpoints, flow minus sign-off."""
    worst_flow = sorted(flow, key=lambda pin: flow[pin][0])[:count]
    worst_signoff = sorted(signoff, key=lambda pin: signoff[pin][0])[:count]
    rows = []
    for pin in dict.fromkeys(worst_flow + worst_signoff):
        if pin not in flow or pin not in signoff:
            raise Failure(f"endpoint {pin} is timed on one side only ({'flow' if pin in flow else 'sign-off'})")
        rows.append((flow[pin][0] - signoff[pin][0], pin, flow[pin], signoff[pin]))
    return rows


def port_rows(flow, signoff):
    rows = []
    for pin, theirs in signoff.items():
        if not theirs[2].startswith(INPUT_PORTS):
            continue
        if pin not in flow:
            raise Failure(f"port endpoint {pin} is not timed by the flow")
        if flow[pin][2] == theirs[2]:
            rows.append((flow[pin][0] - theirs[0], pin, flow[pin], theirs))
    return rows


def summary(label, rows, flow_worst, signoff_worst, limit):
    largest = max(rows, key=lambda row: abs(row[0]))
    mean = sum(row[0] for row in rows) / len(rows)
    within = abs(largest[0]) <= limit
    line = (f"{label:<20} {len(rows):>5} {abs(largest[0]):>8.3f} {mean:>+8.3f} {flow_worst:>+8.3f} "
            f"{signoff_worst:>+8.3f}  {'within' if within else 'over':<6} {largest[1]} "
            f"({largest[2][0]:+.3f} / {largest[3][0]:+.3f})")
    return line, within


def main():
    parser = argparse.ArgumentParser(description="flow against sign-off slack at the worst endpoints of a layout")
    parser.add_argument("--layout", required=True, help="final DEF")
    parser.add_argument("--parasitics", required=True,
                        help="folder with slow.spef and fast.spef from the ECO stage, or 'signoff' for the sign-off's")
    parser.add_argument("--signoff", required=True, help="output folder of a sign-off run with the slack checks")
    parser.add_argument("--liberty", choices=sorted(CELL_LIBRARIES), required=True,
                        help="cell views of the flow side: the kit's (0.1.4) or the flow platform's (0.1.3)")
    parser.add_argument("--mode", action="append", metavar="NAME=SDC",
                        help="default func=constraints/func_160.sdc and shift=constraints/shift_160.sdc")
    parser.add_argument("--work", required=True, help="folder for the timer's tables and logs")
    parser.add_argument("--count", type=int, default=100)
    parser.add_argument("--limit", type=float, default=0.030, help="correlation aim in ns")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timer", default=os.environ.get("OPENROAD_EXE", "openroad"))
    parser.add_argument("--root", default=".", help="project root, from which the constraints are read")
    arguments = parser.parse_args()

    root = Path(arguments.root).resolve()
    modes = dict(entry.split("=", 1) for entry in arguments.mode or
                 ["func=constraints/func_160.sdc", "shift=constraints/shift_160.sdc"])
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        signed = signoff_layout(arguments.signoff, root, arguments.layout)
        signoff = {}
        for mode in modes:
            for corner, (signoff_corner, _, _) in CORNERS.items():
                table = Path(arguments.signoff) / "timing" / mode / signoff_corner / "sta.tsv"
                signoff[mode, corner] = read_slacks(table)
        with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            futures = {(mode, corner): pool.submit(flow_session, arguments, root, work, mode, sdc, corner)
                       for mode, sdc in modes.items() for corner in CORNERS}
            flow = {key: future.result() for key, future in futures.items()}

        lines = [f"layout {signed}, flow cells {arguments.liberty}, parasitics {arguments.parasitics}",
                 f"{'mode corner kind':<20} {'ends':>5} {'max abs':>8} {'mean':>8} {'flow':>8} {'signoff':>8}  "
                 f"{'aim':<6} largest spread (flow / sign-off)"]
        rows = []
        missed = 0
        for (mode, corner), (endpoints, worst, unannotated) in flow.items():
            if unannotated:
                raise Failure(f"{mode} {corner}: {unannotated} drivers without parasitics on the flow side")
            theirs, their_worst, _ = signoff[mode, corner]
            for side, kind in SIDES.items():
                compared = compare(endpoints[side], theirs[side], arguments.count)
                line, within = summary(f"{mode} {corner} {kind}", compared, worst[side], their_worst[side],
                                       arguments.limit)
                lines.append(line)
                missed += not within
                rows += [(mode, corner, kind, row) for row in compared]
            ports = port_rows(endpoints["min"], theirs["min"])
            if ports:
                line, _ = summary(f"{mode} {corner} ports", ports, min(row[2][0] for row in ports),
                                  min(row[3][0] for row in ports), arguments.limit)
                lines.append(line)
                rows += [(mode, corner, "port hold", row) for row in ports]
        lines.append(f"{missed} of {2 * len(flow)} comparisons over {arguments.limit * 1000:.0f} ps, "
                     f"endpoints in {work / 'spread.tsv'}")
        with open(work / "spread.tsv", "w") as table:
            for mode, corner, kind, (spread, pin, ours, other) in rows:
                table.write(f"{mode}\t{corner}\t{kind}\t{spread:.6f}\t{ours[0]:.6f}\t{other[0]:.6f}\t{pin}\t"
                            f"{other[2]}\n")
        print("\n".join(lines))
    except Failure as error:
        print(f"timing spread: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
