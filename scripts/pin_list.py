#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: pin_list.py DEF OUTPUT")
def_path, output_path = sys.argv[1], sys.argv[2]

# DEF HEADER AND PINS
# Only the header and the PINS section are read, so the scan stops at END PINS.
units = None
die = None
pins = []
pin = None
in_pins = False
try:
    with open(def_path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and "MICRONS" in words:
                units = int(words[words.index("MICRONS") + 1])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "PINS":
                in_pins = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif in_pins:
                if words[0] == "-":
                    pin = {"name": words[1], "use": "SIGNAL", "shapes": []}
                    pins.append(pin)
                if "USE" in words:
                    pin["use"] = words[words.index("USE") + 1]
                if "LAYER" in words:
                    corners = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line.split("LAYER", 1)[1])
                    box = [int(value) for corner in corners[:2] for value in corner]
                    pin["shapes"].append({"layer": words[words.index("LAYER") + 1], "box": box})
                match = re.search(r"\b(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", line)
                if match:
                    pin["shapes"][-1]["origin"] = (int(match.group(2)), int(match.group(3)), match.group(4))
except OSError as error:
    sys.exit(f"pin_list.py: cannot read {def_path}: {error.strerror}")

if units is None or die is None or not in_pins:
    sys.exit(f"pin_list.py: {def_path} has no UNITS, DIEAREA or PINS section")


# Box of a pin shape in die coordinates, after the pin's orientation
def placed_box(shape):
    x0, y0, x1, y1 = shape["box"]
    x, y, orient = shape["origin"]
    corners = [(x0, y0), (x1, y1)]
    turn = {
        "N": lambda u, v: (u, v), "S": lambda u, v: (-u, -v),
        "W": lambda u, v: (-v, u), "E": lambda u, v: (v, -u),
        "FN": lambda u, v: (-u, v), "FS": lambda u, v: (u, -v),
        "FW": lambda u, v: (v, u), "FE": lambda u, v: (-v, -u),
    }[orient]
    points = [turn(u, v) for u, v in corners]
    return (x + min(p[0] for p in points), y + min(p[1] for p in points),
            x + max(p[0] for p in points), y + max(p[1] for p in points))


# EDGES
# A pin belongs to the die edge that its shape touches
rows = []
unplaced = []
for pin in pins:
    if pin["use"] in ("POWER", "GROUND"):
        continue
    shapes = [shape for shape in pin["shapes"] if "origin" in shape]
    if not shapes:
        unplaced.append(pin["name"])
        continue
    x0, y0, x1, y1 = placed_box(shapes[0])
    center_x = (x0 + x1) / 2
    center_y = (y0 + y1) / 2
    if y0 == die[1]:
        edge, position = "south", center_x
    elif y1 == die[3]:
        edge, position = "north", center_x
    elif x1 == die[2]:
        edge, position = "east", center_y
    elif x0 == die[0]:
        edge, position = "west", center_y
    else:
        edge, position = "inside", center_x
    rows.append((edge, position, shapes[0]["layer"], pin["name"]))

if unplaced:
    sys.exit(f"pin_list.py: {len(unplaced)} pins without a place in {def_path}, first {unplaced[:5]}")

edge_order = ["south", "east", "north", "west", "inside"]
rows.sort(key=lambda row: (edge_order.index(row[0]), row[1]))

with open(output_path, "w") as output:
    output.write(f"# Written by scripts/pin_list.py from {def_path}\n")
    output.write("# South and north edges west to east, east and west edges south to north, position in um\n")
    for edge, position, layer, name in rows:
        output.write(f"{edge:<6} {position / units:10.3f} {layer:<4} {name}\n")

counts = {edge: sum(1 for row in rows if row[0] == edge) for edge in edge_order}
print("pin_list: " + ", ".join(f"{counts[edge]} {edge}" for edge in edge_order if counts[edge]) + f" in {output_path}")
