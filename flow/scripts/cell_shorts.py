# Wires over other cells' shapes

import collections
import sys
import time

import odb

# The route ECO's passes route only the nets that they touched, and hold
# every other net as special wiring. A cell that a pass resizes or moves
# can then land under another net's M1 or M2 wire, and the router reports
# no marker for it (run R25: fill_weight_data[20] over a moved scan flop,
# a short that only sign-off found). Each such net is written as a marker,
# in the router's format, so that the marker stage routes it again.
database_file, report_file = sys.argv[1:3]
require_none = sys.argv[3:] == ["--require-none"]
started = time.time()
database = odb.dbDatabase.create()
odb.read_db(database, database_file)
block = database.getChip().getBlock()
LAYERS = {"M1", "M2"}
SPACING = 17
GRID = 2000

# Index the cells by grid square
squares = collections.defaultdict(list)
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    for gx in range(box.xMin() // GRID, box.xMax() // GRID + 1):
        for gy in range(box.yMin() // GRID, box.yMax() // GRID + 1):
            squares[(gx, gy)].append(inst)
print(f"cell shorts: {len(squares)} grid squares indexed", flush=True)

# Read a cell's pin and obstruction shapes once
cell_shapes = {}


def shapes_of(inst):
    if inst.getId() not in cell_shapes:
        shapes = []
        iterator = odb.dbInstShapeItr(True)
        iterator.begin(inst, odb.dbInstShapeItr.ALL)
        shape = odb.dbShape()
        while iterator.next(shape):
            layer = shape.getTechLayer()
            if layer is not None and layer.getName() in LAYERS:
                shapes.append((layer.getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
        cell_shapes[inst.getId()] = shapes
    return cell_shapes[inst.getId()]


# Find the first foreign cell shape within spacing of a wire shape
def foreign_shape(layer, box, own):
    x1, y1, x2, y2 = box[0] - SPACING, box[1] - SPACING, box[2] + SPACING, box[3] + SPACING
    for gx in range(x1 // GRID, x2 // GRID + 1):
        for gy in range(y1 // GRID, y2 // GRID + 1):
            for inst in squares.get((gx, gy), ()):
                if inst.getId() in own:
                    continue
                cell = inst.getBBox()
                if cell.xMax() <= x1 or cell.xMin() >= x2 or cell.yMax() <= y1 or cell.yMin() >= y2:
                    continue
                for shape in shapes_of(inst):
                    if shape[0] == layer and shape[1] < x2 and shape[3] > x1 and shape[2] < y2 and shape[4] > y1:
                        return inst, shape
    return None


# Check every signal net's wire
# A net's own cells are left out, since its pins are reached through them.
markers = []
checked = 0
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    checked += 1
    own = {iterm.getInst().getId() for iterm in net.getITerms()}
    iterator = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    iterator.begin(net.getWire())
    found = None
    while found is None and iterator.getNextPath(path):
        while found is None and iterator.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia() or shape.getTechLayer().getName() not in LAYERS:
                continue
            box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            hit = foreign_shape(shape.getTechLayer().getName(), box, own)
            if hit is not None:
                found = (hit[0], hit[1], box)
    if found is not None:
        inst, cell_shape, box = found
        markers.append((net.getName(), inst.getName(), cell_shape[0], box))
        print(f"cell shorts: {net.getName()} near {inst.getName()} on {cell_shape[0]} "
              f"at {cell_shape[1] / 1000:.3f} {cell_shape[2] / 1000:.3f} um", flush=True)

# Write the markers
with open(report_file, "w") as report:
    for net_name, inst_name, layer, box in markers:
        report.write("violation type: CellShort\n")
        report.write(f"\tsrcs: net:{net_name} inst:{inst_name}\n")
        report.write(f"\tbbox = ({box[0] / 1000:.4f}, {box[1] / 1000:.4f}) - ({box[2] / 1000:.4f}, {box[3] / 1000:.4f}) on Layer {layer}\n")
print(f"cell shorts: {len(markers)} of {checked} nets within {SPACING} nm of another cell's shapes, "
      f"{time.time() - started:.0f} s", flush=True)
if require_none and markers:
    sys.exit(1)
