#!/usr/bin/env python3
"""Netlists, cell models and chain tracing for the scan shift simulation."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

PLATFORM_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
TOP_CHAINS = 21


def fail(message):
    print(f"scan_sim: {message}", file=sys.stderr)
    sys.exit(1)


# Netlist from a placed or routed database

def write_netlist(args):
    output = Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.unlink(missing_ok=True)
    script = output.with_suffix(".tcl")
    # Taps, fill and decap cells have no logic and no simulation model.
    script.write_text(
        f"read_db {args.odb}\n"
        "set physical {}\n"
        "foreach inst [[ord::get_db_block] getInsts] {\n"
        "  set master [[$inst getMaster] getName]\n"
        "  if { [$inst isPhysicalOnly] || [regexp {^(TAPCELL|FILLER|DECAP)} $master] } {\n"
        "    lappend physical $master\n"
        "  }\n"
        "}\n"
        f"write_verilog -remove_cells [lsort -unique $physical] {output}\n")
    result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", str(script)],
                            capture_output=True, text=True)
    if result.returncode != 0 or not output.exists():
        print(result.stdout + result.stderr, file=sys.stderr)
        fail(f"openroad did not write {output}")


# Netlist parsing

def strip_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return token


def split_concat(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [strip_name(part) for part in expression[1:-1].split(",")]
    return [strip_name(expression)]


class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}
        self.instances = {}
        self.spans = {}

    def bits(self, port):
        width = self.widths.get(port, 1)
        if width == 1:
            return [port]
        return [f"{port}[{bit}]" for bit in range(width - 1, -1, -1)]


STATEMENT = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(((?:\\\S+\s|[^()])*)\)", re.S)
DECLARATION = re.compile(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$", re.S)


def parse_netlist(path):
    """Instances of every module in a written netlist, with their pin nets."""
    text = Path(path).read_text()
    modules = {}
    module = None
    position = 0
    for match in re.finditer(r";", text):
        statement = text[position:match.start()]
        start = position
        position = match.end()
        body = statement.strip()
        if body.startswith("endmodule"):
            body = body[len("endmodule"):].strip()
            module = None
        if body.startswith("module"):
            name = body.split()[1].split("(")[0]
            module = Module(name)
            modules[name] = module
            continue
        if module is None or not body:
            continue
        declaration = DECLARATION.match(body)
        if declaration:
            high, low = declaration.group(2), declaration.group(3)
            width = abs(int(high) - int(low)) + 1 if high else 1
            for port in declaration.group(4).split(","):
                module.widths[strip_name(port)] = width
            continue
        if body.startswith(("wire", "assign")):
            if body.startswith("assign"):
                fail(f"{path}: assign statements are not handled: {body[:80]}")
            continue
        instance = STATEMENT.match(body)
        if not instance:
            fail(f"{path}: cannot parse '{body[:80]}'")
        cell, name, connections = instance.groups()
        pins = {}
        for pin, expression in CONNECTION.findall(connections):
            pins[pin] = split_concat(expression) if expression.strip() else []
        name = strip_name(name)
        module.instances[name] = (cell, pins)
        module.spans[name] = (start, match.start())
    return modules


# Chain tracing

def is_scan_cell(cell):
    return cell.startswith("SDFH")


def is_repeater(cell):
    return re.match(r"(BUF|HB\d|INV)", cell) is not None


def is_inverter(cell):
    return cell.startswith("INV")


class Chains:
    """Walks a chain from a scan input to its scan output, pin by pin."""

    def __init__(self, modules, top, partition):
        self.modules = modules
        self.top = top
        self.partition = partition
        self.loads = {}
        for module in (top, partition):
            loads = {}
            for name, (cell, pins) in modules[module].instances.items():
                for pin, nets in pins.items():
                    if cell in modules:
                        for net, port_bit in zip(nets, modules[cell].bits(pin)):
                            loads.setdefault(net, []).append((name, port_bit))
                    elif len(nets) == 1:
                        loads.setdefault(nets[0], []).append((name, pin))
            self.loads[module] = loads

    def targets(self, module, net, inversions, depth=0):
        """Scan inputs, partition scan inputs and scan outputs behind net."""
        if depth > 16:
            fail(f"{module}: repeater chain too deep at {net}")
        found = []
        if net.startswith("scan_out["):
            found.append(("port", net, inversions))
        for name, pin in self.loads[module].get(net, []):
            cell, pins = self.modules[module].instances[name]
            if is_scan_cell(cell) and pin == "SI":
                found.append(("flop", name, inversions))
            elif cell == self.partition and pin.startswith("scan_in["):
                found.append(("partition", (name, pin), inversions))
            elif is_repeater(cell) and pin == "A":
                output = pins["Y"][0]
                found += self.targets(module, output, inversions + is_inverter(cell), depth + 1)
            elif name.startswith("scan_out_gate_") and cell.startswith("AND2") and pin == "A":
                # the chain's tail reaches scan_out through an AND with scan_en
                output = pins["Y"][0]
                found += self.targets(module, output, inversions, depth + 1)
        return found

    def walk(self, module, port):
        """Flops in order and inverting cells from scan_in[port] to scan_out[port]."""
        net = f"scan_in[{port}]"
        instances = self.modules[module].instances
        flops = []
        inversions = 0
        while True:
            found = self.targets(module, net, 0)
            if len(found) != 1:
                fail(f"{module} chain {port}: {net} reaches {len(found)} scan inputs or outputs "
                     f"({', '.join(str(item[1]) for item in found[:4])})")
            kind, target, repeater_inversions = found[0]
            inversions += repeater_inversions
            if kind == "port":
                if target != f"scan_out[{port}]":
                    fail(f"{module} chain {port} ends at {target}")
                return flops, inversions
            if kind == "flop":
                if target in flops:
                    fail(f"{module} chain {port} loops at {target}")
                flops.append(target)
                inversions += 1
                net = instances[target][1]["QN"][0]
            else:
                name, pin = target
                inner = int(re.search(r"\[(\d+)\]", pin).group(1))
                inner_flops, inner_inversions = self.walk(self.partition, inner)
                flops += [f"{name}/{flop}" for flop in inner_flops]
                inversions += inner_inversions
                pins = instances[name][1]
                outputs = dict(zip(self.modules[self.partition].bits("scan_out"), pins["scan_out"]))
                net = outputs[f"scan_out[{inner}]"]
            if len(flops) > 100000:
                fail(f"{module} chain {port} does not end")


def trace(args):
    modules = parse_netlist(args.top)
    modules.update(parse_netlist(args.partition))
    chains = Chains(modules, "eu_regfile", "bank_pair")

    lengths = []
    inverting = []
    rows = []
    for port in range(TOP_CHAINS):
        flops, inversions = chains.walk("eu_regfile", port)
        lengths.append(len(flops))
        inverting.append(inversions % 2)
        first = flops[0].split("/")[0] if "/" in flops[0] else "top"
        rows.append(f"{port:5d} {len(flops):6d} {inversions:10d} {'yes' if inversions % 2 else 'no':>9}  {first}")

    # every scan flop must sit on exactly one chain
    scan_flops = 0
    for name, (cell, _) in modules["eu_regfile"].instances.items():
        if is_scan_cell(cell):
            scan_flops += 1
        elif cell == "bank_pair":
            scan_flops += sum(is_scan_cell(inner) for inner, _ in modules["bank_pair"].instances.values())
    if scan_flops != sum(lengths):
        fail(f"{scan_flops} scan flops in the netlists, {sum(lengths)} on the chains")

    # Icarus has no unpacked array parameters, so both tables are packed with
    # chain 0 at the right
    length_list = ", ".join(f"16'd{length}" for length in reversed(lengths))
    inverted_bits = "".join(str(bit) for bit in reversed(inverting))
    Path(args.header).write_text(
        f"localparam int CHAINS = {TOP_CHAINS};\n"
        f"localparam logic [16*CHAINS-1:0] LENGTHS = {{{length_list}}};\n"
        f"localparam logic [CHAINS-1:0] INVERTS = {TOP_CHAINS}'b{inverted_bits};\n")

    table = ["chain  flops  inverting  inverted  starts in"] + rows
    table.append(f"total {sum(lengths)} scan flops")
    Path(args.header).with_suffix(".txt").write_text("\n".join(table) + "\n")
    print("\n".join(table))


# Cell models

def cell_models(args):
    """Platform models, with copies renamed for the LVT and SLVT cells used."""
    used = set()
    for netlist in args.netlists:
        used.update(re.findall(r"^\s*([A-Za-z0-9]+_ASAP7_75t_(?:R|L|SL))\s", Path(netlist).read_text(), re.M))

    models = {}
    primitives = []
    for path in sorted(PLATFORM_MODELS.glob("asap7sc7p5t_*.v")):
        text = path.read_text()
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
            models[match.group(1)] = match.group(0)
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            if match.group(1) not in [name for name, _ in primitives]:
                primitives.append((match.group(1), match.group(0)))
    if not models:
        fail(f"no cell models in {PLATFORM_MODELS}")

    empty = {"TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"}
    out = ["`timescale 1ns/1ps", ""]
    out += [body + "\n" for _, body in primitives]
    missing = []
    for cell in sorted(used):
        base = re.match(r"(\w+)_ASAP7_75t_(R|L|SL)$", cell).group(1)
        if base in models:
            out.append(models[base].replace(f"{base}_ASAP7_75t_R", cell, 1) + "\n")
        elif base in empty:
            out.append(f"module {cell};\nendmodule\n")
        else:
            missing.append(cell)
    if missing:
        fail(f"no platform model for {', '.join(missing)}")
    Path(args.output).write_text("\n".join(out))
    print(f"{len(used)} cell types modelled from {PLATFORM_MODELS}")


# Broken copy for the negative test

def cut_chain(args):
    """Swap the scan inputs of two neighbouring flops in the middle of a chain."""
    modules = parse_netlist(args.top)
    modules.update(parse_netlist(args.partition))
    chains = Chains(modules, "eu_regfile", "bank_pair")
    flops, _ = chains.walk("eu_regfile", args.chain)
    top_flops = [flop for flop in flops if "/" not in flop]
    if len(top_flops) < 4:
        fail(f"chain {args.chain} has no top-level flops to swap")
    first, second = top_flops[len(top_flops) // 2], top_flops[len(top_flops) // 2 + 1]

    text = Path(args.top).read_text()
    spans = modules["eu_regfile"].spans
    pieces = []
    position = 0
    for name, other in sorted([(first, second), (second, first)], key=lambda pair: spans[pair[0]][0]):
        start, end = spans[name]
        statement = text[start:end]
        other_statement = text[spans[other][0]:spans[other][1]]
        own_si = re.search(r"\.SI\(((?:\\\S+\s|[^()])*)\)", statement)
        other_si = re.search(r"\.SI\(((?:\\\S+\s|[^()])*)\)", other_statement)
        pieces.append(text[position:start])
        pieces.append(statement[:own_si.start(1)] + other_si.group(1) + statement[own_si.end(1):])
        position = end
    pieces.append(text[position:])
    Path(args.output).write_text("".join(pieces))
    print(f"chain {args.chain}: scan inputs of {first} and {second} swapped")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("netlist")
    command.add_argument("odb")
    command.add_argument("output")
    command.set_defaults(run=write_netlist)

    command = commands.add_parser("trace")
    command.add_argument("top")
    command.add_argument("partition")
    command.add_argument("header")
    command.set_defaults(run=trace)

    command = commands.add_parser("cells")
    command.add_argument("output")
    command.add_argument("netlists", nargs="+")
    command.set_defaults(run=cell_models)

    command = commands.add_parser("cut")
    command.add_argument("top")
    command.add_argument("partition")
    command.add_argument("chain", type=int)
    command.add_argument("output")
    command.set_defaults(run=cut_chain)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
