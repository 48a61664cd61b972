#!/usr/bin/env python3
"""Cells and flops by unit of a synthesized netlist."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
STANDARD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
# Output pins of the kit's cells and of the SRAM macros
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L", "rd_out"}
WRAPPERS = {"clock_gate", "sram_256x64", "sram_256x128", "sram_256x32", "sync_2ff", "reset_sync"}
OWN = "(own)"

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.([A-Za-z_]\w*)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.+?)\s*;\s*$", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;\s*$", re.S)
WRAPPER_USE = re.compile(r"^\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", re.M)
GENERATE_INDEX = re.compile(r"\[\d+\]")


class Unreadable(Exception):
    pass


# Read the instance names that the RTL gives its wrappers
def wrapper_names(file_list):
    names = set()
    for line in Path(file_list).read_text().splitlines():
        line = line.split("//")[0].split("#")[0].strip()
        if not line:
            continue
        source = Path(line)
        for module, name in WRAPPER_USE.findall(source.read_text()):
            if module in WRAPPERS:
                names.add(name)
    return names


# Split a statement stream on semicolons outside escaped names
def statements(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    current = []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end])
            index = end
            continue
        current.append(char)
        if char == ";":
            yield "".join(current)
            current = []
        index += 1


# Expand a connection into single-bit net names
def bits(expression, widths):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        result = []
        for part in split_top(expression[1:-1]):
            result.extend(bits(part, widths))
        return result
    if re.match(r"^\d+'[bhd]", expression):
        return []
    if expression.startswith("\\"):
        return [expression.split()[0]]
    match = re.match(r"^([A-Za-z_][\w$]*)\s*\[(\d+)(?::(\d+))?\]$", expression)
    if match:
        name, high, low = match.group(1), int(match.group(2)), match.group(3)
        if low is None:
            return [f"{name}[{high}]"]
        step = -1 if high >= int(low) else 1
        return [f"{name}[{index}]" for index in range(high, int(low) + step, step)]
    if expression in widths:
        high, low = widths[expression]
        step = -1 if high >= low else 1
        return [f"{expression}[{index}]" for index in range(high, low + step, step)]
    if re.match(r"^[A-Za-z_][\w$]*$", expression):
        return [expression]
    raise Unreadable(f"connection not understood: {expression}")


def split_top(text):
    parts = []
    depth = 0
    current = ""
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current)
    return parts


# Read the flat netlist into cells and their pins
def read_netlist(path):
    text = Path(path).read_text()
    widths = {}
    inputs = set()
    cells = []
    assigns = []
    for statement in statements(text):
        body = statement.strip()
        if body.startswith("module") or body.startswith("endmodule") or not body:
            continue
        declaration = DECLARATION.match(body)
        if declaration:
            kind, high, low, names = declaration.groups()
            for name in (name.strip() for name in names.split(",")):
                if not re.match(r"^(\\\S+|[A-Za-z_][\w$]*)$", name):
                    raise Unreadable(f"declaration not understood: {body[:120]}")
                if high is not None:
                    widths[name] = (int(high), int(low))
                if kind == "input":
                    inputs.add(name)
            continue
        assign = ASSIGN.match(body)
        if assign:
            assigns.append(assign.groups())
            continue
        instance = INSTANCE.match(body)
        if not instance:
            raise Unreadable(f"statement not understood: {body[:120]}")
        cell_type, name, connections = instance.groups()
        pins = {pin: expression for pin, expression in PIN.findall(connections)}
        if PIN.sub("", connections).replace(",", "").strip():
            raise Unreadable(f"connections of {name} not understood")
        cells.append({"type": cell_type, "name": name.lstrip("\\"), "pins": pins})
    input_bits = set()
    for name in inputs:
        input_bits.update(bits(name, widths))
    for cell in cells:
        cell["pins"] = {pin: bits(expression, widths) for pin, expression in cell["pins"].items()}
    assigned = [(bits(left, widths), bits(right, widths)) for left, right in assigns]
    return cells, input_bits, assigned


# Name the unit of a named cell: its path less the leaf and any wrapper instance
def unit_path(name, wrappers):
    parts = name.split("$")[0].split(".")[:-1]
    while parts and parts[-1] in wrappers:
        parts.pop()
    return tuple(parts)


def common_prefix(paths):
    paths = list(paths)
    if not paths:
        return None
    prefix = paths[0]
    for path in paths[1:]:
        length = 0
        while length < min(len(prefix), len(path)) and prefix[length] == path[length]:
            length += 1
        prefix = prefix[:length]
    return prefix


def classify(cell_type):
    if FLOP.match(cell_type):
        return "flop"
    if CLOCK_GATE.match(cell_type):
        return "clock_gate"
    if STANDARD_CELL.search(cell_type):
        return "logic"
    return "macro"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat netlist written by synthesis (synth.v)")
    parser.add_argument("--files", required=True, help="the level's RTL file list, paths from the current folder, for the wrapper instance names")
    parser.add_argument("--cells-report", help="cell usage report with areas (default: cells.rpt beside the netlist)")
    parser.add_argument("--depth", type=int, default=1, help="module levels to keep in a unit name")
    parser.add_argument("--black-box", action="append", default=[], help="cell type read as a hardened partition")
    args = parser.parse_args()

    try:
        wrappers = wrapper_names(args.files)
        print(f"size_by_unit: {len(wrappers)} wrapper instance names from {args.files}", file=sys.stderr)
        cells, input_bits, assigned = read_netlist(args.netlist)
        print(f"size_by_unit: {len(cells)} instances read from {args.netlist}", file=sys.stderr)
        areas = read_areas(Path(args.cells_report) if args.cells_report
                           else Path(args.netlist).with_name("cells.rpt"))
        report = attribute(cells, input_bits, assigned, wrappers, set(args.black_box))
        print_table(report, areas, args.depth)
    except (Unreadable, OSError) as error:
        print(f"size_by_unit: FAIL {error}", file=sys.stderr)
        return 1
    return 0


# Read each cell type's area from the cell usage report
def read_areas(path):
    areas = {}
    for line in path.read_text().splitlines():
        match = re.match(r"^\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$", line)
        if match:
            count, area, cell_type = int(match.group(1)), float(match.group(2)), match.group(3)
            areas[cell_type] = area / count
    if not areas:
        raise Unreadable(f"no cell areas in {path}")
    return areas


# Attribute every cell to a unit
# A named cell (flop, clock gate, SRAM) belongs to its instance path. A combinational cell
# carries a synthesis name, so it goes to the smallest unit that holds every sequential cell its
# output reaches. Where those units share no module below the level, or the output reaches only
# ports, the sequential cells that feed it decide in the same way.
def attribute(cells, input_bits, assigned, wrappers, black_boxes):
    driver = {}
    loads = defaultdict(list)
    alias = {}
    for left, right in assigned:
        for target, source in zip(left, right):
            alias[target] = source

    def resolve(net):
        seen = set()
        while net in alias and net not in seen:
            seen.add(net)
            net = alias[net]
        return net

    # Index drivers and loads, taking undriven black-box pins as black-box outputs
    for number, cell in enumerate(cells):
        cell["kind"] = "black_box" if cell["type"] in black_boxes else classify(cell["type"])
        cell["unit"] = None if cell["kind"] in ("logic", "black_box") else unit_path(cell["name"], wrappers)
        for pin, nets in cell["pins"].items():
            if cell["kind"] == "black_box":
                continue
            for net in map(resolve, nets):
                if pin in OUTPUT_PINS:
                    if net in driver:
                        raise Unreadable(f"net {net} has two drivers")
                    driver[net] = number
                else:
                    loads[net].append(number)
        if cell["kind"] == "logic" and not any(pin in OUTPUT_PINS for pin in cell["pins"]):
            raise Unreadable(f"no output pin known on {cell['type']} ({cell['name']})")
    for number, cell in enumerate(cells):
        if cell["kind"] != "black_box":
            continue
        for nets in cell["pins"].values():
            for net in map(resolve, nets):
                if net not in driver and net not in input_bits:
                    driver[net] = number
                else:
                    loads[net].append(number)
    for net, readers in loads.items():
        if net not in driver and net not in input_bits:
            raise Unreadable(f"net {net} is read by {cells[readers[0]]['name']} and driven by nothing")

    logic = [number for number, cell in enumerate(cells) if cell["kind"] == "logic"]
    outputs = {number: [resolve(net) for pin, nets in cells[number]["pins"].items() if pin in OUTPUT_PINS
                        for net in nets] for number in logic}
    inputs = {number: [resolve(net) for pin, nets in cells[number]["pins"].items() if pin not in OUTPUT_PINS
                       for net in nets] for number in logic}

    # Order the combinational cells from inputs to outputs
    readers = {number: [reader for net in outputs[number] for reader in loads.get(net, [])] for number in logic}
    waiting = {number: sum(1 for net in inputs[number] if net in driver and cells[driver[net]]["kind"] == "logic")
               for number in logic}
    order = [number for number in logic if waiting[number] == 0]
    for number in order:
        for reader in readers[number]:
            if cells[reader]["kind"] == "logic":
                waiting[reader] -= 1
                if waiting[reader] == 0:
                    order.append(reader)
    if len(order) != len(logic):
        raise Unreadable(f"{len(logic) - len(order)} combinational cells sit on loops")

    # Collect the units that each combinational cell reaches, and those that reach it
    reached = {}
    for number in reversed(order):
        found = set()
        for reader in readers[number]:
            found |= reached[reader] if cells[reader]["kind"] == "logic" else {cells[reader]["unit"]}
        found.discard(None)
        reached[number] = frozenset(found)
    feeding = {}
    for number in order:
        found = set()
        for net in inputs[number]:
            if net in driver:
                source = driver[net]
                found |= feeding[source] if cells[source]["kind"] == "logic" else {cells[source]["unit"]}
        found.discard(None)
        feeding[number] = frozenset(found)

    shared = 0
    for number in logic:
        unit = common_prefix(reached[number])
        if not unit and reached[number] != {()}:
            unit = common_prefix(feeding[number]) or ()
            if unit:
                shared += 1
        cells[number]["unit"] = unit
    print(f"size_by_unit: {shared} combinational cells placed by what feeds them", file=sys.stderr)
    return [cell for cell in cells if cell["kind"] != "black_box"]


# Keep the first module levels of a unit path, with generate indices folded
def unit_label(unit, depth):
    label = ()
    kept = []
    for part in unit:
        kept.append(GENERATE_INDEX.sub("[*]", part))
        if not part.startswith("g_"):
            label = tuple(kept)
            if len(kept) - sum(name.startswith("g_") for name in kept) == depth:
                break
    return label


def print_table(report, areas, depth):
    totals = defaultdict(lambda: defaultdict(float))
    copies = defaultdict(set)
    for cell in report:
        label = unit_label(cell["unit"], depth)
        copies[label].add(cell["unit"][:len(label)])
        area = areas.get(cell["type"])
        if area is None:
            raise Unreadable(f"no area for {cell['type']} in the cell usage report")
        row = totals[label]
        if cell["kind"] == "macro":
            row["macros"] += 1
            continue
        row["cells"] += 1
        row["area"] += area
        row[cell["kind"]] += 1
        row[cell["kind"] + "_area"] += area

    print("unit\tcopies\tcells\tflops\tclock_gates\tlogic\tmacros\tarea_um2\tflop_area_um2")
    grand = defaultdict(float)
    for label in sorted(totals, key=lambda label: -totals[label]["cells"]):
        row = totals[label]
        for key, value in row.items():
            grand[key] += value
        name = ".".join(label) if label else OWN
        print(f"{name}\t{len(copies[label])}\t{row['cells']:.0f}\t{row['flop']:.0f}\t{row['clock_gate']:.0f}\t"
              f"{row['logic']:.0f}\t{row['macros']:.0f}\t{row['area']:.1f}\t{row['flop_area']:.1f}")
    print(f"total\t\t{grand['cells']:.0f}\t{grand['flop']:.0f}\t{grand['clock_gate']:.0f}\t{grand['logic']:.0f}\t"
          f"{grand['macros']:.0f}\t{grand['area']:.1f}\t{grand['flop_area']:.1f}")


if __name__ == "__main__":
    sys.exit(main())
