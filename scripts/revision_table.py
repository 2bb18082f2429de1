import argparse
import json
import re
import sys

ROWS = [
    ("setup, func, slow", "slack", "setup/func/slow_1p08V_125C"),
    ("setup, shift, slow", "slack", "setup/shift/slow_1p08V_125C"),
    ("hold, fast", "slack", "hold/func/fast_1p32V_m40C"),
    ("hold, slow", "slack", "hold/func/slow_1p08V_125C"),
    ("recovery, slow", "slack", "recovery/func/slow_1p08V_125C"),
    ("removal, fast", "slack", "removal/func/fast_1p32V_m40C"),
    ("worst slew, slow", "electrical", "slew/func/slow_1p08V_125C"),
    ("worst capacitance, slow", "electrical", "capacitance/func/slow_1p08V_125C"),
    ("clock slew, typical", "clocks", "slew/func/typ_1p20V_25C"),
    ("power, workload", "power", "total"),
    ("IR drop, VDD", "ir", "drop/VDD"),
    ("IR drop, VSS", "ir", "drop/VSS"),
]

FIGURE = re.compile(r"(?:worst \S+ )?(-?[0-9.]+(?:e-?[0-9]+)?) ?(ns|fF|ps|mW|%)")


def read_items(path):
    try:
        with open(path) as f:
            report = json.load(f)
    except (OSError, ValueError) as error:
        sys.exit(f"revision table: cannot read {path}: {error}")
    items = {}
    for check, body in report["checks"].items():
        for item in body.get("items", []):
            items[(check, item["name"])] = item
    return report, items


def worst_item(items, check, name):
    """the slack item that sets the mode's figure: the check, its output check, or recovery or removal"""
    kind, rest = name.split("/", 1)
    related = {"setup": ("setup", "output_setup", "recovery"), "hold": ("hold", "output_hold", "removal")}
    keys = [f"{other}/{rest}" for other in related.get(kind, (kind,))]
    found = [items[check, key] for key in keys if (check, key) in items]
    values = [(float(FIGURE.search(item["text"]).group(1)), item) for item in found if FIGURE.search(item["text"])]
    return min(values, key=lambda pair: pair[0])[1] if values else None


def cell(items, check, name, path):
    item = worst_item(items, check, name) if check == "slack" else items.get((check, name))
    if item is None:
        sys.exit(f"revision table: {path} has no item {check} {name}")
    match = FIGURE.search(item["text"])
    if not match:
        sys.exit(f"revision table: cannot read a figure in {check} {name} of {path}: {item['text']}")
    value, unit = match.groups()
    where = ""
    if check == "slack":
        where = item["text"].split("), ", 1)[1].split(";")[0] if "), " in item["text"] else ""
        where = where.split(" to ")[-1]
    elif check == "electrical":
        where = item["text"].split("worst ", 1)[1].split(" ")[0]
    text = f"{float(value):+.3f} {unit}" if check == "slack" else f"{float(value):.4g} {unit}"
    return f"{text} (``{where}``)" if where else text


def main():
    parser = argparse.ArgumentParser(description="sign-off figures of one layout on two cell Liberty revisions")
    parser.add_argument("--report", action="append", nargs=2, metavar=("LABEL", "REPORT_JSON"), required=True)
    parser.add_argument("--def", dest="def_file", help="the layout that every report must have judged")
    args = parser.parse_args()

    columns = []
    for label, path in args.report:
        report, items = read_items(path)
        if args.def_file:
            judged = [name for name in report["inputs"] if name.endswith(".def")]
            if args.def_file not in judged:
                sys.exit(f"revision table: {path} judged {judged}, not {args.def_file}")
        columns.append((label, path, items))

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Figure")
    for label, _, _ in columns:
        print(f"     - {label}")
    for title, check, name in ROWS:
        print(f"   * - {title}")
        for _, path, items in columns:
            print(f"     - {cell(items, check, name, path)}")


if __name__ == "__main__":
    main()
