#!/usr/bin/env python3
"""Finds the logic that a functional change moves, by comparing the fan-in cones of two netlists.

Every endpoint (a register's or macro's input pin, an output port) of both netlists is compared with
its namesake, over the same leaves (registers' and macros' outputs, input ports). Cones that hash alike
are equal. Random patterns part most others, and the solver proves or parts the rest, one miter each;
an endpoint without an answer counts as changed. The folder gets changed.txt, figures.txt and
patch.txt, the changed cones of the new netlist as cells for the router.
"""

import argparse
import multiprocessing
import gzip
import os
import random
import re
import subprocess
import sys

RANDOM_PATTERNS = 4096
SOLVER_SECONDS = 300


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.clocks = set()
        self.functions = {}
        self.buses = {}
        self.sequential = False

    @property
    def box(self):
        return self.sequential or any(pin not in self.functions for pin in self.outputs)


def block_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced braces in Liberty")


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = read_text(path)
        types = {}
        for match in re.finditer(r"\btype\s*\(\s*(\w+)\s*\)\s*\{", text):
            body = text[match.end():block_end(text, match.end() - 1)]
            width = re.search(r"bit_width\s*:\s*(\d+)", body)
            types[match.group(1)] = int(width.group(1))
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{", text):
            end = block_end(text, match.end() - 1)
            body = text[match.end():end]
            cell = Cell(match.group(1))
            cell.sequential = re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body) is not None
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                pin_end = block_end(body, pin.end() - 1)
                pin_body = body[pin.end():pin_end]
                nested = pin_body.find("pin")
                own = pin_body if pin.group(1) == "pin" else pin_body[:nested if nested >= 0 else None]
                direction = re.search(r"direction\s*:\s*(\w+)", own)
                if direction is None:
                    continue
                name = pin.group(2)
                if pin.group(1) == "bus":
                    bus_type = re.search(r"bus_type\s*:\s*(\w+)", own)
                    cell.buses[name] = types[bus_type.group(1)]
                if direction.group(1) == "input":
                    cell.inputs.append(name)
                    if re.search(r"clock\s*:\s*true", own):
                        cell.clocks.add(name)
                elif direction.group(1) == "output":
                    cell.outputs.append(name)
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", own)
                    if function:
                        cell.functions[name] = " ".join(function.group(1).split())
            cells.setdefault(cell.name, cell)
    return cells


def compile_function(expression, inputs):
    code = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    for token in re.findall(r"[A-Za-z_]\w*", code):
        if token not in inputs:
            raise ValueError(f"function '{expression}' reads {token}")
    return eval(f"lambda mask, {', '.join(inputs) or '_'}: ({code}) & mask") if inputs else eval(
        f"lambda mask: (-1 if int({code}) else 0) & mask")


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


class Netlist:
    def __init__(self, path, cells):
        text = read_text(path)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        self.inputs = []
        self.outputs = []
        self.instances = {}
        for match in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.MULTILINE):
            kind, high, low, names = match.groups()
            for name in names.split(","):
                name = net_name(name)
                bits = [name] if high is None else [
                    f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
                (self.inputs if kind == "input" else self.outputs).extend(bits)
        statement = re.compile(r"^\s*([\w]+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
        for match in statement.finditer(body):
            master, name, pins = match.group(1), net_name(match.group(2)), match.group(3)
            if master in ("input", "output", "wire"):
                continue
            if master not in cells:
                raise SystemExit(f"{path}: {name} is a {master}, which no Liberty file has")
            cell = cells[master]
            connections = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", pins):
                pin_name, value = pin.groups()
                if value == "":
                    continue
                if value.startswith("{"):
                    parts = [net_name(part) for part in value[1:-1].split(",")]
                    width = len(parts)
                    for offset, part in enumerate(parts):
                        connections[f"{pin_name}[{width - 1 - offset}]"] = part
                elif pin_name in cell.buses:
                    raise SystemExit(f"{path}: {name}/{pin_name} takes a whole bus net, which is not read")
                else:
                    connections[pin_name] = net_name(value)
            self.instances[name] = (master, connections)
        self.cells = cells
        self.driver = {}
        for port in self.inputs:
            self.driver[port] = ("port", port)
        for name, (master, connections) in self.instances.items():
            for pin, net in connections.items():
                if pin.split("[")[0] in cells[master].outputs:
                    if net in self.driver:
                        raise SystemExit(f"{path}: net {net} has several drivers")
                    self.driver[net] = ("pin", name, pin)

    def endpoints(self):
        found = {}
        for port in self.outputs:
            found[("port", port)] = port
        for name, (master, connections) in self.instances.items():
            cell = self.cells[master]
            if not cell.box:
                continue
            for pin, net in connections.items():
                base = pin.split("[")[0]
                if base in cell.inputs and base not in cell.clocks:
                    found[("pin", name, pin)] = net
        return found

    def leaf(self, net):
        """The leaf key of a net, or None where a gate drives it."""
        if net in ("1'b0", "1'b1"):
            return ("const", net[-1])
        source = self.driver.get(net)
        if source is None:
            return ("undriven", net)
        if source[0] == "port":
            return source
        master = self.instances[source[1]][0]
        cell = self.cells[master]
        if cell.box:
            return source
        function = cell.functions[source[2]]
        if function in ("0", "1"):
            return ("const", function)
        return None

    def gate(self, net):
        _, name, pin = self.driver[net]
        master, connections = self.instances[name]
        return name, master, pin, connections


class Hasher:
    """Gives equal numbers to nets whose cones have the same gates and leaves, in either netlist."""

    def __init__(self):
        self.table = {}

    def number(self, key):
        return self.table.setdefault(key, len(self.table))

    def run(self, netlist, net, memo):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            leaf = netlist.leaf(current)
            if leaf is not None:
                memo[current] = self.number(leaf)
                stack.pop()
                continue
            name, master, pin, connections = netlist.gate(current)
            cell = netlist.cells[master]
            missing = [connections[i] for i in cell.inputs if connections[i] not in memo]
            if missing:
                stack.extend(missing)
                continue
            memo[current] = self.number((cell.functions[pin], tuple(memo[connections[i]] for i in cell.inputs)))
            stack.pop()
        return memo[net]


def cone(netlist, net):
    """Gates and leaves of a net's cone."""
    gates = set()
    leaves = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        leaf = netlist.leaf(current)
        if leaf is not None:
            leaves.add(leaf)
            continue
        name, master, pin, connections = netlist.gate(current)
        gates.add(name)
        stack.extend(connections[i] for i in netlist.cells[master].inputs)
    return gates, leaves


def simulate(netlist, net, values, mask, functions, memo):
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        leaf = netlist.leaf(current)
        if leaf is not None:
            memo[current] = mask if leaf == ("const", "1") else 0 if leaf[0] == "const" else values[leaf]
            stack.pop()
            continue
        name, master, pin, connections = netlist.gate(current)
        cell = netlist.cells[master]
        missing = [connections[i] for i in cell.inputs if connections[i] not in memo]
        if missing:
            stack.extend(missing)
            continue
        key = (master, pin)
        if key not in functions:
            functions[key] = compile_function(cell.functions[pin], cell.inputs)
        memo[current] = functions[key](mask, *(memo[connections[i]] for i in cell.inputs))
        stack.pop()
    return memo[net]


def leaf_pattern(leaf):
    return random.Random(repr(leaf)).getrandbits(RANDOM_PATTERNS)


def truth_table(cell, pin, functions):
    """Rows of (input values, output value) of one output of a cell."""
    key = (cell.name, pin)
    if key not in functions:
        functions[key] = compile_function(cell.functions[pin], cell.inputs)
    count = len(cell.inputs)
    rows = []
    for row in range(1 << count):
        values = [(row >> index) & 1 for index in range(count)]
        rows.append((values, functions[key](1, *values)))
    return rows


class Miter:
    """A CNF that is satisfiable exactly where the two cones of an endpoint differ. Nets that hash
    alike share a variable, so only the parts that differ in structure are left to the solver."""

    def __init__(self, hasher):
        self.hasher = hasher
        self.clauses = []
        self.count = 0
        self.numbers = {}

    def variable(self):
        self.count += 1
        return self.count

    def cone(self, netlist, net, tables, memo):
        names = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in names:
                stack.pop()
                continue
            number = self.hasher.run(netlist, current, memo)
            if number in self.numbers:
                names[current] = self.numbers[number]
                stack.pop()
                continue
            leaf = netlist.leaf(current)
            if leaf is not None:
                names[current] = self.numbers[number] = self.variable()
                if leaf[0] == "const":
                    self.clauses.append([names[current] if leaf[1] == "1" else -names[current]])
                stack.pop()
                continue
            name, master, pin, connections = netlist.gate(current)
            cell = netlist.cells[master]
            missing = [connections[i] for i in cell.inputs if connections[i] not in names]
            if missing:
                stack.extend(missing)
                continue
            output = self.variable()
            inputs = [names[connections[i]] for i in cell.inputs]
            for values, result in tables[(master, pin)]:
                clause = [-variable if value else variable for variable, value in zip(inputs, values)]
                clause.append(output if result else -output)
                self.clauses.append(clause)
            names[current] = self.numbers[number] = output
            stack.pop()
        return names[net]

    def differ(self, left, right):
        self.clauses.append([left, right])
        self.clauses.append([-left, -right])

    def write(self, path):
        with open(path, "w") as handle:
            handle.write(f"p cnf {self.count} {len(self.clauses)}\n")
            for clause in self.clauses:
                handle.write(" ".join(map(str, clause)) + " 0\n")


def solve(command, path, seconds):
    """True where the CNF has a solution, False where it has none, None where the solver gave no answer."""
    try:
        run = subprocess.run(command.replace("{cnf}", path), shell=True, capture_output=True, text=True,
                             timeout=seconds)
    except subprocess.TimeoutExpired:
        return None
    answer = re.search(r"^s (SATISFIABLE|UNSATISFIABLE)$", run.stdout, re.MULTILINE)
    if run.returncode == 10 and answer and answer.group(1) == "SATISFIABLE":
        return True
    if run.returncode == 20 and answer and answer.group(1) == "UNSATISFIABLE":
        return False
    return None


ACTIVE = None


def prove_task(indexed):
    index, (role, old_net, new_net) = indexed
    return ACTIVE.prove(getattr(ACTIVE, role), old_net, new_net, f"{os.getpid()}_{index}")


class Patterns(dict):
    def __missing__(self, leaf):
        self[leaf] = leaf_pattern(leaf)
        return self[leaf]


class Comparison:
    """Nets of the two netlists, compared by structure, by random patterns and by the solver."""

    def __init__(self, release, changed, layout, solver, work):
        self.release = release
        self.changed = changed
        self.layout = layout
        self.solver = solver
        self.work = work
        self.hasher = Hasher()
        self.memos = {id(netlist): {} for netlist in (release, changed, layout)}
        self.values = {id(netlist): {} for netlist in (release, changed, layout)}
        self.patterns = Patterns()
        self.functions = {}
        self.tables = {}
        self.mask = (1 << RANDOM_PATTERNS) - 1
        self.miters = 0
        for master in {master for netlist in (release, changed, layout) for master, _ in netlist.instances.values()}:
            cell = release.cells[master]
            if not cell.box:
                for pin in cell.outputs:
                    if cell.functions[pin] not in ("0", "1"):
                        self.tables[(master, pin)] = truth_table(cell, pin, self.functions)

    def number(self, netlist, net):
        return self.hasher.run(netlist, net, self.memos[id(netlist)])

    def signature(self, netlist, net):
        return simulate(netlist, net, self.patterns, self.mask, self.functions, self.values[id(netlist)])

    def prove(self, old, old_net, new_net, tag):
        """False where the solver parts the two nets, True where it proves them equal, else None."""
        miter = Miter(self.hasher)
        left = miter.cone(old, old_net, self.tables, self.memos[id(old)])
        right = miter.cone(self.changed, new_net, self.tables, self.memos[id(self.changed)])
        miter.differ(left, right)
        path = f"{self.work}/miter_{tag}.cnf"
        miter.write(path)
        answer = solve(self.solver, path, SOLVER_SECONDS)
        for leftover in (path, path + ".lrat"):
            if os.path.exists(leftover):
                os.remove(leftover)
        return None if answer is None else not answer

    def endpoints(self, threads):
        release, changed = self.release, self.changed
        release_ends = release.endpoints()
        changed_ends = changed.endpoints()
        results = {}
        suspects = []
        for end in sorted(set(release_ends) | set(changed_ends)):
            if end not in changed_ends:
                results[end] = "gone"
                continue
            if end not in release_ends:
                results[end] = "new"
                continue
            old_net, new_net = release_ends[end], changed_ends[end]
            if self.number(release, old_net) == self.number(changed, new_net):
                continue
            if self.signature(release, old_net) != self.signature(changed, new_net):
                results[end] = "function"
            else:
                suspects.append(end)

        # cones that the patterns could not tell apart go to the solver, one miter each
        tasks = [("release", release_ends[end], changed_ends[end]) for end in suspects]
        for end, answer in zip(suspects, self.prove_all(tasks, threads)):
            if answer is None:
                results[end] = "unproved"
            elif not answer:
                results[end] = "function"
        return results

    def prove_all(self, tasks, threads):
        """Answers of prove() for (netlist role, old net, new net) tasks, in worker processes that
        share this comparison by fork."""
        global ACTIVE
        ACTIVE = self
        self.miters += len(tasks)
        with multiprocessing.get_context("fork").Pool(threads) as pool:
            return pool.map(prove_task, list(enumerate(tasks)), chunksize=16)

    def twins(self):
        """Gate outputs of the layout by signature, for the cut of the patch."""
        found = {}
        for net in self.layout.driver:
            if self.layout.leaf(net) is None:
                found.setdefault(self.signature(self.layout, net), []).append(net)
        return found


def end_name(end):
    return end[1] if end[0] == "port" else f"{end[1]}/{end[2]}"


def register_names(netlist):
    return {name for name, (master, _) in netlist.instances.items() if netlist.cells[master].sequential}


def tcl_word(text):
    return "{" + text + "}" if re.search(r"[\s\[\]$\\;\"{}]", text) else text


def write_patch(comparison, results, prefix, path, threads):
    """The changed cones of the new netlist as cells, and each changed endpoint's new source.

    A cone is cut at every net that equals a gate's output in the layout's netlist, found by
    structure or by signature and the solver, and that gate's output is used in its place.
    """
    layout, changed = comparison.layout, comparison.changed
    existing = {}
    for net in layout.driver:
        if layout.leaf(net) is None:
            existing.setdefault(comparison.number(layout, net), net)
    twins = comparison.twins()
    ends = changed.endpoints()
    full_cones = set()
    for end, reason in results.items():
        if reason != "gone":
            full_cones |= cone(changed, ends[end])[0]

    # every gate output of the changed cones without a structural twin is tried against up to
    # three layout nets of its signature
    tasks = []
    for name in sorted(full_cones):
        master, connections = changed.instances[name]
        for pin in changed.cells[master].outputs:
            net = connections.get(pin)
            if net is None or comparison.number(changed, net) in existing:
                continue
            for candidate in twins.get(comparison.signature(changed, net), [])[:3]:
                tasks.append(("layout", candidate, net))
    proved = {}
    for (_, candidate, net), answer in zip(tasks, comparison.prove_all(tasks, threads)):
        if answer and net not in proved:
            proved[net] = candidate

    def reused(net):
        if changed.leaf(net) is not None:
            return None
        twin = existing.get(comparison.number(changed, net), proved.get(net))
        return None if twin is None else layout.driver[twin][1:]

    gates = set()
    stack = [ends[end] for end, reason in results.items() if reason != "gone"]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or changed.leaf(net) is not None or reused(net):
            continue
        seen.add(net)
        name, master, pin, connections = changed.gate(net)
        gates.add(name)
        stack.extend(connections[i] for i in changed.cells[master].inputs)
    new_registers = {end[1] for end, reason in results.items() if reason == "new" and end[0] == "pin"}

    def new_net(net):
        return "net " + tcl_word(prefix + re.sub(r"\W", "_", net).strip("_"))

    def reference(net):
        leaf = changed.leaf(net)
        if leaf is None:
            twin = reused(net)
            return "pin " + tcl_word(twin[0]) + " " + twin[1] if twin else new_net(net)
        if leaf[0] == "const":
            return "const " + leaf[1]
        if leaf[0] == "port":
            return "port " + tcl_word(leaf[1])
        if leaf[0] == "undriven":
            raise SystemExit(f"net {net} of a changed cone has no driver")
        if leaf[1] in new_registers:
            return new_net(net)
        return "pin " + tcl_word(leaf[1]) + " " + leaf[2]

    lines = []
    for name in sorted(new_registers):
        master, connections = changed.instances[name]
        cell = changed.cells[master]
        pins = []
        for pin, net in connections.items():
            if pin in cell.clocks:
                if changed.driver.get(net, ("",))[0] != "port":
                    raise SystemExit(f"{name}/{pin} is clocked by {net}, not by a port")
                pins.append(f"{pin} {{clock {tcl_word(net)}}}")
            elif pin in cell.outputs:
                pins.append(f"{pin} {{{new_net(net)}}}")
        lines.append(f"register {tcl_word(name)} {master} {{{' '.join(pins)}}}")
    for name in sorted(gates):
        master, connections = changed.instances[name]
        pins = " ".join(f"{pin} {{{reference(net)}}}" for pin, net in connections.items())
        lines.append(f"gate {tcl_word(prefix + re.sub(chr(92) + 'W', '_', name).strip('_'))} {master} {{{pins}}}")
    for end in sorted(results):
        if results[end] == "gone":
            continue
        source = reference(ends[end])
        if end[0] == "port":
            lines.append(f"output {tcl_word(end[1])} {{{source}}}")
        else:
            lines.append(f"input {tcl_word(end[1])} {end[2]} {{{source}}}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return gates


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("release", help="netlist of the frozen RTL")
    parser.add_argument("changed", help="netlist of the changed RTL")
    parser.add_argument("layout", help="netlist of the release layout, whose gates the patch may reuse")
    parser.add_argument("out", help="folder for changed.txt, patch.txt and figures.txt")
    parser.add_argument("--prefix", required=True, help="start of the names of new gates and nets")
    parser.add_argument("--solver", required=True, help="SAT solver command, {cnf} standing for the file")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--liberty", nargs="+", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    release = Netlist(args.release, cells)
    changed = Netlist(args.changed, cells)
    layout = Netlist(args.layout, cells)
    work = f"{args.out}/miters"
    os.makedirs(work, exist_ok=True)
    comparison = Comparison(release, changed, layout, args.solver, work)
    results = comparison.endpoints(args.threads)

    new_registers = sorted(register_names(changed) - register_names(release))
    gone_registers = sorted(register_names(release) - register_names(changed))
    gates = write_patch(comparison, results, args.prefix, f"{args.out}/patch.txt", args.threads)
    release_ends = release.endpoints()
    changed_ends = changed.endpoints()
    old_gates, new_gates = set(), set()
    for end, reason in results.items():
        if end in release_ends:
            old_gates |= cone(release, release_ends[end])[0]
        if end in changed_ends:
            new_gates |= cone(changed, changed_ends[end])[0]

    with open(f"{args.out}/changed.txt", "w") as handle:
        handle.write("endpoint reason\n")
        for end in sorted(results):
            handle.write(f"{end_name(end)} {results[end]}\n")
    counts = {reason: sum(1 for value in results.values() if value == reason)
              for reason in ("function", "unproved", "new", "gone")}
    summary = [
        f"endpoints_compared {len(set(release_ends) | set(changed_ends))}",
        f"miters {comparison.miters}",
        f"endpoints_changed {counts['function']}",
        f"endpoints_unproved {counts['unproved']}",
        f"endpoints_new {counts['new']}",
        f"endpoints_gone {counts['gone']}",
        f"registers_new {len(new_registers)}",
        f"registers_gone {len(gone_registers)}",
        f"cone_cells_release {len(old_gates)}",
        f"cone_cells_changed {len(new_gates)}",
        f"patch_cells {len(gates)}",
    ]
    with open(f"{args.out}/figures.txt", "w") as handle:
        handle.write("\n".join(summary) + "\n")
    print("\n".join(summary))
    for name in new_registers:
        print(f"new register {name}")
    for name in gone_registers:
        print(f"gone register {name}")
    if counts["unproved"]:
        print(f"{counts['unproved']} endpoints had no answer from the solver and count as changed")


if __name__ == "__main__":
    main()
