#!/usr/bin/env python3
"""Copy of a cnr netlist with one scan chain broken: a flop in its middle takes its scan input from a tie."""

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
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs = gate_cells.write_models(args.netlist, Path(args.out).with_suffix(".cells.v"))
    instances, assigns, _ = scan_shift.parse(args.netlist)
    chain = scan_shift.trace_chains(instances, assigns, outputs)[args.chain]
    if chain["problem"] or len(chain["flops"]) < 3:
        sys.exit(f"chain {args.chain} cannot be broken here: {chain['problem'] or 'too short'}")

    # The scan input of the middle flop is tied low
    master, name, pins = instances[chain["flops"][len(chain["flops"]) // 2]]
    text = Path(args.netlist).read_text()
    escaped = re.escape("\\" + name + " ") if not re.fullmatch(r"\w+", name) else re.escape(name)
    statement = re.search(rf"{re.escape(master)}\s+{escaped}\s*\((.*?)\);", text, re.S)
    if not statement:
        sys.exit(f"instance {name} not found in the netlist text")
    connection = re.search(r"\.SI\(([^()]*)\)", statement.group(0))
    broken = statement.group(0).replace(connection.group(0), ".SI(1'b0)")
    Path(args.out).write_text(text[:statement.start()] + broken + text[statement.end():])
    print(f"chain {args.chain}: scan input of flop {len(chain['flops']) // 2} of {len(chain['flops'])}, "
          f"{name}, tied low in place of {connection.group(1).strip()}")


if __name__ == "__main__":
    main()
