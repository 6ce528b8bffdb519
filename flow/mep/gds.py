import os
import sys

import klayout.db as db

settings = dict(argument.split("=", 1) for argument in sys.argv[1:])
platform = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2")
kit = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref")
banks = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]
keepout = float(settings["keepout"])


# the same views as the layout: the flow's platform first, then the kit
def view(kind, name):
    for folder in (f"{platform}/{kind}", f"{kit}/sg13g2_sram/{kind}"):
        if os.path.exists(f"{folder}/{name}"):
            return f"{folder}/{name}"
    sys.exit(f"gds: no view {name}")


lefs = [f"{platform}/lef/sg13g2_tech.lef", f"{platform}/lef/sg13g2_stdcell.lef"]
lefs += [view("lef", f"{bank}.lef") for bank in banks]
layouts = [f"{kit}/sg13g2_stdcell/gds/sg13g2_stdcell.gds"]
layouts += [view("gds", f"{bank}.gds") for bank in banks]

# every macro of the design takes its layout from the GDS, never from LEF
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
if len(top) != 1 or top[0].name != settings["top"]:
    sys.exit(f"gds: top cells {[cell.name for cell in top]}, expected {settings['top']}")
top = top[0]

# the kit's banks hold a few empty placeholder cells of their own
masters = {instance.cell.name for instance in top.each_inst()}
empty = sorted(name for name in masters if layout.cell(name).bbox().empty())
if empty:
    sys.exit(f"gds: {len(empty)} masters without layout: {' '.join(empty[:10])}")

# Metal fill, because the routed macro leaves every layer from Metal2 to
# Metal5 under the kit's 25% in some 800 um window and Metal2 under its 35%
# overall. Via landings in the lane band break Metal2 into small pieces, so
# the tiles keep the kit's least gap of 0.42 um, and bars of the smallest
# tile's width follow the large squares into the narrow gaps. Fill stays 1 um
# inside the outline so that abutted copies keep their spacing, off every layer
# in the keep-out, and off Metal1 to Metal4 over the banks.
um = lambda value: int(round(value / layout.dbu))
die = top.bbox()
outline = db.Region(die.enlarged(-um(1.0), -um(1.0)))
corner = db.Region(db.Box(die.right - um(keepout), die.bottom, die.right, die.bottom + um(keepout)))
bank_cells = [layout.cell(name).cell_index() for name in banks if layout.has_cell(name)]
bank_area = db.Region()
for instance in top.each_inst():
    if instance.cell_index in bank_cells:
        bank_area.insert(instance.bbox())

# Activ and GatPoly fill outside every cell and macro, where the macro halos
# and the core margin leave room. Each unit holds an Activ square and a
# GatPoly bar above it, apart, as the kit's own fill keeps them. Units keep
# 1.5 um from every instance, the widest of the kit's fill spacings to device
# layers (AFil.i), so no device fill lies over a cell.
occupied = corner.dup()
for instance in top.each_inst():
    occupied.insert(instance.bbox())
clearance = um(1.5)
device_free = outline - occupied.sized(clearance)
activ_fill = layout.layer(1, 22)
poly_fill = layout.layer(5, 22)
device_fill = {}

# A metal-only ECO keeps the base's device fill. The fill here also keeps
# clear of the routing's via instances, so a new via would move it.
if "device_fill" in settings:
    base = db.Layout()
    base.read(settings["device_fill"])
    for name, layer, number in (("Activ", activ_fill, 1), ("GatPoly", poly_fill, 5)):
        placed = db.Region(base.top_cell().begin_shapes_rec(base.layer(number, 22)))
        device_fill[name] = (layer, placed)
else:
    device_fill = None

if device_fill is None:
    unit = layout.create_cell("fill_device")
    unit.shapes(activ_fill).insert(db.Box(um(0.5), um(0.5), um(4.5), um(4.5)))
    unit.shapes(poly_fill).insert(db.Box(um(0.5), um(5.0), um(4.5), um(5.8)))
    holder = layout.create_cell("fill_device_holder")
    holder.fill_region(device_free, unit.cell_index(), db.Box(0, 0, um(5.0), um(6.0)), db.Vector(um(5.0), 0),
                       db.Vector(0, um(6.0)), None, None, db.Vector(), None)
    device_fill = {}
    for name, layer, space in (("Activ", activ_fill, 1.0), ("GatPoly", poly_fill, 0.8)):
        placed = db.Region()
        placed.insert(holder.begin_shapes_rec(layer))
        placed -= placed.interacting(placed.space_check(um(space)).polygons(1))
        device_fill[name] = (layer, placed)
    layout.delete_cell(holder.cell_index())
    layout.delete_cell(unit.cell_index())

# the copied fill keeps its clearance to the cells and banks; only the
# generated fill also keeps clear of via instances
if "device_fill" in settings:
    occupied = corner.dup()
    for instance in top.each_inst():
        if instance.cell.name.startswith("sg13g2_") or instance.cell.name in banks:
            occupied.insert(instance.bbox())
for name, (layer, placed) in device_fill.items():
    near = placed.sized(clearance - 1) & occupied
    if not near.is_empty():
        sys.exit(f"gds: {name} fill closer than 1.5 um to a cell or in the keep-out at {near.bbox()}")
    top.shapes(layer).insert(placed)
    print(f"gds: {name} fill of {placed.count()} shapes, {placed.area() * layout.dbu ** 2:.0f} um2, "
          f"{100.0 * placed.area() / die.area():.2f}% of the die")

# layer: number, tiles (um), gap between tiles and to metal, kept off the banks
tiles = [(2.42, 2.42), (1.0, 2.42), (2.42, 1.0), (1.0, 1.0)]
metals = {
    "Metal1": (8, tiles, 0.42, True),
    "Metal2": (10, tiles, 0.42, True),
    "Metal3": (30, tiles, 0.42, True),
    "Metal4": (50, tiles, 0.42, True),
    "Metal5": (67, tiles, 0.42, False),
    "TopMetal1": (126, [(5.0, 10.0)], 3.0, False),
}
area = die.area()
for name, (number, sizes, gap, lower) in metals.items():
    shapes = db.Region()
    for datatype in (0, 2):
        found = top.begin_shapes_rec(layout.layer(number, datatype))
        if lower:
            found.unselect_cells(bank_cells)
        shapes.insert(found)
    free = outline - shapes.sized(um(gap)) - corner.sized(um(gap))
    if lower:
        free -= bank_area.sized(um(gap))

    fill = db.Region()
    for width, height in sizes:
        tile = layout.create_cell(f"fill_{name}")
        tile.shapes(layout.layer(number, 22)).insert(db.Box(0, 0, um(width), um(height)))
        holder = layout.create_cell(f"fill_{name}_holder")
        holder.fill_region(free, tile.cell_index(), tile.bbox(), db.Vector(um(width + gap), 0),
                           db.Vector(0, um(height + gap)), None, None, db.Vector(), None)
        placed = db.Region()
        placed.insert(holder.begin_shapes_rec(layout.layer(number, 22)))
        layout.delete_cell(holder.cell_index())
        layout.delete_cell(tile.cell_index())

        # each piece of free area takes its own grid, so tiles of two pieces
        # that lie close together can come too near one another
        placed -= placed.interacting(placed.space_check(um(gap)).polygons(1))
        fill += placed
        free -= placed.sized(um(gap))

    # no fill may come nearer to the metal or to other fill than the gap
    near = fill.sized(um(gap) - 1) & shapes
    if not near.is_empty():
        sys.exit(f"gds: {name} fill closer than {gap} um to metal at {near.bbox()}")
    crowded = fill.space_check(um(gap))
    if not crowded.is_empty():
        sys.exit(f"gds: {name} fill closer than {gap} um to other fill at {crowded.bbox()}")
    top.shapes(layout.layer(number, 22)).insert(fill)
    print(f"gds: {name} fill of {fill.count()} shapes, {100.0 * fill.area() / area:.1f}% of the die")

layout.write(settings["out"])
box = top.dbbox()
print(f"gds: {settings['out']}, {len(masters)} masters placed, {box.width():.2f} x {box.height():.2f} um")
