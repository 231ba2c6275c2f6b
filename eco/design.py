#!/usr/bin/env python3
"""Writes the design description of the ECO's patched copy: RTL, bench and model paths point into it.

usage: design.py DESIGN_JSON COPY_DIR OUT_JSON [PORT=PERIOD_NS ...]

A speed grade gives its clocks' periods, which become their targets too.
"""

import json
import sys


def moved(path, copy):
    return f"{copy}/{path}" if path.startswith(("rtl/", "tb/")) else path


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__.strip())
    source, copy, out = sys.argv[1:4]
    periods = {}
    for pair in sys.argv[4:]:
        port, _, period = pair.partition("=")
        periods[port] = float(period)
    with open(source) as file:
        design = json.load(file)
    design["files"] = [moved(path, copy) for path in design["files"]]
    design["bench"]["files"] = [moved(path, copy) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"], copy)
    for clock in design["clocks"]:
        if clock["port"] in periods:
            clock["period_ns"] = clock["target_ns"] = periods.pop(clock["port"])
    if periods:
        sys.exit(f"design.py: no clock on {', '.join(periods)}")
    with open(out, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")


if __name__ == "__main__":
    main()
