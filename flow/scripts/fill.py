import sys
import time

import pya


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(1)


def argument(name, default=None):
    value = globals().get(name, default)
    if value is None:
        fail(f"argument {name} is missing")
    return value


input_gds = argument("input_gds")
output_gds = argument("output_gds")
fill_area = argument("area")
fill_layers = argument("layers").split()

started = time.time()
layout = pya.Layout()
layout.read(input_gds)
if len(layout.top_cells()) != 1:
    fail(f"{input_gds} has {len(layout.top_cells())} top cells")
top = layout.top_cell()
dbu = layout.dbu

# die outline, as the stream gives it in the top cell
die = pya.Region(top.shapes(layout.layer(189, 4))).bbox()
if die.empty():
    fail(f"{input_gds} has no die outline (189/4) in its top cell")


def um(value):
    return int(round(value / dbu))


def indexes(numbers):
    return [index for index in layout.layer_indexes() if layout.get_info(index).layer in numbers]


# fill patterns
# layer, GDS number, tile edge, pitch and space to drawn shapes, in um
patterns = {
    "Activ": (1, 4.6, 5.8, 1.1),
    "GatPoly": (5, 4.98, 5.8, 1.1),
    "Metal1": (8, 4.0, 5.0, 1.0),
    "Metal2": (10, 4.0, 5.0, 0.42),
    "Metal3": (30, 4.0, 5.0, 0.42),
    "Metal4": (50, 4.0, 5.0, 1.0),
    "Metal5": (67, 4.0, 5.0, 1.0),
    "TopMetal1": (126, 6.5, 10.0, 3.0),
    "TopMetal2": (134, 6.5, 10.0, 3.0),
}
unknown = [name for name in fill_layers if name not in patterns]
if unknown:
    fail("no fill pattern for " + " ".join(unknown))

existing = [name for name in fill_layers if not top.shapes(layout.layer(patterns[name][0], 22)).is_empty()]
if existing:
    fail(f"{input_gds} already holds fill on " + " ".join(existing))

# seal ring
# the generator places the ring as a cell of its own; it is flattened into the top cell
# without the generator's text labels, so that the top holds only the database's cells
edge_seal = layout.find_layer(39, 0)
if fill_area == "seal":
    seal_instances = [instance for instance in top.each_inst()
                      if edge_seal is not None and not instance.cell.bbox(edge_seal).empty()]
    if len(seal_instances) != 1:
        fail(f"{input_gds} has {len(seal_instances)} seal rings in its top cell, expected 1")
    seal_cell = seal_instances[0].cell
    text_layer = layout.find_layer(63, 0)
    if text_layer is not None:
        seal_cell.shapes(text_layer).clear()
    seal_instances[0].flatten()
    seal_cell.prune_cell()

    boundary = pya.Region(top.shapes(layout.layer(39, 4))).bbox()
    if boundary != die or boundary != top.bbox():
        fail(f"seal ring boundary {boundary} differs from the die {die} or the layout's extent {top.bbox()}")
    seal = pya.Region(top.shapes(edge_seal)).merged()
    inside = seal.holes()
    seal_margin = 5.0
elif fill_area == "die":
    inside = pya.Region(die)
    seal_margin = 0.0
else:
    fail(f"area is {fill_area}, expected seal or die")
if inside.is_empty():
    fail(f"no fill area inside the {fill_area} of {input_gds}")

# macros
# a cell taller than 10 um (sram, hardened block, pad, bond pad) keeps fill out of its whole
# outline on each layer that it holds, while standard cells and vias are read shape by shape
macros = set()
for instance in top.each_inst():
    if instance.cell.bbox().height() * dbu > 10.0:
        macros.add(instance.cell_index)


def outlines(children):
    marker = layout.insert_layer(pya.LayerInfo())
    for index in children:
        cell = layout.cell(index)
        cell.shapes(marker).insert(cell.bbox())
    shapes = top.begin_shapes_rec(marker)
    shapes.max_depth = 1
    region = pya.Region()
    region.insert(shapes)
    for index in children:
        layout.cell(index).shapes(marker).clear()
    layout.delete_layer(marker)
    return region


def drawn(numbers):
    region = pya.Region()
    for index in indexes(numbers):
        shapes = top.begin_shapes_rec(index)
        shapes.unselect_cells(list(macros))
        region.insert(shapes)
    return region


# front-end keep-out
# no device layer may lie over a placed cell, so every cell outline counts, with the drawn
# Activ, GatPoly, Cont, nSD, pSD, TRANS, SalBlock, NWell, nBuLay, ThickGateOx and PWell
# of the top cell and the nofill marks
front_end = {1, 5, 6, 7, 14, 26, 28, 31, 32, 44, 46}
front_keepout = outlines({instance.cell_index for instance in top.each_inst()})
front_keepout.insert(drawn(front_end))
no_metal_fill = drawn({160})


def tiles(region, width, height, pitch_x, pitch_y, origin):
    # tiles that lie wholly inside the region; with no origin, each polygon of the region
    # gets its own grid
    tile = layout.create_cell("fill_tile")
    target = layout.create_cell("fill_target")
    marker = layout.insert_layer(pya.LayerInfo())
    box = pya.Box(0, 0, um(width), um(height))
    tile.shapes(marker).insert(box)
    target.fill_region(region, tile.cell_index(), box, pya.Vector(um(pitch_x), 0), pya.Vector(0, um(pitch_y)),
                       origin, None, pya.Vector(), None)
    placed = pya.Region()
    placed.insert(target.begin_shapes_rec(marker))
    layout.delete_cell(target.cell_index())
    layout.delete_cell(tile.cell_index())
    layout.delete_layer(marker)
    return placed


# metal gap fill
# after the regular tiles, strips 1 um wide along the routing direction fill the gaps between
# wires, because the regular tiles leave routed areas under the density minimum. Metal2 and
# Metal3, whose pin access and routing leave the least room in the channel, take strips of 2 um
# at the rules' spaces of 0.42 um to drawn metal and to other fill, and Metal2 a second set
# across the first in what is left; the others take 4 um strips, 0.5 um from drawn metal and
# 0.6 um apart
gap_width = 1.0
gap_strips = {
    8: ("horizontal", 4.0, 0.5, 0.6, False),
    10: ("vertical", 2.0, 0.42, 0.42, True),
    30: ("horizontal", 2.0, 0.42, 0.42, False),
    50: ("vertical", 4.0, 0.5, 0.6, False),
    67: ("horizontal", 4.0, 0.5, 0.6, False),
}

print(f"{top.name}: die {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um, {len(macros)} macro cells, "
      f"fill inside the {fill_area}")
print(f"{'layer':10} {'tiles':>8} {'gap tiles':>10} {'fill um2':>12} {'with drawn':>12}")
failures = []
for name in fill_layers:
    number, edge, pitch, space = patterns[name]
    if number in front_end:
        keepout = front_keepout
    else:
        keepout = outlines({index for index in macros if any(not layout.cell(index).bbox(layer).empty()
                                                             for layer in indexes({number}))})
        keepout.insert(drawn({number}))
        keepout.insert(no_metal_fill)
    keepout.merge()

    # regular tiles on a grid from the die's lower left corner
    inset = um((pitch - edge) / 2)
    origin = pya.Point(die.left + inset, die.bottom + inset)
    free = inside.sized(-um(max(space, seal_margin))) - keepout.sized(um(space))
    fill = tiles(free, edge, edge, pitch, pitch, origin)
    gaps = pya.Region()
    if number in gap_strips:
        direction, gap_length, gap_space, gap_fill_space, cross = gap_strips[number]
        free = inside.sized(-um(max(gap_space, seal_margin))) - keepout.sized(um(gap_space))
        free -= fill.sized(um(gap_fill_space))
        across = gap_width + gap_fill_space
        along = gap_length + gap_fill_space
        horizontal = (gap_length, gap_width, along, across)
        vertical = (gap_width, gap_length, across, along)
        first, second = (horizontal, vertical) if direction == "horizontal" else (vertical, horizontal)

        # each polygon of the free area has its own grid, so strips in neighbouring polygons
        # can come closer than the fill space; both strips of such a pair are dropped
        gaps = tiles(free, *first, None)
        gaps = gaps.not_interacting(gaps.space_check(um(gap_fill_space)).polygons())
        if cross:
            rest = free - gaps.sized(um(gap_fill_space))
            crossing = tiles(rest, *second, None)
            gaps += crossing.not_interacting(crossing.space_check(um(gap_fill_space)).polygons())
    if fill.is_empty() and gaps.is_empty():
        failures.append(f"no {name} fill placed")

    top.shapes(layout.layer(number, 22)).insert(fill)
    top.shapes(layout.layer(number, 22)).insert(gaps)
    covered = pya.Region(top.begin_shapes_rec(layout.layer(number, 0)))
    covered.insert(top.begin_shapes_rec(layout.layer(number, 22)))
    print(f"{name:10} {fill.count():8d} {gaps.count():10d} {(fill.area() + gaps.area()) * dbu * dbu:12.0f} "
          f"{100 * covered.area() / die.area():11.1f}%")

if failures:
    fail(", ".join(failures))

options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
options.write_context_info = False
layout.write(output_gds, options)
print(f"wrote {output_gds} in {time.time() - started:.0f} s")
