# Runs under openroad -python, which provides odb.
import argparse
import json

import odb

parser = argparse.ArgumentParser(description="Writes a final layout's pins and used routing layers as JSON.")
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, args.odb)
block = database.getChip().getBlock()
die = block.getDieArea()

# The bounding box of every shape on each routing layer
extents = {}


def grow(layer, x_min, y_min, x_max, y_max):
    if layer is None or layer.getType() != "ROUTING":
        return
    box = extents.setdefault(layer.getName(), [x_min, y_min, x_max, y_max])
    box[0] = min(box[0], x_min)
    box[1] = min(box[1], y_min)
    box[2] = max(box[2], x_max)
    box[3] = max(box[3], y_max)


def grow_via(via, x_min, y_min, x_max, y_max):
    for layer in (via.getBottomLayer(), via.getTopLayer()):
        grow(layer, x_min, y_min, x_max, y_max)


# PINS
pins = {}
for term in block.getBTerms():
    shapes = []
    for pin in term.getBPins():
        for box in pin.getBoxes():
            layer = box.getTechLayer()
            shapes.append([layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()])
            grow(layer, box.xMin(), box.yMin(), box.xMax(), box.yMax())
    pins[term.getName()] = {"direction": term.getIoType(), "use": term.getSigType(), "shapes": shapes}

# SIGNAL WIRES
path = odb.dbWirePath()
segment = odb.dbWirePathShape()
for net in block.getNets():
    wire = net.getWire()
    if wire is None:
        continue
    walker = odb.dbWirePathItr()
    walker.begin(wire)
    while walker.getNextPath(path):
        while walker.getNextShape(segment):
            shape = segment.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                grow_via(via, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            else:
                grow(shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())

# SUPPLY WIRES
for net in block.getNets():
    for special in net.getSWires():
        for box in special.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                grow_via(via, box.xMin(), box.yMin(), box.xMax(), box.yMax())
            else:
                grow(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())

# INSTANCES
# A cell or macro counts on every layer that its pins or obstructions use,
# over its whole outline.
master_layers = {}
for instance in block.getInsts():
    master = instance.getMaster()
    if master.getName() not in master_layers:
        layers = set()
        for box in master.getObstructions():
            layers.add(box.getTechLayer())
        for term in master.getMTerms():
            for pin in term.getMPins():
                for box in pin.getGeometry():
                    layers.add(box.getTechLayer())
        master_layers[master.getName()] = [layer for layer in layers if layer is not None]
    box = instance.getBBox()
    for layer in master_layers[master.getName()]:
        grow(layer, box.xMin(), box.yMin(), box.xMax(), box.yMax())

with open(args.out, "w") as handle:
    json.dump({
        "design": block.getName(),
        "units": block.getDbUnitsPerMicron(),
        "die": [die.xMin(), die.yMin(), die.xMax(), die.yMax()],
        "pins": pins,
        "layers": extents,
    }, handle, indent=1)
print(f"layout {block.getName()}: {len(pins)} pins, routing layers {' '.join(sorted(extents))}")
