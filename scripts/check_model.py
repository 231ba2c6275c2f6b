#!/usr/bin/env python3
# usage: check_model.py CORNER MODEL_LIB NETLIST SPEF SDC WORK LIB...

import os
import re
import subprocess
import sys
from pathlib import Path

TOP = "penpont_dmc"
WRAPPER = "penpont_dmc_wrapper"

# The model's clock-to-output tables step from 5.76 to 46.08 fF around the 5 fF port load,
# and their linear reading puts an output up to about 1 ps off the flat figure. A model of
# another corner is tens of picoseconds off in every group.
TOLERANCE_PS = 2.0

# rst_n and the TAP inputs are left out. Their bounds ignore clock latency, which the model
# has already folded into its checks, so their model slack reads high by the tree's latency.
GROUPS = [
    ("sch inputs", "sch_*", "input"),
    ("sch outputs", "sch_*", "output"),
    ("dfi0 inputs", "dfi0_*", "input"),
    ("dfi0 outputs", "dfi0_*", "output"),
    ("dfi1 inputs", "dfi1_*", "input"),
    ("dfi1 outputs", "dfi1_*", "output"),
    ("ahb inputs", "ahb_*", "input"),
    ("ahb outputs", "ahb_*", "output"),
    ("hresetn", "hresetn", "input"),
    ("err outputs", "err_*", "output"),
    ("scan inputs", "scan_in*", "input"),
    ("scan outputs", "scan_out*", "output"),
    ("tdo", "tdo", "output"),
]

SLACK_PROCS = """
proc group_slack {name pattern direction} {
  set ports [get_ports -quiet -filter "direction == $direction" $pattern]
  foreach side {max min} {
    set worst ""
    if {[llength $ports]} {
      if {$direction eq "input"} {
        set ends [find_timing_paths -from $ports -path_delay $side -group_path_count 1 -sort_by_slack]
      } else {
        set ends [find_timing_paths -to $ports -path_delay $side -group_path_count 1 -sort_by_slack]
      }
      foreach end $ends {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
    puts "slack {$name} $side [expr {$worst eq "" ? "none" : $worst}]"
  }
}
"""

GROUP_CALLS = "".join(f"group_slack {{{name}}} {{{ports}}} {direction}\n" for name, ports, direction in GROUPS)

report = []


def say(line):
    print(line)
    report.append(line)


def finish(work, passed):
    say("model check passed" if passed else "model check failed")
    if work.is_dir():
        (work / "report.txt").write_text("\n".join(report) + "\n")
    sys.exit(0 if passed else 1)


def fail(work, message):
    say(f"FAIL {message}")
    finish(work, False)


def run_sta(work, script, name):
    script_file = work / f"{name}.tcl"
    log = work / f"{name}.log"
    script_file.write_text(script + 'puts "session done"\n')
    threads = os.environ.get("THREADS", "4")
    with open(log, "w") as handle:
        status = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", threads, "-exit", str(script_file)],
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    text = log.read_text()
    if status != 0 or not re.search(r"^session done$", text, re.M):
        fail(work, f"the timer stopped in {script_file} (exit {status}), see {log}")
    return text


def read_slacks(work, text, source):
    slacks = {}
    for name, side, value in re.findall(r"^slack \{(.+)\} (max|min) (\S+)$", text, re.M):
        slacks[(name, side)] = None if value == "none" else float(value)
    if len(slacks) != 2 * len(GROUPS):
        fail(work, f"{source}: {len(slacks)} of {2 * len(GROUPS)} group slacks found")
    return slacks


def wrapper_netlist(ports):
    buses = {}
    for name, direction in ports:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = buses.setdefault(base, [direction, []])
        if index is not None:
            entry[1].append(index)
    declarations = []
    connections = []
    for base, (direction, indices) in buses.items():
        width = f"[{max(indices)}:{min(indices)}] " if indices else ""
        declarations.append(f"  {direction} {width}{base}")
        connections.append(f"    .{base}({base})")
    return (f"module {WRAPPER} (\n" + ",\n".join(declarations) + "\n);\n\n"
            f"  {TOP} u_block (\n" + ",\n".join(connections) + "\n  );\n\nendmodule\n")


# Port delays against a register's clock arrival become delays at the ideal clock port. The
# timer takes the late arrival at the reference pin for setup and the early one for hold, for
# inputs and outputs alike. The model's delay arcs are nominal and its checks already derated,
# so the global derates stay and those of the register files inside it go.
def wrapper_constraints(work, sdc, arrivals):
    lines = []
    for line in sdc.replace("\\\n", " ").splitlines():
        words = line.split()
        if not words or line.startswith("#") or words[0] == "current_design":
            continue
        if words[0] == "set_timing_derate" and "[get_lib_cells" in line:
            continue
        if words[0] in {"set_input_delay", "set_output_delay"}:
            match = re.search(r"-reference_pin \[get_pins \{(.+?)\}\] ", line)
            if match:
                pin = match.group(1)
                if pin not in arrivals:
                    fail(work, f"no clock arrival for the reference pin {pin}")
                late, early = arrivals[pin]
                rest = line[len(words[0]) + 1 + len(words[1]):].replace(match.group(0), "")
                sides = [side for side in ("max", "min") if f" -{side} " in rest] or ["max", "min"]
                for side in sides:
                    offset = late if side == "max" else early
                    delay = float(words[1]) + (offset if words[0] == "set_input_delay" else -offset)
                    options = rest if f" -{side} " in rest else f" -{side} -add_delay" + rest.replace(" -add_delay", "")
                    lines.append(f"{words[0]} {delay:.4f}{options}")
                continue
        elif words[0] not in {"create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_max_delay",
                              "set_false_path", "set_case_analysis", "set_load", "set_timing_derate"}:
            fail(work, f"no rule for '{words[0]}' of the flat constraints")
        lines.append(line)
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) < 8:
        print("usage: check_model.py CORNER MODEL_LIB NETLIST SPEF SDC WORK LIB...")
        sys.exit(2)
    corner, model, netlist, spef, sdc, work = sys.argv[1:7]
    libs = sys.argv[7:]
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    for path in [model, netlist, spef, sdc] + libs:
        if not Path(path).is_file():
            fail(work, f"{path} is missing")

    # flat timing of the netlist
    flat_sdc = work / "flat.sdc"
    reads = "".join(f"read_liberty {{{lib}}}\n" for lib in libs)
    flat = run_sta(work, f"""{reads}
read_verilog {{{netlist}}}
link_design {TOP}
read_spef {{{spef}}}
set clock_tree_built 1
read_sdc {{{sdc}}}
write_sdc -no_timestamp -digits 4 {{{flat_sdc}}}
{SLACK_PROCS}
{GROUP_CALLS}
foreach port [get_ports *] {{
  puts "port [get_full_name $port] [get_property $port direction]"
}}
foreach {{key clock_pin}} [array get ::clock_arrival::chosen] {{
  puts "arrival {{[get_full_name $clock_pin]}} [get_property $clock_pin arrival_max_rise] [get_property $clock_pin arrival_min_rise]"
}}
""", "flat")
    flat_slacks = read_slacks(work, flat, "flat timing")
    ports = re.findall(r"^port (\S+) (input|output)$", flat, re.M)
    if not ports:
        fail(work, "flat timing listed no ports")
    arrivals = {pin: (float(late), float(early))
                for pin, late, early in re.findall(r"^arrival \{(.+)\} (\S+) (\S+)$", flat, re.M)}

    # the model alone in a wrapper, with the same clocks and port budgets
    (work / "wrapper.v").write_text(wrapper_netlist(ports))
    (work / "wrapper.sdc").write_text(wrapper_constraints(work, flat_sdc.read_text(), arrivals))
    alone = run_sta(work, f"""read_liberty {{{model}}}
read_verilog {{{work / "wrapper.v"}}}
link_design {WRAPPER}
read_sdc {{{work / "wrapper.sdc"}}}
{SLACK_PROCS}
{GROUP_CALLS}
""", "model")
    model_slacks = read_slacks(work, alone, "model timing")

    failures = []
    say(f"{corner}: {model} alone against flat timing, tolerance {TOLERANCE_PS:.1f} ps")
    say(f"{'group':<14} {'check':<6} {'model_ps':>9} {'flat_ps':>9} {'diff_ps':>8}")
    for name, _, _ in GROUPS:
        for side, check in (("max", "setup"), ("min", "hold")):
            model_slack = model_slacks[(name, side)]
            flat_slack = flat_slacks[(name, side)]
            if model_slack is None or flat_slack is None:
                shown = ["untimed" if value is None else f"{value:.1f}" for value in (model_slack, flat_slack)]
                say(f"{name:<14} {check:<6} {shown[0]:>9} {shown[1]:>9} {'-':>8}")
                failures.append(f"{corner} {name} {check}: untimed in the model or the flat netlist")
                continue
            difference = model_slack - flat_slack
            say(f"{name:<14} {check:<6} {model_slack:9.1f} {flat_slack:9.1f} {difference:+8.1f}")
            if abs(difference) > TOLERANCE_PS:
                failures.append(f"{corner} {name} {check}: model slack {model_slack:.1f} ps, "
                                f"flat {flat_slack:.1f} ps, {difference:+.1f} ps apart")
    for failure in failures:
        say(f"FAIL {failure}")
    finish(work, not failures)


main()
