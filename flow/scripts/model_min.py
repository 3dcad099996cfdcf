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
import re
import sys

from model_checks import ModelError, figure_range, note_left_out, read_figures, rows_left_out, shift_tables

EDGE_TYPES = {"rising_edge", "falling_edge"}
TABLE_KEYS = {"cell_rise": "early_rise", "cell_fall": "early_fall"}


def lower(lines, early, library_suffix):
    lowered = {}

    def delta_for(pin, timing_type, table, where):
        if timing_type not in EDGE_TYPES or table not in TABLE_KEYS:
            return None
        if pin not in early:
            raise ModelError(f"{where}: pin {pin} has a {timing_type} arc and no earliest figure")
        delta = early[pin][TABLE_KEYS[table]]
        if delta is None:
            raise ModelError(f"{where}: pin {pin} has no {TABLE_KEYS[table]} figure for its {table} table")
        lowered.setdefault(pin, set()).add(table)
        return -delta

    def on_shifted(pin, table, numbers, where):
        if min(numbers) < 0:
            raise ModelError(f"{where}: pin {pin}: {table} lowered by {-delta_of[pin, table]:g} "
                             f"holds a negative delay")

    delta_of = {}

    def delta_kept(pin, timing_type, table, where):
        delta = delta_for(pin, timing_type, table, where)
        if delta is not None:
            delta_of[pin, table] = delta
        return delta

    out, pins = shift_tables(lines, lambda pin, timing_type, where: None, delta_kept, on_shifted)
    for number, line in enumerate(out):
        library_match = re.match(r'(\s*library\s*\(\s*"?)([^")]+)("?\s*\).*)', line, re.S)
        if library_match:
            out[number] = library_match.group(1) + library_match.group(2) + library_suffix + library_match.group(3)
            break
    else:
        raise ModelError("no library group in the model")
    return out, lowered, rows_left_out(early, pins, lowered, "clock-to-output table")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("liberty")
    parser.add_argument("early")
    parser.add_argument("--out", required=True)
    parser.add_argument("--suffix", default="_min", help="appended to the library's name")
    args = parser.parse_args()
    try:
        early = read_figures(args.early, ["pin", "early_rise", "early_fall"], minimum=0)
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
    print(f"earliest clock-to-output: {len(lowered)} pins, lowered by {figure_range(figures)}")
    note_left_out(unused, "outputs", "clock-to-output arc")
    print(f"MODEL MIN PASS: {len(lowered)} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
