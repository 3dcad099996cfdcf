#!/usr/bin/env python3
"""Write the earliest-output companion of a timing model.

OpenSTA's write_timing_model gives each output one arc for each clock edge,
with the latest path's clock-to-output delay, so a timer that reads the
model takes that delay for hold as well: on a probe with a long and a short
path to one output the model read 100 ps where the short path took 49.5 ps
(runs/handoff_views.rst). The views stage therefore reads, for each output,
the latest and the earliest arrival at its driver without derates, and this
script writes a copy of the model whose clock-to-output tables are lowered
by the difference, for rising and falling outputs. A timer reads it beside
the model as the library of the early paths (OpenSTA: read_liberty -min).

Usage: model_min.py LIBERTY EARLY --out FILE

EARLY is a CSV file with the header pin,early_rise,early_fall: how much
earlier the earliest path reaches the output than the latest, in the
Liberty's time unit, 0 or more. The script fails, and writes nothing, when an
output with a clock-to-output arc has no row or no figure for a table of
it, a row names no pin of the model, a figure is negative or not a number,
a lowered table would hold a negative delay, or a table cannot be read.
"""

import argparse
import csv
import math
import re
import sys

from model_checks import ModelError, shift_values

EDGE_TYPES = {"rising_edge", "falling_edge"}


def read_early(path):
    early = {}
    with open(path, newline="") as file:
        reader = csv.DictReader(file)
        wanted = ["pin", "early_rise", "early_fall"]
        if reader.fieldnames != wanted:
            raise ModelError(f"{path}: header {reader.fieldnames}, expected {wanted}")
        for line, row in enumerate(reader, start=2):
            pin = row["pin"]
            if pin in early:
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
                if not math.isfinite(value) or value < 0:
                    raise ModelError(f"{path}:{line}: {key} of {pin} is {text}, not 0 or more")
                figures[key] = value
            early[pin] = figures
    if not early:
        raise ModelError(f"{path}: no rows")
    return early


def lower(lines, early, library_suffix):
    out = []
    pin = None
    pin_depth = None
    timing_type = None
    table = None
    depth = 0
    pins = set()
    lowered = {}
    index = 0
    while index < len(lines):
        line = lines[index]
        where = f"line {index + 1}"
        if depth == 0:
            library_match = re.match(r'(\s*library\s*\(\s*"?)([^")]+)("?\s*\).*)', line, re.S)
            if library_match:
                line = library_match.group(1) + library_match.group(2) + library_suffix + library_match.group(3)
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
        table_match = re.match(r'\s*(cell|rise_transition|fall_transition|rise_constraint|fall_constraint)(_rise|_fall)?\s*\(', line)
        if table_match:
            table = (table_match.group(1) + (table_match.group(2) or "")) if table_match.group(1) == "cell" else None
        if re.match(r'\s*values\s*\(', line) and table is not None and timing_type in EDGE_TYPES:
            statement = line
            while not re.search(r'\)\s*;\s*$', statement):
                index += 1
                if index >= len(lines):
                    raise ModelError(f"{where}: values statement not closed")
                statement += lines[index]
            if pin not in early:
                raise ModelError(f"{where}: pin {pin} has a {timing_type} arc and no earliest figure")
            key = "early_rise" if table == "cell_rise" else "early_fall"
            delta = early[pin][key]
            if delta is None:
                raise ModelError(f"{where}: pin {pin} has no {key} figure for its {table} table")
            shifted = shift_values(statement, -delta, where)
            numbers = [float(number) for number in re.findall(r'-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?',
                                                               "".join(re.findall(r'"([^"]*)"', shifted)))]
            if any(number < 0 for number in numbers):
                raise ModelError(f"{where}: pin {pin}: {table} lowered by {delta} holds a negative delay")
            out.append(shifted)
            lowered.setdefault(pin, set()).add(table)
            index += 1
            continue
        out.append(line)
        depth += line.count("{") - line.count("}")
        if table is not None and line.strip() == "}":
            table = None
        if pin is not None and depth <= pin_depth:
            pin = None
            pin_depth = None
        index += 1
    if not lowered:
        raise ModelError("no clock-to-output table in the model")
    unknown = sorted(set(early) - pins)
    if unknown:
        raise ModelError(f"{len(unknown)} rows name no pin of the model, first {unknown[0]}")
    unused = sorted(set(early) - set(lowered))
    return out, lowered, unused


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("liberty")
    parser.add_argument("early")
    parser.add_argument("--out", required=True)
    parser.add_argument("--suffix", default="_min", help="appended to the library's name")
    args = parser.parse_args()
    try:
        early = read_early(args.early)
        with open(args.liberty) as file:
            lines = file.read().splitlines(keepends=True)
        out, lowered, unused = lower(lines, early, args.suffix)
    except (ModelError, OSError) as error:
        print(f"MODEL MIN FAIL: {error}")
        return 1
    with open(args.out, "w") as file:
        file.writelines(out)
    figures = [early[pin][key] for pin in lowered for key in ("early_rise", "early_fall")
               if early[pin][key] is not None]
    print(f"earliest clock-to-output: {len(lowered)} pins, lowered by {min(figures):.1f} to "
          f"{max(figures):.1f}, mean {sum(figures) / len(figures):.1f}")
    if unused:
        print(f"note: {len(unused)} timed outputs have no clock-to-output arc in the model and are left out: "
              f"{', '.join(unused[:5])}{' and more' if len(unused) > 5 else ''}")
    print(f"MODEL MIN PASS: {len(lowered)} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
