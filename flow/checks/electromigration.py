# dc current density of each supply net against the technology lef's limits
# usage: openroad -python -no_init -exit flow/checks/electromigration.py, with EM_DB and EM_DIR set;
# EM_NETS narrows the nets (default: every NET.current.csv in EM_DIR) and TECH_LEF replaces the kit's
import csv
import glob
import os
import re
import sys

import odb

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
TOLERANCE = 0.005
BIN = 20.0


def fail(text):
    print(f"EM FAIL: {text}")
    sys.exit(1)


def read_limits(path):
    # DCCURRENTDENSITY AVERAGE in mA per um of width on routing layers and mA per cut on cut layers
    limits = {}
    layer = kind = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#")[0].strip()
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer, kind = words[1], None
            elif words[0] == "TYPE" and layer:
                kind = words[1]
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
            elif words[0] == "DCCURRENTDENSITY":
                match = re.fullmatch(r"DCCURRENTDENSITY AVERAGE ([0-9.eE+-]+) ;", " ".join(words))
                if not match or not layer:
                    fail(f"unparsed current limit in {path} line {number}: {line}")
                limits[layer] = (kind, float(match.group(1)))
            elif words[0] in ("TEMPERATURE", "ACCURRENTDENSITY"):
                fail(f"{path} line {number} sets {words[0]}, which this check does not read")
    if not limits:
        fail(f"no DCCURRENTDENSITY in {path}")
    return limits


class Shapes:
    # rectangles of one kind, binned by location
    def __init__(self):
        self.bins = {}

    def add(self, key, box, payload):
        for column in range(int(box[0] // BIN), int(box[2] // BIN) + 1):
            for row in range(int(box[1] // BIN), int(box[3] // BIN) + 1):
                self.bins.setdefault((key, column, row), []).append((box, payload))

    def touching(self, key, x0, y0, x1, y1):
        left, right = min(x0, x1) - TOLERANCE, max(x0, x1) + TOLERANCE
        bottom, top = min(y0, y1) - TOLERANCE, max(y0, y1) + TOLERANCE
        found = {}
        for column in range(int(left // BIN), int(right // BIN) + 1):
            for row in range(int(bottom // BIN), int(top // BIN) + 1):
                for box, payload in self.bins.get((key, column, row), []):
                    if box[0] <= right and box[2] >= left and box[1] <= top and box[3] >= bottom:
                        found[box] = payload
        return list(found.items())

    def at(self, key, x, y):
        found = []
        for box, payload in self.bins.get((key, int(x // BIN), int(y // BIN)), []):
            if box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE:
                found.append((box, payload))
        return found


def net_shapes(block, net, micron):
    wires = Shapes()
    vias = Shapes()
    for swire in net.getSWires():
        for box in swire.getWires():
            rect = (box.xMin() / micron, box.yMin() / micron, box.xMax() / micron, box.yMax() / micron)
            if box.isVia():
                # the metal of a via array carries current too: the grid model puts nodes
                # across a wide array's enclosures, with no wire of that layer around them
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                cuts = {}
                for shape in via.getBoxes():
                    layer = shape.getTechLayer()
                    if layer.getType() == "CUT":
                        cuts[layer.getName()] = cuts.get(layer.getName(), 0) + 1
                    else:
                        wires.add(layer.getName(), ((x + shape.xMin()) / micron, (y + shape.yMin()) / micron,
                                                    (x + shape.xMax()) / micron, (y + shape.yMax()) / micron), None)
                for name, count in cuts.items():
                    vias.add(name, rect, count)
            else:
                wires.add(box.getTechLayer().getName(), rect, None)
    # supply pins of cells, macros and partitions carry the grid's current too
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getNet() is None or iterm.getNet().getName() != net.getName():
                continue
            for layer, box in iterm.getGeometries():
                rect = (box.xMin() / micron, box.yMin() / micron, box.xMax() / micron, box.yMax() / micron)
                wires.add(layer.getName(), rect, None)
    return wires, vias


def width(box, horizontal, vertical):
    # a slanted segment inside a pin is given the narrower side
    across = box[3] - box[1], box[2] - box[0]
    return across[0] if horizontal else across[1] if vertical else min(across)


def overlap(a, b):
    # two rectangles that share an area, not only an edge
    return min(a[2], b[2]) - max(a[0], b[0]) > TOLERANCE and min(a[3], b[3]) - max(a[1], b[1]) > TOLERANCE


def joining_counts(wires, vias, cut, first, x0, y0, second, x1, y1):
    # a via segment that touches no via array: the grid model also joins an array to nodes beside
    # it on the wires that the array joins (a TopMetal2 strap that reaches the ring over a pad's
    # connection of its net, whose array stands on that connection). The candidates are the arrays
    # that share an area with a shape holding the first node on its layer and with a shape holding
    # the second node on its layer; a segment between shapes that no array joins stays unmatched
    lower = [box for box, _ in wires.at(first, x0, y0)]
    upper = [box for box, _ in wires.at(second, x1, y1)]
    counts = []
    for box in lower:
        for via, count in vias.touching(cut, *box):
            if overlap(via, box) and any(overlap(via, other) for other in upper):
                counts.append(count)
    return counts


def cut_between(tech, lower, upper):
    first = tech.findLayer(lower)
    second = tech.findLayer(upper)
    if first is None or second is None:
        return None
    if first.getRoutingLevel() > second.getRoutingLevel():
        first = second
    above = first.getUpperLayer()
    return above.getName() if above is not None else None


def main():
    database = os.environ.get("EM_DB", "build/raindrop/final.odb")
    folder = os.environ.get("EM_DIR", "build/signoff/raindrop/ir")
    nets = os.environ.get("EM_NETS", "").split() or sorted(
        os.path.basename(path)[:-len(".current.csv")] for path in glob.glob(os.path.join(folder, "*.current.csv")))
    if not nets:
        fail(f"no current file in {folder}")
    lef = os.environ.get("TECH_LEF", os.path.join(os.environ.get("PDK_ROOT", ""),
                                                   "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"))
    for path in [database, lef] + [os.path.join(folder, f"{net}.current.csv") for net in nets]:
        if not os.path.isfile(path):
            fail(f"no file {path}")

    limits = read_limits(lef)
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    tech = db.getTech()
    micron = float(block.getDbUnitsPerMicron())

    failures = 0
    worst_overall = (0.0, "none")
    for name in nets:
        net = block.findNet(name)
        if net is None:
            fail(f"no net {name} in {database}")
        wires, vias = net_shapes(block, net, micron)
        worst = {}
        over = 0
        unmatched = 0
        segments = 0
        path = os.path.join(folder, f"{name}.current.csv")
        with open(path, newline="") as handle:
            rows = csv.reader(handle)
            header = [field.strip() for field in next(rows, [])]
            if header != HEADER:
                fail(f"unparsed header in {path}: {','.join(header)}")
            for number, row in enumerate(rows, 2):
                if not row:
                    continue
                try:
                    first, x0, y0, second, x1, y1, current = row[0], *map(float, row[1:3]), row[3], \
                        *map(float, row[4:7])
                except (ValueError, TypeError):
                    fail(f"unparsed line {number} of {path}")
                if len(row) != 7:
                    fail(f"unparsed line {number} of {path}")
                segments += 1
                milliamperes = abs(current) * 1000.0
                if first == second:
                    layer = first
                    horizontal = abs(y0 - y1) <= TOLERANCE
                    vertical = abs(x0 - x1) <= TOLERANCE
                    widths = []
                    for box, _ in wires.at(layer, x0, y0):
                        if box[0] - TOLERANCE <= x1 <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y1 <= box[3] + TOLERANCE:
                            widths.append(width(box, horizontal, vertical))
                    if not widths:
                        # a segment between two rectangles of one pin takes the narrower end
                        ends = [[width(box, horizontal, vertical) for box, _ in wires.at(layer, x, y)]
                                for x, y in ((x0, y0), (x1, y1))]
                        if all(ends):
                            widths = [min(max(end) for end in ends)]
                    if not widths:
                        unmatched += 1
                        if unmatched <= 5:
                            print(f"not found: {name} {layer} ({x0}, {y0}) to ({x1}, {y1})")
                        continue
                    density = milliamperes / max(widths)
                else:
                    # the grid model may join a via to a node beside it, so every via array that
                    # touches the segment is a candidate, and the one with fewest cuts is taken
                    layer = cut_between(tech, first, second)
                    counts = [count for _, count in vias.touching(layer, x0, y0, x1, y1)] if layer else []
                    if not counts and layer:
                        counts = joining_counts(wires, vias, layer, first, x0, y0, second, x1, y1)
                    if not counts:
                        unmatched += 1
                        if unmatched <= 5:
                            print(f"not found: {name} {layer} ({x0}, {y0}) to ({x1}, {y1})")
                        continue
                    density = milliamperes / min(counts)
                if layer not in limits:
                    fail(f"no current limit for {layer}")
                ratio = density / limits[layer][1]
                if ratio > worst.get(layer, (0.0,))[0]:
                    worst[layer] = (ratio, density, x0, y0)
                if ratio > 1.0:
                    over += 1
                    if over <= 10:
                        print(f"over limit: {name} {layer} at ({x0:.2f}, {y0:.2f}) um, {density:.4g} of {limits[layer][1]}")
        if segments == 0:
            fail(f"{path} holds no segment")

        print(f"{name}: {segments} segments, {over} over their limit, {unmatched} not found in the layout")
        for layer in sorted(worst, key=lambda layer: -worst[layer][0]):
            ratio, density, x, y = worst[layer]
            unit = "mA per cut" if limits[layer][0] == "CUT" else "mA/um"
            print(f"  {layer:10s} {density:10.4g} {unit:10s} limit {limits[layer][1]:g}  {100 * ratio:6.2f}%  at ({x:.2f}, {y:.2f})")
            if ratio > worst_overall[0]:
                worst_overall = (ratio, f"{name} {layer}")
        if over or unmatched:
            failures += 1

    verdict = "FAIL" if failures else "PASS"
    print(f"EM {verdict}: worst {100 * worst_overall[0]:.1f}% of the limit ({worst_overall[1]}), {' '.join(nets)}")
    sys.exit(1 if failures else 0)


main()
