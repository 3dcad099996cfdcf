#!/usr/bin/env python3
"""Add the in-block derates to the setup and hold times of a timing model.

OpenSTA's write_timing_model takes no derate into the model: a model's setup
time is the nominal data path less the nominal clock path, where sign-off
derates the one late and the other early by 5%. The top's SDC derates the
model's delay arcs as those of any cell, but no derate touches a check arc,
so the model's setup and hold times are optimistic by 5% of the path and
clock inside the block. The views stage therefore times each input twice,
with the SDC's derates and without them, and writes the slack lost to them
for each input and edge (setup and hold, rising and falling data) into a
table; this script adds each figure to the matching constraint tables of the
Liberty model.

Usage: model_checks.py LIBERTY DELTAS [--out FILE]

DELTAS is a CSV file with the header pin,setup_rise,setup_fall,hold_rise,
hold_fall, in the Liberty's time unit. The script fails, and writes nothing,
when a pin with a check arc has no row, a row names no pin of the model, a
needed figure is missing, a check type other than setup and hold appears,
or a constraint table cannot be read. A row for a pin that the model gives
no check arc (the top's unused AHB inputs, which the session still times)
is listed in a note and left out.
"""

import argparse
import csv
import math
import re
import sys

CHECK_TYPES = {"setup_rising": "setup", "setup_falling": "setup",
               "hold_rising": "hold", "hold_falling": "hold"}
OTHER_CHECKS = {"recovery_rising", "recovery_falling", "removal_rising",
                "removal_falling", "skew_rising", "skew_falling",
                "non_seq_setup_rising", "non_seq_setup_falling",
                "non_seq_hold_rising", "non_seq_hold_falling",
                "nochange_high_high", "nochange_high_low",
                "nochange_low_high", "nochange_low_low",
                "min_pulse_width", "minimum_period"}


class ModelError(Exception):
    pass


def read_figures(path, wanted, minimum=None):
    """Rows of a CSV file whose header is wanted: a pin, then its figures.

    An empty field gives None. A field that is not a finite number, or is
    below minimum, stops the run, as does a pin named twice or no row."""
    figures_of = {}
    with open(path, newline="") as file:
        reader = csv.DictReader(file)
        if reader.fieldnames != wanted:
            raise ModelError(f"{path}: header {reader.fieldnames}, expected {wanted}")
        for line, row in enumerate(reader, start=2):
            pin = row[wanted[0]]
            if pin in figures_of:
                raise ModelError(f"{path}:{line}: pin {pin} twice")
            figures = {}
            for key in wanted[1:]:
                text = row[key].strip()
                if text == "":
                    figures[key] = None
                    continue
                try:
                    value = float(text)
                except ValueError:
                    raise ModelError(f"{path}:{line}: {key} '{text}' is not a number")
                if not math.isfinite(value):
                    raise ModelError(f"{path}:{line}: {key} of {pin} is not finite")
                if minimum is not None and value < minimum:
                    raise ModelError(f"{path}:{line}: {key} of {pin} is {text}, below {minimum:g}")
                figures[key] = value
            figures_of[pin] = figures
    if not figures_of:
        raise ModelError(f"{path}: no rows")
    return figures_of


def shift_values(text, delta, where):
    """Add delta to every number of a values(...) statement."""
    match = re.fullmatch(r'(\s*values\s*\()(.*)(\)\s*;\s*)', text, re.S)
    if not match:
        raise ModelError(f"{where}: values statement not read: {text.strip()[:60]}")

    def shift_string(string_match):
        numbers = string_match.group(1).split(",")
        try:
            shifted = [f"{float(number) + delta:.5f}" for number in numbers]
        except ValueError:
            raise ModelError(f"{where}: table entry not a number: {string_match.group(1)[:60]}")
        return '"' + ", ".join(shifted) + '"'

    body, count = re.subn(r'"([^"]*)"', shift_string, match.group(2))
    if count == 0:
        raise ModelError(f"{where}: values statement without a string")
    return match.group(1) + body + match.group(3)


def shift_tables(lines, on_type, delta_for, on_shifted=None):
    """Walk a model written by write_timing_model and shift its tables.

    on_type(pin, timing_type, where) sees each timing_type of a pin's
    timing group; delta_for(pin, timing_type, table, where) gives the figure
    to add to one table (cell_rise, rise_constraint, ...) or None to keep it;
    on_shifted(pin, table, numbers, where), if given, sees each shifted
    table's numbers. Returns the lines written and the set of pin names."""
    out = []
    pin = None
    pin_depth = None
    timing_type = None
    table = None
    depth = 0
    pins = set()
    index = 0
    while index < len(lines):
        line = lines[index]
        where = f"line {index + 1}"
        pin_match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line)
        if pin_match:
            pin = pin_match.group(1)
            pin_depth = depth
            pins.add(pin)
        if re.match(r'\s*timing\s*\(\s*\)\s*\{', line):
            if pin is None:
                raise ModelError(f"{where}: timing group outside a pin")
            timing_type = None
        type_match = re.match(r'\s*timing_type\s*:\s*"?(\w+)"?\s*;', line)
        if type_match:
            timing_type = type_match.group(1)
            on_type(pin, timing_type, where)
        table_match = re.match(r'\s*(\w+)\s*\([^)]*\)\s*\{', line)
        if table_match and table_match.group(1) not in ("pin", "timing", "bus", "cell", "library"):
            if timing_type is None and pin is not None and depth > pin_depth + 1:
                raise ModelError(f"{where}: pin {pin}: table {table_match.group(1)} before its timing_type")
            table = table_match.group(1)
        if re.match(r'\s*values\s*\(', line) and table is not None and timing_type is not None:
            statement = line
            while not re.search(r'\)\s*;\s*$', statement):
                index += 1
                if index >= len(lines):
                    raise ModelError(f"{where}: values statement not closed")
                statement += lines[index]
            delta = delta_for(pin, timing_type, table, where)
            if delta is None:
                out.append(statement)
            else:
                shifted = shift_values(statement, delta, where)
                if on_shifted is not None:
                    numbers = [float(number) for text in re.findall(r'"([^"]*)"', shifted)
                               for number in text.split(",")]
                    on_shifted(pin, table, numbers, where)
                out.append(shifted)
            index += 1
            continue
        out.append(line)
        depth += line.count("{") - line.count("}")
        if table is not None and line.strip() == "}":
            # the table's group closes at the first brace after its values
            table = None
        if pin is not None and depth <= pin_depth:
            pin = None
            pin_depth = None
        index += 1
    return out, pins


def adjust(lines, deltas):
    seen = {}

    def on_type(pin, timing_type, where):
        if timing_type in OTHER_CHECKS:
            raise ModelError(f"{where}: pin {pin}: check type {timing_type} is not handled")
        if timing_type in CHECK_TYPES:
            seen.setdefault(pin, set()).add(CHECK_TYPES[timing_type])

    def delta_for(pin, timing_type, table, where):
        if timing_type not in CHECK_TYPES or table not in ("rise_constraint", "fall_constraint"):
            return None
        if pin not in deltas:
            raise ModelError(f"{where}: pin {pin} has a {timing_type} arc and no derate figure")
        key = f"{CHECK_TYPES[timing_type]}_{table.split('_')[0]}"
        delta = deltas[pin][key]
        if delta is None:
            raise ModelError(f"{where}: pin {pin} has no {key} figure for its {timing_type} arc")
        return delta

    out, pins = shift_tables(lines, on_type, delta_for)
    return out, seen, rows_left_out(deltas, pins, seen, "setup or hold arc")


def rows_left_out(figures, pins, used, what):
    """Rows for pins of the model that had no table to shift; a model
    without any such table, or a row that names no pin, stops the run."""
    if not used:
        raise ModelError(f"no {what} in the model")
    unknown = sorted(set(figures) - pins)
    if unknown:
        raise ModelError(f"{len(unknown)} rows name no pin of the model, first {unknown[0]}")
    return sorted(set(figures) - set(used))


def add_max_transition(lines, limit):
    """Give every data input pin of the model a max_transition of limit.

    write_timing_model gives the inputs none, so neither the top's repair
    nor its slew check saw a slow edge into a partition: the routed top of
    runs/outline_run.rst drove ret_data[53] of u_pair7 with 464 ps over a
    60 fF wire. The limit is the cells' own (320 ps in the kit's Liberty).
    Clock pins keep none. Returns the lines and the count of pins given one."""
    out = []
    count = 0
    index = 0
    while index < len(lines):
        line = lines[index]
        out.append(line)
        if re.match(r'\s*pin\s*\(\s*"?[^")]+"?\s*\)\s*\{', line) and index + 1 < len(lines) \
                and re.match(r'\s*direction\s*:\s*input\s*;', lines[index + 1]):
            group = []
            depth = 0
            for ahead in lines[index:]:
                group.append(ahead)
                depth += ahead.count("{") - ahead.count("}")
                if depth <= 0:
                    break
            if any(re.match(r'\s*max_transition\s*:', ahead) for ahead in group):
                raise ModelError(f"line {index + 1}: pin already has a max_transition")
            if not any(re.match(r'\s*clock\s*:\s*true\s*;', ahead) for ahead in group):
                indent = re.match(r'(\s*)', lines[index + 1]).group(1)
                out.append(lines[index + 1])
                out.append(f"{indent}max_transition : {limit:g};\n")
                count += 1
                index += 2
                continue
        index += 1
    if count == 0:
        raise ModelError("no data input pin to give a max_transition")
    return out, count


def figure_range(figures):
    return f"{min(figures):.1f} to {max(figures):.1f}, mean {sum(figures) / len(figures):.1f}"


def note_left_out(unused, pins, arc):
    if unused:
        print(f"note: {len(unused)} timed {pins} have no {arc} in the model and are left out: "
              f"{', '.join(unused[:5])}{' and more' if len(unused) > 5 else ''}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("liberty")
    parser.add_argument("deltas")
    parser.add_argument("--out", help="write here instead of over LIBERTY")
    parser.add_argument("--max-transition", type=float,
                        help="give every data input this max_transition (the Liberty's time unit)")
    args = parser.parse_args()
    try:
        deltas = read_figures(args.deltas, ["pin", "setup_rise", "setup_fall", "hold_rise", "hold_fall"])
        with open(args.liberty) as file:
            lines = file.read().splitlines(keepends=True)
        out, seen, unused = adjust(lines, deltas)
        if args.max_transition is not None:
            out, limited = add_max_transition(out, args.max_transition)
    except (ModelError, OSError) as error:
        print(f"MODEL CHECKS FAIL: {error}")
        return 1
    with open(args.out or args.liberty, "w") as file:
        file.writelines(out)
    for kind in ("setup", "hold"):
        figures = [deltas[pin][f"{kind}_{edge}"] for pin in seen if kind in seen[pin]
                   for edge in ("rise", "fall") if deltas[pin][f"{kind}_{edge}"] is not None]
        if figures:
            print(f"{kind}: {sum(kind in s for s in seen.values())} pins, added {figure_range(figures)}")
    note_left_out(unused, "inputs", "check arc")
    if args.max_transition is not None:
        print(f"max_transition {args.max_transition:g} on {limited} input pins")
    print(f"MODEL CHECKS PASS: {len(seen)} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
