#!/usr/bin/env python3
# usage: check_spares.py DEF REPORT --settings FILE... --lef FILE... [--taken FILE]

import argparse
import math
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter, defaultdict
from pathlib import Path

# spare kinds and the cell families each may use
GATE_FAMILIES = {
    "inv": "INV",
    "buf": "BUF",
    "delay": "HB[1-4]",
    "nand2": "NAND2",
    "nand3": "NAND3",
    "nor2": "NOR2",
    "nor3": "NOR3",
    "and2": "AND2",
    "and3": "AND3",
    "or2": "OR2",
    "or3": "OR3",
    "or5": "OR5",
    "xor2": "XOR2",
    "xnor2": "XNOR2",
    "aoi21": "AOI21",
    "oai21": "OAI21",
    "aoi22": "AOI22",
    "oai22": "OAI22",
    "ao21": "AO21",
    "oa21": "OA21",
    "ao22": "AO22",
    "oa22": "OA22",
    "ao32": "AO32",
    "oa211": "OA211",
    "maj": "MAJ",
    # the kit has no multiplexer, so a spare mux2 is an AO22 with its own select pair
    "mux2": "AO22",
}
FLOP_FAMILY = "SDFH"
TIE_CELLS = {"tielo": "TIELO", "tiehi": "TIEHI"}
KIT_SUFFIX = "_ASAP7_75t_(?:R|L|SL)"

SPARE_NAME = re.compile(r"spare_(\d{3})_([a-z][a-z0-9]*)(?:_\d+)?")
REGISTER_MASTER = re.compile(r"(?:DFF|SDF)")
BUFFER_MASTER = re.compile(r"(?:BUF|HB[1-4])x")
INVERTER_MASTER = re.compile(r"INVx")
EXCLUDED_MASTER = re.compile(r"(?:FILLER|TAPCELL)")
ROTATED = {"E", "W", "FE", "FW"}
TRACE_LIMIT = 200

report = []
failures = []


def say(line=""):
    print(line)
    report.append(line)


def fail(message):
    failures.append(message)


def plain(name):
    return name.replace("\\", "")


# settings, sourced in order by the Tcl shell, so that later files override
READER = """
foreach spares_settings_file $argv {
  if {[catch {source $spares_settings_file} spares_message]} {
    puts stderr "$spares_settings_file: $spares_message"
    exit 1
  }
}
if {[info exists spare_control_units]} {
  puts "spares-setting units-listed"
  foreach spares_unit $spare_control_units {
    puts "spares-setting unit $spares_unit"
  }
}
foreach {spares_key spares_name} {distance spare_distance enable scan_enable} {
  if {[info exists $spares_name]} {
    puts "spares-setting $spares_key [set $spares_name]"
  }
}
"""


def read_settings(paths):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(READER)
        reader = handle.name
    try:
        result = subprocess.run(["tclsh", reader, *paths], capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"settings: the Tcl shell did not run ({error})")
        return None
    finally:
        os.unlink(reader)
    if result.returncode != 0:
        message = (result.stderr.strip().splitlines() or ["no message"])[0]
        fail(f"settings: {message}")
        return None

    settings = {"units": [], "listed": False}
    for line in result.stdout.splitlines():
        words = line.split(" ", 2)
        if words[0] != "spares-setting":
            continue
        if words[1] == "units-listed":
            settings["listed"] = True
        elif words[1] == "unit":
            settings["units"].append(plain(words[2]))
        else:
            settings[words[1]] = words[2] if len(words) > 2 else ""
    names = " ".join(paths)
    if not settings["listed"]:
        fail(f"settings: spare_control_units is not set in {names}")
    elif not settings["units"]:
        fail(f"settings: spare_control_units is empty in {names}")
    try:
        settings["distance"] = float(settings.get("distance", "none"))
        if not settings["distance"] > 0:
            raise ValueError
    except ValueError:
        fail(f"settings: spare_distance is not a positive number in {names}")
        settings["distance"] = None
    if not settings.get("enable"):
        fail(f"settings: scan_enable is not set in {names}")
    return settings


def read_lefs(paths):
    cells = {}
    for path in paths:
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            fail(f"lef: {path} cannot be read ({error.strerror})")
            continue
        found = 0
        macro = None
        pin = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = {"class": "", "size": None, "pins": {}}
                cells[words[1]] = macro
                found += 1
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = words[1] if len(words) > 1 else ""
            elif words[0] == "SIZE" and len(words) >= 4:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) > 1:
                pin = {"direction": "", "use": "SIGNAL"}
                macro["pins"][words[1]] = pin
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] in macro["pins"]:
                    pin = None
                elif words[1] in cells and cells[words[1]] is macro:
                    macro = None
        if not found:
            fail(f"lef: {path} holds no cell")
    return cells


def section(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start + 1)
    if start < 0 or end < 0:
        return None
    body = text[text.index(";", start) + 1:end]
    return [statement.strip() for statement in body.split(";") if statement.strip()]


def read_def(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"def: {path} cannot be read ({error.strerror})")
        return None
    except UnicodeDecodeError:
        fail(f"def: {path} is not a text file")
        return None
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)", text, re.M)
    components = section(text, "COMPONENTS")
    nets = section(text, "NETS")
    if not units or components is None or nets is None:
        fail(f"def: {path} has no units, components or nets")
        return None
    scale = float(units.group(1))

    layout = {"components": {}, "ports": {}, "nets": {}, "pin_nets": {}}
    unparsed = []
    for statement in components:
        match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        if not match:
            unparsed.append(statement)
            continue
        record = {"master": match.group(2), "location": None}
        placed = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if placed:
            record["location"] = (int(placed.group(1)) / scale, int(placed.group(2)) / scale)
            record["orient"] = placed.group(3)
        layout["components"][match.group(1)] = record

    for statement in section(text, "PINS") or []:
        match = re.match(r"-\s+(\S+)", statement)
        if not match:
            unparsed.append(statement)
            continue
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
        layout["ports"][match.group(1)] = direction.group(1) if direction else ""

    for statement in nets:
        match = re.match(r"-\s+(\S+)", statement)
        if not match:
            unparsed.append(statement)
            continue
        head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        layout["nets"][match.group(1)] = members
        for member in members:
            layout["pin_nets"][member] = match.group(1)

    if unparsed:
        fail(f"def: {len(unparsed)} statements of {path} not understood, the first: {unparsed[0][:80]}")
    return layout


class Layout:
    def __init__(self, layout, cells, enable_port):
        self.components = layout["components"]
        self.ports = layout["ports"]
        self.nets = layout["nets"]
        self.pin_nets = layout["pin_nets"]
        self.cells = cells
        self.enable_port = enable_port

    def direction(self, owner, pin):
        if owner == "PIN":
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.ports.get(pin, ""), "INOUT")
        master = self.components.get(owner, {}).get("master")
        return self.cells.get(master, {}).get("pins", {}).get(pin, {}).get("direction", "")

    def net(self, owner, pin):
        return self.pin_nets.get((owner, pin))

    def drivers(self, net):
        return [member for member in self.nets.get(net, []) if self.direction(*member) == "OUTPUT"]

    def others(self, net, owner, pin):
        return [member for member in self.nets.get(net, []) if member != (owner, pin)]

    def master(self, owner):
        return self.components.get(owner, {}).get("master", "")

    def input_net(self, owner):
        pins = self.cells[self.master(owner)]["pins"]
        inputs = [name for name, pin in pins.items() if pin["direction"] == "INPUT" and pin["use"] == "SIGNAL"]
        return self.net(owner, inputs[0]) if len(inputs) == 1 else None

    # Follows a net back through buffers and inverters to its source.
    def source(self, net):
        inversions = 0
        for _ in range(TRACE_LIMIT):
            drivers = self.drivers(net) if net else []
            if len(drivers) != 1:
                return None, inversions
            owner, pin = drivers[0]
            master = self.master(owner)
            if owner != "PIN" and (BUFFER_MASTER.match(master) or INVERTER_MASTER.match(master)):
                inversions += bool(INVERTER_MASTER.match(master))
                net = self.input_net(owner)
                continue
            return drivers[0], inversions
        return None, inversions

    def on_scan_enable(self, net):
        source, inversions = self.source(net)
        return source == ("PIN", self.enable_port) and inversions % 2 == 0

    def from_scan_output(self, net):
        source, _ = self.source(net)
        if source is None:
            return False
        owner, pin = source
        return owner == "PIN" or (self.master(owner).startswith("SDF") and pin == "QN")

    def centre(self, owner):
        record = self.components[owner]
        width, height = self.cells[record["master"]]["size"]
        if record["orient"] in ROTATED:
            width, height = height, width
        x, y = record["location"]
        return x + width / 2.0, y + height / 2.0


def family_pattern(family):
    return re.compile(f"(?:{family})x[0-9p]+{KIT_SUFFIX}")


def check_tie(layout, spares, cluster, owner, pin):
    net = layout.net(owner, pin)
    if net is None:
        return f"{pin} is unconnected"
    drivers = layout.drivers(net)
    if len(drivers) != 1 or drivers[0][0] not in spares or spares[drivers[0][0]]["kind"] not in TIE_CELLS:
        return f"{pin} is on {plain(net)}, which no spare tie cell drives"
    if spares[drivers[0][0]]["cluster"] != cluster:
        return f"{pin} is tied by {drivers[0][0]} of another cluster"
    return None


def check_gate(layout, spares, name, spare):
    pins = layout.cells[spare["master"]]["pins"]
    for pin, record in pins.items():
        if record["use"] in ("POWER", "GROUND"):
            continue
        if record["direction"] == "INPUT":
            problem = check_tie(layout, spares, spare["cluster"], name, pin)
            if problem:
                fail(f"spare: {name} {problem}")
        elif record["direction"] == "OUTPUT":
            net = layout.net(name, pin)
            others = layout.others(net, name, pin) if net else []
            if others:
                fail(f"spare: {name} {pin} drives {plain(net)}, fanout {len(others)}")


def check_flop(layout, spares, name, spare, taken):
    cluster = spare["cluster"]

    clock = layout.net(name, "CLK")
    drivers = layout.drivers(clock) if clock else []
    if clock is None:
        fail(f"spare: {name} CLK is unconnected")
    elif len(drivers) != 1:
        fail(f"spare: {name} CLK is on {plain(clock)}, which has {len(drivers)} drivers")
    elif layout.master(drivers[0][0]).startswith(("TIELO", "TIEHI")):
        fail(f"spare: {name} CLK is tied")

    # a taken flip-flop keeps its clock and its place in the chain, with D on the new logic
    problem = None if taken else check_tie(layout, spares, cluster, name, "D")
    if problem:
        fail(f"spare: {name} {problem}")

    enable = layout.net(name, "SE")
    scan_in = layout.net(name, "SI")
    output = layout.net(name, "QN")
    loads = len(layout.others(output, name, "QN")) if output else 0
    tied = check_tie(layout, spares, cluster, name, "SE") is None and \
        check_tie(layout, spares, cluster, name, "SI") is None and loads == 0
    chained = enable is not None and layout.on_scan_enable(enable) and \
        scan_in is not None and layout.from_scan_output(scan_in) and loads > 0
    if tied:
        return "tied off"
    if chained:
        return "in a chain"

    def state(pin, net, test, good):
        if net is None:
            return "unconnected"
        if check_tie(layout, spares, cluster, name, pin) is None:
            return "tied"
        return good if test(net) else f"on {plain(net)}"

    fail(f"spare: {name} is neither in a chain nor tied off "
         f"(SE {state('SE', enable, layout.on_scan_enable, 'on the scan enable')}, "
         f"SI {state('SI', scan_in, layout.from_scan_output, 'from a scan output')}, QN fanout {loads})")
    return None


# The ECO's list of the spares it took: a header row, one row per spare, then a blank line before its pool table.
def read_taken(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"taken: {path} cannot be read ({error.strerror})")
        return None
    if not lines or lines[0].split()[:3] != ["patch", "kind", "spare"]:
        fail(f"taken: {path} does not start with the row 'patch kind spare x_um y_um'")
        return None
    taken = set()
    for number, line in enumerate(lines[1:], start=2):
        words = line.split()
        if not words:
            break
        if len(words) != 5:
            fail(f"taken: line {number} of {path} is not 'patch kind spare x_um y_um'")
            continue
        taken.add(words[2])
    if not taken:
        fail(f"taken: {path} lists no spare")
    return taken


def check(arguments):
    settings = read_settings(arguments.settings)
    cells = read_lefs(arguments.lef)
    parsed = read_def(arguments.layout_def)
    taken = read_taken(arguments.taken) if arguments.taken else set()
    if settings is None or parsed is None or not cells or taken is None:
        return
    layout = Layout(parsed, cells, settings.get("enable"))

    missing = Counter(record["master"] for record in layout.components.values() if record["master"] not in cells)
    if missing:
        master, count = missing.most_common(1)[0]
        fail(f"lef: {sum(missing.values())} cells of {len(missing)} masters have no LEF cell, the most {master} ({count})")
        return

    # placed cells, fill, taps and macros left out
    placed = sum(1 for record in layout.components.values()
                 if record["location"] and not EXCLUDED_MASTER.match(record["master"])
                 and cells[record["master"]]["class"] != "BLOCK")

    # spare cells by cluster and kind
    spares = {}
    for name, record in layout.components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.fullmatch(name)
        if not match:
            fail(f"spare: {name} does not follow spare_<cluster>_<kind>_<index>")
            continue
        cluster, kind = match.group(1), match.group(2)
        master = record["master"]
        if kind in TIE_CELLS:
            pattern = re.compile(f"{TIE_CELLS[kind]}x1{KIT_SUFFIX}")
        elif kind == "flop":
            pattern = family_pattern(FLOP_FAMILY)
        elif kind in GATE_FAMILIES:
            pattern = family_pattern(GATE_FAMILIES[kind])
        else:
            fail(f"spare: {name} is of the unknown kind {kind} ({master})")
            continue
        if not pattern.fullmatch(master):
            fail(f"spare: {name} is a {master}, which is no {kind}")
            continue
        if record["location"] is None:
            fail(f"spare: {name} is not placed")
            continue
        spares[name] = {"cluster": cluster, "kind": kind, "master": master}

    if not spares:
        fail(f"spare: no spare cell in {arguments.layout_def}")

    clusters = defaultdict(list)
    for name, spare in spares.items():
        clusters[spare["cluster"]].append(name)
    centroids = {}
    for cluster, names in clusters.items():
        points = [layout.centre(name) for name in names]
        centroids[cluster] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    for name in sorted(taken - spares.keys()):
        fail(f"taken: {plain(name)} is not a spare of the layout")
    taken = {name for name in taken if name in spares}

    # ties, open outputs and flip-flop hookup
    # A spare that the change took drives new logic, so only its clock and scan hookup are checked.
    modes = {}
    for cluster, names in sorted(clusters.items()):
        kinds = Counter(spares[name]["kind"] for name in names)
        for kind in TIE_CELLS:
            if not kinds[kind]:
                fail(f"spare: cluster {cluster} has no {kind} cell")
    for name, spare in sorted(spares.items()):
        if spare["kind"] == "flop":
            modes[name] = check_flop(layout, spares, name, spare, name in taken)
        elif spare["kind"] not in TIE_CELLS and name not in taken:
            check_gate(layout, spares, name, spare)

    # control-unit registers and their nearest cluster
    registers = {}
    for unit in settings["units"]:
        members = []
        for name, record in layout.components.items():
            if plain(name).startswith(unit) and REGISTER_MASTER.match(record["master"]):
                if record["location"] is None:
                    fail(f"distance: {plain(name)} is not placed")
                    continue
                members.append(name)
        if not members:
            fail(f"distance: the control unit {unit} matches no register")
        registers[unit] = members

    limit = settings["distance"]
    distances = {}
    if centroids:
        for name in {name for members in registers.values() for name in members}:
            x, y = layout.centre(name)
            distances[name] = min(math.hypot(x - cx, y - cy) for cx, cy in centroids.values())

    # pool
    say(f"spares: {len(spares)} cells in {len(clusters)} clusters, "
        f"{100.0 * len(spares) / placed if placed else 0:.2f}% of the {placed} placed cells (fill, taps and macros left out)")
    say()
    say("kind    cells  masters")
    by_kind = defaultdict(Counter)
    for spare in spares.values():
        by_kind[spare["kind"]][spare["master"]] += 1
    for kind, masters in sorted(by_kind.items()):
        listing = ", ".join(f"{master} {count}" for master, count in sorted(masters.items()))
        say(f"{kind:<7} {sum(masters.values()):>5}  {listing}")
    say()
    mixes = Counter(tuple(sorted(Counter(spares[name]["kind"] for name in names).items())) for names in clusters.values())
    usual = Counter(dict(mixes.most_common(1)[0][0])) if mixes else Counter()
    if usual:
        say("usual cluster: " + " ".join(f"{kind} {count}" for kind, count in sorted(usual.items())))
    say("cluster   x um    y um  cells  flip-flops    other than usual")
    for cluster, names in sorted(clusters.items()):
        x, y = centroids[cluster]
        kinds = Counter(spares[name]["kind"] for name in names)
        flops = Counter(modes.get(name) or "faulty" for name in names if spares[name]["kind"] == "flop")
        flop_text = ", ".join(f"{count} {mode}" for mode, count in sorted(flops.items())) or "none"
        short = " ".join(f"-{kind} {count}" for kind, count in sorted((usual - kinds).items()))
        extra = " ".join(f"+{kind} {count}" for kind, count in sorted((kinds - usual).items()))
        say(f"{cluster:<7} {x:>6.1f}  {y:>6.1f}  {len(names):>5}  {flop_text:<12}  {short} {extra}".rstrip())
    if modes:
        totals = Counter(mode or "faulty" for mode in modes.values())
        say("flip-flops: " + ", ".join(f"{count} {mode}" for mode, count in sorted(totals.items())))
    say()
    if arguments.taken:
        report_taken(spares, clusters, taken)

    # control units
    limit_text = f"{limit:.1f} um" if limit else "no limit"
    # The clusters in reach of a unit are those within the limit of at least one of its registers.
    say(f"control unit               registers  clusters  cells  worst um  register ({limit_text})")
    worst = None
    for unit, members in registers.items():
        measured = sorted(((distances[name], name) for name in members if name in distances), reverse=True)
        if not measured:
            say(f"{unit:<26} {len(members):>9}         -")
            continue
        places = [layout.centre(name) for name in members]
        reach = [cluster for cluster, (cx, cy) in centroids.items()
                 if limit and any(math.hypot(x - cx, y - cy) <= limit for x, y in places)]
        cells = sum(len(clusters[cluster]) for cluster in reach)
        say(f"{unit:<26} {len(members):>9}  {len(reach):>8}  {cells:>5}  {measured[0][0]:>8.2f}  {plain(measured[0][1])}")
        if worst is None or measured[0][0] > worst[0]:
            worst = measured[0]
        beyond = [entry for entry in measured if limit and entry[0] > limit]
        if beyond:
            fail(f"distance: registers out of reach in {unit}, {len(beyond)} of {len(members)} farther than {limit:.1f} um "
                 f"from every cluster, the worst {plain(beyond[0][1])} at {beyond[0][0]:.2f} um")
    if worst:
        say(f"worst control register: {plain(worst[1])} at {worst[0]:.2f} um from the nearest cluster")
    elif registers:
        fail("distance: no cluster to measure the control registers from")


def report_taken(spares, clusters, taken):
    say(f"taken by the change: {len(taken)} cells in {len({spares[name]['cluster'] for name in taken})} clusters")
    say("cluster  taken")
    for cluster, names in sorted(clusters.items()):
        used = sorted(name for name in names if name in taken)
        if used:
            say(f"{cluster:<7}  " + ", ".join(f"{spares[name]['kind']} {name}" for name in used))
    say()

    # ties are left out, since they stay on the spare inputs that are left
    kinds = sorted({spare["kind"] for spare in spares.values() if spare["kind"] not in TIE_CELLS})
    width = max([len(kind) for kind in kinds] + [3]) + 1
    say("kind    before  taken   left")
    for kind in kinds:
        total = sum(1 for spare in spares.values() if spare["kind"] == kind)
        used = sum(1 for name in taken if spares[name]["kind"] == kind)
        say(f"{kind:<7} {total:>6}  {used:>5}  {total - used:>5}")
    say()
    say("pool left by cluster and kind")
    say("cluster" + "".join(f"{kind:>{width}}" for kind in kinds))
    for cluster, names in sorted(clusters.items()):
        free = Counter(spares[name]["kind"] for name in names if name not in taken)
        say(f"{cluster:<7}" + "".join(f"{free[kind]:>{width}}" for kind in kinds))
    say()


def main():
    parser = argparse.ArgumentParser(description="spare cells of a layout against the respin's rules")
    parser.add_argument("layout_def")
    parser.add_argument("report")
    parser.add_argument("--settings", nargs="+", required=True, metavar="FILE")
    parser.add_argument("--lef", nargs="+", required=True, metavar="FILE")
    parser.add_argument("--taken", metavar="FILE", help="spares that an ECO took, as its spares.txt lists them")
    arguments = parser.parse_args()

    try:
        check(arguments)
    except Exception as error:
        fail(f"check: stopped on {type(error).__name__}: {error}")

    # setting, input and distance faults first, so that a long list of cells cannot push them out of view
    failures.sort(key=lambda message: not message.startswith(("settings:", "lef:", "def:", "taken:", "check:", "distance:")))
    for message in failures:
        say(f"FAIL {message}")
    say("SPARES FAIL" if failures else "SPARES PASS")
    report_path = Path(arguments.report)
    report_path.parent.mkdir(parents=True, exist_ok=True)
    report_path.write_text("\n".join(report) + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
