"""Floorplan and scan targets of cnr, checked under openroad -python."""

import argparse
import json
import re
import sys
from pathlib import Path

import odb

TARGET_UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.05
RECORD_TOLERANCE = 0.01
ASPECT = 2.0
CHANNEL_UM = 10.0
CENTRE_UM = 20.0
MAX_SLVT_SHARE = 0.32
TOP_SIGNAL_LAYER = "M7"
POWER_PIN_LAYER = "M9"
CHAINS = 9
WEST_GROUP = ["u_luma_delay_a", "u_luma_delay_b", "u_chroma_buffer", "u_coarse_window"]
EAST_GROUP = ["u_level0_window", "u_coarse_rows"]
PIN_SIDES = [("s_axis_*", "west"), ("m_axis_*", "east"), ("*", "north")]

results = []


def verdict(name, passed, detail=""):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name} {detail}".rstrip())


def settings(config):
    values = {}
    for line in Path(config).read_text().splitlines():
        found = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if found:
            values[found.group(1)] = found.group(2)
    return values


def load(args):
    db = odb.dbDatabase.create()
    if args.db:
        odb.read_db(db, args.db)
    else:
        for lef in args.lef:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), args.def_file)
    return db, db.getChip().getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def layer_number(name):
    return int(name[1:]) if re.fullmatch(r"M\d", name) else 99


def pin_side(inst):
    """The side of the placed macro that carries its signal pins."""
    xs = []
    transform = inst.getTransform()
    for mterm in inst.getMaster().getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for shape in mpin.getGeometry():
                point = odb.Point((shape.xMin() + shape.xMax()) // 2, (shape.yMin() + shape.yMax()) // 2)
                transform.apply(point)
                xs.append(point.x())
    box = inst.getBBox()
    middle = sum(xs) / len(xs)
    return "west" if middle - box.xMin() < box.xMax() - middle else "east"


def overlaps(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


def check_outline(block, record):
    die = block.getDieArea()
    aspect = die.dx() / die.dy()
    verdict("outline_aspect", abs(aspect - ASPECT) <= 0.005 * ASPECT,
            f"die {um(block, die.dx()):.2f} x {um(block, die.dy()):.2f} um, {aspect:.3f}:1")
    core = block.getCoreArea()
    core_area = um(block, core.dx()) * um(block, core.dy())
    if record:
        expected = record["core_area_um2"]
        verdict("core_area", abs(core_area - expected) <= 0.01 * expected,
                f"{core_area:.0f} um2 against {expected:.0f} from the generator")
    return core_area


def check_utilization(block, core_area, record, stage):
    cell_area = 0.0
    slvt = 0
    cells = 0
    flops_off_lvt = []
    for inst in block.getInsts():
        master = inst.getMaster()
        area = um(block, master.getWidth()) * um(block, master.getHeight())
        if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP_PRE", "ENDCAP_POST", "ENDCAP"):
            continue
        cell_area += area
        if not master.isBlock():
            cells += 1
            slvt += master.getName().endswith("_SL")
            if re.match(r"(SDF|DFF)", master.getName()) and not master.getName().endswith("_L"):
                flops_off_lvt.append(inst.getName())
    utilization = cell_area / core_area
    if stage != "final":
        verdict("utilization", abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
                f"{utilization:.1%} of the core, target {TARGET_UTILIZATION:.0%}")
    else:
        # Timing repair grows the cells after the outline is fixed, so the routed
        # database is held to the utilization that the outline was sized for
        if record:
            parts = ("cell_area_um2", "scan_area_um2", "hold_area_um2", "macro_area_um2")
            starting = sum(record[part] for part in parts) / record["core_area_um2"]
            verdict("starting_utilization", abs(starting - TARGET_UTILIZATION) <= RECORD_TOLERANCE,
                    f"{starting:.1%} of the core in the floorplan record, target {TARGET_UTILIZATION:.0%};"
                    f" the cells and macros now fill {utilization:.1%}")
        else:
            verdict("starting_utilization", False, "no floorplan record given")
    if cells:
        verdict("slvt_share", slvt / cells <= MAX_SLVT_SHARE, f"{slvt} of {cells} cells, {slvt / cells:.1%}")
        verdict("flops_lvt", not flops_off_lvt, f"{len(flops_off_lvt)} flops off LVT {flops_off_lvt[:3]}")


def check_macros(block, halo_x, halo_y):
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    verdict("macro_count", len(macros) == len(WEST_GROUP) + len(EAST_GROUP), f"{len(macros)} macros")

    by_wrapper = {}
    for wrapper in WEST_GROUP + EAST_GROUP:
        found = [inst for inst in macros if wrapper in inst.getName()]
        verdict(f"macro_found/{wrapper}", len(found) == 1, ", ".join(inst.getName() for inst in found))
        if len(found) == 1:
            by_wrapper[wrapper] = found[0]
    if len(by_wrapper) != len(WEST_GROUP) + len(EAST_GROUP):
        return

    # South edge, upright
    for wrapper, inst in by_wrapper.items():
        box = inst.getBBox()
        verdict(f"macro_south/{wrapper}", um(block, box.yMin() - core.yMin()) < 1.0,
                f"{um(block, box.yMin() - core.yMin()):.2f} um above the core edge")
        verdict(f"macro_orientation/{wrapper}", inst.getOrient() in ("R0", "MY"), inst.getOrient())

    # Two groups, each in order from its outer edge, pins towards the centre
    west_x = [by_wrapper[w].getBBox().xMin() for w in WEST_GROUP]
    east_x = [by_wrapper[w].getBBox().xMin() for w in EAST_GROUP]
    verdict("macro_groups", max(by_wrapper[w].getBBox().xMax() for w in WEST_GROUP)
            < min(by_wrapper[w].getBBox().xMin() for w in EAST_GROUP)
            and west_x == sorted(west_x) and east_x == sorted(east_x),
            "west " + " ".join(WEST_GROUP) + ", east from the centre " + " ".join(EAST_GROUP))

    # A channel of its own in front of every pin edge
    strips = {}
    for wrapper, inst in by_wrapper.items():
        box = inst.getBBox()
        side = pin_side(inst)
        wanted = "east" if wrapper in WEST_GROUP else "west"
        verdict(f"macro_pin_edge/{wrapper}", side == wanted, f"pins face {side}")
        width = int(CHANNEL_UM * block.getDbUnitsPerMicron())
        if side == "east":
            strips[wrapper] = (box.xMax(), box.yMin(), box.xMax() + width, box.yMax())
        else:
            strips[wrapper] = (box.xMin() - width, box.yMin(), box.xMin(), box.yMax())
    for wrapper, strip in strips.items():
        blocked = [other for other, inst in by_wrapper.items()
                   if overlaps(strip, (inst.getBBox().xMin(), inst.getBBox().yMin(),
                                       inst.getBBox().xMax(), inst.getBBox().yMax()))]
        shared = [other for other, other_strip in strips.items() if other != wrapper and overlaps(strip, other_strip)]
        inside = strip[0] >= core.xMin() and strip[2] <= core.xMax()
        verdict(f"macro_channel/{wrapper}", inside and not blocked and not shared,
                f"{CHANNEL_UM:.0f} um strip" + (f", blocked by {blocked}" if blocked else "")
                + (f", shared with {shared}" if shared else "") + ("" if inside else ", outside the core"))

    # Full height in the centre for the level filter
    west_end = max(strips[w][2] for w in WEST_GROUP)
    east_end = min(strips[w][0] for w in EAST_GROUP)
    verdict("centre_column", um(block, east_end - west_end) >= CENTRE_UM,
            f"{um(block, east_end - west_end):.1f} um free at full height between the channels")

    # Keep-outs: no standard cell in a macro's halo
    intruders = 0
    halos = []
    for inst in macros:
        box = inst.getBBox()
        halos.append((box.xMin() - halo_x, box.yMin() - halo_y, box.xMax() + halo_x, box.yMax() + halo_y))
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        cell = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        intruders += any(overlaps(cell, halo) for halo in halos)
    verdict("macro_keepout", intruders == 0,
            f"{intruders} cells within {um(block, halo_x):.1f} x {um(block, halo_y):.1f} um of a macro")


def check_pins(block):
    die = block.getDieArea()
    wrong = []
    clock_offset = None
    for bterm in block.getBTerms():
        name = bterm.getName()
        pins = bterm.getBPins()
        if not pins:
            wrong.append(f"{name} unplaced")
            continue
        box = pins[0].getBBox()
        layer = pins[0].getBoxes()[0].getTechLayer().getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            if layer != POWER_PIN_LAYER:
                wrong.append(f"{name} on {layer}")
            continue
        if layer_number(layer) > layer_number(TOP_SIGNAL_LAYER):
            wrong.append(f"{name} on {layer}")
        if box.xMin() <= die.xMin():
            side = "west"
        elif box.xMax() >= die.xMax():
            side = "east"
        elif box.yMax() >= die.yMax():
            side = "north"
        else:
            side = "south"
        wanted = next(side for pattern, side in PIN_SIDES if re.fullmatch(pattern.replace("*", ".*"), name))
        if side != wanted:
            wrong.append(f"{name} {side}")
        if name == "clk":
            clock_offset = abs((box.xMin() + box.xMax()) / 2 - (die.xMin() + die.xMax()) / 2) / die.dx()
    verdict("pin_sides", not wrong, f"{len(wrong)} misplaced {wrong[:6]}")
    verdict("clock_pin_centre", clock_offset is not None and clock_offset < 0.05,
            "clk missing" if clock_offset is None else f"{clock_offset:.1%} of the width off centre")


def check_layers(block, flow, stage):
    verdict("routing_layers", flow.get("MIN_ROUTING_LAYER") == "M2" and flow.get("MAX_ROUTING_LAYER") == TOP_SIGNAL_LAYER,
            f"{flow.get('MIN_ROUTING_LAYER')} to {flow.get('MAX_ROUTING_LAYER')}")
    high = set()
    routed = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        routed += 1
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            step = decoder.next()
            if step == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer_number(layer.getName()) > layer_number(TOP_SIGNAL_LAYER):
                high.add(net.getName())
    if stage == "final":
        verdict("signal_wires", routed > 0 and not high,
                f"{routed} routed nets, {len(high)} of them above {TOP_SIGNAL_LAYER} {sorted(high)[:5]}")
    else:
        verdict("signal_wires", not high, f"{len(high)} nets routed above {TOP_SIGNAL_LAYER} {sorted(high)[:5]}")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_source(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return ""
        for bterm in net.getBTerms():
            return bterm.getName()
        source = driver(net)
        if source is None:
            return ""
        net = None
        for iterm in source.getInst().getITerms():
            if iterm.isInputSignal() and iterm.getMTerm().getName() in ("CLK", "A"):
                net = iterm.getNet()
    return ""


def first_stage(flop):
    """Whether a flop's D comes, through buffers at most, from a flop of another clock."""
    net = flop.findITerm("D").getNet()
    for _ in range(16):
        source = driver(net) if net is not None else None
        if source is None:
            return False
        inst = source.getInst()
        if inst.getMaster().getName().startswith(("SDF", "DFF")):
            return clock_source(inst) != clock_source(flop)
        if not re.match(r"(BUF|INV|HB)", inst.getMaster().getName()):
            return False
        net = inst.findITerm("A").getNet()
    return False


def loads_past_buffers(net):
    """Input pins and ports that a net reaches, through buffers and inverter pairs alike."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        found.extend(current.getBTerms())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster().getName()
            if re.match(r"(BUF|HB|INV)", master):
                for output in iterm.getInst().getITerms():
                    if output.isOutputSignal():
                        pending.append(output.getNet())
            else:
                found.append(iterm)
    return found


def check_scan(block, stage):
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"DFF[HL]QN", inst.getMaster().getName()) and not re.match(r"u_(ring_)?reset_sync\.stage", inst.getName())]
    scan = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
    verdict("scan_swap", not plain and scan, f"{len(scan)} scan flops, {len(plain)} plain flops {plain[:3]}")
    if stage == "floorplan":
        return

    on_chain = {}
    lengths = []
    for index in range(CHAINS):
        port = block.findBTerm(f"scan_in[{index}]")
        chain = []
        net = port.getNet() if port else None
        ends = False
        while net is not None and len(chain) <= len(scan):
            sinks = loads_past_buffers(net)
            scan_inputs = [sink for sink in sinks if isinstance(sink, odb.dbITerm) and sink.getMTerm().getName() == "SI"]
            if any(isinstance(sink, odb.dbBTerm) and sink.getName() == f"scan_out[{index}]" for sink in sinks):
                ends = True
            if len(scan_inputs) != 1:
                break
            flop = scan_inputs[0].getInst()
            chain.append(flop)
            net = flop.findITerm("QN").getNet()
        wanted = "ring_clk" if index == CHAINS - 1 else "clk"
        clocks = {clock_source(flop) for flop in chain}
        last = chain[-1] if chain else None
        synchronizer = last is not None and first_stage(last)
        verdict(f"scan_chain/{index}", ends and chain and clocks == {wanted} and not synchronizer,
                f"{len(chain)} flops on {sorted(clocks)}, " + ("ends at its port" if ends else "does not reach its port")
                + (f", ends on the synchronizer stage {last.getName()}" if synchronizer else ""))
        for flop in chain:
            on_chain[flop.getName()] = on_chain.get(flop.getName(), 0) + 1
        lengths.append(len(chain))
    missing = [inst.getName() for inst in scan if on_chain.get(inst.getName()) != 1]
    verdict("scan_coverage", not missing, f"{len(scan) - len(missing)} of {len(scan)} scan flops on one chain each, lengths {lengths}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--record", help="floorplan.json written by flow/floorplan.py")
    parser.add_argument("--stage", choices=["floorplan", "placed", "final"], default="placed")
    args = parser.parse_args()

    flow = settings(args.config)
    record = json.loads(Path(args.record).read_text()) if args.record else None
    db, block = load(args)
    microns = block.getDbUnitsPerMicron()
    halo_x = int(float(flow.get("MACRO_ROWS_HALO_X", "0")) * microns)
    halo_y = int(float(flow.get("MACRO_ROWS_HALO_Y", "0")) * microns)

    core_area = check_outline(block, record)
    check_utilization(block, core_area, record, args.stage)
    check_macros(block, halo_x, halo_y)
    check_pins(block)
    check_layers(block, flow, args.stage)
    check_scan(block, args.stage)

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
