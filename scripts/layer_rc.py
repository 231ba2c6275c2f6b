#!/usr/bin/env python3
"""Per-layer wire resistance and capacitance fitted to a sign-off extraction, as set_layer_rc and set_wire_rc."""

import argparse
import re
import sys

import numpy as np


def read_table(path):
    nets = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header[:3] != ["net", "type", "pins"]:
            sys.exit(f"layer_rc: {path} has no header of net, type and pins")
        columns = header[3:]
        for number, line in enumerate(handle, 2):
            fields = line.split()
            if len(fields) != len(header):
                sys.exit(f"layer_rc: {path}:{number} has {len(fields)} fields, the header {len(header)}")
            nets[unescape(fields[0])] = (fields[1], int(fields[2]), np.array([float(value) for value in fields[3:]]))
    if not nets:
        sys.exit(f"layer_rc: {path} holds no nets")
    return columns, nets


def unescape(name):
    return name.replace("\\", "")


SCALE = {"PF": 1e3, "FF": 1.0, "OHM": 1.0, "KOHM": 1e3}


def read_spef(path):
    """Total capacitance in fF (ground and coupling) and the sum of resistances in ohm of each net."""
    names = {}
    nets = {}
    scales = {}
    section = None
    name = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            try:
                section, name = read_spef_line(line, names, nets, section, name, scales)
            except (ValueError, KeyError, IndexError, TypeError):
                sys.exit(f"layer_rc: unparsed line {path}:{number}: {line.strip()}")
    if not nets:
        sys.exit(f"layer_rc: {path} holds no nets")
    if section is not None or name is not None:
        sys.exit(f"layer_rc: {path} ends inside a net")
    return nets


def read_spef_line(line, names, nets, section, name, scales):
    fields = line.split()
    if fields:
        key = fields[0]
        cap_scale = scales.get("C")
        res_scale = scales.get("R")
        if key == "*C_UNIT":
            scales["C"] = float(fields[1]) * SCALE[fields[2].upper()]
        elif key == "*R_UNIT":
            scales["R"] = float(fields[1]) * SCALE[fields[2].upper()]
        elif key == "*NAME_MAP":
            section = "names"
        elif key == "*D_NET":
            name = unescape(names.get(fields[1], fields[1]))
            nets[name] = [float(fields[2]) * cap_scale, 0.0, 0.0, 0.0]
            section = None
        elif key in ("*CONN", "*CAP", "*RES"):
            section = key
        elif key == "*END":
            section = name = None
        elif section == "names" and key.startswith("*") and len(fields) == 2:
            names[key] = fields[1]
        elif section == "*CAP" and len(fields) == 3:
            nets[name][1] += float(fields[2]) * cap_scale
        elif section == "*CAP" and len(fields) == 4:
            nets[name][2] += float(fields[3]) * cap_scale
        elif section == "*RES" and len(fields) == 4:
            nets[name][3] += float(fields[3]) * res_scale
        elif section in ("*CAP", "*RES"):
            raise ValueError(line)
    return section, name


def nonnegative_fit(matrix, target):
    """Least squares with every coefficient at zero or above (Lawson and Hanson's active set)."""
    columns = matrix.shape[1]
    free = np.zeros(columns, bool)
    solution = np.zeros(columns)
    tolerance = 1e-10 * np.abs(matrix).sum() * max(np.abs(target).max(), 1.0)
    gradient = matrix.T @ (target - matrix @ solution)
    for _ in range(10 * columns):
        if free.all() or gradient[~free].max() <= tolerance:
            break
        free[np.argmax(np.where(free, -np.inf, gradient))] = True
        while True:
            trial = np.zeros(columns)
            trial[free] = np.linalg.lstsq(matrix[:, free], target, rcond=None)[0]
            if (trial[free] > 0).all():
                break
            shrinking = free & (trial <= 0)
            step = np.min(solution[shrinking] / (solution[shrinking] - trial[shrinking]))
            solution = solution + step * (trial - solution)
            free &= solution > tolerance
            solution[~free] = 0.0
        solution = trial
        gradient = matrix.T @ (target - matrix @ solution)
    return solution


def errors(fitted, measured):
    """Median and 90th percentile of the relative error in percent, over nets with a measured value."""
    valid = measured > 0
    relative = np.abs(fitted[valid] - measured[valid]) / measured[valid] * 100
    return np.median(relative), np.percentile(relative, 90), valid.sum()


def read_reference(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)(?:\s+-capacitance\s+(\S+))?", line)
            if found:
                values[found.group(2)] = (float(found.group(3)), float(found.group(4) or "nan"))
            found = re.match(r"\s*set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
            if found:
                values[found.group(1)] = (float(found.group(2)), float(found.group(3)))
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="wire table written by scripts/layer_rc.tcl")
    parser.add_argument("spef", help="the sign-off's SPEF of the same layout")
    parser.add_argument("--reference", help="the platform's setRC.tcl, for a comparison")
    parser.add_argument("--tcl", help="file for the settings' lists of fitted values (default: standard output)")
    parser.add_argument("--min-length", type=float, default=20.0,
                        help="a layer or cut layer with less wire (um) or fewer vias in all nets keeps no value")
    arguments = parser.parse_args()

    columns, table = read_table(arguments.table)
    extracted = read_spef(arguments.spef)
    missing = [name for name in table if name not in extracted]
    if missing:
        sys.exit(f"layer_rc: {len(missing)} nets of the table are not in the SPEF, such as {missing[0]}")
    names = list(table)
    types = np.array([table[name][0] for name in names])
    usage = np.array([table[name][2] for name in names])
    capacitance = np.array([extracted[name][0] for name in names])
    ground = np.array([extracted[name][1] for name in names])
    coupling = np.array([extracted[name][2] for name in names])
    resistance = np.array([extracted[name][3] for name in names])
    print(f"layer_rc: {len(names)} nets ({(types == 'clock').sum()} clock), "
          f"{len(extracted) - len(names)} more in the SPEF")
    apart = np.abs(ground + coupling - capacitance) > 1e-3 * capacitance + 1e-6
    if apart.any():
        sys.exit(f"layer_rc: {apart.sum()} nets of the SPEF have a total unlike their ground and coupling sum")

    # Layers and cut layers with too little use in this layout keep the platform's values.
    totals = usage.sum(axis=0)
    layers = [index for index, column in enumerate(columns) if not column.startswith("V") and totals[index] >= arguments.min_length]
    cuts = [index for index, column in enumerate(columns) if column.startswith("V") and totals[index] >= arguments.min_length]
    skipped = [column for index, column in enumerate(columns) if totals[index] > 0 and index not in layers + cuts]
    if skipped:
        print(f"layer_rc: too little use to fit {', '.join(skipped)}")

    # capacitance in fF/um: wires alone
    cap_matrix = usage[:, layers]
    cap_fit = nonnegative_fit(cap_matrix, capacitance)
    cap_fitted = cap_matrix @ cap_fit

    # resistance in ohm/um and ohm per single-cut via
    res_matrix = usage[:, layers + cuts]
    res_fit = nonnegative_fit(res_matrix, resistance)
    res_fitted = res_matrix @ res_fit

    bound = [columns[index] for index, value in zip(layers, cap_fit) if value <= 0]
    bound += [columns[index] for index, value in zip(layers + cuts, res_fit) if value <= 0]
    if bound:
        print(f"layer_rc: held at zero by the fit, so the values are doubtful: {', '.join(bound)}")

    reference = read_reference(arguments.reference) if arguments.reference else {}
    print()
    print(f"{'layer':6} {'length_um':>10} {'r_ohm_um':>9} {'platform':>9} {'c_ff_um':>8} {'platform':>9}")
    for position, index in enumerate(layers):
        name = columns[index]
        platform_r, platform_c = reference.get(name, (float("nan"), float("nan")))
        print(f"{name:6} {totals[index]:10.0f} {res_fit[position]:9.2f} {platform_r * 1e3:9.2f} "
              f"{cap_fit[position]:8.4f} {platform_c:9.4f}")
    print(f"{'cut':6} {'vias':>10} {'r_ohm':>9} {'platform':>9}")
    for position, index in enumerate(cuts):
        name = columns[index]
        platform_r = reference.get(name, (float("nan"),))[0]
        print(f"{name:6} {totals[index]:10.0f} {res_fit[len(layers) + position]:9.2f} {platform_r * 1e3:9.2f}")

    # quality over all nets, and over those of 10 um or more, which set most of the delay
    length = usage[:, [index for index, column in enumerate(columns) if not column.startswith("V")]].sum(axis=1)
    print()
    print(f"{'fit':24} {'nets':>6} {'median_%':>9} {'p90_%':>7} {'total_%':>8}")
    for label, subset in (("all", np.ones(len(names), bool)), ("10 um or more", length >= 10.0)):
        for quantity, fitted, measured in (("C", cap_fitted, capacitance), ("R", res_fitted, resistance)):
            median, high, count = errors(fitted[subset], measured[subset])
            total = (fitted[subset].sum() - measured[subset].sum()) / measured[subset].sum() * 100
            print(f"{quantity + ' ' + label:24} {count:6d} {median:9.1f} {high:7.1f} {total:8.2f}")
    print(f"coupling share of capacitance: {coupling.sum() / capacitance.sum() * 100:.1f}%")

    # Placement estimates have no vias, so each kind of net takes its extracted resistance, vias
    # included, and its capacitance over its routed length.
    wire_rc = {}
    for kind in ("signal", "clock"):
        subset = types == kind
        routed = length[subset].sum()
        wire_rc[kind] = (resistance[subset].sum() / routed, capacitance[subset].sum() / routed)
        wires_alone = (usage[subset][:, layers] @ res_fit[:len(layers)]).sum() / routed
        platform = reference.get(kind, (float("nan"), float("nan")))
        print(f"{kind} nets: {routed:.0f} um, {wire_rc[kind][0]:.2f} ohm/um with vias ({wires_alone:.2f} without, "
              f"platform {platform[0] * 1e3:.2f}), {wire_rc[kind][1]:.4f} fF/um (platform {platform[1]:.4f})")
    clock = types == "clock"
    shares = usage[clock][:, layers].sum(axis=0) / length[clock].sum() * 100
    print("clock wire by layer: " + ", ".join(f"{columns[index]} {share:.0f}%" for index, share in zip(layers, shares)))

    # the settings' lists, as flow/respin.tcl holds them
    lines = ["set fitted_layers {"]
    for position, index in enumerate(layers):
        lines.append(f"  {columns[index]} {res_fit[position] / 1e3:.5E} {max(cap_fit[position], 1e-10):.5E}")
    lines.append("}")
    lines.append("set fitted_vias {")
    for position, index in enumerate(cuts):
        lines.append(f"  {columns[index]} {res_fit[len(layers) + position] / 1e3:.5E}")
    lines.append("}")
    lines.append(f"set fitted_signal {{{wire_rc['signal'][0] / 1e3:.5E} {wire_rc['signal'][1]:.5E}}}")
    text = "\n".join(lines) + "\n"
    if arguments.tcl:
        with open(arguments.tcl, "w") as handle:
            handle.write(text)
        print(f"layer_rc: fitted values in {arguments.tcl}")
    else:
        print()
        print(text, end="")


if __name__ == "__main__":
    main()
