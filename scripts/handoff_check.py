"""Hand-off views of a level against its routed database and each other."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

failures = []
passes = []


def result(ok, text):
    (passes if ok else failures).append(text)
    print(("PASS " if ok else "FAIL ") + text)
    return ok


def listed(names, most=5):
    names = sorted(names)
    more = f" and {len(names) - most} more" if len(names) > most else ""
    return " ".join(names[:most]) + more


def compare_sets(what, ours, theirs, our_name, their_name):
    only_ours = set(ours) - set(theirs)
    only_theirs = set(theirs) - set(ours)
    text = f"{what}: {len(ours)} in the {our_name}, {len(theirs)} in the {their_name}"
    if only_ours:
        text += f"; only in the {our_name}: {listed(only_ours)}"
    if only_theirs:
        text += f"; only in the {their_name}: {listed(only_theirs)}"
    return result(not only_ours and not only_theirs, text)


def compare_values(what, ours, theirs, our_name, their_name):
    """Values by name, for the names both sides have."""
    differ = {name for name in set(ours) & set(theirs) if ours[name] != theirs[name]}
    text = f"{what} agree between the {our_name} and the {their_name}"
    if differ:
        first = sorted(differ)[0]
        text = (f"{what} differ between the {our_name} and the {their_name} on {len(differ)} ports, "
                f"first {first} ({ours[first]} against {theirs[first]})")
    return result(not differ, text)


# database dump (scripts/handoff_db.tcl)

def read_db(path):
    db = {"pins": {}, "blocks": Counter()}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "dbu" and len(words) == 2:
                db["dbu"] = int(words[1])
            elif words[0] == "die" and len(words) == 5:
                db["die"] = tuple(int(word) for word in words[1:])
            elif words[0] == "pin" and len(words) >= 4:
                shapes = set()
                for shape in words[4:]:
                    layer, box = shape.split(":")
                    shapes.add((layer, tuple(int(value) for value in box.split(","))))
                db["pins"][words[1]] = {"direction": words[2], "use": words[3], "shapes": shapes}
            elif words[0] == "block" and len(words) == 3:
                db["blocks"][words[1]] += 1
            else:
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
    if "dbu" not in db or "die" not in db or not db["pins"]:
        raise ValueError(f"{path}: no outline or no ports")
    return db


# abstract LEF

def read_lef(path, level):
    lef = {"pins": {}}
    macro = None
    pin = None
    layer = None
    units = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[:2] == ["DATABASE", "MICRONS"]:
                units = int(words[2])
            elif words[0] == "MACRO":
                macro = words[1]
                lef["macro"] = macro
            elif macro and words[0] == "SIZE" and pin is None:
                lef["size"] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN" and pin is None:
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": set()}
            elif pin is not None:
                if words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif words[0] == "USE":
                    pin["use"] = words[1]
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    if layer is None:
                        raise ValueError(f"{path}:{number}: RECT before LAYER in pin {pin['name']}")
                    box = tuple(round(float(value) * units) for value in words[1:5])
                    pin["shapes"].add((layer, box))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
                    if pin["direction"] is None:
                        raise ValueError(f"{path}:{number}: pin {pin['name']} has no direction")
                    lef["pins"][pin["name"]] = pin
                    pin = None
                    layer = None
    if units is None or lef.get("macro") != level or "size" not in lef or not lef["pins"]:
        raise ValueError(f"{path}: no units, no MACRO {level}, no SIZE or no pins")
    lef["units"] = units
    return lef


# Liberty

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def liberty_groups(tokens):
    """A tree of (kind, argument, attributes, children)."""
    root = ("root", "", {}, [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            if not stack:
                raise ValueError("unbalanced braces")
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            stack[-1][2][token] = tokens[position + 2].strip('"')
            position += 3 + (tokens[position + 3:position + 4] == [";"])
            continue
        if following == "(":
            end = tokens.index(")", position)
            argument = " ".join(value.strip('"') for value in tokens[position + 2:end] if value != ",")
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = (token, argument, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                position = end + 2
            else:
                position = end + 1 + (tokens[end + 1:end + 2] == [";"])
            continue
        position += 1
    if len(stack) != 1:
        raise ValueError("unbalanced braces")
    return root


def read_liberty(path, level):
    with open(path) as file:
        root = liberty_groups(liberty_tokens(file.read()))
    libraries = [group for group in root[3] if group[0] == "library"]
    if len(libraries) != 1:
        raise ValueError(f"{path}: {len(libraries)} library groups")
    library = libraries[0]
    types = {group[1]: group[2] for group in library[3] if group[0] == "type"}
    cells = [group for group in library[3] if group[0] == "cell" and group[1] == level]
    if len(cells) != 1:
        raise ValueError(f"{path}: no cell {level}")
    ports = {}
    bits = set()
    for group in cells[0][3]:
        if group[0] == "pin":
            ports[group[1]] = (group[2].get("direction"), None)
            bits.add(group[1])
        elif group[0] == "bus":
            bits.update(child[1] for child in group[3] if child[0] == "pin")
            kind = types.get(group[2].get("bus_type"))
            if kind is None:
                raise ValueError(f"{path}: bus {group[1]} has no type")
            ports[group[1]] = (group[2].get("direction"), (int(kind["bit_from"]), int(kind["bit_to"])))
    return {"ports": ports, "bits": bits, "attributes": library[2]}


# netlist

def read_netlist(path, level):
    with open(path) as file:
        text = file.read()
    modules = dict(re.findall(r"^module\s+(\S+)\s*\((.*?)^endmodule", text, flags=re.S | re.M))
    if level not in modules:
        raise ValueError(f"{path}: no module {level}")
    body = modules[level]
    ports = {}
    for direction, bits, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, flags=re.M):
        width = tuple(int(value) for value in re.findall(r"\d+", bits)) if bits else None
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    if not ports:
        raise ValueError(f"{path}: module {level} has no ports")
    instances = Counter(re.findall(r"^\s*(\S+)\s+\S+\s*\(", body, flags=re.M))
    return {"ports": ports, "instances": instances, "modules": set(modules)}


def port_bits(ports):
    bits = set()
    for name, (direction, width) in ports.items():
        if width is None:
            bits.add(name)
        else:
            low, high = sorted(width)
            bits.update(f"{name}[{index}]" for index in range(low, high + 1))
    return bits


# GDS (KLayout)

def label_layers(layer_map_file):
    """GDS layer and datatype of each metal's labels, from the platform's KLayout technology."""
    with open(layer_map_file) as file:
        text = file.read()
    layers = {}
    for name, layer, datatype in re.findall(r"'(M\d+)\.LABEL\s*:\s*(\d+)/(\d+)'", text):
        layers[(int(layer), int(datatype))] = name
    if not layers:
        raise ValueError(f"{layer_map_file}: no metal label layers in its layer map")
    return layers


def read_gds(path, layer_map_file):
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    labels = defaultdict(list)
    layers = label_layers(layer_map_file)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        metal = layers.get((info.layer, info.datatype))
        if metal is None:
            continue
        for top in tops:
            for shape in top.shapes(index).each(klayout.db.Shapes.STexts):
                point = shape.text.trans.disp
                labels[shape.text_string].append((metal, point.x * layout.dbu, point.y * layout.dbu))
    box = tops[0].dbbox() if len(tops) == 1 else None
    return {"tops": [top.name for top in tops], "box": box, "labels": labels}


# checks

def check_lef(lef, db, level):
    width = (db["die"][2] - db["die"][0]) / db["dbu"]
    height = (db["die"][3] - db["die"][1]) / db["dbu"]
    result(db["die"][:2] == (0, 0) and abs(lef["size"][0] - width) < 0.5 / lef["units"]
           and abs(lef["size"][1] - height) < 0.5 / lef["units"],
           f"LEF outline {lef['size'][0]:g} x {lef['size'][1]:g} um against the database's "
           f"{width:g} x {height:g} um at ({db['die'][0]}, {db['die'][1]})")
    compare_sets("LEF pins", lef["pins"], db["pins"], "LEF", "database")
    compare_values("pin directions", {name: pin["direction"] for name, pin in lef["pins"].items()},
                   {name: pin["direction"] for name, pin in db["pins"].items()}, "LEF", "database")
    compare_values("pin uses", {name: pin["use"] for name, pin in lef["pins"].items()},
                   {name: pin["use"] for name, pin in db["pins"].items()}, "LEF", "database")
    compare_values("pin layers", {name: " ".join(sorted({layer for layer, _ in pin["shapes"]}))
                                  for name, pin in lef["pins"].items()},
                   {name: " ".join(sorted({layer for layer, _ in pin["shapes"]}))
                    for name, pin in db["pins"].items()}, "LEF", "database")
    # the database is in its own units, the LEF in its own
    scale = lef["units"] / db["dbu"]
    moved = [name for name in set(lef["pins"]) & set(db["pins"])
             if lef["pins"][name]["shapes"] != {(layer, tuple(round(value * scale) for value in box))
                                                for layer, box in db["pins"][name]["shapes"]}]
    result(not moved, "every LEF pin shape is where the database has it"
           + (f", except on {len(moved)} pins: {listed(moved)}" if moved else ""))


def check_gds(gds, lef, level):
    if not result(gds["tops"] == [level], f"GDS has exactly one top cell, {level} (found {' '.join(gds['tops'])})"):
        return
    box = gds["box"]
    result(abs(box.left) < 1e-6 and abs(box.bottom) < 1e-6 and abs(box.right - lef["size"][0]) < 1e-6
           and abs(box.top - lef["size"][1]) < 1e-6,
           f"GDS top cell's bounding box ({box.left:g}, {box.bottom:g}) to ({box.right:g}, {box.top:g}) "
           f"against the LEF outline {lef['size'][0]:g} x {lef['size'][1]:g} um")
    compare_sets("pin labels", gds["labels"], lef["pins"], "GDS", "LEF")
    # every label on a layer of its pin and inside one of the pin's shapes there
    astray = []
    for name, places in gds["labels"].items():
        pin = lef["pins"].get(name)
        if pin is None:
            continue
        for metal, x, y in places:
            inside = [box for layer, box in pin["shapes"] if layer == metal
                      and box[0] <= x * lef["units"] + 1e-3 and x * lef["units"] - 1e-3 <= box[2]
                      and box[1] <= y * lef["units"] + 1e-3 and y * lef["units"] - 1e-3 <= box[3]]
            if not inside:
                astray.append(f"{name}({metal})")
    result(not astray, "every GDS pin label lies on its LEF pin's layer and shape"
           + (f", except {len(astray)}: {listed(astray)}" if astray else ""))


def check_liberty(corner, liberty, netlist, lef, expected):
    supplies = {name for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    ports = {name: port for name, port in liberty["ports"].items() if name not in supplies}
    compare_sets(f"{corner} Liberty ports", ports, netlist["ports"], f"{corner} Liberty", "netlist")
    compare_values(f"{corner} Liberty directions", {name: port[0] for name, port in ports.items()},
                   {name: port[0] for name, port in netlist["ports"].items()}, f"{corner} Liberty", "netlist")
    compare_values(f"{corner} Liberty bus ranges", {name: port[1] for name, port in ports.items()},
                   {name: port[1] for name, port in netlist["ports"].items()}, f"{corner} Liberty", "netlist")
    compare_sets(f"{corner} Liberty pins", liberty["bits"] - supplies, port_bits(netlist["ports"]),
                 f"{corner} Liberty", "netlist")
    attributes = liberty["attributes"]
    found = (float(attributes.get("nom_voltage", "nan")), float(attributes.get("nom_temperature", "nan")))
    result(found == expected, f"{corner} Liberty is written at {found[0]:g} V and {found[1]:g} C "
           f"(expected {expected[0]:g} V and {expected[1]:g} C)")


def check_netlist(netlist, lef, db):
    signals = {name for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    compare_sets("netlist port bits", port_bits(netlist["ports"]), signals, "netlist", "LEF")
    for block, count in sorted(db["blocks"].items()):
        found = netlist["instances"].get(block, 0)
        result(found == count, f"netlist has {found} instances of {block}, the database {count}")


def check_spef(path, level):
    with open(path) as file:
        head = file.read(4096)
    found = re.search(r'^\*DESIGN\s+"([^"]*)"', head, flags=re.M)
    result(found is not None and found.group(1) == level,
           f"{os.path.basename(path)} is the parasitics of {found.group(1) if found else 'nothing'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--views", required=True, help="hand-off folder")
    parser.add_argument("--db", required=True, help="dump of scripts/handoff_db.tcl")
    parser.add_argument("--layer-map", required=True, help="KLayout technology with the GDS layer map")
    parser.add_argument("--partition", action="append", default=[],
                        help="module whose netlist comes with the level's, in <module>.v")
    args = parser.parse_args()
    level = args.level
    views = args.views

    names = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}_slow.lib", f"{level}_fast.lib",
             f"{level}_slow_min.lib", f"{level}_fast_min.lib",
             f"{level}_slow.spef", f"{level}_fast.spef", f"{level}_func.sdc", f"{level}_shift.sdc"]
    names += [f"{block}.v" for block in args.partition]
    missing = [name for name in names if not os.path.isfile(os.path.join(views, name))
               or os.path.getsize(os.path.join(views, name)) == 0]
    result(not missing, f"every view of {level} delivered in {views}"
           + (f", missing or empty: {' '.join(missing)}" if missing else ""))

    try:
        db = read_db(args.db)
        lef = read_lef(os.path.join(views, f"{level}.lef"), level)
        netlist = read_netlist(os.path.join(views, f"{level}.v"), level)
        check_lef(lef, db, level)
        check_gds(read_gds(os.path.join(views, f"{level}.gds"), args.layer_map), lef, level)
        check_netlist(netlist, lef, db)
        for block in args.partition:
            ports = read_netlist(os.path.join(views, f"{block}.v"), block)["ports"]
            result(True, f"{block}.v holds module {block} with {len(port_bits(ports))} port bits")
        for corner, expected in (("slow", (0.63, 100.0)), ("fast", (0.77, 0.0))):
            check_liberty(corner, read_liberty(os.path.join(views, f"{level}_{corner}.lib"), level),
                          netlist, lef, expected)
            check_liberty(f"{corner} early-path", read_liberty(os.path.join(views, f"{level}_{corner}_min.lib"), level),
                          netlist, lef, expected)
            check_spef(os.path.join(views, f"{level}_{corner}.spef"), level)
    except (ImportError, OSError, ValueError, KeyError, IndexError) as error:
        result(False, f"hand-off check of {level} could not finish: {error}")

    verdict = "FAIL" if failures else "PASS"
    print(f"HANDOFF CHECK {level} {verdict}: {len(passes)} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
