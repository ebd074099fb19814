import os
import re
import sys
import time

try:
    import pya as db
except ImportError:
    import klayout.db as db


# klayout exits with 0 on sys.exit with a message, so every failure prints and exits with 1
def fail(messages):
    for message in messages:
        print(f"ERROR: {message}")
    sys.exit(1)


def argument(name, default=None):
    value = globals().get(name)
    for item in sys.argv[1:]:
        key, _, text = item.partition("=")
        if key == name:
            value = text
    if value is None:
        if default is None:
            fail([f"argument {name} is missing"])
        return default
    return value


def differing_cells(source, target):
    names = []
    for cell in source.each_cell():
        kept = target.cell(cell.name)
        if kept is None or kept.is_ghost_cell():
            continue
        layers = {source.get_info(index) for index in source.layer_indexes() if not cell.bbox(index).empty()}
        layers |= {target.get_info(index) for index in target.layer_indexes() if not kept.bbox(index).empty()}
        for info in layers:
            source_index = source.find_layer(info)
            target_index = target.find_layer(info)
            source_region = db.Region(cell.begin_shapes_rec(source_index)) if source_index is not None else db.Region()
            target_region = db.Region(kept.begin_shapes_rec(target_index)) if target_index is not None else db.Region()
            if not (source_region ^ target_region).is_empty():
                names.append(cell.name)
                break
    return names


top_name = argument("top")
def_file = os.path.abspath(argument("def"))
out_file = os.path.abspath(argument("out"))
block_lefs = [os.path.abspath(path) for path in argument("lefs", "").split()]
block_gds = [os.path.abspath(path) for path in argument("blocks", "").split()]

started = time.time()
errors = []

# kit views
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
kit_lefs = [
    f"{platform}/lef/sg13g2_tech.lef",
    f"{platform}/lef/sg13g2_stdcell.lef",
    f"{kit}/sg13g2_io/lef/sg13g2_io.lef",
    f"{platform}/lef/bondpad_70x70.lef",
]
kit_gds = [
    f"{kit}/sg13g2_stdcell/gds/sg13g2_stdcell.gds",
    f"{kit}/sg13g2_io/gds/sg13g2_io.gds",
    f"{platform}/gds/bondpad_70x70.gds",
]

# design name, masters and via references of the def
with open(def_file) as stream:
    def_text = stream.read()

design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", def_text, re.M)
design = design.group(1) if design else None
if design != top_name:
    errors.append(f"the DEF's design is {design}, expected {top_name}")


def section(keyword):
    found = re.search(rf"^\s*{keyword}\s+\d+\s*;(.*?)^\s*END\s+{keyword}\b", def_text, re.M | re.S)
    return found.group(1) if found else ""


masters = {}
for master in re.findall(r"^\s*-\s+\S+\s+(\S+)", section("COMPONENTS"), re.M):
    masters[master] = masters.get(master, 0) + 1

# a routing point is followed by a via name, or by a keyword that is not one
not_vias = {"(", "+", ";", "NEW", "MASK", "RECT", "VIRTUAL", "DO", "-"}
via_pattern = re.compile(r"\)\s+([^\s()]+)(?:\s+(?:N|S|E|W|FN|FS|FE|FW))?(?:\s+DO\s+(\d+)\s+BY\s+(\d+))?")
def_vias = {}
for keyword in ("SPECIALNETS", "NETS"):
    for name, columns, rows in via_pattern.findall(section(keyword)):
        if name in not_vias or re.fullmatch(r"-?\d+", name):
            continue
        count = int(columns) * int(rows) if columns else 1
        def_vias[name] = def_vias.get(name, 0) + count
del def_text

# srams of the def come from the kit
for master in sorted(masters):
    if master.startswith("RM_IHPSG13_"):
        kit_lefs.append(f"{kit}/sg13g2_sram/lef/{master}.lef")
        kit_gds.append(f"{kit}/sg13g2_sram/gds/{master}.gds")

# every master needs a LEF macro
# the reader places a master that it can't find as an empty box, and with only a
# warning, so a mirrored block would land off its site
lef_macros = set()
for path in kit_lefs + block_lefs:
    with open(path) as stream:
        lef_macros.update(re.findall(r"^\s*MACRO\s+(\S+)", stream.read(), re.M))
for master in sorted(set(masters) - lef_macros):
    errors.append(f"{master} has no LEF macro")

# read the def
# every LEF path is given in full, because the technology file would look for
# them beside the DEF and drop the vias with only a warning when they are not there
technology = db.Technology()
technology.load(f"{platform}/sg13g2.lyt")
def_options = technology.load_layout_options
lefdef = def_options.lefdef_config
lefdef.map_file = f"{platform}/sg13g2.map"
lefdef.read_lef_with_def = False
lefdef.lef_files = kit_lefs + block_lefs
lefdef.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file, def_options)
def_cells = {cell.name for cell in layout.each_cell() if not cell.is_ghost_cell()}
print(f"read {def_file}: {sum(masters.values())} components, {sum(def_vias.values())} vias, "
      f"{len(masters)} masters")

# cell layouts of the kit
# a cell whose name is already there is skipped, and its geometry is compared with
# the kept one. The code and engine srams share 66 subcell names, with the same geometry.
gds_options = db.LoadLayoutOptions()
gds_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in kit_gds:
    library = db.Layout()
    library.read(path)
    for name in differing_cells(library, layout):
        errors.append(f"{path}: {name} differs from the cell of that name already read")
    layout.read(path, gds_options)

# hardened blocks
# subcells whose names the DEF already produced (its vias) are renamed, so that
# a block never takes the top's version of a via of the same name
for path in block_gds:
    block = db.Layout()
    block.read(path)
    tops = block.top_cells()
    if len(tops) != 1:
        errors.append(f"{path} has {len(tops)} top cells")
        continue
    block_name = tops[0].name
    target = layout.cell(block_name)
    if block_name not in masters or target is None:
        errors.append(f"{path}: top cell {block_name} is not a component of {top_name}")
        continue
    if not target.is_ghost_cell():
        errors.append(f"{path}: {block_name} already has a layout")
        continue
    for cell in block.each_cell():
        if cell.name != block_name and cell.name in def_cells:
            block.rename_cell(cell.cell_index(), f"{block_name}_{cell.name}")
    for name in differing_cells(block, layout):
        errors.append(f"{path}: {name} differs from the kit's cell")
    merged = f"{out_file}.{block_name}.gds"
    block.write(merged)
    layout.read(merged, gds_options)
    os.remove(merged)
    print(f"merged {path} as {block_name}")

# keep the design's tree only
top = layout.cell(top_name)
if top is None:
    fail(errors + [f"no cell {top_name} in {def_file}"])
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# no timestamps, so that the same layout gives the same file
partial = f"{out_file}.part"
save_options = technology.save_layout_options
save_options.gds2_write_timestamps = False
layout.write(partial, save_options)
del layout

# check the written file
result = db.Layout()
result.read(partial)
tops = [cell.name for cell in result.top_cells()]
if tops != [top_name]:
    errors.append(f"top cells {tops}, expected {top_name}")
top = result.cell(top_name)

placed = {}
via_cells = {}
if top is not None:
    for instance in top.each_inst():
        name = result.cell(instance.cell_index).name
        if name.startswith("VIA_"):
            via_cells[name[4:]] = via_cells.get(name[4:], 0) + instance.size()
        else:
            placed[name] = placed.get(name, 0) + instance.size()

for master, count in sorted(masters.items()):
    cell = result.cell(master)
    if cell is None or cell.is_empty() or cell.bbox().empty():
        errors.append(f"no layout for {master} ({count} instances)")
    if placed.get(master, 0) != count:
        errors.append(f"{master}: {placed.get(master, 0)} instances in the GDS, {count} in the DEF")
for master in sorted(set(placed) - set(masters)):
    errors.append(f"{master}: {placed[master]} instances in the GDS, none in the DEF")

for via, count in sorted(def_vias.items()):
    cell = result.cell(f"VIA_{via}")
    if cell is None or cell.is_empty():
        errors.append(f"via {via} has no cell ({count} in the DEF)")
    if via_cells.get(via, 0) != count:
        errors.append(f"via {via}: {via_cells.get(via, 0)} in the GDS, {count} in the DEF")
for via in sorted(set(via_cells) - set(def_vias)):
    errors.append(f"via {via}: {via_cells[via]} in the GDS, none in the DEF")

print(f"checked {partial}: {sum(placed.values())} instances of {len(placed)} cells, "
      f"{sum(via_cells.values())} vias of {len(via_cells)} kinds")
print(f"run time {time.time() - started:.1f} s")

if errors:
    os.remove(partial)
    fail(errors + [f"{len(errors)} errors, {out_file} not written"])

os.replace(partial, out_file)
print(f"wrote {out_file}")
