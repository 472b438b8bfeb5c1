# ==============================================================================
# gds_layers.py    layers that differ between two GDS files
# ==============================================================================
import sys

import klayout.db as db


def fail(text):
    print(f"gds_layers: FAIL {text}")
    sys.exit(1)


def load(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def is_library(name):
    return name.startswith("sky130_")


def instances(layout, top):
    placed = []
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if is_library(name):
            placed.append((name, str(instance.trans)))
    return sorted(placed)


def merged(layout, top, index):
    # The mask of a layer: every shape of the layout, cells included
    return db.Region(top.begin_shapes_rec(index)).merged()


if len(sys.argv) != 3:
    sys.exit("usage: gds_layers.py BASE.gds CHANGED.gds")

base, base_top = load(sys.argv[1])
changed, changed_top = load(sys.argv[2])

# Cells and their placements
base_instances = instances(base, base_top)
changed_instances = instances(changed, changed_top)
if not base_instances:
    fail(f"{sys.argv[1]} places no cells")
same_cells = base_instances == changed_instances
print(f"kit cells placed: {len(base_instances)} in the base, {len(changed_instances)} in the change, "
      f"{'the same' if same_cells else 'DIFFERENT'}")

# Each layer's merged shapes, so that a via pad drawn inside a cell's pin
# counts as no change
layers = {}
for layout, top, side in ((base, base_top, 0), (changed, changed_top, 1)):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        region = merged(layout, top, index)
        layers.setdefault(key, [db.Region(), db.Region()])[side] = region

differing = []
for key in sorted(layers):
    first, second = layers[key]
    xor = first ^ second
    area = xor.area() / 1e6
    if not xor.is_empty():
        differing.append(key)
    print(f"layer {key[0]}/{key[1]}: base {first.count()} shapes, change {second.count()}, "
          f"{'differs' if not xor.is_empty() else 'same'}" + (f" ({area:.3f} um2 of XOR)" if not xor.is_empty() else ""))

print("differing layers: " + (" ".join(f"{layer}/{datatype}" for layer, datatype in differing) or "none"))
sys.exit(0 if same_cells else 1)
