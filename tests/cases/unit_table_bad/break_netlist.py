#!/usr/bin/env python3
"""Break a synthesized cnr netlist for make unit-table-bad: two flops out, one unassignable gate in."""

import argparse
import re

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.netlist).read()

# Two flops out, so that the cell count and area fall short of the report
for _ in range(2):
    flop = re.search(r"^  DFF\w+ \S+ +\(\n(?:    .*\n)*?  \);\n", text, re.MULTILINE)
    if flop is None:
        raise SystemExit("no flop found in %s" % args.netlist)
    text = text[:flop.start()] + text[flop.end():]

# A gate with an auto name whose output net has no name and no load
gate = ("  wire _9999998_;\n"
        "  INVx1_ASAP7_75t_R _9999999_ (\n"
        "    .A(clk),\n"
        "    .Y(_9999998_)\n"
        "  );\n")
end = text.rindex("endmodule")
text = text[:end] + gate + text[end:]

open(args.out, "w").write(text)
