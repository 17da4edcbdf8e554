"""Copies a Liberty model with one timing group of one pin left out."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lib", required=True)
parser.add_argument("--pin", required=True)
parser.add_argument("--type", required=True, help="timing_type of the group, such as setup_rising")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

text = open(arguments.lib).read()
pin_start = text.find(f'pin("{arguments.pin}")')
if pin_start < 0:
    sys.exit(f"no pin {arguments.pin} in {arguments.lib}")

# Timing groups of the pin, each from 'timing()' to its closing brace
position = pin_start
while True:
    group_start = text.find("timing()", position)
    next_pin = text.find("pin(", pin_start + 1)
    if group_start < 0 or (0 <= next_pin < group_start):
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

line_start = text.rfind("\n", 0, group_start) + 1
open(arguments.out, "w").write(text[:line_start] + text[index + 2:])
print(f"{arguments.out}: {arguments.type} of {arguments.pin} left out")
