# GDS of a DEF with the cells' layouts

import os
import re
import sys
import pya


# Stop with a message and a failing exit status, which the script host
# would not give for an exception
def fail(message):
    print(message, file=sys.stderr, flush=True)
    os._exit(1)


kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2"
tech_dir = kit + "/libs.tech/klayout/tech"
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
block = os.environ.get("DESIGN", os.environ["BLOCK"])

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
        return os.path.abspath("build/%s/abstract/%s.lef" % (macro, macro))
    return os.path.abspath("build/%s/final.gds" % macro)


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

# Check that every macro lies where the DEF places it. The DEF reader takes
# LEF paths from the DEF's folder, and a macro that it finds in no LEF gets a
# dummy of no size, whose mirrored copies then land a block's width away.
sizes = {}
for path in lefs:
    with open(path) as lef:
        name = None
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name in macros:
                sizes[name] = (float(words[1]), float(words[3]))
units = 1000
placements = []
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
with open(os.environ["DEF"]) as def_file:
    for line in def_file:
        found = re.match(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
        if found:
            units = int(found.group(1))
        found = component.match(line)
        if found and found.group(2) in macros:
            placements.append(found.groups())

# Each orientation as quarter turns after a mirror at the x axis, and the
# corner of the placement box that the cell's origin goes to
orientations = {"N": (0, False, 0, 0), "S": (2, False, 1, 1),
                "FN": (2, True, 1, 0), "FS": (0, True, 0, 1)}
top = layout.top_cell()
for name, macro, x, y, orient in placements:
    cell = layout.cell(macro)
    if cell is None or macro not in sizes:
        fail("macro %s of %s has no layout or no LEF size" % (macro, name))
    if orient not in orientations:
        fail("%s has orientation %s, which no macro may take" % (name, orient))
    turns, mirror, right, up = orientations[orient]
    width, height = sizes[macro]
    origin_x = int(x) / units + right * width
    origin_y = int(y) / units + up * height
    expected = pya.DTrans(turns, mirror, origin_x, origin_y)
    placed = [inst for inst in top.each_inst()
              if inst.cell_index == cell.cell_index()
              and inst.trans.rot == expected.rot
              and abs(inst.dcplx_trans.disp.x - origin_x) < 0.002
              and abs(inst.dcplx_trans.disp.y - origin_y) < 0.002]
    if len(placed) != 1:
        fail("%s (%s) is not at %s in the GDS" % (name, macro, expected))

# Write no time stamps, so that a rebuild of the same layout gives the same
# file, which a sign-off run of it still matches
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(os.environ["GDS"], options)
print("wrote %s with top cell %s" % (os.environ["GDS"], layout.top_cell().name))
