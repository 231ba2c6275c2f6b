#!/usr/bin/env python3
"""Cuts a change's patch where the new netlist's functions first differ from the release netlist's."""

import argparse
import collections
import multiprocessing
import os
import re
import signal
import subprocess
import time

from eco_cones import Comparison, Miter, Netlist, cone, read_liberty, simulate

SOLVER_SECONDS = 120


class SolverFault(Exception):
    pass


def read_changed(path, netlist):
    """Endpoints of the cone comparison that moved, by their key in the new netlist."""
    ends = netlist.endpoints()
    by_name = {(end[1] if end[0] == "port" else f"{end[1]}/{end[2]}"): end for end in ends}
    found = {}
    with open(path) as handle:
        if handle.readline().split() != ["endpoint", "reason"]:
            raise SystemExit(f"{path}: not a list of endpoints and reasons")
        for number, line in enumerate(handle, 2):
            words = line.rsplit(None, 1)
            if len(words) != 2:
                raise SystemExit(f"{path}:{number}: cannot read '{line.rstrip()}'")
            name, reason = words
            if reason not in ("function", "unproved", "new", "gone"):
                raise SystemExit(f"{path}:{number}: unknown reason {reason}")
            if reason == "gone":
                continue
            if name not in by_name:
                raise SystemExit(f"{path}:{number}: {name} is no endpoint of the new netlist")
            found[by_name[name]] = reason
    if not found:
        raise SystemExit(f"{path}: no changed endpoint")
    return found


def family(master):
    base = re.sub(r"_ASAP7_75t_\w+$", "", master)
    return re.sub(r"x(p?\d+\w*)$", "", base)


def run_solver(command, path, seconds):
    """True with a solution, False with a proof of none, None on time-out; any other outcome raises."""
    proof = path + ".lrat" if "{cnf}.lrat" in command else None
    # The solver runs in a session of its own, so that a time-out ends it and not only its shell.
    process = subprocess.Popen(command.replace("{cnf}", path), shell=True, stdout=subprocess.PIPE,
                               stderr=subprocess.PIPE, text=True, start_new_session=True)
    try:
        stdout, stderr = process.communicate(timeout=seconds)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        return None, None
    answer = re.search(r"^s (SATISFIABLE|UNSATISFIABLE)$", stdout, re.MULTILINE)
    if process.returncode == 10 and answer and answer.group(1) == "SATISFIABLE":
        model = set()
        for line in stdout.splitlines():
            if line.startswith("v "):
                model.update(int(word) for word in line.split()[1:] if int(word) > 0)
        return True, model
    if process.returncode == 20 and answer and answer.group(1) == "UNSATISFIABLE":
        if proof and (not os.path.exists(proof) or os.path.getsize(proof) == 0):
            raise SolverFault(f"{path}: the solver found no solution but wrote no proof")
        return False, None
    raise SolverFault(f"{path}: solver exit {process.returncode}, output '{stdout.strip()[-200:]}' "
                      f"'{stderr.strip()[-200:]}'")


class Values(dict):
    def __missing__(self, leaf):
        return 0


def prove(comparison, release_net, new_net, tag, seconds):
    """True where the two nets are proved equal, False with the leaf values of a checked solution
    that parts them, None where the solver ran out of time."""
    release, changed = comparison.release, comparison.changed
    miter = Miter(comparison.hasher)
    left = miter.cone(release, release_net, comparison.tables, comparison.memos[id(release)])
    right = miter.cone(changed, new_net, comparison.tables, comparison.memos[id(changed)])
    miter.differ(left, right)
    path = f"{comparison.work}/miter_{tag}.cnf"
    miter.write(path)
    try:
        differ, model = run_solver(comparison.solver, path, seconds)
    finally:
        for leftover in (path, path + ".lrat"):
            if os.path.exists(leftover):
                os.remove(leftover)
    if differ is None:
        return None, None
    if not differ:
        return True, None

    # A solution is taken only when it parts the two nets in simulation as well.
    values = Values()
    for netlist, net in ((release, release_net), (changed, new_net)):
        for leaf in cone(netlist, net)[1]:
            variable = miter.numbers[comparison.hasher.number(leaf)]
            values[leaf] = 1 if variable in model else 0
    release_value = simulate(release, release_net, values, 1, comparison.functions, {})
    new_value = simulate(changed, new_net, values, 1, comparison.functions, {})
    if release_value == new_value:
        raise SolverFault(f"{path}: the solver's solution does not part {release_net} and {new_net}")
    return False, dict(values)


ACTIVE = None


def prove_task(task):
    index, release_net, new_net, seconds = task
    return prove(ACTIVE, release_net, new_net, f"{os.getpid()}_{index}", seconds)


def prove_all(comparison, pairs, threads, seconds):
    global ACTIVE
    ACTIVE = comparison
    tasks = [(index, release_net, new_net, seconds) for index, (release_net, new_net) in enumerate(pairs)]
    with multiprocessing.get_context("fork").Pool(threads) as pool:
        return pool.map(prove_task, tasks, chunksize=4)


def write_table(path, header, rows):
    with open(path, "w") as handle:
        handle.write(" ".join(header) + "\n")
        for row in rows:
            handle.write(" ".join(str(word) for word in row) + "\n")


def main():
    started = time.monotonic()
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("release", help="synthesis netlist of the frozen RTL")
    parser.add_argument("changed", help="synthesis netlist of the changed RTL")
    parser.add_argument("endpoints", help="changed.txt of the cone comparison")
    parser.add_argument("out", help="folder for figures.txt, cells.txt, families.txt, gates.txt and cuts.txt")
    parser.add_argument("--solver", required=True, help="SAT solver command, {cnf} standing for the file")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--candidates", type=int, default=8,
                        help="release nets of the same signature tried for each net")
    parser.add_argument("--seconds", type=int, default=SOLVER_SECONDS, help="time limit of one miter")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    release = Netlist(args.release, cells)
    changed = Netlist(args.changed, cells)
    work = f"{args.out}/miters"
    os.makedirs(work, exist_ok=True)
    comparison = Comparison(release, changed, release, args.solver, work)
    ends = changed.endpoints()
    moved = read_changed(args.endpoints, changed)
    print(f"read netlists, {time.monotonic() - started:.0f} s", flush=True)

    # gate outputs of the changed cones
    cone_gates = set()
    for end in moved:
        cone_gates |= cone(changed, ends[end])[0]
    cone_nets = []
    for name in sorted(cone_gates):
        master, connections = changed.instances[name]
        for pin in cells[master].outputs:
            net = connections.get(pin)
            if net is not None and changed.leaf(net) is None:
                cone_nets.append(net)

    # release nets by structure and by signature
    by_number = {}
    by_signature = collections.defaultdict(list)
    for net in release.driver:
        by_number.setdefault(comparison.number(release, net), net)
        by_signature[comparison.signature(release, net)].append(net)
    print(f"release signatures, {time.monotonic() - started:.0f} s", flush=True)

    equal = {}
    method = {}
    candidates = {}
    for net in cone_nets:
        twin = by_number.get(comparison.number(changed, net))
        if twin is not None:
            equal[net] = twin
            method[net] = "structure"
            continue
        candidates[net] = by_signature.get(comparison.signature(changed, net), [])

    # One candidate a round for every net still open. Each solution that parts a pair becomes a
    # pattern, and the candidates that it parts from their net are dropped without a miter.
    remaining = {net: list(found) for net, found in candidates.items()}
    examples = Values()
    example_count = 0
    undecided = set()
    counts = collections.Counter()
    for round_number in range(args.candidates):
        pairs = [(remaining[net].pop(0), net) for net in sorted(remaining) if net not in equal and remaining[net]]
        if not pairs:
            break
        try:
            answers = prove_all(comparison, pairs, args.threads, args.seconds)
        except SolverFault as fault:
            raise SystemExit(f"eco_divergence: {fault}")
        for (release_net, net), (answer, example) in zip(pairs, answers):
            if answer is None:
                undecided.add(net)
                counts["undecided"] += 1
            elif answer:
                equal[net] = release_net
                method[net] = "solver"
                counts["equal"] += 1
            else:
                counts["differ"] += 1
                for leaf, value in example.items():
                    examples[leaf] = examples[leaf] | (value << example_count)
                example_count += 1

        mask = (1 << example_count) - 1
        release_memo, changed_memo = {}, {}
        dropped = 0
        for net in remaining:
            if net in equal or not remaining[net]:
                continue
            target = simulate(changed, net, examples, mask, comparison.functions, changed_memo)
            kept = [candidate for candidate in remaining[net]
                    if simulate(release, candidate, examples, mask, comparison.functions, release_memo) == target]
            dropped += len(remaining[net]) - len(kept)
            remaining[net] = kept
        print(f"round {round_number + 1}: {len(pairs)} miters, {example_count} patterns from solutions, "
              f"{dropped} candidates dropped, {time.monotonic() - started:.0f} s", flush=True)

    open_nets = [net for net in candidates if net not in equal]
    no_candidate = sum(1 for net in open_nets if not candidates[net])
    cut_short = sum(1 for net in open_nets if remaining[net])
    undecided_open = sum(1 for net in open_nets if net in undecided)

    # the patch: from each changed endpoint back to the first net with an equal in the release
    patch = set()
    cuts = {}
    leaves = set()
    stack = [ends[end] for end in moved]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        leaf = changed.leaf(net)
        if leaf is not None:
            leaves.add(leaf)
            continue
        if net in equal:
            cuts[net] = equal[net]
            continue
        name, master, pin, connections = changed.gate(net)
        patch.add(name)
        stack.extend(connections[i] for i in cells[master].inputs)
    new_registers = sorted(end[1] for end, reason in moved.items() if reason == "new" and end[0] == "pin")

    # release gates that nothing reads once the changed endpoints take their new sources
    release_ends = release.endpoints()
    roots = [net for end, net in release_ends.items() if end not in moved] + list(cuts.values())
    live = set()
    stack = list(roots)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or release.leaf(net) is not None:
            continue
        seen.add(net)
        name, master, _, connections = release.gate(net)
        live.add(name)
        stack.extend(connections[i] for i in cells[master].inputs)
    release_cone = set()
    for end in moved:
        if end in release_ends:
            release_cone |= cone(release, release_ends[end])[0]
    unused = release_cone - live

    # tables by cell
    patch_masters = collections.Counter(changed.instances[name][0] for name in patch)
    patch_masters.update(changed.instances[name][0] for name in new_registers)
    unused_masters = collections.Counter(release.instances[name][0] for name in unused)
    rows = [(family(master), master, patch_masters[master], unused_masters[master])
            for master in set(patch_masters) | set(unused_masters)]
    write_table(f"{args.out}/cells.txt", ("family", "master", "patch", "release_unused"), sorted(rows))
    families = collections.defaultdict(lambda: [0, 0])
    for name, _, patch_count, unused_count in rows:
        families[name][0] += patch_count
        families[name][1] += unused_count
    write_table(f"{args.out}/families.txt", ("family", "patch", "release_unused"),
                sorted(((name, *pair) for name, pair in families.items()), key=lambda row: (-row[1], row[0])))
    write_table(f"{args.out}/gates.txt", ("instance", "master"),
                sorted((name, changed.instances[name][0]) for name in patch | set(new_registers)))
    write_table(f"{args.out}/cuts.txt", ("net", "release_net", "method"),
                sorted((net, release_net, method[net]) for net, release_net in cuts.items()))

    summary = [
        f"endpoints_changed {sum(1 for reason in moved.values() if reason != 'new')}",
        f"endpoints_new {sum(1 for reason in moved.values() if reason == 'new')}",
        f"cone_gates {len(cone_gates)}",
        f"cone_nets {len(cone_nets)}",
        f"nets_equal_structure {sum(1 for value in method.values() if value == 'structure')}",
        f"nets_equal_solver {sum(1 for value in method.values() if value == 'solver')}",
        f"nets_without_equal {len(open_nets)}",
        f"nets_without_candidate {no_candidate}",
        f"nets_undecided {undecided_open}",
        f"nets_candidates_cut {cut_short}",
        f"miters {sum(counts.values())}",
        f"miters_equal {counts['equal']}",
        f"miters_differ {counts['differ']}",
        f"miters_undecided {counts['undecided']}",
        f"cut_points {len(cuts)}",
        f"cut_points_structure {sum(1 for net in cuts if method[net] == 'structure')}",
        f"cut_points_solver {sum(1 for net in cuts if method[net] == 'solver')}",
        f"leaves_reached {len(leaves)}",
        f"patch_gates {len(patch)}",
        f"registers_new {len(new_registers)}",
        f"patch_cells {len(patch) + len(new_registers)}",
        f"release_cone_gates {len(release_cone)}",
        f"release_gates_unused {len(unused)}",
    ]
    with open(f"{args.out}/figures.txt", "w") as handle:
        handle.write("\n".join(summary) + "\n")
    print("\n".join(summary))
    if undecided_open:
        print(f"{undecided_open} nets had a miter without an answer and count as without an equal")
    print(f"eco_divergence: {time.monotonic() - started:.0f} s")


if __name__ == "__main__":
    main()
