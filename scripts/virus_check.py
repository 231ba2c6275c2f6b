#!/usr/bin/env python3
"""Static drop at the power-virus load with every clock gate open, against the IR-drop limit, with the
same script's figures at the bench's own activity compared with the sign-off run that gave the activity.

usage: virus_check.py inputs DEF SIGNOFF_DIR
       virus_check.py judge DROP_DIR SIGNOFF_DIR LIMITS_TOML [--power POWER_DIR] [--load-scale FACTOR]
                      [--limit-scale FACTOR] [--tolerance PCT]
"""

import argparse
import csv
import hashlib
import json
import re
import sys
import tomllib

LOADS = [
    ("bench", "bench activity"),
    ("open", "every clock gate open"),
    ("bound", "gates open, logic below at its bound"),
]
JUDGED = ("open", "bound")


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def signoff_report(folder):
    try:
        with open(f"{folder}/report.json") as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        fail(f"inputs: no sign-off report in {folder} ({error})")
    if not {"power", "ir"} <= report.get("checks", {}).keys():
        fail(f"inputs: the sign-off run in {folder} ran no power and ir checks")
    return report


def inputs(def_path, folder):
    report = signoff_report(folder)
    digest = hashlib.sha256()
    try:
        with open(def_path, "rb") as file:
            for block in iter(lambda: file.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        fail(f"inputs: {error}")
    layouts = [name for name, value in report["inputs"].items() if name.endswith(".def")]
    if not any(report["inputs"][name] == digest.hexdigest() for name in layouts):
        fail(f"inputs: the sign-off run in {folder} judged {', '.join(layouts) or 'no DEF'}, not {def_path}")
    print(f"PASS inputs: the sign-off run in {folder} judged this layout")


def supply_volts(folder):
    for line in open(f"{folder}/VDD.vsrc"):
        return float(line.split(",")[3])
    fail(f"{folder}/VDD.vsrc is empty")


def worst_drop(path, net, supply):
    worst = None
    with open(path) as file:
        for row in csv.DictReader(file):
            try:
                volts = float(row["Voltage"])
                x, y = float(row["X location"]), float(row["Y location"])
            except (KeyError, TypeError, ValueError):
                fail(f"{path}: unreadable row {row}")
            drop = (supply - volts if net == "VDD" else volts) * 1e3
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"].replace("\\", ""), x, y)
    if worst is None:
        fail(f"{path} holds no voltage")
    return worst


def power_figures(path):
    figures = {}
    for line in open(path):
        words = line.split()
        if len(words) != 2:
            fail(f"{path}: unreadable line {line.strip()}")
        figures[words[0]] = float(words[1])
    if "power_mw" not in figures:
        fail(f"{path} has no power_mw")
    return figures


def signoff_drops(report, supply):
    drops = {}
    for item in report["checks"]["ir"]["items"]:
        match = re.match(r"drop/(\w+)$", item["name"])
        value = re.match(r"([0-9.]+) % ", item["text"])
        if match and value:
            drops[match[1]] = float(value[1]) / 100 * supply * 1e3
    if set(drops) != {"VDD", "VSS"}:
        fail(f"the sign-off report gives no drop for both rails: {drops}")
    return drops


def judge(args):
    with open(args.limits, "rb") as file:
        limits = tomllib.load(file)
    limit_pct = limits["limits"]["ir_drop_pct"] * args.limit_scale
    report = signoff_report(args.signoff)
    supply = supply_volts(args.out)
    limit_mv = limit_pct / 100 * supply * 1e3

    figures, drops = {}, {}
    for load, _ in LOADS:
        figures[load] = {name: value * args.load_scale
                         for name, value in power_figures(f"{args.power or args.out}/{load}/power.txt").items()}
        drops[load] = {net: worst_drop(f"{args.out}/{load}/{net}.voltage.csv", net, supply) for net in ("VDD", "VSS")}

    signoff_power = report["checks"]["power"]["figures"]["power_mw"]["value"]
    signoff_drop = signoff_drops(report, supply)
    rows = [("load", "mW", "VDD mV", "VSS mV", "VDD at 1.25x", "VSS at 1.25x")]
    for load, title in LOADS:
        rows.append((title, f"{figures[load]['power_mw']:.2f}",
                     *(f"{drops[load][net][0]:.2f} ({drops[load][net][0] / supply / 10:.2f}%)" for net in ("VDD", "VSS")),
                     *(f"{1.25 * drops[load][net][0] / supply / 10:.2f}%" for net in ("VDD", "VSS"))))
    rows.append(("sign-off, bench activity", f"{signoff_power:.2f}",
                 *(f"{signoff_drop[net]:.2f} ({signoff_drop[net] / supply / 10:.2f}%)" for net in ("VDD", "VSS")), "", ""))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    parts = ("clock", "sequential", "combinational", "macro")
    for load, title in LOADS:
        print(f"{title}: " + ", ".join(f"{part} {figures[load][f'{part}_power_mw']:.2f}" for part in parts) + " mW")
    for load in JUDGED:
        for net in ("VDD", "VSS"):
            drop, instance, x, y = drops[load][net]
            print(f"{load} {net} worst at {instance} ({x:g}, {y:g})")

    failed = []
    gaps = {"power": 100 * (figures["bench"]["power_mw"] / signoff_power - 1)}
    gaps |= {net: 100 * (drops["bench"][net][0] / signoff_drop[net] - 1) for net in ("VDD", "VSS")}
    text = ", ".join(f"{name} {gap:+.2f}%" for name, gap in gaps.items())
    if all(abs(gap) <= args.tolerance for gap in gaps.values()):
        print(f"PASS correlation: at the bench's activity, against the sign-off: {text} (at most {args.tolerance:g}%)")
    else:
        failed.append(f"correlation: at the bench's activity, against the sign-off: {text} (at most {args.tolerance:g}%)")
    for load in JUDGED:
        for net in ("VDD", "VSS"):
            drop = drops[load][net][0]
            text = f"{load} {net} drops {drop:.2f} mV ({drop / supply / 10:.2f}%, at most {limit_pct:g}% or {limit_mv:.2f} mV)"
            if drop <= limit_mv:
                print(f"PASS {text}")
            else:
                failed.append(text)
    for text in failed:
        print(f"FAIL {text}")
    print(f"VIRUS DROP {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(usage=__doc__.strip().split("usage: ")[1])
    commands = parser.add_subparsers(dest="command", required=True)
    check_inputs = commands.add_parser("inputs")
    check_inputs.add_argument("def_path")
    check_inputs.add_argument("signoff")
    check_judge = commands.add_parser("judge")
    check_judge.add_argument("out")
    check_judge.add_argument("signoff")
    check_judge.add_argument("limits")
    check_judge.add_argument("--power")
    check_judge.add_argument("--load-scale", type=float, default=1.0)
    check_judge.add_argument("--limit-scale", type=float, default=1.0)
    check_judge.add_argument("--tolerance", type=float, default=1.0)
    args = parser.parse_args()
    try:
        if args.command == "inputs":
            inputs(args.def_path, args.signoff)
            return 0
        return judge(args)
    except OSError as error:
        fail(f"cannot run: {error}")


if __name__ == "__main__":
    sys.exit(main())
