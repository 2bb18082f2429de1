#!/usr/bin/env python3
# The patched copy's design.json names its files from the copy's folder, while sign-off and the simulator run from
# the project's root. Every path of the copy gets the copy's folder in front, and each bench run is told where its
# cases lie.
import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="folder of the patched copy, relative to the project's root")
    args = parser.parse_args()

    path = os.path.join(args.source, "design.json")
    with open(path) as handle:
        design = json.load(handle)

    def moved(name):
        full = os.path.join(args.source, name)
        if not os.path.exists(full):
            sys.exit(f"eco source: {name} is named in {path} but missing from the copy")
        return full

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
    print(f"eco source: {path} names {len(design['files'])} design files and {len(bench['plusargs'])} bench runs "
          f"from {args.source}")


if __name__ == "__main__":
    main()
