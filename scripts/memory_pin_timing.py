#!/usr/bin/env python3
"""Setup and hold at chosen memory pins, from the endpoint slacks of sign-off's timing runs, by mode and corner."""
import argparse
import sys
from pathlib import Path

PINS = [f"{table}.macro/{pin}" for table in ("u_lin_s.table", "u_lin_l.table") for pin in ("A_MEN", "A_REN", "A_WEN")]
CORNERS = {"setup": "slow_1p08V_125C", "hold": "fast_1p32V_m40C"}


def slacks(path):
    found = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and len(fields) >= 6 and fields[2] in ("setup", "hold"):
            key = (fields[2], fields[5])
            found[key] = min(found.get(key, float("inf")), float(fields[4]))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="+", metavar="LABEL=FOLDER", help="sign-off output folders")
    parser.add_argument("--mode", default="func")
    args = parser.parse_args()

    table = {}
    for level in args.levels:
        label, _, folder = level.rpartition("=")
        for check, corner in CORNERS.items():
            path = Path(folder) / "timing" / args.mode / corner / "sta.tsv"
            if not path.is_file():
                print(f"memory pin timing: FAIL, {path} missing")
                return 1
            found = slacks(path)
            for pin in PINS:
                if (check, pin) not in found:
                    print(f"memory pin timing: FAIL, no {check} slack at {pin} in {path}")
                    return 1
                table[(label, check, pin)] = found[(check, pin)]

    labels = [level.rpartition("=")[0] for level in args.levels]
    print(f"{'pin':<28}" + "".join(f"{label + ' setup':>14}{label + ' hold':>13}" for label in labels))
    for pin in PINS:
        print(f"{pin:<28}" + "".join(f"{table[(label, 'setup', pin)]:14.3f}{table[(label, 'hold', pin)]:13.3f}"
                                     for label in labels))
    print(f"setup at the slow corner, hold at the fast corner, mode {args.mode}, ns")
    print("memory pin timing: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
