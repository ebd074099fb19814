# signal wires by layer: no routed signal wire of a level may lie above its top signal layer
# usage: openroad -python -no_init flow/checks/signal_layers.py, with LAYERS_DB set to a routed
# database; TOP_LAYER (default Metal5) names the highest signal layer
import collections
import os
import sys

import odb

top_name = os.environ.get("TOP_LAYER", "Metal5")
path = os.environ.get("LAYERS_DB", "")
if not path or not os.path.exists(path):
    print(f"LAYERS FAIL: no database in LAYERS_DB ({path})")
    sys.exit(1)

db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()
routing = {layer.getName(): layer.getRoutingLevel() for layer in db.getTech().getLayers() if layer.getType() == "ROUTING"}
if top_name not in routing:
    print(f"LAYERS FAIL: {top_name} is no routing layer")
    sys.exit(1)
top_level = routing[top_name]

wire_ops = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE)


def wire_layers(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            return
        if op in wire_ops:
            yield decoder.getLayer()
        elif op == odb.dbWireDecoder.TECH_VIA:
            yield decoder.getTechVia().getTopLayer()
        elif op == odb.dbWireDecoder.VIA:
            yield decoder.getVia().getTopLayer()


shapes = collections.Counter()
above = collections.defaultdict(set)
routed = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is not None:
        routed += 1
        for layer in wire_layers(wire):
            shapes[layer.getName()] += 1
            if layer.getRoutingLevel() > top_level:
                above[net.getName()].add(layer.getName())
    for special in net.getSWires():
        for box in special.getWires():
            layer = box.getTechLayer()
            if layer is not None and layer.getRoutingLevel() > top_level:
                above[net.getName()].add(layer.getName())

# chip ports stand on the bond pads, whose pins are part of the pad cells and no routing
pins = collections.Counter()
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            pins[box.getTechLayer().getName()] += 1

print(f"routed signal nets: {routed}")
print("signal wire shapes by layer: " + ", ".join(f"{name} {shapes[name]}" for name in sorted(shapes, key=routing.get)))
print("port pins by layer: " + ", ".join(f"{name} {count}" for name, count in sorted(pins.items())))
for name in sorted(above)[:20]:
    print(f"above {top_name}: {name} on {', '.join(sorted(above[name]))}")
if routed == 0:
    print("LAYERS FAIL: no routed signal net")
    sys.exit(1)
verdict = "PASS" if not above else "FAIL"
print(f"LAYERS {verdict}: {len(above)} signal nets with wires above {top_name}")
sys.exit(0 if verdict == "PASS" else 1)
