import sys

import klayout.db as db

settings = dict(argument.split("=", 1) for argument in sys.argv[1:])

# the kit's drawing layers of the masks, fill datatypes counted with them
masks = {
    "Activ": 1, "GatPoly": 5, "Cont": 6, "Metal1": 8, "Via1": 19, "Metal2": 10, "Via2": 29,
    "Metal3": 30, "Via3": 49, "Metal4": 50, "Via4": 66, "Metal5": 67, "TopVia1": 125,
    "TopMetal1": 126, "TopVia2": 133, "TopMetal2": 134,
}

layouts = []
for name in ("base", "eco"):
    layout = db.Layout()
    layout.read(settings[name])
    layouts.append(layout)


def shapes(layout, number):
    region = db.Region()
    top = layout.top_cell()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == number:
            region.insert(top.begin_shapes_rec(index))
    return region.merged()


changed = []
for name, number in masks.items():
    base, eco = (shapes(layout, number) for layout in layouts)
    difference = base ^ eco
    area = difference.area() * layouts[0].dbu ** 2
    print(f"eco masks: {name:10s} {'changed' if not difference.is_empty() else 'same':8s} "
          f"{difference.count():7d} shapes of difference, {area:10.1f} um2")
    if not difference.is_empty():
        changed.append(name)
print(f"eco masks: {len(changed)} masks changed: {' '.join(changed)}")
