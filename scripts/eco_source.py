#!/usr/bin/env python3
# The patched copy's design.json names its files from the copy's folder, while sign-off and the simulator run from
# the project's root. Every path of the copy gets the copy's folder in front, and each bench run is told where its
# cases lie.
import argparse
import filecmp
import json
import os
import shutil
import sys


def sync(staging, source):
    # files whose content is unchanged keep their dates, so that make rebuilds only what the patch changed
    changed = 0
    for folder, _, names in os.walk(staging):
        target = os.path.join(source, os.path.relpath(folder, staging))
        os.makedirs(target, exist_ok=True)
        for name in names:
            new, old = os.path.join(folder, name), os.path.join(target, name)
            if not os.path.isfile(old) or not filecmp.cmp(new, old, shallow=False):
                shutil.copyfile(new, old)
                changed += 1
    for folder, _, names in os.walk(source):
        for name in names:
            kept = os.path.join(staging, os.path.relpath(os.path.join(folder, name), source))
            if not os.path.isfile(kept):
                os.remove(os.path.join(folder, name))
                changed += 1
    return changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="folder of the patched copy, relative to the project's root")
    parser.add_argument("--staging", required=True, help="folder where the copy was patched")
    args = parser.parse_args()

    path = os.path.join(args.staging, "design.json")
    with open(path) as handle:
        design = json.load(handle)

    def moved(name):
        if not os.path.exists(os.path.join(args.staging, name)):
            sys.exit(f"eco source: {name} is named in {path} but missing from the copy")
        return os.path.join(args.source, name)

    design["files"] = [moved(name) for name in design["files"]]
    design["inc"] = [moved(name) for name in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(name) for name in bench["files"]]
    bench["inc"] = [moved(name) for name in bench["inc"]]
    bench["data"] = [moved(name) for name in bench["data"]]
    cases = moved("tests/cases") + "/"
    bench["plusargs"] = [f"{entry} +cases={cases}" for entry in bench["plusargs"]]
    design["model"] = moved(design["model"])

    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    changed = sync(args.staging, args.source)
    shutil.rmtree(args.staging)
    print(f"eco source: {changed} files written; {os.path.join(args.source, 'design.json')} names {len(design['files'])} design files and {len(bench['plusargs'])} bench runs "
          f"from {args.source}")


if __name__ == "__main__":
    main()
