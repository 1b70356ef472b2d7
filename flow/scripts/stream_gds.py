import argparse
import os
import re
import sys
import tempfile

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("definition")
parser.add_argument("stream")
parser.add_argument("--top", required=True)
parser.add_argument("--cell-gds", nargs="+", required=True)
parser.add_argument("--technology", default=os.path.join(os.environ.get("PLATFORM", ""), "KLayout", "asap7.lyt"))
arguments = parser.parse_args()

failures = []


def fail(message):
    print(f"stream_gds: FAIL {message}")
    failures.append(message)


# INPUTS
for name in ("TECH_LEF", "CELL_LEFS", "MACRO_LEFS"):
    if not os.environ.get(name, "").split():
        sys.exit(f"stream_gds: {name} is not set")
tech_lef = os.environ["TECH_LEF"]
cell_lefs = os.environ["CELL_LEFS"].split()
macro_lefs = os.environ["MACRO_LEFS"].split()
for path in [arguments.definition, arguments.technology, tech_lef] + cell_lefs + macro_lefs + arguments.cell_gds:
    if not os.path.isfile(path):
        sys.exit(f"stream_gds: {path} not found")

macros = set()
for path in macro_lefs:
    with open(path) as handle:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.MULTILINE))

# READER OPTIONS
# The kit's layer map and reader settings, with our own LEF list in place of the kit's nine-layer technology LEF.
# The .lyt names that LEF relative to the DEF's folder, where it is not found, and the vias would be lost.
technology = db.Technology()
technology.load(os.path.abspath(arguments.technology))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in [tech_lef] + cell_lefs + macro_lefs]
config.read_lef_with_def = False
config.paths_relative_to_cwd = True

# Every cell comes from the kit's GDS and none from LEF geometry, so the macros without GDS stay empty.
config.macro_resolution_mode = 2
config.macro_layout_files = [os.path.abspath(path) for path in arguments.cell_gds]

# A layer missing from the map still gets created, so that the check below finds it instead of losing it.
config.create_other_layers = True

# READ
# The reader prints its warnings on stdout, so both streams are caught while it runs.
layout = db.Layout()
sys.stdout.flush()
sys.stderr.flush()
with tempfile.TemporaryFile("w+") as log:
    saved = [os.dup(1), os.dup(2)]
    os.dup2(log.fileno(), 1)
    os.dup2(log.fileno(), 2)
    try:
        layout.read(arguments.definition, options)
    finally:
        os.dup2(saved[0], 1)
        os.dup2(saved[1], 2)
        os.close(saved[0])
        os.close(saved[1])
    log.seek(0)
    reader_log = log.read()
if reader_log.strip():
    print(reader_log.rstrip("\n"))

# READER WARNINGS
# Only the unit warning is known to lose nothing, and only where the DEF's grid is a whole multiple of the kit's.
units = re.compile(r"DEF UNITS is \S+ and corresponds to a DBU of ([0-9.eE+-]+), but reader DBU is set to ([0-9.eE+-]+)")
for line in reader_log.splitlines():
    if not re.match(r"\s*(Warning|Error)", line, re.IGNORECASE):
        continue
    match = units.search(line)
    if match:
        ratio = float(match.group(1)) / float(match.group(2))
        if abs(ratio - round(ratio)) < 1e-9:
            continue
    fail(f"reader: {line.strip()}")

# TOP CELL
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"stream_gds: {len(tops)} top cells: {' '.join(cell.name for cell in tops[:5])}")
top = tops[0]
top.name = arguments.top

# CELLS
# A master missing from the kit GDS comes in empty without a warning, so every master is held to the kit's cell names.
kit_cells = set()
for path in arguments.cell_gds:
    library = db.Layout()
    library.read(path)
    kit_cells.update(cell.name for cell in library.each_cell())

standard_cells = []
empty_macros = []
via_cells = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name in macros:
        # No GDS in the kit: written as an empty cell, which sign-off takes as a black box.
        cell.ghost_cell = False
        if not cell.is_empty():
            fail(f"macro {cell.name} has shapes, expected an empty cell")
        empty_macros.append(cell)
    elif cell.name.startswith(config.via_cellname_prefix) and cell.name not in kit_cells:
        via_cells.append(cell)
    elif cell.name in kit_cells and not cell.is_ghost_cell() and not cell.is_empty():
        standard_cells.append(cell)
    else:
        fail(f"master {cell.name} has no layout in the kit GDS")

# LAYERS
# Wires, vias, pins and labels of the DEF must all land on layers of the map.
layer_map = config.layer_map
for index in layout.layer_indexes():
    info = layout.get_info(index)
    shapes = sum(cell.shapes(index).size() for cell in [top] + via_cells)
    if not shapes:
        continue
    target = None
    if info.name and layer_map.logicals(db.LayerInfo(info.name)):
        target = layer_map.mapping(layer_map.logicals(db.LayerInfo(info.name))[0])
    if target is None or (target.layer, target.datatype) != (info.layer, info.datatype):
        fail(f"{shapes} shapes on {info}, which the layer map does not give")

# OUTPUT
instances = top.child_instances()
print(f"stream_gds: {instances} instances in {top.name}, {len(standard_cells)} standard cell masters from the kit GDS, "
      f"{len(via_cells)} vias, empty macros: {' '.join(sorted(cell.name for cell in empty_macros)) or 'none'}")
if failures:
    sys.exit(f"stream_gds: {len(failures)} failures, no GDS written")

save = db.SaveLayoutOptions()
save.format = "GDS2"
save.write_context_info = False
save.gds2_write_timestamps = False
layout.write(arguments.stream, save)
print(f"stream_gds: wrote {arguments.stream}")
