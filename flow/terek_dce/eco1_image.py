# Picture of the ECO's cells: klayout -zz -r eco1_image.py -rd def_file=X.def -rd patch=eco1.patch -rd image=X.png
import os
import re
import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
technology = platform + "asap7_tech_1x_201209.lef"
cell_views = [platform + "asap7sc7p5t_28_%s_1x_220121a.lef" % flavor for flavor in ("R", "L", "SL")]
macro_names = ("fakeram_256x64", "fakeregfile_128x64", "fakeram7_64x256")
macro_views = [platform + "%s.lef" % name for name in macro_names]

sizes = {}
for path in cell_views + macro_views:
    with open(path) as lef:
        for name, width, height in re.findall(r"^MACRO (\S+)\s*\n.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", lef.read(), re.S | re.M):
            sizes[name] = (float(width), float(height))

# New cells: the patch's gates and registers, and the tie cells made for it
with open(patch) as records:
    registers = [line.split()[1] for line in records if line.startswith("flop ")]
new_names = set(registers)

with open(def_file) as source:
    text = source.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
placed = {}
for name, master, x, y, orient in re.findall(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components):
    if master in sizes:
        placed[name] = (master, int(x) / units, int(y) / units)

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [technology] + cell_views + macro_views
config.produce_labels = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
top.clear_insts()
cells = layout.layer(300, 0, "CELLS")
macros = layout.layer(301, 0, "MACROS")
new_cells = layout.layer(302, 0, "NEW")
focus = pya.DBox()
for name, (master, x, y) in placed.items():
    width, height = sizes[master]
    box = pya.DBox(x, y, x + width, y + height)
    if name.startswith("eco1_") or name in new_names:
        top.shapes(new_cells).insert(box)
        focus += box
    elif master in macro_names:
        top.shapes(macros).insert(box)
    else:
        top.shapes(cells).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.clear_layers()

shown = [
    ("CELLS", "#4a6fa5", "#c9d6ea", 1),
    ("MACROS", "#5d6d7e", "#aeb6bf", 0),
    ("M9", "#7d3c98", "#c39bd3", 1),
    ("NEW", "#c0392b", "#e74c3c", 0),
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
view.zoom_box(focus.enlarged(8.0, 8.0))
view.save_image_with_options(image, 1600, 1000, 0, 0, 0, pya.DBox(), False)
