#!/usr/bin/env python3
"""Four-state reset simulation of a cnr netlist in Icarus: no control output unknown after release."""

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

import gate_cells

CONTROL_OUTPUTS = ["s_axis_tready", "m_axis_tvalid", "m_axis_tuser", "m_axis_tlast", "ring_out_valid"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--cycles", type=int, default=400, help="clk cycles after the pixel reset is released")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    here = Path(__file__).parent
    models = build / "reset_sim_cells.v"
    gate_cells.write_models(args.netlist, models)

    # Compile and run
    started = time.monotonic()
    binary = build / "reset_sim.vvp"
    compile_log = build / "reset_sim_compile.log"
    with open(compile_log, "w") as log:
        result = subprocess.run(["iverilog", "-g2005", "-o", str(binary), "-s", "reset_sim_tb",
                                 str(here / "reset_sim_tb.v"), args.netlist, str(models)],
                                stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    if result.returncode:
        sys.exit(f"iverilog failed, see {compile_log}")
    compiled = time.monotonic()
    run_log = build / "reset_sim_run.log"
    with open(run_log, "w") as log:
        result = subprocess.run(["vvp", "-n", str(binary), f"+cycles={args.cycles}"],
                                stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    print(f"simulation: iverilog {compiled - started:.0f} s, vvp {time.monotonic() - compiled:.0f} s, "
          f"{args.cycles} clk cycles after release")
    text = run_log.read_text()
    if result.returncode or not re.search(r"^DONE at \d+ ps$", text, re.M):
        sys.exit(f"vvp did not finish, see {run_log}")
    traffic = re.search(r"^TRAFFIC (.*)$", text, re.M)
    if traffic:
        print(f"traffic: {traffic.group(1)}")

    # Judge each output
    failed = 0
    for name in CONTROL_OUTPUTS:
        found = re.search(rf"^OUTPUT {name} (\d+) (\d+) (\d+) (-?\d+)$", text, re.M)
        if not found:
            print(f"FAIL reset/{name} not reported")
            failed += 1
            continue
        reads, unknown, high, last_unknown = map(int, found.groups())
        passed = reads > 0 and unknown == 0
        detail = f"{unknown} unknown and {high} high of {reads} reads after release"
        detail += f", last unknown at {last_unknown} ps" if last_unknown >= 0 else ", never unknown"
        print(f"{'PASS' if passed else 'FAIL'} reset/{name} {detail}")
        failed += not passed
    print(f"RESET SIM {'PASS' if not failed else 'FAIL'}: {len(CONTROL_OUTPUTS) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
