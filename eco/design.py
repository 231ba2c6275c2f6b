#!/usr/bin/env python3
"""Writes the design description of the ECO's patched copy: RTL, bench and model paths point into it.

A speed grade also gives its clocks' periods, which become their targets too, and its flow constraints. A
release whose bench has a run of its own names it with --run, which adds it to the bench runs of the sign-off.
The sign-off takes at most 12 runs, so such a release gives up one with --drop. A patch that creates an RTL file
names it with --add.
"""

import argparse
import json
import sys


def moved(path, copy):
    return f"{copy}/{path}" if path.startswith(("rtl/", "tb/")) else path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design")
    parser.add_argument("copy")
    parser.add_argument("out")
    parser.add_argument("--period", action="append", default=[], metavar="PORT=NS")
    parser.add_argument("--flow-sdc")
    parser.add_argument("--run", action="append", default=[], metavar="PLUSARGS")
    parser.add_argument("--drop", action="append", default=[], metavar="PLUSARGS")
    parser.add_argument("--add", action="append", default=[], metavar="RTL_FILE")
    args = parser.parse_args()

    with open(args.design) as file:
        design = json.load(file)
    for path in args.add:
        if path in design["files"] or not path.startswith("rtl/"):
            sys.exit(f"design.py: cannot add {path}")
        design["files"].append(path)
    design["files"] = [moved(path, args.copy) for path in design["files"]]
    design["bench"]["files"] = [moved(path, args.copy) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"], args.copy)

    periods = {}
    for pair in args.period:
        port, _, period = pair.partition("=")
        periods[port] = float(period)
    for clock in design["clocks"]:
        if clock["port"] in periods:
            clock["period_ns"] = clock["target_ns"] = periods.pop(clock["port"])
    if periods:
        sys.exit(f"design.py: no clock on {', '.join(periods)}")
    if args.flow_sdc:
        design["flow"]["sdc"] = [args.flow_sdc]
    for run in args.drop:
        if run not in design["bench"]["plusargs"]:
            sys.exit(f"design.py: the bench has no run {run}")
        design["bench"]["plusargs"].remove(run)
    for run in args.run:
        if run in design["bench"]["plusargs"]:
            sys.exit(f"design.py: the bench already runs {run}")
        design["bench"]["plusargs"].append(run)

    with open(args.out, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")


if __name__ == "__main__":
    main()
