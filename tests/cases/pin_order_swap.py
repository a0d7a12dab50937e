#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: pin_order_swap.py GOOD_DEF BAD_DEF FIRST_PIN SECOND_PIN")
good_path, bad_path, first, second = sys.argv[1:]

# The bad DEF keeps the header and the PINS section of the good one, with the places of two pins
# exchanged, and leaves out the cells and wires that the pin list does not read.
header = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA")
kept = []
current = None
places = {}
in_pins = False
with open(good_path) as good:
    for line in good:
        words = line.split()
        if words[:1] == ["PINS"]:
            in_pins = True
        if not in_pins:
            if words[:1] and words[0] in header:
                kept.append(line)
            continue
        if words[:1] == ["-"]:
            current = words[1]
        if current in (first, second) and re.search(r"\b(PLACED|FIXED)\b", line):
            places[current] = len(kept)
        kept.append(line)
        if words[:2] == ["END", "PINS"]:
            break

if sorted(places) != sorted([first, second]):
    sys.exit(f"pin_order_swap.py: {good_path} does not place both {first} and {second}")

first_line, second_line = kept[places[first]], kept[places[second]]
kept[places[first]], kept[places[second]] = second_line, first_line
with open(bad_path, "w") as bad:
    bad.writelines(kept)
    bad.write("END DESIGN\n")
print(f"pin_order_swap: {first} and {second} exchanged in {bad_path}")
