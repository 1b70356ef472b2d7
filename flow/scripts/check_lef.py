import argparse
import re
import sys

# Sides and layers of the plan's pin table, and the counts of the interface's ports
SIDES = (
    ("patch_*", "west", "M6"),
    ("pix_*", "east", "M4"),
    ("apb_*", "east", "M4"),
    ("pclk", "east", "M4"),
    ("presetn", "east", "M4"),
    ("scan_*", "south", "M5"),
    ("clk", "north", "M5"),
    ("rst_n", "north", "M5"),
)
PINS_PER_SIDE = {"west": 187, "east": 128, "south": 34, "north": 2}
TOP_LAYER = "M7"
# Supplies are fed on M7; the M6 straps end on the west and east edges as pins too.
SUPPLY_LAYERS = ("M6", "M7")
OBSTRUCTED = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
FEED_PITCH = 40.0
FEED_FIRST = {"VDD": (10.0, 20.0), "VSS": (30.0, 20.0)}

parser = argparse.ArgumentParser()
parser.add_argument("abstract")
parser.add_argument("--def", dest="layout", required=True, help="final DEF, for the die outline")
parser.add_argument("--technology", required=True, help="technology LEF, for the layer order")
parser.add_argument("--macro", default="bm3d_ht")
arguments = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


def tokens(path):
    with open(path) as handle:
        text = re.sub(r"#.*", "", handle.read())
    return text.replace(";", " ; ").split()


def pattern_match(pattern, name):
    return name == pattern or (pattern.endswith("*") and name.startswith(pattern[:-1]))


# TECHNOLOGY LAYERS
# The technology LEF lists its layers from the bottom up.
words = tokens(arguments.technology)
layers = [words[i + 1] for i, word in enumerate(words[:-2]) if word == "LAYER" and words[i + 2] == "TYPE"]
if TOP_LAYER not in layers:
    sys.exit(f"check_lef: {TOP_LAYER} is not a layer of {arguments.technology}")
allowed = set(layers[: layers.index(TOP_LAYER) + 1])

# DIE OUTLINE
with open(arguments.layout) as handle:
    units = None
    die = None
    for line in handle:
        match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
        match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if match:
            die = [int(value) / units for value in match.groups()]
            break
if die is None:
    sys.exit(f"check_lef: no DIEAREA in {arguments.layout}")
width = die[2] - die[0]
height = die[3] - die[1]

# MACRO
words = tokens(arguments.abstract)
try:
    start = words.index("MACRO", 0)
    while words[start + 1] != arguments.macro:
        start = words.index("MACRO", start + 1)
except ValueError:
    sys.exit(f"check_lef: no macro {arguments.macro} in {arguments.abstract}")
end = words.index("END", start)
while words[end + 1] != arguments.macro:
    end = words.index("END", end + 1)
body = words[start + 2 : end]

size = None
pins = {}
obstructions = {}
index = 0
current = None
section = None
layer = None
while index < len(body):
    word = body[index]
    if word == "SIZE" and current is None and section is None:
        size = (float(body[index + 1]), float(body[index + 3]))
        index += 4
    elif word == "PIN":
        current = body[index + 1]
        pins[current] = {"use": "SIGNAL", "shapes": []}
        section = "pin"
        index += 2
    elif word == "USE" and section == "pin":
        pins[current]["use"] = body[index + 1]
        index += 2
    elif word == "OBS":
        section = "obs"
        index += 1
    elif word == "LAYER":
        layer = body[index + 1]
        index += 2
    elif word == "RECT":
        rectangle = tuple(float(value) for value in body[index + 1 : index + 5])
        if section == "pin":
            pins[current]["shapes"].append((layer, rectangle))
        elif section == "obs":
            obstructions.setdefault(layer, []).append(rectangle)
        index += 5
    elif word == "END" and section == "pin" and index + 1 < len(body) and body[index + 1] == current:
        section = None
        current = None
        index += 2
    elif word == "END" and section == "obs":
        section = None
        index += 1
    else:
        index += 1

# SIZE
if size is None:
    fail("the abstract has no SIZE")
elif abs(size[0] - width) > 0.001 or abs(size[1] - height) > 0.001:
    fail(f"size {size[0]:.3f} x {size[1]:.3f} um, the die is {width:.3f} x {height:.3f} um")
else:
    print(f"size: {size[0]:.3f} x {size[1]:.3f} um, equal to the die")

# SIGNAL PINS


def side_of(rectangle):
    x0, y0, x1, y1 = rectangle
    sides = []
    if x0 <= 0.0005:
        sides.append("west")
    if x1 >= width - 0.0005:
        sides.append("east")
    if y0 <= 0.0005:
        sides.append("south")
    if y1 >= height - 0.0005:
        sides.append("north")
    return sides


counts = dict.fromkeys(PINS_PER_SIDE, 0)
for name, pin in sorted(pins.items()):
    if pin["use"] in ("POWER", "GROUND"):
        continue
    expected = next(((side, layer) for pattern, side, layer in SIDES if pattern_match(pattern, name.split("[")[0])), None)
    if expected is None:
        fail(f"pin {name} has no side in the plan")
        continue
    side, layer = expected
    if not pin["shapes"]:
        fail(f"pin {name} has no shape")
        continue
    counts[side] += 1
    for shape_layer, rectangle in pin["shapes"]:
        if shape_layer != layer:
            fail(f"pin {name} is on {shape_layer}, expected {layer}")
        if side not in side_of(rectangle):
            fail(f"pin {name} at {rectangle} does not touch the {side} edge")
for side, count in counts.items():
    if count != PINS_PER_SIDE[side]:
        fail(f"{count} signal pins on the {side} edge, expected {PINS_PER_SIDE[side]}")
print("pins: " + ", ".join(f"{count} {side}" for side, count in counts.items()))

# SUPPLY PINS AND FEED POINTS
for net, (first_x, first_y) in FEED_FIRST.items():
    if net not in pins:
        fail(f"no {net} pin")
        continue
    pin = pins[net]
    if pin["use"] != ("POWER" if net == "VDD" else "GROUND"):
        fail(f"{net} is USE {pin['use']}")
    shapes = [rectangle for shape_layer, rectangle in pin["shapes"] if shape_layer == TOP_LAYER]
    other = sorted({shape_layer for shape_layer, rectangle in pin["shapes"] if shape_layer not in SUPPLY_LAYERS})
    if other:
        fail(f"{net} has shapes on {', '.join(other)}")
    edge_shapes = [rectangle for shape_layer, rectangle in pin["shapes"] if shape_layer != TOP_LAYER]
    if any(not side_of(rectangle) for rectangle in edge_shapes):
        fail(f"{net} has shapes below {TOP_LAYER} away from the die edge")
    points = 0
    missed = []
    offsets = []
    x = first_x
    while x < width:
        y = first_y
        while y < height:
            points += 1
            under = [(x0, x1) for x0, y0, x1, y1 in shapes if x0 <= x <= x1 and y0 <= y <= y1]
            if under:
                offsets.append(min(x - (x0 + x1) / 2 for x0, x1 in under))
            else:
                missed.append((x, y))
            y += FEED_PITCH
        x += FEED_PITCH
    for x, y in missed:
        fail(f"feed point ({x:g}, {y:g}) is on no {net} shape on {TOP_LAYER}")
    print(f"{net}: {len(shapes)} shapes on {TOP_LAYER}, {points - len(missed)} of {points} feed points on them, {len(edge_shapes)} strap ends on the edges")
    if offsets:
        # A strap's centre can miss its feed point by up to half the strap's width and still pass.
        print(f"{net}: feed points {min(offsets):+.3f} to {max(offsets):+.3f} um east of their strap's centre")

# LAYERS
named = {shape_layer for pin in pins.values() for shape_layer, rectangle in pin["shapes"]} | set(obstructions)
for name in sorted(named - allowed):
    fail(f"layer {name} is above {TOP_LAYER} or not in the technology")
for name in OBSTRUCTED:
    if name not in obstructions:
        fail(f"no obstruction on {name}")
print(f"obstructions: {', '.join(name for name in layers if name in obstructions)}")

if failures:
    print(f"check_lef: {len(failures)} failures")
    sys.exit(1)
print(f"check_lef: {arguments.abstract} clean")
