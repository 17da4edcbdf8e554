#!/usr/bin/env python3
"""Cells and cell area of the flat synthesized cnr netlist by RTL unit."""

import argparse
import collections
import gzip
import json
import re
import sys
import textwrap

AUTO_NAME = re.compile(r"^_\d+_$")
INDEX = re.compile(r"\[\d+\]")
TRAILING_INDEX = re.compile(r"(\[\d+\])+$")


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# Liberty: area and pin directions of every cell

def read_liberty(paths):
    cells = {}
    for path in paths:
        name = None
        depth = 0
        cell_depth = None
        pin = None
        with open_text(path) as handle:
            for line in handle:
                stripped = line.strip()
                match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', stripped)
                if match:
                    name = match.group(1)
                    cells[name] = {"area": None, "outputs": set(), "inputs": set()}
                    cell_depth = depth
                match = re.match(r'(pin|bus)\s*\(\s*"?([\w$]+)"?\s*\)', stripped)
                if match and name is not None:
                    pin = match.group(2)
                match = re.match(r"area\s*:\s*([0-9.eE+-]+)", stripped)
                if match and name is not None and depth == cell_depth + 1:
                    cells[name]["area"] = float(match.group(1))
                match = re.match(r"direction\s*:\s*\"?(\w+)", stripped)
                if match and name is not None and pin is not None:
                    kind = "outputs" if match.group(1) == "output" else "inputs"
                    cells[name][kind].add(pin)
                depth += line.count("{") - line.count("}")
                if name is not None and depth <= cell_depth:
                    name = None
                    pin = None
    return cells


# Netlist, as write_verilog prints it

TOKEN = re.compile(r"""
    (?P<attribute>\(\*.*?\*\))
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}:;,.=])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if kind == "other":
            raise ValueError("unexpected character %r at offset %d" % (match.group(), match.start()))
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value))
    return tokens


def constant_bits(text):
    width, _, digits = text.partition("'")
    base = digits[0].lower()
    digits = digits[1:].replace("_", "")
    if base != "b":
        if any(character in "xXzZ" for character in digits):
            raise ValueError("constant %s" % text)
        digits = format(int(digits, {"h": 16, "d": 10, "o": 8}[base]), "b")
    width = int(width)
    digits = digits.rjust(width, "0")[-width:]
    return [("const", bit) for bit in digits]


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.tokens = tokenize(handle.read())
        self.position = 0
        self.wires = {}
        self.assigns = []
        self.cells = []
        self.parse()
        del self.tokens

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("end", "")

    def take(self, value=None, kind=None):
        token = self.peek()
        if (value is not None and token[1] != value) or (kind is not None and token[0] != kind):
            raise ValueError("expected %s, found %r (token %d)" % (value or kind, token[1], self.position))
        self.position += 1
        return token[1]

    def skip_attributes(self):
        while self.peek()[0] == "attribute":
            self.take()

    def parse(self):
        self.skip_attributes()
        self.take("module")
        self.module = self.take(kind="name")
        self.take("(")
        while self.peek()[1] != ")":
            self.position += 1
        self.take(")")
        self.take(";")
        while True:
            self.skip_attributes()
            keyword = self.peek()[1]
            if keyword == "endmodule":
                self.take()
                break
            if keyword in ("wire", "input", "output", "inout"):
                self.declaration()
            elif keyword == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    raise ValueError("assign of %d bits to %d bits" % (len(right), len(left)))
                self.assigns.append((left, right))
            else:
                self.instance()
        if self.position != len(self.tokens):
            raise ValueError("text after endmodule")

    def declaration(self):
        self.take()
        msb = lsb = 0
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take(kind="number"))
            self.take(":")
            lsb = int(self.take(kind="number"))
            self.take("]")
        name = self.take(kind="name")
        self.take(";")
        self.wires[name] = (msb, lsb)

    def wire_bits(self, name, msb, lsb):
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]

    def expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = self.expression()
            while self.peek()[1] == ",":
                self.take()
                bits += self.expression()
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            if "'" not in value:
                raise ValueError("unsized constant %s" % value)
            return constant_bits(value)
        name = self.take(kind="name")
        if name not in self.wires:
            raise ValueError("undeclared wire %s" % name)
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take(kind="number"))
            lsb = msb
            if self.peek()[1] == ":":
                self.take(":")
                lsb = int(self.take(kind="number"))
            self.take("]")
            return self.wire_bits(name, msb, lsb)
        return self.wire_bits(name, *self.wires[name])

    def instance(self):
        cell_type = self.take(kind="name")
        name = self.take(kind="name")
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take(kind="name")
            self.take("(")
            pins[pin] = self.expression() if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.cells.append({"type": cell_type, "name": name, "pins": pins})


# Flattened RTL before optimization: module instances and the scope that
# drives every named net bit

def split_path(name):
    parts = []
    depth = 0
    current = ""
    for character in name:
        if character == "[":
            depth += 1
        elif character == "]":
            depth -= 1
        if character == "." and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += character
    parts.append(current)
    return tuple(part for part in parts if part)


def read_elaborated(path, top):
    design = json.load(open(path))
    module = design["modules"][top]
    instances = {(): top}
    for cell in module["cells"].values():
        if cell["type"] == "$scopeinfo" and cell["parameters"].get("TYPE") == "module":
            attributes = cell["attributes"]
            instances[split_path(".".join(attributes["hdlname"].split(" ")))] = attributes["module"].split("$")[0]

    driver_scope = {}
    for name, cell in module["cells"].items():
        if cell["type"] == "$scopeinfo":
            continue
        attributes = cell.get("attributes", {})
        if "scopename" in attributes:
            scope = split_path(".".join(attributes["scopename"].split(" ")))
        elif "hdlname" in attributes:
            scope = split_path(".".join(attributes["hdlname"].split(" ")[:-1]))
        else:
            scope = ()
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver_scope[bit] = scope

    net_driver = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        offset = net.get("offset", 0)
        width = len(net["bits"])
        for position, bit in enumerate(net["bits"]):
            if not isinstance(bit, int) or bit not in driver_scope:
                continue
            index = offset + (width - 1 - position if net.get("upto") else position)
            net_driver[(name, index)] = driver_scope[bit]
            if width == 1:
                net_driver[(name, None)] = driver_scope[bit]
    return instances, net_driver


class Hierarchy:
    def __init__(self, top, instances):
        self.top = top
        self.instances = instances
        self.cache = {}

    def instance_of(self, scope):
        """Deepest module instance that holds a scope, as (path, module)."""
        if scope not in self.cache:
            path = tuple(scope)
            while path not in self.instances:
                path = path[:-1]
            self.cache[scope] = (path, self.instances[path])
        return self.cache[scope]

    def known(self, scope):
        return all(INDEX.sub("", part).startswith(("u_", "g_")) for part in scope)


# Synthesis report: cell count and area

def read_stat(path, top):
    text = open(path).read()
    count = re.search(r"^\s*(\d+)\s+[0-9.eE+-]+\s+cells\s*$", text, re.MULTILINE)
    legacy_count = re.search(r"Number of cells:\s+(\d+)", text)
    area = re.search(r"Chip area for (?:top )?module '\\?%s':\s+([0-9.]+)" % re.escape(top), text)
    if count is None and legacy_count is None:
        raise ValueError("no cell count in %s" % path)
    if area is None:
        raise ValueError("no chip area in %s" % path)
    types = {}
    for match in re.finditer(r"^\s*(\d+)\s+(?:[0-9.eE+-]+\s+)?(\w+_ASAP7_\w+|fakeram\w+)\s*$", text, re.MULTILINE):
        types[match.group(2)] = types.get(match.group(2), 0) + int(match.group(1))
    cells = int((count or legacy_count).group(1))
    return cells, float(area.group(1)), types


# Assignment of cells to instances

def signal_of(name):
    """Scope and signal of a flop or net name, without bit index or cell suffix."""
    parts = split_path(name.split("$")[0])
    return parts[:-1], TRAILING_INDEX.sub("", parts[-1])


def assign(netlist, library, hierarchy, net_driver):
    parent = {}

    def find(bit):
        parent.setdefault(bit, bit)
        while parent[bit] != bit:
            parent[bit] = parent[parent[bit]]
            bit = parent[bit]
        return bit

    for left, right in netlist.assigns:
        for a, b in zip(left, right):
            if a[0] == "const" or b[0] == "const":
                continue
            root_a, root_b = find(a), find(b)
            if root_a != root_b:
                parent[root_a] = root_b

    aliases = collections.defaultdict(set)
    for left, right in netlist.assigns:
        for bit in left + right:
            if bit[0] != "const" and not AUTO_NAME.match(bit[0]):
                aliases[find(bit)].add(bit)

    driver = {}
    errors = []
    for index, cell in enumerate(netlist.cells):
        entry = library.get(cell["type"])
        if entry is None:
            errors.append("cell type %s of %s is in no Liberty file" % (cell["type"], cell["name"]))
            continue
        for pin, bits in cell["pins"].items():
            if pin in entry["outputs"]:
                for bit in bits:
                    if bit[0] != "const":
                        driver[find(bit)] = index
            elif pin not in entry["inputs"]:
                errors.append("pin %s of %s (%s) has no direction" % (pin, cell["name"], cell["type"]))
    if errors:
        return None, None, None, errors

    unit = [None] * len(netlist.cells)
    group = [None] * len(netlist.cells)
    method = [None] * len(netlist.cells)
    unknown = collections.Counter()

    def place(index, scope, signal, how):
        if not hierarchy.known(scope):
            unknown[".".join(scope)] += 1
            return False
        found = hierarchy.instance_of(scope)
        unit[index] = found
        group[index] = scope[len(found[0]):] + (signal,)
        method[index] = how
        return True

    def net_key(bit):
        name, position = bit
        msb, lsb = netlist.wires[name]
        if msb == lsb == 0:
            if (name, None) in net_driver:
                return (name, None)
            match = re.match(r"^(.*)\[(\d+)\]$", name)
            if match:
                return (match.group(1), int(match.group(2)))
            return (name, None)
        return (name, position)

    # Own name: flops, macros, clock gates
    for index, cell in enumerate(netlist.cells):
        if not AUTO_NAME.match(cell["name"]):
            scope, signal = signal_of(cell["name"])
            place(index, scope, signal, "own name")

    # A named output net goes to the instance that drives it in the RTL
    for index, cell in enumerate(netlist.cells):
        if unit[index] is not None or cell["type"].startswith("TIE"):
            continue
        bits = [bit for pin in sorted(library[cell["type"]]["outputs"]) for bit in cell["pins"].get(pin, [])
                if bit[0] != "const"]
        named = [bit for bit in bits if not AUTO_NAME.match(bit[0])]
        for bit in bits:
            named += sorted(aliases.get(find(bit), ()))
        for bit in named:
            key = net_key(bit)
            _, signal = signal_of(key[0])
            if key in net_driver:
                if place(index, net_driver[key], signal, "driver of named net"):
                    break
            elif place(index, signal_of(key[0])[0], signal, "scope of named net"):
                break

    # Tie cells drive constants into every unit
    for index, cell in enumerate(netlist.cells):
        if unit[index] is None and cell["type"].startswith("TIE"):
            unit[index] = ((), hierarchy.top)
            group[index] = ("tie cells",)
            method[index] = "tie cell"

    # Cone: the nearest assigned cells in the fanout vote, first for the
    # instance, then among its voters for the signal
    frontier = [index for index in range(len(netlist.cells)) if unit[index] is not None]
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for index in frontier:
            cell = netlist.cells[index]
            for pin, bits in cell["pins"].items():
                if pin not in library[cell["type"]]["inputs"]:
                    continue
                for bit in bits:
                    if bit[0] == "const":
                        continue
                    source = driver.get(find(bit))
                    if source is not None and unit[source] is None:
                        votes[source][(unit[index], group[index])] += 1
        frontier = []
        for index, counter in votes.items():
            by_unit = collections.Counter()
            for (found, _), count in counter.items():
                by_unit[found] += count
            best_unit = max(by_unit.items(), key=lambda item: (item[1], ".".join(item[0][0])))[0]
            best_group = max(((signal, count) for (found, signal), count in counter.items() if found == best_unit),
                             key=lambda item: (item[1], item[0]))[0]
            unit[index] = best_unit
            group[index] = best_group
            method[index] = "fanout cone"
            frontier.append(index)

    for index, cell in enumerate(netlist.cells):
        if unit[index] is None:
            errors.append("cell %s (%s) has no unit: no instance name of its own or on its output net, "
                          "and no assigned cell in its fanout" % (cell["name"], cell["type"]))
    for scope, count in sorted(unknown.items()):
        errors.append("scope %s of %d names is not a path of instances and generate blocks" % (scope, count))
    return unit, group, method, errors


# Tables

def star(path):
    return tuple(INDEX.sub("[*]", part) for part in path)


def is_instance(part):
    return INDEX.sub("", part).startswith("u_")


def row_path(path, depth_limit):
    """Instance path cut after depth_limit instances."""
    kept = []
    instances = 0
    for part in path:
        if is_instance(part):
            if instances == depth_limit:
                break
            instances += 1
        kept.append(part)
    while kept and not is_instance(kept[-1]):
        kept.pop()
    return tuple(kept)


def rst_table(header, lines):
    widths = [max(len(header[column]), max(len(line[column]) for line in lines)) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def format_line(line):
        return " ".join(value.ljust(width) for value, width in zip(line, widths)).rstrip()

    return "\n".join([rule, format_line(header), rule] + [format_line(line) for line in lines] + [rule]) + "\n"


def paragraph(text):
    return textwrap.fill(text, width=79, break_long_words=False, break_on_hyphens=False) + "\n\n"


def number(value):
    return "{:,}".format(value)


def write_tables(out, netlist, library, unit, group, method, hierarchy, args):
    rows = {}
    copies = collections.defaultdict(set)
    groups = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0.0, 0]))
    for index, cell in enumerate(netlist.cells):
        path, _ = unit[index]
        area = library[cell["type"]]["area"]
        is_flop = cell["type"].startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC"))
        is_buffer = cell["type"].startswith("BUF")
        shown = row_path(path, args.depth)
        for length in range(len(shown) + 1):
            key = star(shown[:length])
            if key and not is_instance(key[-1]):
                continue
            row = rows.setdefault(key, {"cells": 0, "area": 0.0, "flops": 0, "buffers": 0, "own": 0, "module": None})
            row["cells"] += 1
            row["area"] += area
            row["flops"] += is_flop
            row["buffers"] += is_buffer
            copies[key].add(shown[:length])
            row["module"] = hierarchy.instances[shown[:length]]
        rows[star(shown)]["own"] += 1
        entry = groups[star(shown)][star(path[len(shown):] + group[index][:-1]) + (group[index][-1],)]
        entry[0] += 1
        entry[1] += area
        entry[2] += is_flop

    ordered = []

    def visit(key):
        ordered.append(key)
        children = [other for other in rows if len(other) > len(key) and other[:len(key)] == key
                    and not any(is_instance(part) for part in other[len(key):-1])]
        for child in sorted(children, key=lambda other: (-rows[other]["cells"], other)):
            visit(child)

    visit(())
    total = rows[()]
    lines = []
    for key in ordered:
        row = rows[key]
        lines.append((".".join(key) if key else "cnr", row["module"], str(len(copies[key])), number(row["cells"]),
                      "%.1f%%" % (100.0 * row["cells"] / total["cells"]), number(row["own"]),
                      "{:,.1f}".format(row["area"]), number(row["flops"]), number(row["buffers"])))

    counts = collections.Counter(method)
    named_net = counts["driver of named net"] + counts["scope of named net"]

    out.write(".. Generated by scripts/unit_table.py (make unit-table) from the synthesis of commit %s.\n"
              "   Inputs: 1_2_yosys.v and synth_stat.txt of ORFS synthesis (make synth), and the\n"
              "   flattened 1_1_yosys_canonicalize.rtlil of the same run. Do not edit.\n\n" % args.commit)
    out.write("Cells by unit\n~~~~~~~~~~~~~\n\n")
    out.write(paragraph(
        "The table counts the cells of the synthesized netlist under each instance of the RTL, with "
        "every cell below the instance. A row with ``[*]`` sums the copies of a generate loop. Own cells "
        "are those outside the instances listed beneath a row, so that column adds up to the total. "
        "Instances more than %d levels down are counted in their ancestor." % args.depth))
    out.write(rst_table(("Instance", "Module", "Copies", "Cells", "Share", "Own cells", "Area (um2)", "Flops",
                         "Buffers"), lines))
    out.write("\n")
    missing = sorted(set(star(row_path(path, args.depth)) for path in hierarchy.instances) - set(rows))
    if missing:
        out.write(paragraph(
            "No cell was assigned to %s, whose logic is counted with the cells it feeds."
            % ", ".join(".".join(key) for key in missing)))
    out.write(paragraph(
        "The total is the flat synthesis's own count in synth_stat.txt, %s cells and %s um2 of cell area "
        "with the six SRAM macros. It includes the %s buffers (BUFx*) that ABC inserts and the floorplan "
        "stage removes (REMOVE_ABC_BUFFERS), so %s cells remain without them. The script checks that the "
        "netlist has exactly the report's cells of each type."
        % (number(total["cells"]), "{:,.1f}".format(total["area"]), number(total["buffers"]),
           number(total["cells"] - total["buffers"]))))
    out.write(paragraph(
        "Flops, macros and clock gates carry their RTL path in their own name, %s cells (%.1f%%). The "
        "gates that ABC maps have numbered names, so a gate whose output net keeps an RTL name is counted "
        "in the instance that drives that net in the flattened RTL, %s cells (%.1f%%). Every other gate "
        "is counted where the nearest assigned cells in its fanout are, by majority vote, %s cells "
        "(%.1f%%), and the %d tie cells at the top level. In all %.1f%% of the cells have no unit name "
        "of their own. Carry-save trees without registers of their own, such as the compressors of a lane, "
        "thereby take the logic between the registers that feed them and the registers they feed, "
        "partial products included."
        % (number(counts["own name"]), 100.0 * counts["own name"] / total["cells"],
           number(named_net), 100.0 * named_net / total["cells"],
           number(counts["fanout cone"]), 100.0 * counts["fanout cone"] / total["cells"],
           counts["tie cell"], 100.0 * (total["cells"] - counts["own name"]) / total["cells"])))

    lines = []
    for key in ordered:
        row = rows[key]
        if row["own"] < args.detail_cells:
            continue
        found = sorted(groups[key].items(), key=lambda item: (-item[1][0], item[0]))
        shown = [item for item in found if item[1][0] >= args.detail_share * row["own"]][:args.detail_rows]
        rest = [item for item in found if item not in shown]
        for signal, (cells, area, flops) in shown:
            lines.append((".".join(key) if key else "cnr", ".".join(signal), number(cells),
                          "%.1f%%" % (100.0 * cells / row["own"]), "{:,.1f}".format(area), number(flops)))
        if rest:
            lines.append((".".join(key) if key else "cnr", "%d other signals" % len(rest),
                          number(sum(item[1][0] for item in rest)),
                          "%.1f%%" % (100.0 * sum(item[1][0] for item in rest) / row["own"]),
                          "{:,.1f}".format(sum(item[1][1] for item in rest)), number(sum(item[1][2] for item in rest))))
    out.write("Own cells by signal\n~~~~~~~~~~~~~~~~~~~\n\n")
    out.write(paragraph(
        "Each cell is also counted under the register or named net that placed it, which is the register "
        "itself, the net it drives or the register its fanout reaches first. The table lists the signals "
        "with at least %d%% of the own cells of an instance that has at least %s of them."
        % (round(100 * args.detail_share), number(args.detail_cells))))
    out.write(rst_table(("Instance", "Signal", "Cells", "Share of own", "Area (um2)", "Flops"), lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="flat netlist of write_verilog")
    parser.add_argument("--stat", required=True, help="stat -liberty report of the same run")
    parser.add_argument("--elaborated", required=True, help="write_json of the flattened RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", default="cnr")
    parser.add_argument("--depth", type=int, default=3, help="instance levels shown")
    parser.add_argument("--detail-cells", type=int, default=2000)
    parser.add_argument("--detail-share", type=float, default=0.04)
    parser.add_argument("--detail-rows", type=int, default=8)
    parser.add_argument("--commit", default="unknown")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        library = read_liberty(args.liberty)
        netlist = Netlist(args.netlist)
        stat_cells, stat_area, stat_types = read_stat(args.stat, args.top)
        instances, net_driver = read_elaborated(args.elaborated, args.top)
    except (OSError, ValueError, KeyError) as error:
        print("FAIL read: %s" % error)
        print("UNIT TABLE FAIL: inputs not read, table not written")
        return 1

    errors = []
    if netlist.module != args.top:
        errors.append("netlist module %s, expected %s" % (netlist.module, args.top))
    hierarchy = Hierarchy(args.top, instances)
    unit, group, method, assign_errors = assign(netlist, library, hierarchy, net_driver)
    errors += assign_errors

    # Totals against the synthesis report
    cells = len(netlist.cells)
    area = sum(library[cell["type"]]["area"] or 0.0 for cell in netlist.cells if cell["type"] in library)
    if cells != stat_cells:
        errors.append("totals: %d cells in the netlist, %d in the synthesis report" % (cells, stat_cells))
    if abs(area - stat_area) > 0.01:
        errors.append("totals: %.3f um2 in the netlist, %.3f in the synthesis report" % (area, stat_area))
    types = collections.Counter(cell["type"] for cell in netlist.cells)
    for cell_type in sorted(set(types) | set(stat_types)):
        if types[cell_type] != stat_types.get(cell_type, 0):
            errors.append("totals: %d %s in the netlist, %d in the synthesis report"
                          % (types[cell_type], cell_type, stat_types.get(cell_type, 0)))
    for cell_type in sorted(types):
        if cell_type in library and library[cell_type]["area"] is None:
            errors.append("cell type %s has no area" % cell_type)

    if errors:
        for error in errors[:40]:
            print("FAIL " + error)
        if len(errors) > 40:
            print("FAIL and %d more" % (len(errors) - 40))
        print("UNIT TABLE FAIL: %d errors, table not written" % len(errors))
        return 1

    with open(args.out, "w") as out:
        write_tables(out, netlist, library, unit, group, method, hierarchy, args)
    print("UNIT TABLE PASS: %d cells, %.3f um2, as in the synthesis report; written to %s" % (cells, area, args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
