"""Broken copies of a level's hand-off folder, one fault a folder, for make handoff-check-fails-<level>."""

import os
import re
import shutil
import sys


def case(cases, name, views, replaced):
    """A folder of links to the good views, with the files in replaced written anew."""
    folder = os.path.join(cases, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    for view in os.listdir(views):
        if view not in replaced:
            os.symlink(os.path.abspath(os.path.join(views, view)), os.path.join(folder, view))
    for view, text in replaced.items():
        if text is not None:
            with open(os.path.join(folder, view), "w") as file:
                file.write(text)
    return folder


def edit(text, pattern, replacement, count=1, flags=re.M):
    changed, found = re.subn(pattern, replacement, text, count=count, flags=flags)
    if found != count:
        sys.exit(f"no match for {pattern}")
    return changed


def main():
    views, level, cases = sys.argv[1:4]

    def read(view):
        with open(os.path.join(views, view)) as file:
            return file.read()

    lef = read(f"{level}.lef")
    slow = read(f"{level}_slow.lib")
    fast = read(f"{level}_fast.lib")
    netlist = read(f"{level}.v")

    # LEF: clk renamed, the outline one column wider, the first pin moved to M7
    renamed = edit(lef, r"^(  PIN|  END) clk$", r"\1 clk_renamed", count=2)
    case(cases, "lef_pin", views, {f"{level}.lef": renamed})
    wider = edit(lef, r"^  SIZE ([\d.]+) BY", lambda match: f"  SIZE {float(match.group(1)) + 0.432:g} BY")
    case(cases, "lef_outline", views, {f"{level}.lef": wider})
    case(cases, "lef_layer", views, {f"{level}.lef": edit(lef, r"^(\s+LAYER) M[3-6] ;", r"\1 M7 ;")})

    # Liberty: the first bit of the first bus dropped, a bus one bit wider, the fast model as the slow one
    dropped = edit(slow, r'^(\s+)pin\("[^"]+\[\d+\]"\) \{\n(?:.*\n)*?\1\}\n', "")
    case(cases, "lib_pin", views, {f"{level}_slow.lib": dropped})
    wider_bus = edit(fast, r"^(\s+bit_width : )(\d+);\n(\s+bit_from : )(\d+);",
                     lambda match: f"{match.group(1)}{int(match.group(2)) + 1};\n"
                                   f"{match.group(3)}{int(match.group(4)) + 1};")
    case(cases, "lib_bus", views, {f"{level}_fast.lib": wider_bus})
    case(cases, "lib_corner", views, {f"{level}_slow.lib": fast})

    # netlist: the first one-bit input turned into an output
    turned = edit(netlist, r"^ input (\w+);", r" output \1;")
    case(cases, "netlist_direction", views, {f"{level}.v": turned})

    # a view missing
    case(cases, "spef_missing", views, {f"{level}_fast.spef": None})

    # GDS: the clk label renamed, and a shape on M3 past the east edge
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(os.path.join(views, f"{level}.gds"))
    top = layout.top_cell()
    renamed_labels = 0
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each(klayout.db.Shapes.STexts):
            if shape.text_string == "clk":
                shape.text_string = "clk_renamed"
                renamed_labels += 1
    if renamed_labels == 0:
        sys.exit("no clk label in the GDS")
    box = top.dbbox()
    metal = layout.layer(30, 0)
    top.shapes(metal).insert(klayout.db.DBox(box.right, box.bottom, box.right + 1.0, box.bottom + 1.0))
    folder = case(cases, "gds", views, {f"{level}.gds": None})
    layout.write(os.path.join(folder, f"{level}.gds"))


if __name__ == "__main__":
    main()
