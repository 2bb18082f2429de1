import argparse
import json


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design.json of the sources that the grade lays out")
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock", required=True, nargs=2, metavar=("PORT", "PERIOD"))
    parser.add_argument("--flow-config", required=True)
    parser.add_argument("--sdc", required=True, nargs="+")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    port, period = args.clock[0], float(args.clock[1])
    clocks = [clock for clock in design["clocks"] if clock["port"] == port]
    if len(clocks) != 1:
        raise SystemExit(f"grade design: {args.design} has {len(clocks)} clocks on port {port}")
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period
    design["flow"] = {"config": args.flow_config, "sdc": args.sdc}

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"grade design: {args.out} with {port} at {period:g} ns, flow {args.flow_config}")


if __name__ == "__main__":
    main()
