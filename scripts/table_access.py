#!/usr/bin/env python3

import argparse
import hashlib
import json
import re
import shlex
import sys
from pathlib import Path

from memory_power import InputError, core_period_ns, read_activity

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import depth_model

TABLES = ("u_lin_s.table.macro", "u_lin_l.table.macro")
TABLE_NAMES = ("TABLE_S", "TABLE_L")
TABLE_BASES = (depth_model.TABLE_S_BASE, depth_model.TABLE_L_BASE)
WINDOW_END = 2 * depth_model.TABLE_L_BASE - depth_model.TABLE_S_BASE
READS_PER_PIXEL = depth_model.STEPS * depth_model.FREQUENCIES

# duty times cycles carries the rounding of the activity file, and an enable that moves off the clock edge (the
# asynchronous reset at the end of the run) leaves part of a cycle
TOLERANCE = 0.5

LOOP_KEYWORDS = re.compile(r"\b(for|foreach|repeat|while|forever)\b")


def table_of(address):
    if address < TABLE_BASES[0] or address >= WINDOW_END:
        return None
    return 1 if address >= TABLE_BASES[1] else 0


def times(count):
    return {0: "no times", 1: "once"}.get(count, f"{count} times")


def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


# run of the workload

def workload_run(folder):
    command_file = folder / "activity" / "run.log.cmd"
    build_file = folder / "activity" / "build.log.cmd"
    log_file = folder / "activity" / "run.log"
    for path in (command_file, build_file, log_file):
        if not path.is_file():
            raise InputError(f"{path}: missing")

    words = shlex.split(command_file.read_text())
    if len(words) < 3 or words[0] != "cd" or words[2] != "&&":
        raise InputError(f"{command_file}: no working folder")
    root = Path(words[1])
    plusargs = {}
    for word in words[3:]:
        if word.startswith("+") and "=" in word and not word.startswith("+verilator"):
            key, _, value = word[1:].partition("=")
            plusargs[key] = value
    if "test" not in plusargs:
        raise InputError(f"{command_file}: no +test")

    build = shlex.split(build_file.read_text())
    if "--top-module" not in build:
        raise InputError(f"{build_file}: no --top-module")
    top = build[build.index("--top-module") + 1]
    benches = []
    for word in build:
        path = Path(word)
        if word.endswith(".sv") and folder.resolve() not in path.resolve().parents and path.is_file():
            if re.search(rf"^\s*module\s+{re.escape(top)}\b", path.read_text(errors="replace"), re.M):
                benches.append(path)
    if len(benches) != 1:
        raise InputError(f"{build_file}: {len(benches)} files define the bench module {top}")

    log = log_file.read_text(errors="replace")
    case = re.findall(r"^case (\w+): (\d+) configuration writes, (\d+) beats, (\d+) words", log, re.M)
    summary = re.findall(r"^summary: test .*?, (\d+) beats, (\d+) words, ", log, re.M)
    if "BENCH PASS" not in log.splitlines():
        raise InputError(f"{log_file}: the workload run did not pass")
    if len(case) != 1 or len(summary) != 1:
        raise InputError(f"{log_file}: {len(case)} case lines and {len(summary)} summary lines, not one each")
    clocks = [(float(period), int(count)) for period, count in
              re.findall(r"^SIGNOFF clock \S+ ([\d.]+) (\d+)$", log, re.M)]
    name, configuration, beats, words_in = case[0]
    return {
        "clocks": clocks,
        "root": root,
        "plusargs": plusargs,
        "top": top,
        "bench": benches[0],
        "case": name,
        "case_figures": (int(configuration), int(beats), int(words_in)),
        "streamed": (int(summary[0][0]), int(summary[0][1])),
    }


# case files

def read_hex(path):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    values = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("//")[0].strip()
        if not line:
            continue
        if not re.fullmatch(r"[0-9a-fA-F]+", line):
            raise InputError(f"{path}:{number}: unparsed line '{line}'")
        values.append(int(line, 16))
    return values


def case_stimulus(folder, name):
    counts = read_hex(folder / f"{name}.count.hex")
    if len(counts) < 3:
        raise InputError(f"{folder / name}.count.hex: fewer than three counts")
    configuration = read_hex(folder / f"{name}.cfg.hex")
    if len(configuration) != counts[0]:
        raise InputError(f"{folder / name}.cfg.hex: {len(configuration)} lines, its count file says {counts[0]}")
    writes = [0, 0]
    for line in configuration:
        table = table_of(line >> 32)
        if table is not None:
            writes[table] += 1
    return {"configuration": counts[0], "beats": counts[1], "words": counts[2], "writes": writes}


# register accesses of the bench's test

def blank_comments(text, strings):
    def blank(match):
        found = match.group(0)
        if found.startswith('"'):
            return '"' + " " * (len(found) - 2) + '"' if strings else found
        return re.sub(r"[^\n]", " ", found)
    return re.sub(r'"(?:\\.|[^"\\\n])*"|//[^\n]*|/\*.*?\*/', blank, text, flags=re.S)


def closing(text, start, opening, ending):
    depth = 0
    for match in re.compile(rf"\b({opening}|{ending})\b").finditer(text, start):
        depth += 1 if match.group(1) == opening else -1
        if depth == 0:
            return match.end()
    raise InputError(f"no {ending} for the {opening} at offset {start}")


def balanced(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    raise InputError(f"unbalanced parentheses at offset {start}")


def split_arguments(text):
    arguments, depth, current = [], 0, ""
    for character in text:
        if character in "([{":
            depth += 1
        elif character in ")]}":
            depth -= 1
        if character == "," and depth == 0:
            arguments.append(current.strip())
            current = ""
        else:
            current += character
    if current.strip():
        arguments.append(current.strip())
    return arguments


def loop_spans(body):
    spans = []
    for match in LOOP_KEYWORDS.finditer(body):
        position = match.end()
        if match.group(1) != "forever":
            position = body.index("(", position)
            position = balanced(body, position)
        statement = re.compile(r"\s*begin\b").match(body, position)
        end = closing(body, statement.start() + statement.group(0).index("begin"), "begin", "end") if statement \
            else body.index(";", position) + 1
        spans.append((match.start(), end))
    return spans


class Bench:
    def __init__(self, path):
        self.path = path
        source = path.read_text(errors="replace")
        self.labels = blank_comments(source, False)
        self.text = blank_comments(source, True)
        self.tasks = {}
        for match in re.finditer(r"\btask\s+(?:automatic\s+)?(\w+)\s*(\((.*?)\))?\s*;(.*?)\bendtask\b", self.text,
                                 re.S):
            parameters = [re.findall(r"\w+", part.split("=")[0])[-1]
                          for part in split_arguments(match.group(3) or "") if re.search(r"\w", part)]
            self.tasks[match.group(1)] = (match.start(4), match.group(4), parameters)
        self.constants = {}
        for match in re.finditer(r"\blocalparam\b[^;=]*?\b(\w+)\s*=\s*(\d*)'h([0-9a-fA-F_]+)\s*;", self.text):
            self.constants[match.group(1)] = int(match.group(3).replace("_", ""), 16)

        # register access tasks hand their transfer to the one server; the write flag is their third argument
        self.access = {}
        for name, (_, body, parameters) in self.tasks.items():
            request = re.search(r"\bapb_request\s*\(", body)
            if request and name != "apb_request":
                arguments = split_arguments(body[request.end():balanced(body, request.end() - 1) - 1])
                address, write = arguments[1], arguments[2]
                if address not in parameters:
                    raise InputError(f"{path}: task {name} sends an address that is not its argument")
                self.access[name] = (parameters.index(address),
                                     parameters.index(write) if write in parameters else write)
        if not self.access:
            raise InputError(f"{path}: no register access task")

    def line(self, offset):
        return self.text.count("\n", 0, offset) + 1

    def test_task(self, test):
        found = re.findall(rf'"{re.escape(test)}"\s*:\s*(\w+)\s*\(', self.labels)
        if len(found) != 1 or found[0] not in self.tasks:
            raise InputError(f"{self.path}: no single task runs the test {test}")
        return found[0]

    def calls(self, name):
        start, body, _ = self.tasks[name]
        spans = loop_spans(body)
        for match in re.finditer(r"(?<![\w.$])(\w+)\s*(\(|;)", body):
            if match.group(1) in self.tasks and match.group(1) != name:
                arguments = []
                if match.group(2) == "(":
                    arguments = split_arguments(body[match.end():balanced(body, match.end() - 1) - 1])
                looped = any(low <= match.start() < high for low, high in spans)
                yield match.group(1), arguments, looped, start + match.start()

    def addresses(self, expression):
        values = [int(value.replace("_", ""), 16) for value in re.findall(r"'h([0-9a-fA-F_]+)", expression)]
        values += [self.constants[word] for word in re.findall(r"\b[a-zA-Z_]\w*\b", expression)
                   if word in self.constants]
        return values

    def register_accesses(self, tests):
        reads, writes, loads = [0, 0], [0, 0], 0
        where = []

        def visit(name, looped, path):
            nonlocal loads
            if name in path:
                return
            for callee, arguments, inner, offset in self.calls(name):
                repeated = looped or inner
                if callee in self.access:
                    address_index, write_index = self.access[callee]
                    if address_index >= len(arguments):
                        raise InputError(f"{self.path}:{self.line(offset)}: {callee} without an address")
                    address = arguments[address_index]
                    write = arguments[write_index] if isinstance(write_index, int) else write_index
                    if "config_lines" in address:
                        if looped:
                            raise InputError(f"{self.path}:{self.line(offset)}: the configuration is loaded in a "
                                             f"loop, so its writes can't be counted")
                        loads += 1
                        continue
                    tables = {table_of(value) for value in self.addresses(address)} - {None}
                    if not tables:
                        continue
                    if repeated or len(tables) != 1 or write not in ("0", "1"):
                        raise InputError(f"{self.path}:{self.line(offset)}: {callee}({address}) accesses a table "
                                         f"a number of times that can't be read from the bench")
                    table = tables.pop()
                    (writes if write == "1" else reads)[table] += 1
                    where.append(self.line(offset))
                elif callee != "run_test":
                    visit(callee, repeated, path | {name})

        for test in tests:
            visit(self.test_task(test), False, frozenset())
        return reads, writes, loads, where


# activity of the final netlist

def measured(folder, period_ns, duration_ns):
    cycles = duration_ns / period_ns
    activity = read_activity(folder / "activity" / "activity.tcl", TABLES)
    counts = {}
    for instance in TABLES:
        pins = activity[instance]
        clock_cycles = pins["A_CLK"][0] * duration_ns * 1e-9 / 2
        if abs(clock_cycles - cycles) > 0.001 * cycles + 1:
            raise InputError(f"{instance}: A_CLK toggles for {clock_cycles:.0f} cycles, "
                             f"{duration_ns} ns at {period_ns} ns is {cycles:.0f}")
        counts[instance] = {pin: pins[pin][1] * cycles for pin in ("A_MEN", "A_WEN", "A_REN")}
    return cycles, counts


def check(arguments):
    folder = arguments.folder
    report = folder / "report.json"
    if not report.is_file():
        raise InputError(f"{report}: missing")
    content = json.loads(report.read_text())
    duration_ns = content.get("figures", {}).get("workload_ns")
    if not isinstance(duration_ns, (int, float)):
        raise InputError(f"{report}: figure workload_ns missing")
    period_ns = core_period_ns(folder / "power" / "clocks.log")
    cycles, counts = measured(folder, period_ns, duration_ns)

    run = workload_run(folder)
    edges = [count for period, count in run["clocks"] if abs(period - period_ns) <= 0.001 * period_ns]
    if len(edges) != 1:
        raise InputError(f"{folder / 'activity' / 'run.log'}: no single clock of {period_ns} ns")
    if abs(edges[0] - cycles) > 0.001 * cycles + 2:
        raise InputError(f"the activity spans {cycles:.0f} cycles of the core clock, the run {edges[0]}, so it covers "
                         f"part of the workload")
    tests = [run["plusargs"]["test"]] + ([run["plusargs"]["then"]] if run["plusargs"].get("then") else [])
    shown = " ".join(f"+{key}={value}" for key, value in run["plusargs"].items() if not key.startswith("so_"))
    print(f"workload: run {shown} "
          f"of {folder}, {duration_ns} ns at {period_ns} ns = {cycles:.1f} cycles")

    problems = []
    bench_path = arguments.bench or run["bench"]
    recorded = content.get("inputs", {})
    key = str(run["bench"].relative_to(run["root"])) if run["root"] in run["bench"].parents else str(run["bench"])
    if key not in recorded:
        problems.append(f"the run records no digest of its bench {key}")
    elif digest(bench_path) != recorded[key]:
        problems.append(f"{bench_path} differs from the bench that the run compiled ({key}, "
                        f"sha256 {recorded[key][:12]})")

    cases_value = run["plusargs"].get("cases")
    if not cases_value:
        raise InputError(f"{folder / 'activity' / 'run.log.cmd'}: no +cases")
    cases = run["root"] / cases_value
    stimulus = case_stimulus(cases, run["case"])
    if (stimulus["configuration"], stimulus["beats"], stimulus["words"]) != run["case_figures"]:
        raise InputError(f"case {run['case']}: the run loaded {run['case_figures']} (configuration writes, beats, "
                         f"words), {cases} holds {stimulus['configuration'], stimulus['beats'], stimulus['words']}")
    if run["streamed"] != (stimulus["beats"], stimulus["words"]):
        raise InputError(f"the run streamed {run['streamed'][0]} beats and took {run['streamed'][1]} words, "
                         f"case {run['case']} has {stimulus['beats']} and {stimulus['words']}")

    if arguments.pixels is not None:
        pixels, pixel_source = arguments.pixels, "given on the command line"
    else:
        pixels = stimulus["words"]
        pixel_source = f"words taken in the run's summary, equal to {cases / run['case']}.count.hex"

    if arguments.register_reads is not None and arguments.register_writes is not None:
        reads, writes = arguments.register_reads, arguments.register_writes
        register_source = "register reads and writes given on the command line"
    else:
        bench_reads, bench_writes, loads, lines = Bench(bench_path).register_accesses(tests)
        derived_writes = [loads * stimulus["writes"][table] + bench_writes[table] for table in range(2)]
        reads = arguments.register_reads if arguments.register_reads is not None else bench_reads
        writes = arguments.register_writes if arguments.register_writes is not None else derived_writes
        register_source = (f"{run['case']}.cfg.hex ({stimulus['writes'][0]} writes of {TABLE_NAMES[0]}, "
                           f"{stimulus['writes'][1]} of {TABLE_NAMES[1]}) loaded {times(loads)} by test "
                           f"{'+'.join(tests)} of {bench_path}, which reads {TABLE_NAMES[0]} "
                           f"{times(bench_reads[0])} and {TABLE_NAMES[1]} {times(bench_reads[1])} through the "
                           f"register window"
                           + (f" (lines {', '.join(map(str, lines))})" if lines else ""))
        if arguments.register_reads is not None:
            register_source += "; register reads given on the command line"
        if arguments.register_writes is not None:
            register_source += "; register writes given on the command line"
    print(f"pixels: {pixels}, {pixel_source}")
    print(f"register accesses: {register_source}")

    for table, instance in enumerate(TABLES):
        count = counts[instance]
        expected_reads = READS_PER_PIXEL * pixels + reads[table]
        expected_writes = writes[table]
        expected_enabled = expected_reads + expected_writes
        label = instance.removesuffix(".macro")
        print(f"{label}: reads {count['A_REN']:.1f} against {expected_reads} ({READS_PER_PIXEL} x {pixels} pixels "
              f"+ {reads[table]} register reads), writes {count['A_WEN']:.1f} against {expected_writes}, "
              f"enabled {count['A_MEN']:.1f} against {expected_enabled} cycles")
        for what, seen, wanted in (("reads", count["A_REN"], expected_reads),
                                   ("writes", count["A_WEN"], expected_writes),
                                   ("enabled cycles", count["A_MEN"], expected_enabled)):
            if abs(seen - wanted) > TOLERANCE:
                problems.append(f"{label} {what} {seen:.1f}, the workload needs {wanted}")
    return problems


def main():
    parser = argparse.ArgumentParser(
        description="Accesses of the two gamma tables on the workload, from the sign-off command's activity of the "
                    "final netlist, against what the workload's stimulus needs.")
    parser.add_argument("folder", type=Path, help="output folder of the sign-off command")
    parser.add_argument("--bench", type=Path,
                        help="the bench source that the run compiled, where the file at its path has changed since")
    parser.add_argument("--pixels", type=int, help="pixels of the workload, instead of the run's summary")
    parser.add_argument("--register-reads", type=int, nargs=2, metavar=("SHORT", "LONG"),
                        help="register reads of each table on the workload, instead of the bench's test; with "
                             "--register-writes the bench is not read")
    parser.add_argument("--register-writes", type=int, nargs=2, metavar=("SHORT", "LONG"),
                        help="register writes of each table on the workload, instead of the case and the bench")
    arguments = parser.parse_args()

    try:
        problems = check(arguments)
    except (InputError, OSError, json.JSONDecodeError, ValueError, UnicodeDecodeError) as error:
        print(f"table access: FAIL, {error}")
        return 1
    if problems:
        print(f"table access: FAIL, {'; '.join(problems)}")
        return 1
    print("table access: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
