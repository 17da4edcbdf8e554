#!/usr/bin/env python3
"""Copy of a cnr netlist in which the flop behind one control output loses its reset: its D takes its own QN."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
import gate_cells  # noqa: E402
import scan_shift  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--port", default="ring_out_valid")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs = gate_cells.write_models(args.netlist, Path(args.out).with_suffix(".cells.v"))
    instances, assigns, _ = scan_shift.parse(args.netlist)
    drivers = {}
    for index, (master, name, pins) in enumerate(instances):
        for pin in outputs[master]:
            if pin in pins:
                drivers[pins[pin]] = index
    aliases = {left: right for left, right in assigns}

    # Back from the port through buffers and inverters to its flop
    net = args.port
    for _ in range(16):
        net = aliases.get(net, net)
        if net not in drivers:
            sys.exit(f"net {net} has no driver")
        master, name, pins = instances[drivers[net]]
        if re.match(r"(SDF|DFF)", master):
            break
        if not scan_shift.PASS_THROUGH.match(master):
            sys.exit(f"{args.port} is driven by {master} {name}, not a flop")
        net = pins["A"]
    else:
        sys.exit(f"no flop found behind {args.port}")

    # Its D joins its QN, so it keeps the unknown value it starts with
    text = Path(args.netlist).read_text()
    escaped = re.escape("\\" + name + " ") if not re.fullmatch(r"\w+", name) else re.escape(name)
    statement = re.search(rf"{re.escape(master)}\s+{escaped}\s*\((.*?)\);", text, re.S)
    connection = re.search(r"\.D\(([^()]*)\)", statement.group(0))
    output = re.search(r"\.QN\(([^()]*)\)", statement.group(0))
    broken = statement.group(0).replace(connection.group(0), f".D({output.group(1)})")
    Path(args.out).write_text(text[:statement.start()] + broken + text[statement.end():])
    print(f"{args.port}: flop {name} ({master}) takes D from its own QN {output.group(1).strip()}"
          f" in place of {connection.group(1).strip()}")


if __name__ == "__main__":
    main()
