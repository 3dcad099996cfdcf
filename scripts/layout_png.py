# Picture of a placed or routed level from its DEF
#
# klayout -zz -r scripts/layout_png.py -rd def=DEF -rd png=PNG [-rd blocks="BLOCK.lef ..."]
#   [-rd congestion=REPORT]

import os
import re
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lef_files = [os.path.join(platform, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_256x34.lef")]
lef_files += globals().get("blocks", "").split()

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_via_geometry = False
config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()

# Instances become plain boxes: macros (SRAMs and partitions) and cells. An
# abstract from write_abstract_lef comes in without an outline, so its box is
# made from the SIZE in its LEF.
block_sizes = {}
for block_lef in globals().get("blocks", "").split():
    with open(block_lef) as text:
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text.read(), re.S):
            block_sizes[name] = pya.DBox(0, 0, float(width), float(height)).to_itype(layout.dbu)

macro_layer = layout.layer(101, 0, "macros")
cell_layer = layout.layer(100, 0, "cells")
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA"):
        continue
    box = instance.bbox()
    if box.empty() and name in block_sizes:
        box = block_sizes[name].transformed(instance.trans)
    layer = macro_layer if name.startswith("fakeram") or name in block_sizes else cell_layer
    top.shapes(layer).insert(box)
top.clear_insts()

# Congested global-route cells from the router's report, if given
congestion_layer = layout.layer(102, 0, "congestion")
report = globals().get("congestion", "")
if report and os.path.exists(report):
    number = r"(-?[\d.]+)"
    box_pattern = re.compile(r"bbox = \(\s*%s,\s*%s\s*\) - \(\s*%s,\s*%s\s*\)" % ((number,) * 4))
    with open(report) as text:
        for match in box_pattern.finditer(text.read()):
            x1, y1, x2, y2 = (float(value) for value in match.groups())
            top.shapes(congestion_layer).insert(pya.DBox(x1, y1, x2, y2).to_itype(layout.dbu))
for cell_index in [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() != top.cell_index()]:
    layout.delete_cell(cell_index)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()

# Draw order: cells, macros, M5/M6 straps, pins, congestion, outline. The
# M7 to M9 mesh of the top would hide the floorplan, so it is left out.
style = [
    ("cells", 0xc8c8c8, "solid"),
    ("macros", 0x5078a0, "solid"),
    ("M5", 0x4060d0, "solid"),
    ("M6", 0xd04040, "solid"),
    ("M3.PIN", 0x000000, "solid"),
    ("M4.PIN", 0x000000, "solid"),
    ("M5.PIN", 0x000000, "solid"),
    ("M6.PIN", 0xd04040, "solid"),
    ("M7.PIN", 0x000000, "solid"),
    ("congestion", 0xff8000, "hatched"),
    ("OUTLINE", 0x000000, "hollow"),
]
shown = view.cellview(index).layout()
for name, colour, fill in style:
    for layer_index in shown.layer_indexes():
        info = shown.get_info(layer_index)
        if info.name != name:
            continue
        node = pya.LayerPropertiesNode()
        node.source = "%d/%d@%d" % (info.layer, info.datatype, index + 1)
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = {"solid": 0, "hollow": 1, "hatched": 5}[fill]
        node.width = 1
        view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
box = shown.top_cell().bbox()
scale = 1600.0 / max(box.width(), box.height())
view.save_image(globals()["png"], max(200, int(box.width() * scale)), max(200, int(box.height() * scale)))
