#!/usr/bin/env python3

import argparse
import csv
import json
import math
import re
import sys
from pathlib import Path

CONTROL_PINS = ("A_CLK", "A_MEN", "A_WEN", "A_REN")
WRITE = {"A_MEN": True, "A_WEN": True, "A_REN": False}
READ = {"A_MEN": True, "A_WEN": False, "A_REN": True}

# an enable that moves off the clock edge (the asynchronous reset at the end) leaves part of a cycle
CYCLE_RESIDUE = 0.5
CLOCK_TOLERANCE = 0.001


class InputError(Exception):
    pass


def literals(condition):
    terms = {}
    for term in condition.replace("(", "").replace(")", "").split("&"):
        term = term.strip()
        if not re.fullmatch(r"!?\w+", term):
            raise InputError(f"condition '{condition}' is not a product of pins")
        terms[term.lstrip("!")] = not term.startswith("!")
    return terms


def read_macro_liberty(path):
    text = path.read_text(errors="replace")
    library = re.search(r"library\s*\(\s*(\w+)\s*\)", text)
    cell = re.search(r"\bcell\s*\(\s*(\w+)\s*\)", text)
    if not library or not cell:
        raise InputError(f"{path}: no library or cell")
    if "typ" not in library.group(1):
        raise InputError(f"{path}: library {library.group(1)} is not the typical corner")
    if not re.search(r'internal_power\s+unit\s*:\s*"1e-12 \* J/toggle', text):
        raise InputError(f"{path}: internal power is not in pJ per toggle")
    if not re.search(r'leakage_power_unit\s*:\s*"1nW"', text):
        raise InputError(f"{path}: leakage is not in nW")
    leakage = re.search(r"cell_leakage_power\s*:\s*([\d.eE+-]+)", text)
    start = re.search(r"pin\s*\(\s*A_CLK\s*\)", text)
    if not leakage or not start:
        raise InputError(f"{path}: no cell leakage or A_CLK pin")
    end = re.search(r"\n\s*(bus|pin)\s*\(", text[start.end():])
    clock_pin = text[start.end():start.end() + end.start()] if end else text[start.end():]

    groups = re.findall(r'when\s*:\s*"([^"]+)"\s*;\s*rise_power\s*\(\s*"scalar"\s*\)\s*\{\s*values\s*\(\s*([\d.eE+-]+)\s*\)'
                        r'\s*;\s*\}\s*fall_power\s*\(\s*"scalar"\s*\)\s*\{\s*values\s*\(\s*([\d.eE+-]+)\s*\)', clock_pin)
    if clock_pin.count("internal_power") != len(groups) or not groups:
        raise InputError(f"{path}: unreadable internal power of A_CLK")
    conditions = [(literals(when), float(rise), float(fall)) for when, rise, fall in groups]
    for terms, _, _ in conditions:
        if not set(terms) <= set(CONTROL_PINS[1:]):
            raise InputError(f"{path}: A_CLK energy depends on {', '.join(sorted(terms))}")
    energies = {}
    for name, access in (("write", WRITE), ("read", READ)):
        found = [rise for terms, rise, _ in conditions if terms == access]
        if len(found) != 1:
            raise InputError(f"{path}: no single A_CLK energy for a {name}")
        energies[name] = found[0] * 1e-12
    return cell.group(1), {
        "library": library.group(1),
        "write_j": energies["write"],
        "read_j": energies["read"],
        "leakage_w": float(leakage.group(1)) * 1e-9,
        "conditions": conditions,
    }


def read_activity(path, instances):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    wanted = {f"{instance}.{pin}": (instance, pin) for instance in instances for pin in CONTROL_PINS}
    activity = {instance: {} for instance in instances}
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
    with path.open() as lines:
        for line in lines:
            if ".macro.A_" not in line:
                continue
            match = pattern.match(line)
            if not match:
                continue
            name = match.group(1).replace("\\", "")
            if name in wanted:
                instance, pin = wanted[name]
                activity[instance][pin] = (float(match.group(2)), float(match.group(3)))
    for instance, pins in activity.items():
        missing = [pin for pin in CONTROL_PINS if pin not in pins]
        if missing:
            raise InputError(f"{path}: no activity of {instance} pins {', '.join(missing)}")
    return activity


def core_period_ns(path):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    clocks = []
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 4 and words[0] == "CLOCK":
            clocks.append((int(words[3]), float(words[2]) * 1e9))
    if not clocks:
        raise InputError(f"{path}: no clock")
    return round(max(clocks)[1], 6)


def estimate(folder):
    report = folder / "report.json"
    if not report.is_file():
        raise InputError(f"{report}: missing")
    figures = json.loads(report.read_text()).get("figures", {})
    for key in ("power_mw", "macro_power_mw", "workload_ns"):
        if not isinstance(figures.get(key), (int, float)):
            raise InputError(f"{report}: figure {key} missing")
    period_ns = core_period_ns(folder / "power" / "clocks.log")
    duration_ns = figures["workload_ns"]
    cycles = duration_ns / period_ns

    libraries = sorted((folder / "power").glob("macro*.lib"))
    if not libraries:
        raise InputError(f"{folder / 'power'}: no macro Liberty")
    models = dict(read_macro_liberty(path) for path in libraries)

    table = folder / "power" / "instances.tsv"
    if not table.is_file():
        raise InputError(f"{table}: missing")
    command = {}
    with table.open() as rows:
        for row in csv.reader(rows, delimiter="\t"):
            if len(row) == 6 and row[1] in models:
                command[row[0]] = (row[1], float(row[5]))
    if not command:
        raise InputError(f"{table}: no macro instance")
    command_total_mw = sum(power for _, power in command.values()) * 1e3
    if abs(command_total_mw - figures["macro_power_mw"]) > 0.01 * figures["macro_power_mw"]:
        raise InputError(f"{table}: macros add up to {command_total_mw:.3f} mW, "
                         f"the command gives {figures['macro_power_mw']:.3f} mW")

    activity = read_activity(folder / "activity" / "activity.tcl", command)
    macros = []
    for instance in sorted(command):
        cell, command_w = command[instance]
        model = models[cell]
        pins = activity[instance]

        clock_cycles = pins["A_CLK"][0] * duration_ns * 1e-9 / 2
        if abs(clock_cycles - cycles) > CLOCK_TOLERANCE * cycles + 1:
            raise InputError(f"{instance}: A_CLK toggles for {clock_cycles:.0f} cycles, "
                             f"{duration_ns} ns at {period_ns} ns is {cycles:.0f}")
        duty = {pin: pins[pin][1] for pin in ("A_MEN", "A_WEN", "A_REN")}
        if abs(duty["A_MEN"] - duty["A_WEN"] - duty["A_REN"]) * cycles > CYCLE_RESIDUE:
            raise InputError(f"{instance}: A_MEN is high {duty['A_MEN']} of the time, "
                             f"A_WEN and A_REN {duty['A_WEN']} and {duty['A_REN']}, so they are not exclusive parts of it")
        counts = {"writes": round(duty["A_WEN"] * cycles), "reads": round(duty["A_REN"] * cycles)}

        access_j = counts["writes"] * model["write_j"] + counts["reads"] * model["read_j"]
        estimate_w = access_j / (duration_ns * 1e-9) + model["leakage_w"]

        # the timer weights each condition by the product of its pins' probabilities, as if they were independent
        modelled_w = 0.0
        for terms, rise, fall in model["conditions"]:
            weight = math.prod(duty[pin] if level else 1 - duty[pin] for pin, level in terms.items())
            modelled_w += (rise + fall) / 2 * 1e-12 * pins["A_CLK"][0] * weight

        macros.append({
            "instance": instance,
            "cell": cell,
            "writes": counts["writes"],
            "reads": counts["reads"],
            "access_nj": access_j * 1e9,
            "clock_pin_independent_mw": modelled_w * 1e3,
            "leakage_mw": model["leakage_w"] * 1e3,
            "estimate_mw": estimate_w * 1e3,
            "command_mw": command_w * 1e3,
        })

    estimate_mw = sum(macro["estimate_mw"] for macro in macros)
    other_pins_mw = sum(macro["command_mw"] - macro["clock_pin_independent_mw"] - macro["leakage_mw"]
                        for macro in macros)
    return {
        "folder": str(folder),
        "period_ns": period_ns,
        "workload_ns": duration_ns,
        "cycles": cycles,
        "libraries": sorted(model["library"] for model in models.values()),
        "macros": macros,
        "estimate_mw": estimate_mw,
        "command_macro_mw": figures["macro_power_mw"],
        "other_pins_mw": other_pins_mw,
        "command_power_mw": figures["power_mw"],
        "corrected_power_mw": figures["power_mw"] - figures["macro_power_mw"] + estimate_mw,
    }


def main():
    parser = argparse.ArgumentParser(
        description="Memory power on the workload from access counts and the macros' Liberty energies, "
                    "beside the sign-off command's figure.")
    parser.add_argument("levels", nargs="+", metavar="[LABEL=]FOLDER",
                        help="output folder of the sign-off command's power check")
    parser.add_argument("--json", type=Path, help="also write the estimates here")
    arguments = parser.parse_args()

    results = {}
    try:
        for level in arguments.levels:
            label, _, folder = level.rpartition("=")
            results[label or folder] = estimate(Path(folder))
    except (InputError, OSError, json.JSONDecodeError, ValueError) as error:
        print(f"MEMORY POWER FAIL: {error}")
        return 1

    for label, result in results.items():
        print(f"{label}: {result['folder']}, clk {result['period_ns']} ns, workload {result['workload_ns']:.2f} ns "
              f"= {result['cycles']:.1f} cycles, {', '.join(result['libraries'])}")
        print(f"  {'macro':<22} {'writes':>7} {'reads':>7} {'nJ':>8} {'estimate':>9} {'command':>8} {'clk pin':>8}")
        for macro in result["macros"]:
            print(f"  {macro['instance'].removesuffix('.macro'):<22} {macro['writes']:7d} {macro['reads']:7d} "
                  f"{macro['access_nj']:8.1f} {macro['estimate_mw']:9.3f} {macro['command_mw']:8.3f} "
                  f"{macro['clock_pin_independent_mw']:8.3f}")
        print(f"  memories: estimate {result['estimate_mw']:.3f} mW, command {result['command_macro_mw']:.3f} mW, "
              f"of which {result['other_pins_mw']:.3f} mW on other pins, left out of the estimate")
        print(f"  total: command {result['command_power_mw']:.3f} mW, "
              f"with the memories' estimate {result['corrected_power_mw']:.3f} mW")
        print()

    if arguments.json:
        arguments.json.write_text(json.dumps(results, indent=1) + "\n")
    print("MEMORY POWER PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
