#!/usr/bin/env python3
"""Hand-written mutants of release 1.5's table enable, written as copies of the patched sources.

Each mutant gets a folder under --out with the changed file, and a file list (files.txt) that is the design's
list with that file replaced. A mutant whose edit no longer applies fails, so that it can't pass unchanged.
"""
import argparse
import json
import sys
from pathlib import Path

IDLE_ENABLE = "memory_enable = table_selected & (table_write | table_read_setup);"


def stuck(text):
    return text.replace(IDLE_ENABLE, "memory_enable = 1'b1;")


def select_dropped(text):
    return text.replace(IDLE_ENABLE, "memory_enable = table_write | table_read_setup;")


def held(text):
    text = text.replace(IDLE_ENABLE, "memory_enable = (table_selected & (table_write | table_read_setup)) | access_held;")
    return text.replace("  logic        read_issued;\n",
                        "  logic        read_issued;\n  logic        access_held;\n\n"
                        "  always_ff @(posedge clk or negedge rst_n) begin\n"
                        "    if (!rst_n) begin\n      access_held <= 1'b0;\n    end else begin\n"
                        "      access_held <= table_selected & (table_write | table_read_setup);\n"
                        "    end\n  end\n", 1)


def late_strobe(text):
    text = text.replace("table_read_setup", "read_setup")
    text = text.replace("output logic               read_setup,", "output logic               table_read_setup,")
    return text.replace("  logic        table_read;\n",
                        "  logic        table_read;\n  logic        read_setup;\n\n"
                        "  assign table_read_setup = table_read;\n", 1)


MUTANTS = {
    "stuck": ("rtl/linearizer.sv", stuck, "idle enable stuck at 1"),
    "select_dropped": ("rtl/linearizer.sv", select_dropped, "the table select dropped from the idle enable"),
    "late_strobe": ("rtl/register_file.sv", late_strobe, "the strobe taken from table_read"),
    "held": ("rtl/linearizer.sv", held, "the idle enable held for two cycles"),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", type=Path, required=True, help="the patched copy, with its design.json")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    files = json.loads((args.source / "design.json").read_text())["files"]
    for name, (relative, edit, text) in MUTANTS.items():
        original = (args.source / relative).read_text()
        changed = edit(original)
        if changed == original or (name == "held" and "access_held <=" not in changed):
            print(f"enable mutants: FAIL, mutant {name} does not apply to {relative}")
            return 1
        folder = args.out / name
        folder.mkdir(parents=True, exist_ok=True)
        target = folder / Path(relative).name
        target.write_text(changed)
        replaced = [str(target) if Path(path).name == Path(relative).name else path for path in files]
        (folder / "files.txt").write_text(" ".join(replaced) + "\n")
        print(f"enable mutants: {name}, {text}, in {target}")
    print(" ".join(MUTANTS), file=open(args.out / "names.txt", "w"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
