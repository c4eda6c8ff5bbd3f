# GDS from the final DEF: klayout -zz -r stream_gds.py -rd design=TOP -rd def_file=X.def -rd gds_file=X.gds
import os
import re
import sys
import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7/"
flavors = ("R", "L", "SL")
sram_masters = ("fakeram_256x64", "fakeregfile_128x64", "fakeram7_64x256")
technology_lef = platform + "lef/asap7_tech_1x_201209.lef"
cell_lefs = [platform + "lef/asap7sc7p5t_28_%s_1x_220121a.lef" % flavor for flavor in flavors]
sram_lefs = [platform + "lef/%s.lef" % master for master in sram_masters]
cell_gds = [platform + "gds/asap7sc7p5t_28_%s_220121a.gds" % flavor for flavor in flavors]

# The SRAMs have an abstract only, so they stay empty cells in the stream.
allow_empty = re.compile(r"fake.*")

# The platform's layer map comes from its technology file. Its LEF paths count from the DEF's folder,
# and a missing technology LEF only costs the DEF's vias with a warning, so absolute paths replace them.
technology = pya.Technology()
technology.load(platform + "KLayout/asap7.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [technology_lef] + cell_lefs + sram_lefs
options.lefdef_config = config

for path in [def_file, technology_lef] + cell_lefs + sram_lefs + cell_gds:
    if not os.path.isfile(path):
        sys.exit("stream: missing input %s" % path)

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit("stream: no cell %s in %s" % (design, def_file))

# Cell views from LEF are cleared and replaced by the kit's layouts. Vias keep their DEF geometry.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(design)
final_top.copy_tree(top)

errors = []
for cell in final.each_cell():
    if cell.is_empty() and not allow_empty.match(cell.name):
        errors.append("cell %s has no layout" % cell.name)
    if cell.cell_index() != final_top.cell_index() and cell.parent_cells() == 0:
        errors.append("cell %s is not instantiated" % cell.name)

# A stream without vias on any cut layer means the via definitions were lost.
cut_layers = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65}
for name, number in cut_layers.items():
    index = final.find_layer(pya.LayerInfo(number, 0))
    if index is None or final_top.bbox_per_layer(index).empty():
        errors.append("no %s shapes in the stream" % name)

if errors:
    sys.exit("stream:\n" + "\n".join(errors))

final.write(gds_file)
instances = sum(1 for _ in final_top.each_inst())
print("stream: %s written, %d instances" % (gds_file, instances))
