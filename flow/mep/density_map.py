import sys
import time

import klayout.db as db

settings = dict(argument.split("=", 1) for argument in sys.argv[1:])
window = float(settings.get("window", 800))
step = float(settings.get("step", 400))

# the layers as the kit's density rules add them up: drawing, mask and
# filler datatypes joined, slits taken away
layers = {
    "Activ": ([(1, 0), (1, 20), (1, 22)], []),
    "GatPoly": ([(5, 0), (5, 22)], []),
    "Metal1": ([(8, 0), (8, 22)], [(8, 24)]),
    "Metal2": ([(10, 0), (10, 22)], [(10, 24)]),
    "Metal3": ([(30, 0), (30, 22)], [(30, 24)]),
    "Metal4": ([(50, 0), (50, 22)], [(50, 24)]),
    "Metal5": ([(67, 0), (67, 22)], [(67, 24)]),
    "TopMetal1": ([(126, 0), (126, 22)], [(126, 24)]),
    "TopMetal2": ([(134, 0), (134, 22)], [(134, 24)]),
}
if "layers" in settings:
    layers = {name: layers[name] for name in settings["layers"].split(",")}

start = time.time()
layout = db.Layout()
layout.read(settings["gds"])
top = layout.cell(settings["top"]) if "top" in settings else layout.top_cell()
if top is None:
    sys.exit(f"density_map: no cell {settings.get('top')} in {settings['gds']}")
um = lambda value: int(round(value / layout.dbu))

# the macro's outline from its placement boundary, else the extent of the stream
boundary = db.Region(top.begin_shapes_rec(layout.layer(189, 0)))
chip = boundary.bbox() if not boundary.is_empty() else top.bbox()
print(f"density_map: {settings['gds']} cell {top.name}, outline {chip.width() * layout.dbu:.2f} x "
      f"{chip.height() * layout.dbu:.2f} um ({'prBoundary' if not boundary.is_empty() else 'extent'}), "
      f"read in {time.time() - start:.0f} s")


# window origins: a grid of the step from the lower left, then one more row
# and column flush with the top and right edges where the grid falls short
def origins(low, length):
    size, pitch = um(window), um(step)
    if length <= size:
        return [low]
    count = 1 + (length - size) // pitch
    found = [low + index * pitch for index in range(count)]
    if found[-1] + size < low + length:
        found.append(low + length - size)
    return found


columns = origins(chip.left, chip.width())
rows = origins(chip.bottom, chip.height())
windows = [[db.Box(x, y, min(x + um(window), chip.right), min(y + um(window), chip.top)) for x in columns]
           for y in rows]

lowest_overall = []
for name, (adds, cuts) in layers.items():
    began = time.time()
    shapes = db.Region()
    for number, datatype in adds:
        shapes.insert(top.begin_shapes_rec(layout.layer(number, datatype)))
    for number, datatype in cuts:
        shapes -= db.Region(top.begin_shapes_rec(layout.layer(number, datatype)))
    shapes.merged_semantics = True
    shapes = shapes.merged() & db.Region(chip)

    coverage = [[100.0 * (shapes & db.Region(box)).area() / box.area() for box in row] for row in windows]
    share = 100.0 * shapes.area() / chip.area()
    low = min((value, row, column) for row, line in enumerate(coverage) for column, value in enumerate(line))
    high = max(value for line in coverage for value in line)
    box = windows[low[1]][low[2]]
    print(f"\n{name}: global {share:.2f}%, windows {low[0]:.2f}% to {high:.2f}%, lowest at "
          f"({box.left * layout.dbu:.0f}, {box.bottom * layout.dbu:.0f}) um ({time.time() - began:.0f} s)")
    print("   y \\ x " + "".join(f"{x * layout.dbu:8.0f}" for x in columns))
    for row in reversed(range(len(rows))):
        print(f"{rows[row] * layout.dbu:8.0f} " + "".join(f"{value:8.2f}" for value in coverage[row]))
    lowest_overall.append((name, share, low[0]))

print("\nlayer        global %  lowest window %")
for name, share, low in lowest_overall:
    print(f"{name:12s} {share:8.2f}  {low:8.2f}")
