import glob
import os
import re
import sys

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/sky130hd"
sram_gds = os.environ["PDK_ROOT"] + "/sky130A/libs.ref/sky130_sram_macros/gds"
lef_files = [platform + "/lef/sky130_fd_sc_hd.tlef", platform + "/lef/sky130_fd_sc_hd_merged.lef"]
lef_files += [os.path.abspath(path) for path in sorted(glob.glob(setup + "/sram/*.lef"))]
macro_names = [os.path.basename(path)[:-4] for path in lef_files[2:]]
gds_files = [platform + "/gds/sky130_fd_sc_hd.gds"] + [sram_gds + "/" + name + ".gds" for name in macro_names]

# the platform's technology names its LEF relative to the DEF's folder; a DEF read from
# anywhere else loses its vias with only a warning, so the run-time copy names every LEF by path
with open(platform + "/sky130hd.lyt") as stream:
    tech_text = stream.read()
lef_entries = "".join("<lef-files>%s</lef-files>" % path for path in lef_files)
tech_text = re.sub(r"<lef-files>[^<]*</lef-files>", lambda match: lef_entries, tech_text)
tech_text = re.sub(r"<base-path>[^<]*</base-path>", "<base-path>%s</base-path>" % platform, tech_text)
with open(tech_copy, "w") as stream:
    stream.write(tech_text)

tech = pya.Technology()
tech.load(tech_copy)
options = tech.load_layout_options

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# cells from the LEF abstracts are emptied and filled again from the GDS libraries
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(path)

stream_layout = pya.Layout()
stream_layout.dbu = layout.dbu
stream_top = stream_layout.create_cell(design)
stream_top.copy_tree(top)

errors = 0
for cell in stream_layout.each_cell():
    if cell.is_empty():
        print("gds: cell %s has no layout" % cell.name)
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print("gds: cell %s is not placed" % cell.name)
        errors += 1
if errors:
    sys.exit(1)

stream_layout.write(gds_file)
print("gds: %s, %d cells, from %s" % (gds_file, stream_layout.cells(), def_file))
