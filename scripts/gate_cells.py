#!/usr/bin/env python3
"""Cell models for a gate-level simulation of a cnr netlist, from the kit's Verilog."""

import argparse
import os
import re
import sys
from pathlib import Path

KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
OWN_MODELS = Path(__file__).with_name("gate_models.v")

# The kit ships RVT models only. LVT and SLVT cells share their function and
# pins, so each model is copied under the other flavours' names.
FLAVOURS = ("R", "L", "SL")


def kit_sources():
    # dff.v repeats three flops of the SEQ file without their UDPs, for Verilator
    files = sorted(KIT.glob("asap7sc7p5t_*.v")) + [KIT / "empty.v"]
    missing = [str(path) for path in files if not path.exists()]
    if missing or len(files) < 6:
        sys.exit(f"kit models missing under {KIT}: {missing}")
    return files


def split_definitions(text):
    """Module and primitive bodies of a model file, keyed by name."""
    modules = {}
    primitives = {}
    pattern = r"(`timescale[^\n]*\n)?(`celldefine\s*\n)?(module|primitive)\s+(\w+)(.*?)(endmodule|endprimitive)(\s*\n`endcelldefine)?"
    for found in re.finditer(pattern, text, re.S):
        kind, name = found.group(3), found.group(4)
        body = found.group(0)
        if kind == "primitive":
            primitives[name] = body
        else:
            modules[name] = body
    return modules, primitives


def ports(body):
    """Direction of each port of a model."""
    directions = {}
    for kind, names in re.findall(r"^\s*(input|output|inout)\b([^;]*);", body, re.M):
        names = re.sub(r"\b(reg|wire|logic)\b|\[[^\]]*\]", " ", names)
        for name in re.findall(r"\w+", names):
            directions[name] = kind
    return directions


def netlist_masters(path):
    """Cell names instantiated in a flat netlist."""
    text = Path(path).read_text()
    body = text.split("endmodule")[0]
    masters = set()
    for found in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", body, re.M):
        if found.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            masters.add(found.group(1))
    return masters


def without_timing_gates(body):
    """A model without the gates that only form its timing check conditions.

    Icarus ignores specify blocks, yet it evaluates these gates on every input
    change, which doubled the time of a scan shift. A gate goes only when its
    output is not read outside the specify block."""
    found = re.search(r"// Additional timing gates\n(.*?)\n(\s*specify\b)", body, re.S)
    if not found:
        return body
    function = body[:body.index("// Timing")] if "// Timing" in body else body
    driven = re.findall(r"^\s*\w+\s*\(\s*(\w+)\s*,", found.group(1), re.M)
    if any(re.search(rf"\b{name}\b", function) for name in driven):
        return body
    return body[:found.start(1)] + body[found.end(1):]


def library():
    modules = {}
    primitives = {}
    for path in kit_sources():
        found_modules, found_primitives = split_definitions(path.read_text())
        for name, body in found_primitives.items():
            if name in primitives and primitives[name].split() != body.split():
                sys.exit(f"primitive {name} differs between the kit's files")
            primitives[name] = body
        for name, body in found_modules.items():
            if not name.endswith("_ASAP7_75t_R"):
                continue
            stem = name[: -len("_R")]
            body = without_timing_gates(body)
            for flavour in FLAVOURS:
                modules.setdefault(f"{stem}_{flavour}", body.replace(name, f"{stem}_{flavour}"))
    own, _ = split_definitions(OWN_MODELS.read_text())
    modules.update(own)
    return modules, primitives


def write_models(netlist, out):
    """Writes the models that a netlist uses and returns the output pins of each cell."""
    modules, primitives = library()
    own, _ = split_definitions(OWN_MODELS.read_text())
    masters = netlist_masters(netlist)
    if not masters:
        sys.exit(f"{netlist}: no cell instances found")
    missing = sorted(masters - set(modules))
    if missing:
        sys.exit(f"no model for {len(missing)} cells: {' '.join(missing)}")

    text = [f"// Written by scripts/gate_cells.py from the kit's models under {KIT},\n"
            f"// without the gates of their timing checks, and from {OWN_MODELS.name}\n"]
    text += [primitives[name] + "\n" for name in sorted(primitives)]
    text += [modules[name] + "\n" for name in sorted(masters)]
    Path(out).write_text("\n".join(text))

    used_own = sorted(masters & set(own))
    print(f"models: {len(masters)} cell types, {len(masters) - len(used_own)} from the kit, own {', '.join(used_own)}")
    return {name: {pin for pin, kind in ports(modules[name]).items() if kind == "output"} for name in masters}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="Verilog file of the models that the netlist uses")
    args = parser.parse_args()
    write_models(args.netlist, args.out)


if __name__ == "__main__":
    main()
