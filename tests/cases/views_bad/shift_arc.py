"""Copies a Liberty model with the delay tables of one timing group of one pin made later."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lib", required=True)
parser.add_argument("--pin", required=True)
parser.add_argument("--type", required=True, help="timing_type of the group, such as rising_edge")
parser.add_argument("--delay", type=float, required=True, help="ps added to cell_rise and cell_fall")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

text = open(arguments.lib).read()
pin_start = text.find(f'pin("{arguments.pin}")')
if pin_start < 0:
    sys.exit(f"no pin {arguments.pin} in {arguments.lib}")
next_pin = text.find("pin(", pin_start + 1)
pin_end = len(text) if next_pin < 0 else next_pin

# Timing groups of the pin, each from 'timing()' to its closing brace
position = pin_start
while True:
    group_start = text.find("timing()", position, pin_end)
    if group_start < 0:
        sys.exit(f"pin {arguments.pin} has no {arguments.type} group")
    depth = 0
    index = text.index("{", group_start)
    while True:
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                break
        index += 1
    group = text[group_start:index + 1]
    if re.search(rf"timing_type : {arguments.type};", group):
        break
    position = index


def later(table):
    values = ",".join(f"{float(value) + arguments.delay:.5f}" for value in table.group(2).split(","))
    return f'{table.group(1)}values("{values}")'


shifted, count = re.subn(r'(cell_(?:rise|fall)\(\S*\) \{\s+(?:index_1\("[^"]*"\);\s+)?)values\("([^"]*)"\)', later, group)
if count == 0:
    sys.exit(f"the {arguments.type} group of {arguments.pin} has no cell_rise or cell_fall table")
open(arguments.out, "w").write(text[:group_start] + shifted + text[index + 1:])
print(f"{arguments.out}: cell_rise and cell_fall of the {arguments.type} group of {arguments.pin} {arguments.delay:+.1f} ps, {count} tables")
