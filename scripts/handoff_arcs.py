"""The top's Liberty arcs at its ports against flat timing of the routed design.

wrapper: a module that holds the Liberty cell, for timing the model alone.
compare: port times of the model and of the flat run, from scripts/handoff_arcs.tcl.
"""

import argparse
import re
import sys

PERIODS = {"clk": 1176.0, "hclk": 2500.0}
ARCS = {("input", "max"): "setup", ("input", "min"): "hold",
        ("output", "max"): "clock to output, latest", ("output", "min"): "clock to output, earliest"}


def wrapper(netlist, level, out):
    with open(netlist) as file:
        text = file.read()
    found = re.search(rf"^module\s+{level}\s*\((.*?)\);(.*?)^endmodule", text, flags=re.S | re.M)
    if not found:
        sys.exit(f"FAIL no module {level} in {netlist}")
    declarations = re.findall(r"^\s*((?:input|output|inout)\s+(?:\[\d+:\d+\]\s+)?[^;]+);", found.group(2), flags=re.M)
    names = [name.strip() for name in found.group(1).split(",")]
    if not declarations or not names:
        sys.exit(f"FAIL module {level} in {netlist} has no ports")
    with open(out, "w") as file:
        file.write(f"// Holds the {level} Liberty cell; written by scripts/handoff_arcs.py wrapper\n")
        file.write(f"module {level}_model ({', '.join(names)});\n")
        for declaration in declarations:
            file.write(f"  {declaration};\n")
        connections = ",\n    ".join(f".{name}({name})" for name in names)
        file.write(f"  {level} u_model (\n    {connections});\nendmodule\n")


def read_slacks(path):
    ports = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if len(words) != 5 or words[1] not in ("input", "output") or words[2] not in PERIODS:
                sys.exit(f"FAIL {path}:{number}: unparsed line: {line.strip()}")
            values = [None if word == "none" else float(word) for word in words[3:]]
            ports[words[0]] = (words[1], words[2], *values)
    if not ports:
        sys.exit(f"FAIL no ports in {path}")
    return ports


def times(port, check):
    """Setup or hold time of an input, latest or earliest clock-to-output of an output (ps)."""
    direction, clock, setup_slack, hold_slack = port
    if check == "max":
        return None if setup_slack is None else PERIODS[clock] - setup_slack
    if hold_slack is None:
        return None
    return -hold_slack if direction == "input" else hold_slack


def group(name):
    return re.sub(r"\[\d+\]$", "", name)


def compare(args):
    rows = []
    unmatched = []
    for corner, check in (("slow", "max"), ("fast", "min")):
        model = read_slacks(f"{args.dir}/model_{corner}.txt")
        flat = read_slacks(f"{args.dir}/flat_{corner}.txt")
        if set(model) != set(flat):
            sys.exit(f"FAIL the model and the flat run list different ports at the {corner} corner")
        for name in sorted(model):
            ours = times(model[name], check)
            theirs = times(flat[name], check)
            kind = ARCS[(model[name][0], check)]
            if (ours is None) != (theirs is None):
                unmatched.append(f"{name} {kind} at {corner}: model {ours}, flat {theirs}")
                continue
            if ours is None:
                continue
            # model slack less flat slack: above zero, the model promises more than the design has
            column = 2 if check == "max" else 3
            optimism = model[name][column] - flat[name][column]
            rows.append((corner, kind, name, ours, theirs, ours - theirs, optimism))

    # worst port of each bus, and the largest differences over all bits
    print(f"{'corner':7} {'arc':27} {'port':22} {'Liberty':>8} {'flat':>8} {'diff':>7}")
    worst = {}
    for row in rows:
        key = (row[0], row[1], group(row[2]))
        if key not in worst or abs(row[5]) > abs(worst[key][5]):
            worst[key] = row
    for key in sorted(worst):
        corner, kind, name, ours, theirs, difference, _ = worst[key]
        print(f"{corner:7} {kind:27} {name:22} {ours:8.1f} {theirs:8.1f} {difference:7.1f}")
    print()
    print("largest differences")
    for corner, kind, name, ours, theirs, difference, _ in sorted(rows, key=lambda row: -abs(row[5]))[:args.most]:
        print(f"{corner:7} {kind:27} {name:22} {ours:8.1f} {theirs:8.1f} {difference:7.1f}")
    print()

    # The model may be pessimistic by any amount, optimistic by the tolerance
    optimistic = [row for row in rows if row[6] > args.tolerance]
    pessimistic = [row for row in rows if row[6] < -args.tolerance]
    for line in unmatched:
        print(f"FAIL an arc on one side only: {line}")
    for corner, kind, name, ours, theirs, _, optimism in sorted(optimistic, key=lambda row: -row[6])[:10]:
        print(f"FAIL {name} {kind} at {corner}: Liberty {ours:.1f} ps, flat {theirs:.1f} ps, "
              f"optimistic by {optimism:.1f} ps")
    largest = max(rows, key=lambda row: abs(row[5]))
    verdict = "FAIL" if optimistic or unmatched else "PASS"
    print(f"HANDOFF ARCS {verdict}: {len(rows)} arcs, {len(optimistic)} optimistic by more than "
          f"{args.tolerance:g} ps, {len(pessimistic)} pessimistic by more, {len(unmatched)} on one side only, "
          f"largest difference {largest[5]:.1f} ps ({largest[2]} {largest[1]} at {largest[0]})")
    return 1 if verdict == "FAIL" else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("wrapper")
    make.add_argument("netlist")
    make.add_argument("level")
    make.add_argument("out")
    check = commands.add_parser("compare")
    check.add_argument("dir")
    check.add_argument("--tolerance", type=float, default=10.0)
    check.add_argument("--most", type=int, default=10)
    args = parser.parse_args()
    if args.command == "wrapper":
        wrapper(args.netlist, args.level, args.out)
        return 0
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())
