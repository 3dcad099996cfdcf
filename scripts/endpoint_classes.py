#!/usr/bin/env python3
"""Group flat failing setup endpoints by where their worst path starts and ends.

endpoint_classes.py FAILING_TSV [LIMIT]

Reads the failing_setup_<corner>.tsv that scripts/flat_timing.tcl writes and
prints an RST table: one row a class, with its count, WNS, TNS, and the logic
levels and wire share of its worst path.
"""

import re
import sys
from collections import defaultdict

COLUMNS = ["slack_ps", "levels", "wire_ps", "data_ps", "route", "startpoint", "endpoint"]


def unit(name):
    """Unit and register of a pin or port name, without indices."""
    scope = "top"
    match = re.match(r"(u_pair\d+)/(.*)", name)
    if match:
        scope, name = "pair", match.group(2)
    if "/" not in name and "." not in name and "$" not in name:
        port = re.sub(r"\[\d+\]", "", name)
        return f"{scope} port {port}"
    cell = name.rsplit("/", 1)[0]
    cell = re.sub(r"\$.*$", "", cell)
    cell = re.sub(r"\\", "", cell)
    cell = re.sub(r"\[\d+\]", "", cell)
    parts = [part for part in cell.split(".") if part]
    units = [part for part in parts if part.startswith("u_")]
    register = parts[-1] if parts else cell
    if not units:
        if re.match(r"(input|output|hold|rebuffer|split|wire|max_length|clkbuf|place)\d*", register):
            return f"{scope} buffer"
        return f"{scope} {register}"
    return f"{scope} {units[-1]}.{register}"


def shape(route):
    scopes = [("pair" if scope.startswith("u_pair") else scope) for scope in route.split(" > ")]
    pairs = [scope for scope in route.split(" > ") if scope.startswith("u_pair")]
    text = " > ".join(scopes)
    if len(pairs) >= 2:
        text += " (same pair)" if len(set(pairs)) == 1 else " (pair to pair)"
    return text


def main():
    if len(sys.argv) not in (2, 3):
        raise SystemExit(__doc__)
    limit = int(sys.argv[2]) if len(sys.argv) == 3 else 20

    rows = []
    with open(sys.argv[1]) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise SystemExit(f"{sys.argv[1]}: unexpected header {header}")
        for number, line in enumerate(file, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise SystemExit(f"{sys.argv[1]}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
            try:
                slack, levels, wire, data = float(fields[0]), int(fields[1]), float(fields[2]), float(fields[3])
            except ValueError:
                raise SystemExit(f"{sys.argv[1]}:{number}: unparsed figures: {line.strip()}")
            rows.append((slack, levels, wire, data, fields[4], fields[5], fields[6]))
    if not rows:
        print("no failing setup endpoint")
        return

    classes = defaultdict(list)
    for row in rows:
        key = (unit(row[5]), unit(row[6]), shape(row[4]))
        classes[key].append(row)

    ordered = sorted(classes.items(), key=lambda item: sum(row[0] for row in item[1]))
    print(f"{len(rows)} failing endpoints in {len(classes)} classes, "
          f"WNS {min(row[0] for row in rows):.1f} ps, TNS {sum(row[0] for row in rows) / 1000:.3f} ns\n")
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - start\n     - end\n     - route\n     - endpoints\n     - WNS (ps)\n"
          "     - TNS (ns)\n     - levels\n     - wire share")
    for (start, end, route), members in ordered[:limit]:
        worst = min(members)
        share = worst[2] / worst[3] if worst[3] > 0 else 0.0
        print(f"   * - {start}\n     - {end}\n     - {route}\n     - {len(members)}\n"
              f"     - {worst[0]:.1f}\n     - {sum(row[0] for row in members) / 1000:.3f}\n"
              f"     - {worst[1]}\n     - {100 * share:.0f}%")
    if len(ordered) > limit:
        rest = [row for _, members in ordered[limit:] for row in members]
        print(f"\n{len(ordered) - limit} more classes hold {len(rest)} endpoints "
              f"(TNS {sum(row[0] for row in rest) / 1000:.3f} ns).")


if __name__ == "__main__":
    main()
