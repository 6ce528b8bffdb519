import os
import sys

import klayout.db as db

settings = dict(argument.split("=", 1) for argument in sys.argv[1:])
platform = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2")
kit = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref")

lefs = [f"{platform}/lef/sg13g2_tech.lef", f"{platform}/lef/sg13g2_stdcell.lef", settings["copy_lef"]]

# The copies' stream already holds the kit's cells that they use. Read
# first, it keeps them, and the kit's stream adds only the ones that the
# pair uses alone.
layouts = [settings["copy_gds"], f"{kit}/sg13g2_stdcell/gds/sg13g2_stdcell.gds"]

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.paths_relative_to_cwd = True
lefdef.map_file = f"{platform}/sg13g2.map"
lefdef.lef_files = lefs
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = layouts
lefdef.dbu = 0.001

layout = db.Layout()
layout.read(settings["def"], options)
top = layout.top_cells()
if len(top) != 1 or top[0].name != "addax_pair":
    sys.exit(f"gds: top cells {[cell.name for cell in top]}, expected addax_pair")
top = top[0]

masters = {instance.cell.name for instance in top.each_inst()}
empty = sorted(name for name in masters if layout.cell(name).bbox().empty())
if empty:
    sys.exit(f"gds: {len(empty)} masters without layout: {' '.join(empty[:10])}")

# each copy's stream must stay inside the outline of its abstract, or the
# copies overlap where they abut
copy = layout.cell("addax_mep")
if copy is None:
    sys.exit("gds: no addax_mep cell in the pair")
with open(settings["copy_lef"]) as abstract:
    size = next(line.split() for line in abstract if line.split()[:1] == ["SIZE"])
width, height = float(size[1]), float(size[3])
box = copy.dbbox()
if box.left < 0 or box.bottom < 0 or box.right > width + 0.0005 or box.top > height + 0.0005:
    sys.exit(f"gds: addax_mep spans {box}, beyond its abstract 0 0 {width} {height}")

layout.write(settings["out"])
box = top.dbbox()
print(f"gds: {settings['out']}, {top.child_instances()} instances of {len(masters)} masters, "
      f"{box.width():.2f} x {box.height():.2f} um")
