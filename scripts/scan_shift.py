#!/usr/bin/env python3
"""Scan shift simulation of a cnr netlist through every chain, in Icarus with the kit's cell models."""

import argparse
import concurrent.futures
import re
import subprocess
import sys
import time
from pathlib import Path

import gate_cells

CHAINS = 9
MARGIN = 200
SCAN_FLOP = re.compile(r"SDF[HL]x\d_ASAP7_75t_\w+$")
PASS_THROUGH = re.compile(r"(BUF|HB\dx|INV)\w*_ASAP7_75t_\w+$")


def bits(name):
    return name.strip().lstrip("\\").strip()


def parse(path):
    """Cell instances with their pin nets, assigns, and the netlist's statements in order."""
    text = Path(path).read_text()
    body = text[text.index("module "):text.index("endmodule")]
    statements = body.split(";")
    instances = []
    assigns = []
    layout = []
    for statement in statements:
        source = statement.strip()
        if not source:
            continue
        if re.match(r"(module|input|output|inout|wire)\b", source):
            layout.append((None, source))
            continue
        if source.startswith("assign"):
            left, right = source[len("assign"):].split("=")
            assigns.append((bits(left), bits(right)))
            layout.append((None, source))
            continue
        found = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", source, re.S)
        if not found:
            sys.exit(f"unparsed netlist statement: {source[:120]}")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+|[^()\s]+)?)\s*\)", found.group(3)):
            if net:
                pins[pin] = bits(net)
        layout.append((len(instances), source))
        instances.append((found.group(1), bits(found.group(2)), pins))
    return instances, assigns, layout


def masked(master, pin):
    """Inputs that scan_en = 1 hides from the shift: a scan flop's D and a clock gate's enable."""
    return (SCAN_FLOP.match(master) and pin == "D") or (master.startswith("ICG") and pin == "ENA")


def shift_cone(instances, assigns, outputs, group):
    """Instances in the fan-in of a group's scan outputs through every input but the masked ones."""
    drivers = {}
    for index, (master, name, pins) in enumerate(instances):
        for pin in outputs[master]:
            if pin in pins:
                drivers[pins[pin]] = index
    aliases = {}
    for left, right in assigns:
        aliases.setdefault(left, []).append(right)
    cone = set()
    pending = [f"scan_out[{chain}]" for chain in group]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        pending.extend(aliases.get(net, []))
        index = drivers.get(net)
        if index is None or index in cone:
            continue
        cone.add(index)
        master, name, pins = instances[index]
        pending.extend(source for pin, source in pins.items()
                       if pin not in outputs[master] and not masked(master, pin))
    return cone


def write_cone(layout, instances, cone, path):
    """The netlist with only the cone's instances, their masked inputs left open."""
    lines = ["// Shift cone of the scan outputs, written by scripts/scan_shift.py"]
    for index, source in layout:
        if index is None:
            # An escaped name ends at white space, so the semicolon stands apart
            lines.append(source + " ;")
        elif index in cone:
            master = instances[index][0]
            head, connections = re.match(r"(\w+\s+(?:\\\S+\s|\w+)\s*)\((.*)\)\s*$", source, re.S).groups()
            kept = [f".{pin}({net})" for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections)
                    if not masked(master, pin)]
            lines.append(f"{head}({', '.join(kept)});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def trace_chains(instances, assigns, outputs):
    """Each chain from its scan_in port to its scan_out port: flops in order and inversion."""
    loads = {}
    for index, (master, name, pins) in enumerate(instances):
        for pin, net in pins.items():
            if pin not in outputs[master]:
                loads.setdefault(net, []).append((index, pin))
    aliases = {}
    for left, right in assigns:
        aliases.setdefault(right, []).append(left)

    def reached(net):
        """SI pins and ports that a net reaches through buffers, inverters and assigns, with parity."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, parity = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current.startswith("scan_out["):
                found.append(("port", current, parity))
            for alias in aliases.get(current, []):
                pending.append((alias, parity))
            for index, pin in loads.get(current, []):
                master, name, pins = instances[index]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", index, parity))
                elif PASS_THROUGH.match(master) and pin == "A":
                    for output in outputs[master]:
                        if output in pins:
                            pending.append((pins[output], parity ^ master.startswith("INV")))
        return found

    chains = []
    for chain in range(CHAINS):
        flops = []
        visited = set()
        parity = 0
        problem = ""
        net = f"scan_in[{chain}]"
        while True:
            found = reached(net)
            flop_steps = [step for step in found if step[0] == "flop"]
            port_steps = [step for step in found if step[0] == "port"]
            if port_steps and not flop_steps:
                if len(port_steps) != 1 or port_steps[0][1] != f"scan_out[{chain}]":
                    problem = f"ends at {[step[1] for step in port_steps]}"
                parity ^= port_steps[0][2]
                break
            if len(flop_steps) != 1 or port_steps:
                problem = (f"net {net} after {len(flops)} flops reaches {len(flop_steps)} scan inputs"
                           + (f" and {[step[1] for step in port_steps]}" if port_steps else ""))
                break
            index = flop_steps[0][1]
            if index in visited:
                problem = f"loops back after {len(flops)} flops"
                break
            flops.append(index)
            visited.add(index)
            parity ^= flop_steps[0][2] ^ 1
            net = instances[index][2].get("QN", "")
            if not net:
                problem = f"flop {instances[index][1]} has no QN net"
                break
        chains.append({"flops": flops, "parity": parity, "problem": problem})
    return chains


def simulate(netlist, models, folder, cycles, seed, timeout):
    """Runs the bench on a netlist and returns each cycle's scan inputs and outputs, chain 0 first."""
    bench = Path(__file__).with_name("scan_shift_tb.v")
    binary = folder / "scan_shift.vvp"
    started = time.monotonic()
    compile_log = folder / "compile.log"
    with open(compile_log, "w") as log:
        result = subprocess.run(["iverilog", "-g2005", "-o", str(binary), "-s", "scan_shift_tb",
                                 str(bench), str(netlist), str(models)],
                                stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    if result.returncode:
        return f"iverilog failed, see {compile_log}"
    compiled = time.monotonic()
    run_log = folder / "run.log"
    with open(run_log, "w") as log:
        result = subprocess.run(["vvp", "-n", str(binary), f"+cycles={cycles}", f"+seed={seed}"],
                                stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    lines = run_log.read_text().splitlines()
    if result.returncode or "DONE" not in lines:
        return f"vvp did not finish, see {run_log}"
    samples = []
    for line in lines:
        found = re.fullmatch(r"CYCLE (\d+) ([01xz]{9}) ([01xz]{9})", line)
        if found:
            # Bit strings print MSB first, chain 8 on the left
            samples.append((found.group(2)[::-1], found.group(3)[::-1]))
    if len(samples) != cycles:
        return f"{run_log}: {len(samples)} cycles printed against {cycles}"
    return samples, compiled - started, time.monotonic() - compiled


def judge(chain, index, samples):
    """Whether the chain's output is its input delayed by its length and inverted by its parity."""
    length = len(chain["flops"])
    inputs = [sample[0][index] for sample in samples]
    outputs = [sample[1][index] for sample in samples]
    known = [cycle for cycle, value in enumerate(outputs) if value in "01"]
    first_known = known[0] if known else None
    compared = 0
    wrong = 0
    for cycle in range(length, len(samples)):
        expected = inputs[cycle - length]
        if chain["parity"]:
            expected = "1" if expected == "0" else "0"
        compared += 1
        wrong += outputs[cycle] != expected
    return first_known, compared, wrong


def observed_delay(index, samples):
    """The delay at which the output matches the input, in either sense, if any."""
    inputs = [sample[0][index] for sample in samples]
    outputs = [sample[1][index] for sample in samples]
    for delay in range(len(samples) - 32):
        for inverted in (0, 1):
            pairs = [(inputs[cycle - delay], outputs[cycle]) for cycle in range(delay, len(samples))]
            if all(out == (str(int(inp) ^ inverted) if inp in "01" else "?") for inp, out in pairs):
                return delay, inverted
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--jobs", type=int, default=4, help="simulations side by side")
    args = parser.parse_args()

    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    models = build / "scan_shift_cells.v"
    outputs = gate_cells.write_models(args.netlist, models)

    instances, assigns, layout = parse(args.netlist)
    chains = trace_chains(instances, assigns, outputs)
    scan_flops = {index for index, (master, _, _) in enumerate(instances) if SCAN_FLOP.match(master)}
    chained = set()
    for chain in chains:
        chained.update(chain["flops"])

    # Chains are simulated in groups side by side, each group as the cone of
    # its scan outputs alone. The masked inputs are left open, so they read
    # unknown: a flop or clock gate that depended on one in shift would pass
    # the unknown on to its chain's output.
    groups = [[] for _ in range(min(args.jobs, CHAINS))]
    for index in sorted(range(CHAINS), key=lambda index: -len(chains[index]["flops"])):
        min(groups, key=lambda group: sum(len(chains[chain]["flops"]) for chain in group)).append(index)
    cycles = max(len(chain["flops"]) for chain in chains) + MARGIN
    runs = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(groups)) as pool:
        for number, group in enumerate(groups):
            folder = build / f"group{number}"
            folder.mkdir(exist_ok=True)
            cone = shift_cone(instances, assigns, outputs, group)
            write_cone(layout, instances, cone, folder / "cone.v")
            print(f"group {number}: chains {sorted(group)}, cone of {len(cone)} instances")
            runs.append(pool.submit(simulate, folder / "cone.v", models, folder, cycles, args.seed, args.timeout))
    samples = {}
    for number, (group, run) in enumerate(zip(groups, runs)):
        result = run.result()
        if isinstance(result, str):
            sys.exit(f"group {number}: {result}")
        print(f"group {number}: iverilog {result[1]:.0f} s, vvp {result[2]:.0f} s, {cycles} cycles")
        for chain in group:
            samples[chain] = result[0]

    failed = 0
    for index, chain in enumerate(chains):
        length = len(chain["flops"])
        first_known, compared, wrong = judge(chain, index, samples[index])
        passed = not chain["problem"] and compared >= MARGIN and wrong == 0 and first_known == length
        detail = f"{length} flops, {'inverting' if chain['parity'] else 'non-inverting'}"
        if chain["problem"]:
            detail += f", structure: {chain['problem']}"
        detail += f", {compared - wrong} of {compared} bits out as shifted in"
        detail += f", first known output in cycle {first_known}"
        if not passed:
            found = observed_delay(index, samples[index])
            detail += (f", output follows the input {found[0]} cycles later{' inverted' if found[1] else ''}"
                       if found else ", the output matches the input at no delay")
        print(f"{'PASS' if passed else 'FAIL'} scan_chain/{index} {detail}")
        failed += not passed

    outside = scan_flops - chained
    coverage = not outside
    print(f"{'PASS' if coverage else 'FAIL'} scan_coverage {len(chained)} of {len(scan_flops)} scan flops shifted"
          + (f", not on a chain: {[instances[index][1] for index in sorted(outside)[:3]]}" if outside else ""))
    failed += not coverage
    print(f"SCAN SHIFT {'PASS' if not failed else 'FAIL'}: {CHAINS + 1 - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
