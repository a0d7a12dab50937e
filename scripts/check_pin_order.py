#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: check_pin_order.py PIN_LIST INTEGRATION_NOTES")
pin_list_path, notes_path = sys.argv[1], sys.argv[2]


def fail(message):
    print(f"FAIL pin-order: {message}")
    sys.exit(1)


# SOUTH EDGE TABLE OF THE NOTES
try:
    lines = open(notes_path).read().split("\n")
except OSError as error:
    fail(f"cannot read {notes_path}: {error.strerror}")

section = None
for index in range(len(lines) - 1):
    if lines[index] == "South edge" and re.fullmatch(r"~+", lines[index + 1]):
        section = index + 2
        break
if section is None:
    fail(f"no section South edge in {notes_path}")

borders = []
for index in range(section, len(lines)):
    if re.fullmatch(r"=+( +=+)+", lines[index]):
        borders.append(index)
        if len(borders) == 3:
            break
    elif re.fullmatch(r"[-~=^]+", lines[index]) and not borders:
        break
if len(borders) != 3:
    fail(f"no table in section South edge of {notes_path}")

# Column spans from the border line: Order, Group, Ports, Pins
spans = [match.span() for match in re.finditer(r"=+", lines[borders[0]])]
if len(spans) != 4:
    fail(f"the South edge table has {len(spans)} columns, 4 expected")


def cell(line, column):
    start = spans[column][0]
    end = spans[column + 1][0] if column + 1 < len(spans) else len(line)
    return line[start:end].strip()


# Rows start where the Order column has text, and continue on lines where it is blank
groups = []
for line in lines[borders[1] + 1:borders[2]]:
    if not line.strip():
        continue
    if cell(line, 0):
        groups.append({"label": cell(line, 1), "ports": [], "pins": cell(line, 3)})
    elif groups:
        groups[-1]["label"] += " " + cell(line, 1) if cell(line, 1) else ""
    else:
        fail(f"the South edge table starts with a continuation line: {line.strip()}")
    groups[-1]["ports"] += re.findall(r"``([^`]+)``", cell(line, 2))

total_row = [group for group in groups if not group["ports"]]
groups = [group for group in groups if group["ports"]]


# A bus written [high:low] stands for its bits, low bit first, west to east
def expand(port):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", port)
    if not match:
        if not re.fullmatch(r"\w+", port):
            fail(f"the South edge table names '{port}', which is neither a port nor a bus range")
        return [port]
    base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    if high < low:
        fail(f"the South edge table writes {port} low bit first")
    return [f"{base}[{bit}]" for bit in range(low, high + 1)]


expected = []
for group in groups:
    names = [name for port in group["ports"] for name in expand(port)]
    if not group["pins"].isdigit() or int(group["pins"]) != len(names):
        fail(f"group '{group['label']}' lists {len(names)} pins but its Pins column says {group['pins']}")
    expected += names
if total_row and total_row[0]["pins"].isdigit() and int(total_row[0]["pins"]) != len(expected):
    fail(f"the table lists {len(expected)} pins but its total says {total_row[0]['pins']}")
if len(set(expected)) != len(expected):
    fail("the South edge table names a pin twice")

# SOUTH EDGE OF THE LAYOUT
try:
    pin_lines = open(pin_list_path).read().split("\n")
except OSError as error:
    fail(f"cannot read {pin_list_path}: {error.strerror}")
if not pin_lines[0].startswith("# Written by scripts/pin_list.py"):
    fail(f"{pin_list_path} was not written by scripts/pin_list.py")
found = []
for line in pin_lines:
    fields = line.split()
    if len(fields) == 4 and fields[0] == "south":
        found.append(fields[3])

# COMPARISON
# Every position that differs is a fault, as are pins on one side only
faults = []
for position, (want, have) in enumerate(zip(expected, found), start=1):
    if want != have:
        faults.append(f"position {position} from the west: {have}, the notes give {want}")
missing = sorted(set(expected) - set(found))
extra = sorted(set(found) - set(expected))
if missing:
    faults.append(f"{len(missing)} pins of the notes are not on the south edge: {', '.join(missing[:8])}")
if extra:
    faults.append(f"{len(extra)} pins on the south edge are not in the notes: {', '.join(extra[:8])}")
if len(found) != len(expected) and not missing and not extra:
    faults.append(f"{len(found)} pins on the south edge, the notes give {len(expected)}")

if faults:
    for fault in faults[:20]:
        print(f"FAIL pin-order: {fault}")
    if len(faults) > 20:
        print(f"FAIL pin-order: {len(faults) - 20} more differences")
    print(f"pin-order: FAIL, {len(faults)} differences between {pin_list_path} and {notes_path}")
    sys.exit(1)
print(f"pin-order: PASS, {len(found)} south pins in {len(groups)} groups in the order of {notes_path}")
