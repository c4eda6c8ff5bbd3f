# Layout picture from a DEF: klayout -zz -r layout_image.py -rd def_file=X.def -rd image=X.png
import os
import re
import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
technology = platform + "asap7_tech_1x_201209.lef"
cell_views = [platform + "asap7sc7p5t_28_%s_1x_220121a.lef" % flavor for flavor in ("R", "L", "SL")]
macro_views = [platform + "%s.lef" % name for name in ("fakeram_256x64", "fakeregfile_128x64", "fakeram7_64x256")]

# Master sizes, since the DEF reader draws no cell outlines
sizes = {}
for path in cell_views + macro_views:
    with open(path) as lef:
        for name, width, height in re.findall(r"^MACRO (\S+)\s*\n.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", lef.read(), re.S | re.M):
            sizes[name] = (float(width), float(height))

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [technology] + cell_views + macro_views
config.produce_placement_blockages = True
config.placement_blockage_layer = "BLOCKAGE (201/0)"
config.produce_labels = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
cells = layout.layer(300, 0, "CELLS")
macros = layout.layer(301, 0, "MACROS")
for instance in top.each_inst():
    name = instance.cell.name
    if name not in sizes:
        continue
    width, height = sizes[name]
    box = pya.DBox(0, 0, width, height).transformed(instance.dcplx_trans)
    target = macros if name in ("fakeram_256x64", "fakeregfile_128x64", "fakeram7_64x256") else cells
    top.shapes(target).insert(box)
top.clear_insts()

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.clear_layers()

# Cells, macros, the M8 and M9 straps, pins and the keep-out
shown = [
    ("CELLS", "#4a6fa5", "#9db4d6", 1),
    ("MACROS", "#5d6d7e", "#aeb6bf", 0),
    ("BLOCKAGE", "#c0392b", "#e6a19a", 0),
    ("M8", "#b08d00", "#f2d16b", 1),
    ("M9", "#7d3c98", "#c39bd3", 1),
    ("M4.PIN", "#117a65", "#117a65", 0),
    ("M5.PIN", "#117a65", "#117a65", 0),
]
for name, frame, fill, dither in shown:
    for index in layout.layer_indexes():
        if layout.get_info(index).name == name:
            properties = pya.LayerPropertiesNode()
            properties.source_cellview = 0
            properties.source_layer_index = index
            properties.frame_color = int(frame[1:], 16)
            properties.fill_color = int(fill[1:], 16)
            properties.dither_pattern = dither
            view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
view.save_image_with_options(image, 1600, 1000, 0, 0, 0, pya.DBox(), False)
