import argparse
import collections
import os
import re
import sys

import klayout.db as db

REMOVED_LAYERS = ("M8", "M9", "V7", "V8")

parser = argparse.ArgumentParser()
parser.add_argument("stream")
parser.add_argument("--technology", default=os.path.join(os.environ.get("PLATFORM", ""), "KLayout", "asap7.lyt"))
arguments = parser.parse_args()

# LAYER NUMBERS FROM THE MAP
technology = db.Technology()
technology.load(os.path.abspath(arguments.technology))
options = technology.load_layout_options
layer_map = options.lefdef_config.layer_map
names = {}
for line in layer_map.to_string().splitlines():
    match = re.match(r"\s*'?([^':]+?)'?\s*:\s*(\d+)/(\d+)", line)
    if match:
        names.setdefault((int(match.group(2)), int(match.group(3))), match.group(1))
removed = {}
for (layer, datatype), name in names.items():
    if name.split(".")[0] in REMOVED_LAYERS and datatype == 0:
        removed[layer] = name
missing = set(REMOVED_LAYERS) - set(removed.values())
if missing:
    sys.exit(f"check_gds_layers: {' '.join(sorted(missing))} not in the layer map of {arguments.technology}")

# SHAPES BY LAYER
# Shapes are counted in every cell of the file, whether placed or not.
layout = db.Layout()
layout.read(arguments.stream)
counts = collections.Counter()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    counts[(info.layer, info.datatype)] += sum(cell.shapes(index).size() for cell in layout.each_cell())
if not sum(counts.values()):
    sys.exit(f"check_gds_layers: {arguments.stream} holds no shapes")

print(f"{'layer':<12} {'gds':>8} {'shapes':>10}")
for key in sorted(counts):
    if counts[key]:
        print(f"{names.get(key, ''):<12} {key[0]:>5}/{key[1]:<2} {counts[key]:>10}")

# REMOVED LAYERS
# Any datatype of a removed layer's number counts, pins and labels too.
found = {key: count for key, count in counts.items() if key[0] in removed and count}
for (layer, datatype), count in sorted(found.items()):
    print(f"check_gds_layers: FAIL {count} shapes on {removed[layer]} ({layer}/{datatype})")
if found:
    sys.exit(1)
print(f"check_gds_layers: no shape on {', '.join(f'{name} ({layer})' for layer, name in sorted(removed.items()))}")
