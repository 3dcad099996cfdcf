#!/usr/bin/env python3
"""Fit the flow's wire RC to extracted SPEF and compare endpoint slacks."""

import argparse
import sys

import numpy

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
VIAS = ["V1", "V2", "V3", "V4", "V5", "V6", "V7"]
UNITS = {"PS": 1.0, "NS": 1e3, "FF": 1.0, "PF": 1e3, "OHM": 1e-3, "KOHM": 1.0}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_spef(path):
    """Total capacitance (fF) and summed resistance (kohm) of every net."""
    names = {}
    nets = {}
    scale = {"C": 1.0, "R": 1.0}
    net = None
    section = None
    try:
        file = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with file:
        for line in file:
            if line.startswith("*C_UNIT") or line.startswith("*R_UNIT"):
                _, value, unit = line.split()
                scale[line[1]] = float(value) * UNITS[unit]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*") and line[1:2].isdigit():
                key, name = line.split(maxsplit=1)
                names[key] = name.strip()
            elif line.startswith("*D_NET"):
                _, name, total = line.split()
                name = names.get(name, name).replace("\\", "")
                net = [float(total) * scale["C"], 0.0]
                nets[name] = net
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                net = None
                section = None
            elif line.startswith("*"):
                section = None
            elif section == "res" and net is not None:
                fields = line.split()
                if len(fields) != 4:
                    fail(f"{path}: unparsed resistor line: {line.strip()}")
                net[1] += float(fields[3]) * scale["R"]
    if not nets:
        fail(f"{path}: no nets")
    return nets


def nonnegative_fit(matrix, target):
    """Least squares with every coefficient at least zero (few columns)."""
    active = list(range(matrix.shape[1]))
    while True:
        solution = numpy.zeros(matrix.shape[1])
        if active:
            values, *_ = numpy.linalg.lstsq(matrix[:, active], target, rcond=None)
            solution[active] = values
        negative = [column for column in active if solution[column] < 0]
        if not negative:
            return solution
        active.remove(min(negative, key=lambda column: solution[column]))


def read_names(path):
    try:
        with open(path) as file:
            return {line.strip().replace("\\", "") for line in file if line.strip()}
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def read_rows(path, columns, what):
    """Tab-separated rows of a fixed width; stops on a bad line or an empty file."""
    rows = []
    try:
        file = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != columns:
                fail(f"{path}:{number}: unparsed line")
            rows.append(fields)
    if not rows:
        fail(f"{path}: no {what}")
    return rows


def read_wires(path):
    """Wire delay (ps) to every load, the larger of rise and fall."""
    return {(fields[0], fields[1]): max(float(fields[2]), float(fields[3]))
            for fields in read_rows(path, 4, "wire delays")}


def fit_level(args, level, units, spef, clock_nets, path_nets):
    prefix = f"{units}/{level}_unit_"
    lengths = {layer: read_spef(f"{prefix}{layer}.spef") for layer in LAYERS}
    vias = read_spef(f"{prefix}vias.spef")
    steiner = read_spef(f"{prefix}place.spef")
    extracted = read_spef(spef)
    clock = read_names(clock_nets)
    paths = read_names(path_nets)

    names = sorted(set(extracted) & set(vias) & set(steiner))
    missing = len(set(vias) - set(extracted))
    print(f"level {level}: {len(names)} nets in both, {missing} estimated nets not in the SPEF")
    if len(names) < 100:
        fail("too few nets in common")

    # Global route lengths (um) per layer, via count, Steiner length (um)
    length = numpy.array([[lengths[layer][name][0] for layer in LAYERS] for name in names])
    count = numpy.array([1e3 * vias[name][1] for name in names])
    place = numpy.array([steiner[name][0] for name in names])
    capacitance = numpy.array([extracted[name][0] for name in names])
    resistance = numpy.array([extracted[name][1] for name in names])
    is_clock = numpy.array([name in clock for name in names])
    on_path = numpy.array([name in paths for name in names])
    routed = length.sum(axis=1) > 0
    fitted = routed & on_path
    print(f"  {routed.sum()} nets with global route wire, {is_clock.sum()} clock nets,"
          f" {fitted.sum()} nets on the worst paths")
    if fitted.sum() < 100:
        fail("too few path nets to fit")

    # Totals of the worst paths' nets, per layer and for the vias
    unit_c = nonnegative_fit(length[fitted], capacitance[fitted])
    unit_r = nonnegative_fit(numpy.column_stack([length, count])[fitted], resistance[fitted])
    all_c = nonnegative_fit(length[routed], capacitance[routed])
    share = length[fitted].sum(axis=0) / length[fitted].sum()
    print("  layer, share of path-net length, C and R per um fitted on path nets (C on every net)")
    for index, layer in enumerate(LAYERS):
        print(f"    {layer} {100 * share[index]:5.1f}%  C {unit_c[index]:.4f} fF/um ({all_c[index]:.4f})"
              f"  R {1e3 * unit_r[index]:.2f} ohm/um")
    print(f"    vias {count[fitted].sum():.0f}, R {1e3 * unit_r[-1]:.2f} ohm each")

    # A layer that carries almost no wire is left at zero by the fit; it
    # takes the length-weighted mean of the others.
    used = share > 0.01
    for values in (unit_c, unit_r):
        layer_values = values[:len(LAYERS)]
        mean = numpy.average(layer_values[used], weights=share[used])
        layer_values[~used | (layer_values <= 0)] = mean

    # Resistance scaled so that the wire delays of the estimates made with
    # the fitted totals match sign-off's on the same loads
    scales = {"grt": 1.0, "place": 1.0}
    if level in args.wires:
        signoff = read_wires(args.wires[level][2])
        for state, path in zip(("grt", "place"), args.wires[level][:2]):
            estimate = read_wires(path)
            loads = sorted(set(estimate) & set(signoff))
            if len(loads) < 100:
                fail(f"only {len(loads)} loads with wire delays in both")
            ours = numpy.array([estimate[load] for load in loads])
            theirs = numpy.array([signoff[load] for load in loads])
            scales[state] = float((ours * theirs).sum() / (ours * ours).sum())
            print(f"  {state} wire delay on {len(loads)} loads: estimate {ours.sum():.0f} ps,"
                  f" sign-off {theirs.sum():.0f} ps, resistance scale {scales[state]:.3f}")
    unit_r = unit_r * scales["grt"]

    estimate_c = length @ unit_c
    estimate_r = length @ unit_r[:len(LAYERS)] + count * unit_r[-1]
    for label, mask in (("path", on_path), ("signal", ~is_clock), ("clock", is_clock)):
        mask = mask & routed
        print(f"  {label} nets {mask.sum()}: C {estimate_c[mask].sum():.1f} against {capacitance[mask].sum():.1f} fF"
              f" extracted, R {estimate_r[mask].sum():.1f} against {resistance[mask].sum():.1f} kohm")

    # Placement: the layer mix that global route gives each kind of net, at
    # the fitted totals, scaled by global-route length over Steiner length,
    # and resistance by the placement's own wire-delay scale
    wires = {}
    print("  placement estimate per um (global-route layer mix and length ratio)")
    for label, mask in (("signal", ~is_clock & routed), ("clock", is_clock & routed)):
        layer_length = length[mask].sum(axis=0)
        ratio = layer_length.sum() / place[mask].sum()
        mix = layer_length / layer_length.sum()
        c = ratio * mix @ unit_c
        r = (ratio * mix @ unit_r[:len(LAYERS)] + count[mask].sum() / place[mask].sum() * unit_r[-1]) \
            / scales["grt"] * scales["place"]
        wires[label] = (r, c)
        print(f"    {label}: length ratio {ratio:.3f}, mix "
              + " ".join(f"{layer} {100 * value:.0f}%" for layer, value in zip(LAYERS, mix) if value > 0.005)
              + f"; C {c:.4f} fF/um, R {1e3 * r:.2f} ohm/um")
    return unit_r, unit_c, wires


def fit(args):
    args.wires = {entry[0]: entry[1:] for entry in args.wires or []}
    lines = ["# Wire RC of the estimates, by level",
             f"# Generated by scripts/rc_calibrate.py fit from {args.run}; do not edit by hand.",
             "# A layer that global route leaves empty (M1, and M7 in bank_pair) holds the",
             "# mean of the others.",
             "",
             "switch $::env(LEVEL) {"]
    for level in args.platform or []:
        lines += [f"  {level} {{",
                  "    # the platform's values predict this level within 20 ps at global route",
                  "    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl",
                  "  }"]
    for level, units, spef, clock_nets, path_nets in args.level:
        unit_r, unit_c, wires = fit_level(args, level, units, spef, clock_nets, path_nets)
        lines.append(f"  {level} {{")
        for index, layer in enumerate(LAYERS):
            lines.append(f"    set_layer_rc -layer {layer} -resistance {unit_r[index]:.4e} -capacitance {unit_c[index]:.4e}")
        for via in VIAS:
            lines.append(f"    set_layer_rc -via {via} -resistance {unit_r[-1]:.4e}")
        for label in ("signal", "clock"):
            lines.append(f"    set_wire_rc -{label} -resistance {wires[label][0]:.4e} -capacitance {wires[label][1]:.4e}")
        lines.append("  }")
    lines += ["  default {", '    error "no wire RC for level $::env(LEVEL)"', "  }", "}"]
    if args.tcl:
        with open(args.tcl, "w") as file:
            file.write("\n".join(lines) + "\n")
        print(f"wrote {args.tcl}")
    else:
        print("\n".join(lines))


def read_slacks(path):
    return {fields[0]: float(fields[1]) for fields in read_rows(path, 2, "endpoints")}


def compare(args):
    estimate = read_slacks(args.estimate)
    signoff = read_slacks(args.signoff)
    common = set(estimate) & set(signoff)
    if len(common) < args.worst:
        fail(f"only {len(common)} endpoints in both")
    print(f"{args.label}: estimate minus sign-off (ps) on {len(common)} endpoints,"
          f" worst estimate {min(estimate[pin] for pin in common):.1f},"
          f" worst sign-off {min(signoff[pin] for pin in common):.1f}")
    for order, slacks in (("estimate", estimate), ("sign-off", signoff)):
        worst = sorted(common, key=lambda pin: slacks[pin])[:args.worst]
        difference = numpy.array([estimate[pin] - signoff[pin] for pin in worst])
        magnitude = numpy.abs(difference)
        print(f"  worst {args.worst} by {order}: mean {difference.mean():+.1f}, mean magnitude {magnitude.mean():.1f},"
              f" max magnitude {magnitude.max():.1f}, magnitude 50/90/99% "
              + " ".join(f"{numpy.percentile(magnitude, value):.1f}" for value in (50, 90, 99))
              + f", within 20 ps {(magnitude <= 20).sum()}")
        if order == "estimate":
            rows = numpy.argsort(-magnitude)[:args.rows]
            print("  largest differences")
            for index in rows:
                pin = worst[index]
                print(f"    {pin:58s} {estimate[pin]:8.1f} {signoff[pin]:8.1f} {difference[index]:+7.1f}")


def nets(args):
    estimate = read_spef(args.estimate)
    extracted = read_spef(args.spef)
    clock = read_names(args.clock_nets)
    names = sorted(set(estimate) & set(extracted))
    if not names:
        fail("no nets in common")
    print(f"{args.label}: {len(names)} nets in both, estimate over extracted")
    for label, members in (("signal", [name for name in names if name not in clock]),
                           ("clock", [name for name in names if name in clock])):
        if not members:
            continue
        c = [(estimate[name][0], extracted[name][0]) for name in members]
        r = [(estimate[name][1], extracted[name][1]) for name in members]
        ratio = numpy.array([a / b for a, b in c if b > 1.0])
        print(f"  {label} {len(members)}: C {sum(a for a, _ in c):.1f} / {sum(b for _, b in c):.1f} fF"
              f" ({sum(a for a, _ in c) / sum(b for _, b in c):.3f}),"
              f" R {sum(a for a, _ in r):.1f} / {sum(b for _, b in r):.1f} kohm"
              f" ({sum(a for a, _ in r) / max(sum(b for _, b in r), 1e-9):.3f}),"
              f" per-net C ratio 10/50/90%: "
              + " ".join(f"{numpy.percentile(ratio, value):.2f}" for value in (10, 50, 90)))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("fit")
    command.add_argument("--level", nargs=5, action="append", required=True,
                         metavar=("LEVEL", "UNITS", "SPEF", "CLOCK_NETS", "PATH_NETS"),
                         help="level, folder of its unit estimates, its extracted SPEF, its clock nets,"
                         " the nets of its worst paths at sign-off")
    command.add_argument("--wires", nargs=4, action="append", metavar=("LEVEL", "GRT", "PLACE", "SIGNOFF"),
                         help="wire delays of the global-route and placement estimates made with the"
                         " fitted totals, and of sign-off")
    command.add_argument("--platform", action="append", metavar="LEVEL",
                         help="a level that keeps the platform's values")
    command.add_argument("--run", required=True, help="the run that made the SPEF, for the header")
    command.add_argument("--tcl", help="rc.tcl to write")
    command = commands.add_parser("compare")
    command.add_argument("--label", required=True)
    command.add_argument("--estimate", required=True)
    command.add_argument("--signoff", required=True)
    command.add_argument("--worst", type=int, default=200)
    command.add_argument("--rows", type=int, default=10)
    command = commands.add_parser("nets")
    command.add_argument("--label", required=True)
    command.add_argument("--estimate", required=True)
    command.add_argument("--spef", required=True)
    command.add_argument("--clock-nets", required=True)
    args = parser.parse_args()
    {"fit": fit, "compare": compare, "nets": nets}[args.command](args)


if __name__ == "__main__":
    main()
