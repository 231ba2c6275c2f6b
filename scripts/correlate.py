#!/usr/bin/env python3
"""The router's worst setup slack at SS and worst hold slack at FF of a routed layout, with the router's own
extraction, the open extractor's, global-route estimates on the platform's and on fitted wire values, and the
sign-off's own SPEF, each against the sign-off's figure for the same layout. One corner a session."""

import argparse
import json
import os
import subprocess
import sys


def session(arguments, corner, wires, rc, table):
    kind = wires.split(":")[0]
    label = f"{corner}_{kind}_{rc}"
    log = os.path.join(arguments.out, label + ".log")
    environment = dict(os.environ, CORRELATE_DB=arguments.db, CORRELATE_CORNER=corner, CORRELATE_PARASITICS=wires,
                       CORRELATE_SDC=arguments.sdc, CORRELATE_TABLE=table, CORRELATE_RC=rc)
    print(f"correlate: {label}", flush=True)
    with open(log, "w") as handle:
        status = subprocess.run(f"{arguments.router} scripts/correlate.tcl", shell=True, env=environment,
                                stdout=handle, stderr=subprocess.STDOUT).returncode

    # the session's own line, the last of the table
    fields = []
    if os.path.exists(table):
        with open(table) as handle:
            lines = handle.read().splitlines()
        fields = lines[-1].split() if len(lines) > 1 else []
    if status != 0 or fields[:3] != [corner, kind, rc]:
        with open(log) as handle:
            sys.stdout.write("".join(handle.readlines()[-20:]))
        sys.exit(f"correlate: the session {label} failed, see {log}")
    return float(fields[3]), float(fields[4])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--router", required=True, help="command that runs a script in the router")
    parser.add_argument("--db", required=True, help="routed database")
    parser.add_argument("--sdc", required=True, help="the mode's constraints")
    parser.add_argument("--signoff", required=True, help="folder of a sign-off run of the same layout")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--judged", default="open", help="the parasitics that the flow's timer uses, held to --limit")
    parser.add_argument("--limit", type=float, default=5.0, help="largest difference from the sign-off, ps")
    parser.add_argument("--again", action="store_true", help="judge the sessions of an earlier run in --out again")
    parser.add_argument("--out", required=True, help="folder for the logs and tables")
    arguments = parser.parse_args()

    for path in (arguments.db, arguments.sdc):
        if not os.path.isfile(path):
            sys.exit(f"correlate: no file {path}")
    report = os.path.join(arguments.signoff, "report.json")
    if not os.path.isfile(report):
        sys.exit(f"correlate: no sign-off report {report}")
    with open(report) as handle:
        figures = json.load(handle).get("figures", {})
    signoff = {}
    for corner, side in (("SS", "setup"), ("FF", "hold")):
        key = f"{side}_slack_{arguments.mode}_{corner}_ns"
        if not isinstance(figures.get(key), (int, float)):
            sys.exit(f"correlate: {report} has no figure {key}")
        signoff[corner] = figures[key] * 1e3

    os.makedirs(arguments.out, exist_ok=True)
    table = os.path.join(arguments.out, "sessions.txt")
    rows = []
    if arguments.again:
        with open(table) as handle:
            for line in handle.read().splitlines()[1:]:
                corner, wires, rc, setup, hold = line.split()[:5]
                rows.append((corner, wires, rc, float(setup), float(hold)))
    else:
        if os.path.exists(table):
            os.remove(table)
        for corner in ("SS", "FF"):
            spef = os.path.join(arguments.signoff, "parasitics", f"{corner}.spef")
            if not os.path.isfile(spef):
                sys.exit(f"correlate: no sign-off SPEF {spef}")
            for wires, rc in (("router", "platform"), ("open", "platform"), ("global", "platform"),
                              ("global", "fitted"), (f"spef:{spef}", "platform")):
                setup, hold = session(arguments, corner, wires, rc, table)
                rows.append((corner, wires.split(":")[0], rc, setup, hold))

    lines = [f"{'corner':6} {'wires':8} {'rc':10} {'setup_ps':>9} {'hold_ps':>8} {'signoff_ps':>11} {'difference_ps':>14}"]
    for corner, wires, rc, setup, hold in rows:
        router = setup if corner == "SS" else hold
        lines.append(f"{corner:6} {wires:8} {rc:10} {setup:9.1f} {hold:8.1f} {signoff[corner]:11.1f} "
                     f"{round(router - signoff[corner], 1) + 0.0:14.1f}")
    lines.append(f"sign-off figures from {report}: setup at SS, hold at FF, mode {arguments.mode}")

    # the flow's own timer against the sign-off
    failures = []
    for corner in ("SS", "FF"):
        judged = [row for row in rows if row[0] == corner and row[1] == arguments.judged and row[2] == "platform"]
        if len(judged) != 1:
            failures.append(f"{corner}: no single session with {arguments.judged} parasitics")
            continue
        router = judged[0][3] if corner == "SS" else judged[0][4]
        difference = router - signoff[corner]
        if abs(difference) > arguments.limit:
            side = "setup" if corner == "SS" else "hold"
            failures.append(f"{corner}: the router reads {side} {router:.1f} ps with {arguments.judged} parasitics, "
                            f"{difference:+.1f} ps from the sign-off's {signoff[corner]:.1f} ps, beyond {arguments.limit:.1f} ps")
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("CORRELATION FAIL" if failures else "CORRELATION PASS")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(arguments.out, "correlation.txt"), "w") as handle:
        handle.write(text)
    print(text, end="")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
