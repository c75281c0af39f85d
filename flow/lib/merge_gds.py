# GDS of a DEF with the cells' layouts

import os
import re
import pya

kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2"
tech_dir = kit + "/libs.tech/klayout/tech"
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
block = os.environ["BLOCK"]

# Macros of the block, read from its settings as the make file does
macros = []
with open("flow/%s/setup.tcl" % block) as setup:
    for line in setup:
        if line.startswith("set macros {"):
            macros = line.split("{", 1)[1].split("}", 1)[0].split()


def macro_file(macro, kind):
    if macro.startswith("RM_IHPSG13_"):
        flow_view = "%s/%s/%s.%s" % (platform, kind, macro, kind)
        if os.path.exists(flow_view):
            return flow_view
        return "%s/libs.ref/sg13g2_sram/%s/%s.%s" % (kit, kind, macro, kind)
    if kind == "lef":
        return "build/%s/abstract/%s.lef" % (macro, macro)
    return "build/%s/final.gds" % macro


lefs = [platform + "/lef/sg13g2_tech.lef", platform + "/lef/sg13g2_stdcell.lef"]
lefs += [macro_file(macro, "lef") for macro in macros]
gds_files = [kit + "/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"]
gds_files += [macro_file(macro, "gds") for macro in macros]

# Read the cells' layouts, so that the DEF places them in place of the LEF views
cells = []
for path in gds_files:
    layout = pya.Layout()
    layout.read(path)
    cells.append(layout)
    print("read %s" % path)

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = tech_dir + "/sg13g2.map"
config.lef_files = lefs
config.macro_resolution_mode = 2
config.macro_layouts = cells
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.environ["DEF"], options)

# Missing cell layouts would leave holes in the GDS. The SRAMs hold a few empty
# placeholder cells of their bit cell kit, which are no fault.
placeholder = re.compile(r"RM_IHPSG13_\dP_BITKIT_")
empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and cell.name != block and not placeholder.match(cell.name)]
if empty:
    raise SystemExit("cells without a layout: %s" % " ".join(sorted(empty)[:20]))

layout.write(os.environ["GDS"])
print("wrote %s with top cell %s" % (os.environ["GDS"], layout.top_cell().name))
