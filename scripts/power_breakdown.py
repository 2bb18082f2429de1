#!/usr/bin/env python3

import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

TOLERANCE = 0.01
PASS_THROUGH = "u_pass"
KINDS = [
    "flip-flops",
    "pass-through registers",
    "memories",
    "clock tree",
    "other buffers and inverters",
    "logic",
    "fill, decap and ties",
]


class InputError(Exception):
    pass


def read_report(folder):
    path = folder / "report.json"
    if not path.is_file():
        raise InputError(f"{path}: missing")
    figures = json.loads(path.read_text()).get("figures", {})
    for key in ("power_mw", "macro_power_mw", "workload_ns"):
        if not isinstance(figures.get(key), (int, float)):
            raise InputError(f"{path}: figure {key} missing")
    return figures


def read_instances(folder):
    path = folder / "power" / "instances.tsv"
    if not path.is_file():
        raise InputError(f"{path}: missing")
    rows = []
    with path.open() as table:
        reader = csv.reader(table, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != 6:
                raise InputError(f"{path}:{number}: {len(row)} columns")
            try:
                internal, switching, leakage, total = (float(value) for value in row[2:])
            except ValueError:
                raise InputError(f"{path}:{number}: unreadable power {row[2:]}")
            if abs(internal + switching + leakage - total) > 1e-9 * max(1.0, abs(total)) + 1e-15:
                raise InputError(f"{path}:{number}: components do not add up to {total}")
            rows.append((row[0], row[1], total))
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def read_groups(folder):
    path = folder / "power" / "clocks.log"
    if not path.is_file():
        raise InputError(f"{path}: missing")
    lines = path.read_text().splitlines()
    if not lines or lines[-1].strip() != "SCRIPT FINISHED":
        raise InputError(f"{path}: the command's grouping did not finish")
    groups = defaultdict(set)
    for line in lines:
        words = line.split()
        if len(words) == 3 and words[0] == "GROUP":
            groups[words[1]].add(words[2])
    if not groups["clock"] or not groups["sequential"]:
        raise InputError(f"{path}: no clock or sequential group")
    return groups


def liberty_files(folder):
    path = folder / "power" / "power.tcl"
    if not path.is_file():
        raise InputError(f"{path}: missing")
    match = re.search(r"set ::so::libs \[list (.*)\]", path.read_text())
    if not match:
        raise InputError(f"{path}: no Liberty list")
    files = [Path(name) for name in re.findall(r'"([^"]+)"', match.group(1))]
    for file in files:
        if not file.is_file():
            raise InputError(f"{file}: missing")
    return files


def read_liberty(path):
    cells = {}
    cell = pin = None
    for line in path.read_text(errors="replace").splitlines():
        line = line.strip()
        match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
        if match:
            cell = {"inputs": [], "functions": []}
            cells[match.group(1)] = cell
            pin = None
            continue
        if cell is None:
            continue
        match = re.match(r'pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'direction\s*:\s*"?(\w+)"?', line)
        if match and pin and match.group(1) == "input":
            cell["inputs"].append(pin)
        match = re.match(r'function\s*:\s*"([^"]*)"', line)
        if match and pin:
            cell["functions"].append(match.group(1).replace(" ", ""))
    return cells


def buffer_or_inverter(cell):
    if len(cell["inputs"]) != 1 or len(cell["functions"]) != 1:
        return False
    name = cell["inputs"][0]
    return cell["functions"][0] in (name, f"({name})", f"!{name}", f"!({name})", f"{name}'")


def classify(folder):
    figures = read_report(folder)
    rows = read_instances(folder)
    groups = read_groups(folder)
    libraries = [read_liberty(path) for path in liberty_files(folder)]
    standard = libraries[0]
    macros = set()
    for library in libraries[1:]:
        macros.update(library)

    by_kind = defaultdict(float)
    by_unit = defaultdict(lambda: defaultdict(float))
    unknown = set()
    for instance, cell, total in rows:
        if cell in macros:
            kind = "memories"
        elif instance in groups["sequential"] and instance.startswith(PASS_THROUGH + "."):
            kind = "pass-through registers"
        elif instance in groups["clock"]:
            kind = "clock tree"
        elif instance in groups["sequential"]:
            kind = "flip-flops"
        elif cell not in standard:
            unknown.add(cell)
            continue
        elif not standard[cell]["functions"]:
            kind = "fill, decap and ties"
        elif standard[cell]["functions"][0] in ("0", "1"):
            kind = "fill, decap and ties"
        elif buffer_or_inverter(standard[cell]):
            kind = "other buffers and inverters"
        else:
            kind = "logic"
        unit = instance.split(".")[0] if instance.startswith("u_") and "." in instance else "(no unit)"
        by_kind[kind] += total
        by_unit[unit][kind] += total
    if unknown:
        raise InputError(f"cells in no Liberty that the command read: {', '.join(sorted(unknown))}")

    total_mw = sum(by_kind.values()) * 1e3
    command_mw = figures["power_mw"]
    if abs(total_mw - command_mw) > TOLERANCE * command_mw:
        raise InputError(f"instances add up to {total_mw:.3f} mW, the command gives {command_mw:.3f} mW")
    macro_mw = by_kind["memories"] * 1e3
    if abs(macro_mw - figures["macro_power_mw"]) > TOLERANCE * figures["macro_power_mw"]:
        raise InputError(f"memories add up to {macro_mw:.3f} mW, the command gives {figures['macro_power_mw']:.3f} mW")
    return figures, total_mw, by_kind, by_unit


def main():
    parser = argparse.ArgumentParser(description="Sign-off power on the workload by unit and by kind of cell.")
    parser.add_argument("folder", type=Path, help="output folder of the sign-off command")
    parser.add_argument("--json", type=Path, help="also write the breakdown here")
    arguments = parser.parse_args()

    try:
        figures, total_mw, by_kind, by_unit = classify(arguments.folder)
    except (InputError, OSError, json.JSONDecodeError) as error:
        print(f"POWER BREAKDOWN FAIL: {error}")
        return 1

    print(f"{arguments.folder}: {total_mw:.3f} mW over {figures['workload_ns']:.0f} ns "
          f"(command {figures['power_mw']:.3f} mW)")
    print()
    print(f"{'kind':<30} {'mW':>8} {'share':>7}")
    for kind in KINDS:
        print(f"{kind:<30} {by_kind[kind] * 1e3:8.3f} {by_kind[kind] * 1e3 / total_mw:7.1%}")

    print()
    columns = [kind for kind in KINDS if kind != "fill, decap and ties"]
    print(f"{'unit':<12} {'mW':>8} " + " ".join(f"{kind.split()[0]:>10}" for kind in columns))
    ordered = sorted(by_unit, key=lambda unit: (unit == "(no unit)", -sum(by_unit[unit].values())))
    for unit in ordered:
        kinds = by_unit[unit]
        print(f"{unit:<12} {sum(kinds.values()) * 1e3:8.3f} "
              + " ".join(f"{kinds[kind] * 1e3:10.3f}" for kind in columns))

    if arguments.json:
        arguments.json.write_text(json.dumps({
            "folder": str(arguments.folder),
            "power_mw": total_mw,
            "command_power_mw": figures["power_mw"],
            "workload_ns": figures["workload_ns"],
            "by_kind_mw": {kind: by_kind[kind] * 1e3 for kind in KINDS},
            "by_unit_mw": {unit: {kind: value * 1e3 for kind, value in kinds.items()}
                           for unit, kinds in by_unit.items()},
        }, indent=1) + "\n")
    print()
    print("POWER BREAKDOWN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
