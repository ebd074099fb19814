"""Routing of a metal-only revision's changed nets, every other wire held.

The edit stage leaves the changed nets without wires. A scratch copy of the design, read from the
edit stage's DEF, holds every other signal net's wires as special wires, which the router keeps
as they are, and routes the changed nets alone. Their wires are then copied into the edit
stage's database, which is written as the revision's routed database.
"""
import os
import re
import sys
import time

import odb
from openroad import Design, Tech

METAL_DIR = os.environ['METAL_DIR']
THREADS = int(os.environ.get('METAL_THREADS', '8'))
ITERATIONS = int(os.environ.get('METAL_ROUTE_ITER', '64'))


def log(message):
    print('metal route: ' + message, flush=True)


def read_scratch(tech):
    platform = os.environ['FLOW_HOME'] + '/platforms/ihp-sg13g2'
    kit = os.environ['PDK_ROOT'] + '/ihp-sg13g2/libs.ref'
    lefs = [platform + '/lef/sg13g2_tech.lef', platform + '/lef/sg13g2_stdcell.lef',
            kit + '/sg13g2_io/lef/sg13g2_io.lef', platform + '/lef/bondpad_70x70.lef',
            kit + '/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef',
            kit + '/sg13g2_sram/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef', os.environ['CHANNEL_LEF']]
    for lef in lefs:
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(METAL_DIR + '/7_edit.def')
    return design


def hold_wires(block, changed):
    """Turns every routed signal net outside the change into a special net of fixed shapes."""
    itr = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    held = 0
    boxes = 0
    for net in block.getNets():
        if net.isSpecial() or net.getName() in changed:
            continue
        wire = net.getWire()
        if wire is None:
            continue
        swire = odb.dbSWire.create(net, 'ROUTED')
        itr.begin(wire)
        while itr.getNextPath(path):
            while itr.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    outline = via.getBBox()
                    odb.dbSBox.create(swire, via, shape.xMin() - outline.xMin(), shape.yMin() - outline.yMin(), 'NONE')
                    boxes += 1
                else:
                    # a box of wire shape NONE reads in the router as a path extended by half its
                    # width at both ends, which would put markers at held wire ends that the base
                    # routed clean; any other shape type reads as the box itself
                    odb.dbSBox.create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                      shape.xMax(), shape.yMax(), 'STRIPE')
                    boxes += 1
        odb.dbWire.destroy(wire)
        net.setSpecial()
        held += 1
    return held, boxes


def hold_patches(block, def_file, changed):
    """Adds each held net's patches (RECT in the DEF) to its fixed shapes.

    The path iterator gives no patch, so without them the router would not see the held nets'
    small rectangles and could lay a changed net closer to one than the spacing rule allows. The
    DEF gives each patch as a box relative to the point of its routing statement.
    """
    tech = block.getDb().getTech()
    text = open(def_file).read()
    nets = text[text.index('\nNETS '):text.index('END NETS')]
    added = 0
    for entry in re.split(r'\n(?=\s*- )', nets):
        fields = entry.split()
        if len(fields) < 2 or fields[0] != '-' or fields[1] in changed:
            continue
        listed = len(re.findall(r'RECT \( -?\d+ -?\d+ -?\d+ -?\d+ \)', entry))
        if not listed:
            continue
        found = re.findall(r'(?:NEW|ROUTED) (\S+)(?: TAPER| TAPERRULE \S+| STYLE \d+)* \( (-?\d+) (-?\d+)(?: -?\d+)? \) RECT '
                           r'\( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)', entry)
        if len(found) != listed:
            sys.exit('%s: %d of its %d patches could not be read from the DEF' % (fields[1], len(found), listed))
        net = block.findNet(fields[1])
        if net is None or not net.getSWires():
            sys.exit('%s has patches in the DEF but no held wire' % fields[1])
        swire = net.getSWires()[0]
        for layer, x, y, dx1, dy1, dx2, dy2 in found:
            x, y = int(x), int(y)
            odb.dbSBox.create(swire, tech.findLayer(layer), x + int(dx1), y + int(dy1), x + int(dx2), y + int(dy2),
                              'STRIPE')
            added += 1
    return added


def def_patches(def_file, names):
    """The router's patches (RECT) of each named net, in the order that its wire holds them.

    The wire decoder gives no patch through the Python interface, so they are read from the
    scratch copy's DEF, which writes them in the wire's order.
    """
    text = open(def_file).read()
    nets = text[text.index('\nNETS '):text.index('END NETS')]
    patches = {}
    for entry in re.split(r'\n(?=\s*- )', nets):
        fields = entry.split()
        if len(fields) > 1 and fields[0] == '-' and fields[1] in names:
            patches[fields[1]] = [tuple(int(v) for v in found) for found in
                                  re.findall(r'RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)', entry)]
    return patches


def copy_wire(source_net, target_block, patches):
    target_tech = target_block.getDb().getTech()
    target_net = target_block.findNet(source_net.getName())
    if target_net.getWire() is not None:
        sys.exit('%s already has a wire in the edited database' % target_net.getName())
    wire = odb.dbWire.create(target_net)
    decoder = odb.dbWireDecoder()
    decoder.begin(source_net.getWire())
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}
    codes = odb.dbWireDecoder
    while True:
        code = decoder.next()
        if code == codes.END_DECODE:
            break
        if code == codes.PATH:
            encoder.newPath(target_tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
        elif code == codes.JUNCTION:
            encoder.newPath(junctions[decoder.getJunctionValue()], decoder.getWireType())
        elif code == codes.SHORT:
            encoder.newPathShort(junctions[decoder.getJunctionValue()],
                                 target_tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
        elif code == codes.VWIRE:
            encoder.newPathVirtualWire(junctions[decoder.getJunctionValue()],
                                       target_tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
        elif code == codes.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif code == codes.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
        elif code == codes.TECH_VIA:
            junctions[decoder.getJunctionId()] = encoder.addTechVia(target_tech.findVia(decoder.getTechVia().getName()))
        elif code == codes.VIA:
            via = target_block.findVia(decoder.getVia().getName())
            if via is None:
                sys.exit('the router made via %s, which the edited database lacks' % decoder.getVia().getName())
            junctions[decoder.getJunctionId()] = encoder.addVia(via)
        elif code == codes.RECT:
            if not patches:
                sys.exit('%s has more patches in its wire than in the DEF' % source_net.getName())
            encoder.addRect(*patches.pop(0))
        elif code == codes.ITERM:
            source = decoder.getITerm()
            instance = target_block.findInst(source.getInst().getName())
            encoder.addITerm(instance.findITerm(source.getMTerm().getName()))
        elif code == codes.BTERM:
            encoder.addBTerm(target_block.findBTerm(decoder.getBTerm().getName()))
        else:
            sys.exit('wire code %d of %s is not handled' % (code, source_net.getName()))
    encoder.end()
    if patches:
        sys.exit('%d patches of %s were not placed' % (len(patches), source_net.getName()))


def main():
    changed = set(open(METAL_DIR + '/changed_nets.txt').read().split())
    tech = Tech()
    design = read_scratch(tech)
    block = design.getBlock()
    missing = changed - {net.getName() for net in block.getNets()}
    if missing:
        sys.exit('changed nets missing from the edit DEF: %s' % ' '.join(sorted(missing)))

    start = time.time()
    held, boxes = hold_wires(block, changed)
    patches = hold_patches(block, METAL_DIR + '/7_edit.def', changed)
    log('%d nets held as %d fixed shapes and %d patches (%.0f s)' % (held, boxes, patches, time.time() - start))

    design.evalTclString('set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5')
    design.evalTclString('global_route')
    design.evalTclString('set_thread_count %d' % THREADS)
    design.evalTclString('detailed_route -output_drc %s/metal_route_drc.rpt -droute_end_iter %d -verbose 1'
                         % (METAL_DIR, ITERATIONS))
    markers = sum(1 for line in open(METAL_DIR + '/metal_route_drc.rpt') if line.startswith('violation type'))
    unrouted = sorted(name for name in changed
                      if block.findNet(name).getWire() is None and len(block.findNet(name).getITerms()) > 1)
    design.evalTclString('check_antennas -report_file %s/metal_antenna.rpt' % METAL_DIR)
    antenna_nets = sum(1 for line in open(METAL_DIR + '/metal_antenna.rpt') if line.startswith('Net:'))
    log('%d changed nets routed, %d route markers, %d nets over the antenna ratio, %d unrouted'
        % (len(changed) - len(unrouted), markers, antenna_nets, len(unrouted)))
    design.evalTclString('write_def %s/7_routed.def' % METAL_DIR)
    if markers or unrouted or antenna_nets:
        sys.exit('metal route: the changed nets are not routed clean')

    target_db = odb.dbDatabase.create()
    odb.read_db(target_db, METAL_DIR + '/7_edit.odb')
    target_block = target_db.getChip().getBlock()
    patches = def_patches(METAL_DIR + '/7_routed.def', changed)
    for name in sorted(changed):
        net = block.findNet(name)
        if net.getWire() is not None:
            copy_wire(net, target_block, patches.get(name, []))
    odb.write_db(target_db, METAL_DIR + '/7_eco.odb')
    log('wires of %d nets copied into the revision database' % len(changed))


main()
