import argparse
import glob
import os
import re
import sys

import klayout.rdb as rdb

# rules without a marker leave no category in the report, so the deck's log must show that each one ran
EXPECTED = ["AFil.g", "AFil.g1", "AFil.g2", "AFil.g3", "GFil.g", "M1.j", "M2.j", "M3.j", "M4.j", "M5.j",
            "M1.k", "M2.k", "M3.k", "M4.k", "M5.k", "M1Fil.h", "M2Fil.h", "M3Fil.h", "M4Fil.h", "M5Fil.h",
            "M1Fil.k", "M2Fil.k", "M3Fil.k", "M4Fil.k", "M5Fil.k", "TM1.c", "TM1.d", "TM2.c", "TM2.d"]


def fail(message):
    print(f"density: FAIL, {message}")
    sys.exit(1)


def only_file(run_dir, pattern):
    found = glob.glob(os.path.join(run_dir, pattern))
    if len(found) != 1:
        fail(f"{len(found)} files {pattern} in {run_dir}, expected one")
    return found[0]


parser = argparse.ArgumentParser()
parser.add_argument("--allow", action="append", default=[], help="a rule that may fail")
parser.add_argument("run_dir")
args = parser.parse_args()

with open(only_file(args.run_dir, "*_density.log"), errors="replace") as f:
    log = f.read()
if "density table completed" not in log:
    fail("the deck did not complete")
ran = set(re.findall(r"Executing rule (\S+)", log))
missing = [rule for rule in EXPECTED if rule not in ran]
if missing:
    fail(f"the deck did not run {', '.join(missing)}")
for line in re.findall(r"(\S+ +Density % =.*)", log):
    print(line)

report = only_file(args.run_dir, "*_density.lyrdb")
database = rdb.ReportDatabase("density")
try:
    database.load(report)
except Exception as error:
    fail(f"{report} does not read: {error}")
counts = {category.name().strip("'"): category.num_items() for category in database.each_category()}

broken = sorted(rule for rule, count in counts.items() if count > 0)
for rule in broken:
    print(f"{rule}: {counts[rule]} markers{' (allowed)' if rule in args.allow else ''}")
others = [rule for rule in broken if rule not in args.allow]
if others:
    fail(f"{len(others)} rules broken: {', '.join(others)}")
print(f"density: PASS, {len(ran)} rules ran, broken only {', '.join(broken) or 'none'}")
