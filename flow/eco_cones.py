#!/usr/bin/env python3
"""ECO cones from two synthesized netlists of the top."""
import argparse
import gzip
import random
import re
import subprocess
import sys
import tempfile

sys.setrecursionlimit(100000)

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
CLOCK_PINS = {"CLK"}
CONSTANTS = {("TIELO", "L"): 0, ("TIEHI", "H"): 1}
PATTERNS = 2048
MASK = (1 << PATTERNS) - 1


def fail(message):
    print(f"eco_cones: ERROR: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def is_standard_cell(master):
    return re.search(r"_ASAP7_75t_[A-Z]+$", master) is not None


def cell_class(master):
    base = re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)
    match = re.match(r"^(.*?)x(p?\d+(p\d+)?)f?$", base)
    return match.group(1) if match else base


def read_lef_directions(files):
    """Direction of every signal pin of every LEF macro: {macro: {pin: direction}}."""
    directions = {}
    for file in files:
        macro = pin = None
        for line in open(file):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "USE" and macro and pin and words[1] in ("POWER", "GROUND"):
                directions[macro].pop(pin, None)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return directions


def read_liberty_functions(files, wanted):
    """Output functions of the wanted cells: {cell: {pin: expression}}."""
    functions = {}
    for file in files:
        opener = gzip.open if file.endswith(".gz") else open
        with opener(file, "rt") as handle:
            text = handle.read()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = chunk[:chunk.index(")")].strip().strip('"')
            if name not in wanted or name in functions:
                continue
            pins = {}
            for piece in re.split(r"\n\s*pin\s*\(", chunk)[1:]:
                pin = piece[:piece.index(")")].strip().strip('"')
                match = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", piece)
                if match:
                    pins[pin] = match.group(1)
            functions[name] = pins
    return functions


FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|(.))")


def parse_function(text):
    """A Liberty function as a tree: ('var', name), ('const', v), ('not', x), ('and'|'or'|'xor', [x...])."""
    items = [match.groups() for match in FUNCTION_TOKEN.finditer(text) if match.group(0).strip()]
    position = 0

    def peek():
        return items[position] if position < len(items) else (None, None, None)

    def primary():
        nonlocal position
        name, constant, other = peek()
        position += 1
        if other == "!":
            node = ("not", primary())
        elif other == "(":
            node = expression()
            if peek()[2] != ")":
                fail(f"unbalanced function {text!r}")
            position += 1
        elif name:
            node = ("var", name)
        elif constant:
            node = ("const", int(constant))
        else:
            fail(f"cannot read function {text!r}")
        while peek()[2] == "'":
            position += 1
            node = ("not", node)
        return node

    def advance():
        nonlocal position
        position += 1

    # A product may also be written as operands side by side
    def product():
        terms = [primary()]
        while peek()[2] in ("*", "&", "!", "(") or peek()[0] or peek()[1]:
            if peek()[2] in ("*", "&"):
                advance()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def exclusive():
        terms = [product()]
        while peek()[2] == "^":
            advance()
            terms.append(product())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def expression():
        terms = [exclusive()]
        while peek()[2] in ("+", "|"):
            advance()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("or", terms)

    tree = expression()
    if position != len(items):
        fail(f"trailing text in function {text!r}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return evaluate(tree[1], values) ^ MASK
    parts = [evaluate(item, values) for item in tree[1]]
    result = parts[0]
    for part in parts[1:]:
        if kind == "and":
            result &= part
        elif kind == "or":
            result |= part
        else:
            result ^= part
    return result


def smt(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt(tree[1], names)})"
    return f"({kind} {' '.join(smt(item, names) for item in tree[1])})"


TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bdh][0-9a-fA-FxXzZ]+)|(\d+)|(\S)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, other = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("punct", other)


class Netlist:
    """A flat gate-level netlist: ports, cell instances and their bit-level connections."""

    def __init__(self, path, directions, registers):
        self.path = path
        self.ports = {}
        self.ranges = {}
        self.cells = {}
        self.directions = directions
        self.parse(list(tokens(open(path).read())))
        self.index()
        self.by_source, self.by_instance = registers

    def parse(self, stream):
        position = 0

        def take(kind=None, value=None):
            nonlocal position
            if position >= len(stream):
                fail(f"{self.path}: unexpected end")
            token = stream[position]
            if (kind and token[0] != kind) or (value and token[1] != value):
                fail(f"{self.path}: expected {value or kind}, found {token[1]!r}")
            position += 1
            return token[1]

        def peek():
            return stream[position][1] if position < len(stream) else None

        def bits(name):
            if name in self.ranges:
                high, low = self.ranges[name]
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            return [name]

        def expression():
            if peek() == "{":
                take("punct", "{")
                items = []
                while True:
                    items += expression()
                    if peek() == ",":
                        take("punct", ",")
                        continue
                    take("punct", "}")
                    return items
            if position < len(stream) and stream[position][0] == "const":
                fail(f"{self.path}: constant {take()} in a connection is not handled")
            name = take("name")
            if peek() == "[":
                take("punct", "[")
                index = take("number")
                if peek() == ":":
                    fail(f"{self.path}: part select of {name} is not handled")
                take("punct", "]")
                return [f"{name}[{index}]"]
            return bits(name)

        take("name", "module")
        self.top = take("name")
        while take() != ";":
            pass
        while True:
            word = take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                declared = None
                if peek() == "[":
                    take("punct", "[")
                    high = int(take("number"))
                    take("punct", ":")
                    low = int(take("number"))
                    take("punct", "]")
                    declared = (high, low)
                while True:
                    name = take("name")
                    if declared:
                        self.ranges[name] = declared
                    if word != "wire":
                        for bit in bits(name):
                            self.ports[bit] = word
                    if take() == ";":
                        break
                continue
            if word == "assign":
                fail(f"{self.path}: assign statements are not handled")
            master = word
            name = take("name")
            take("punct", "(")
            pins = {}
            while peek() != ")":
                take("punct", ".")
                pin = take("name")
                take("punct", "(")
                nets = [] if peek() == ")" else expression()
                take("punct", ")")
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for offset, net in enumerate(nets):
                        pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
                if peek() == ",":
                    take("punct", ",")
            take("punct", ")")
            take("punct", ";")
            if name in self.cells:
                fail(f"{self.path}: instance {name} appears twice")
            self.cells[name] = (master, pins)

    def index(self):
        self.driver = {}
        for bit, direction in self.ports.items():
            if direction == "input":
                self.driver[bit] = ("port", bit)
        for name, (master, pins) in self.cells.items():
            if master not in self.directions:
                fail(f"{self.path}: no LEF view of {master} ({name})")
            known = self.directions[master]
            for pin, net in pins.items():
                if pin not in known:
                    fail(f"{self.path}: {master} has no pin {pin} ({name})")
                if known[pin] == "OUTPUT":
                    if net in self.driver:
                        fail(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = ("cell", name, pin)

    def is_input(self, master, pin):
        return self.directions[master][pin] != "OUTPUT"

    def leaf(self, net):
        """The register output, input port or macro pin that drives a net, or None for a gate."""
        driver = self.driver.get(net)
        if driver is None:
            fail(f"{self.path}: net {net} has no driver")
        if driver[0] == "port":
            return ("port", driver[1])
        name, pin = driver[1], driver[2]
        master = self.cells[name][0]
        if SEQUENTIAL.match(master):
            return ("register", self.by_instance.get(name, name), pin)
        if not is_standard_cell(master):
            return ("macro", name, pin)
        return None

    def endpoints(self):
        """Every sink that ends a cone, keyed alike in both netlists: the inputs of registers,
        clock gates and macros, and the output ports."""
        found = {}
        for name, (master, pins) in self.cells.items():
            if SEQUENTIAL.match(master):
                identity = ("register", self.by_instance.get(name, name))
            elif not is_standard_cell(master):
                identity = ("macro", name)
            else:
                continue
            for pin, net in pins.items():
                if self.is_input(master, pin):
                    found[identity + (pin,)] = (name, pin, net)
        for bit, direction in self.ports.items():
            if direction == "output":
                found[("port", bit)] = (None, bit, bit)
        return found


class Cones:
    """Compares the fan-in cones of two netlists over the same leaves: first by structure, with
    buffers and inverter pairs looked through and drive strengths left out, then by random
    simulation, and last by a proof for the cones that only differ in structure."""

    def __init__(self, functions):
        self.functions = functions
        self.table = {}
        self.inverted = {}
        self.values = {}

    def intern(self, key):
        return self.table.setdefault(key, len(self.table))

    def tree(self, master, pin):
        trees = self.functions.setdefault(("tree", master), {})
        if pin not in trees:
            text = self.functions.get(master, {}).get(pin)
            if text is None:
                fail(f"no Liberty function for {master}/{pin}")
            trees[pin] = parse_function(text)
        return trees[pin]

    def structure(self, netlist, net, memo, active=None):
        if net in memo:
            return memo[net]
        active = active if active is not None else set()
        if net in active:
            fail(f"{netlist.path}: combinational loop through {net}")
        leaf = netlist.leaf(net)
        if leaf is not None:
            memo[net] = self.intern(leaf)
            return memo[net]
        active.add(net)
        _, name, pin = netlist.driver[net]
        master, pins = netlist.cells[name]
        kind = cell_class(master)
        inputs = {p: self.structure(netlist, n, memo, active) for p, n in pins.items() if netlist.is_input(master, p)}
        active.discard(net)
        if (kind, pin) in CONSTANTS:
            key = ("const", CONSTANTS[(kind, pin)])
        elif kind in ("BUF", "HB1", "HB2", "HB3", "HB4"):
            memo[net] = inputs["A"]
            return memo[net]
        elif kind == "INV" and inputs["A"] in self.inverted:
            memo[net] = self.inverted[inputs["A"]]
            return memo[net]
        else:
            key = (kind, pin, tuple(sorted(inputs.items())))
        memo[net] = self.intern(key)
        if kind == "INV":
            self.inverted[memo[net]] = inputs["A"]
        return memo[net]

    def leaf_value(self, leaf):
        if leaf not in self.values:
            self.values[leaf] = random.Random(repr(leaf)).getrandbits(PATTERNS)
        return self.values[leaf]

    def simulate(self, netlist, net, memo):
        if net in memo:
            return memo[net]
        leaf = netlist.leaf(net)
        if leaf is not None:
            memo[net] = self.leaf_value(leaf)
            return memo[net]
        _, name, pin = netlist.driver[net]
        master, pins = netlist.cells[name]
        if (cell_class(master), pin) in CONSTANTS:
            memo[net] = MASK if CONSTANTS[(cell_class(master), pin)] else 0
            return memo[net]
        values = {p: self.simulate(netlist, n, memo) for p, n in pins.items() if netlist.is_input(master, p)}
        memo[net] = evaluate(self.tree(master, pin), values)
        return memo[net]

    def define(self, netlist, net, prefix, defined, leaves, lines):
        """SMT definitions of a cone, leaves declared once for both netlists."""
        if (prefix, net) in defined:
            return defined[(prefix, net)]
        leaf = netlist.leaf(net)
        if leaf is not None:
            if leaf not in leaves:
                leaves[leaf] = f"leaf{len(leaves)}"
                lines.append(f"(declare-const {leaves[leaf]} Bool)")
            defined[(prefix, net)] = leaves[leaf]
            return leaves[leaf]
        _, cell, pin = netlist.driver[net]
        master, pins = netlist.cells[cell]
        if (cell_class(master), pin) in CONSTANTS:
            body = "true" if CONSTANTS[(cell_class(master), pin)] else "false"
        else:
            names = {p: self.define(netlist, n, prefix, defined, leaves, lines)
                     for p, n in pins.items() if netlist.is_input(master, p)}
            body = smt(self.tree(master, pin), names)
        name = f"{prefix}{len(defined)}"
        defined[(prefix, net)] = name
        lines.append(f"(define-fun {name} () Bool {body})")
        return name


def prove_equal(cones, pairs, old, new):
    """Prove each pair of old and new nets equal with the SMT solver; return the unequal ones."""
    lines = ["(set-option :produce-models false)"]
    defined, leaves, checks = {}, {}, []
    for key, old_net, new_net in pairs:
        a = cones.define(old, old_net, "old", defined, leaves, lines)
        b = cones.define(new, new_net, "new", defined, leaves, lines)
        lines += ["(push 1)", f"(assert (not (= {a} {b})))", "(check-sat)", "(pop 1)"]
        checks.append(key)
    with tempfile.NamedTemporaryFile("w", suffix=".smt2", delete=False) as handle:
        handle.write("\n".join(lines) + "\n")
        path = handle.name
    result = subprocess.run(["z3", "-smt2", path], capture_output=True, text=True)
    answers = result.stdout.split()
    if len(answers) != len(checks) or any(answer not in ("sat", "unsat") for answer in answers):
        fail(f"the solver gave {len(answers)} answers for {len(checks)} cones: {result.stdout[-300:]} {result.stderr[-300:]}")
    return [key for key, answer in zip(checks, answers) if answer == "sat"]


def read_registers(path):
    """Instance of each kept register by its RTL name, and the reverse."""
    by_source, by_instance = {}, {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) >= 3 and fields[1] == "kept":
            by_source[fields[0]] = fields[2]
            by_instance[fields[2]] = fields[0]
    return by_source, by_instance


def escaped(name):
    """An instance name as the database holds it, with its brackets escaped."""
    return re.sub(r"([\[\]])", r"\\\1", name)


def tcl_word(item):
    if isinstance(item, (list, tuple)):
        return "{" + " ".join(tcl_word(part) for part in item) + "}"
    text = str(item)
    if re.fullmatch(r"[A-Za-z0-9_.:/\-]+", text):
        return text
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True)
    parser.add_argument("--old-registers", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--new-registers", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco_")
    args = parser.parse_args()

    directions = read_lef_directions(args.lef)
    print(f"Reading {args.old} and {args.new}", flush=True)
    old = Netlist(args.old, directions, read_registers(args.old_registers))
    new = Netlist(args.new, directions, read_registers(args.new_registers))
    used = {master for netlist in (old, new) for master, _ in netlist.cells.values()}
    cones = Cones(read_liberty_functions(args.liberty, used))

    # Compare every endpoint's cone: by structure, then by simulation, then by proof
    old_ends, new_ends = old.endpoints(), new.endpoints()
    # Registers that the patch takes out go whole; any other endpoint must stay
    gone = sorted(set(old_ends) - set(new_ends))
    removed_registers = sorted({old_ends[key][0] for key in gone if key[0] == "register"})
    for key in gone:
        if key[0] != "register":
            fail(f"endpoint {key} of the released netlist is gone in the new one")
    for name in removed_registers:
        master = old.cells[name][0]
        if master.startswith("ICG") or not SEQUENTIAL.match(master):
            fail(f"{name} ({master}) is taken out, and is not a plain flop")
    added = sorted(set(new_ends) - set(old_ends))
    old_memo, new_memo, old_values, new_values = {}, {}, {}, {}
    restructured, changed = [], []
    for key in sorted(set(new_ends) & set(old_ends)):
        old_net, new_net = old_ends[key][2], new_ends[key][2]
        if cones.structure(old, old_net, old_memo) == cones.structure(new, new_net, new_memo):
            continue
        if cones.simulate(old, old_net, old_values) != cones.simulate(new, new_net, new_values):
            changed.append(key)
        else:
            restructured.append((key, old_net, new_net))
    print(f"{len(new_ends)} endpoints: {len(added)} new, {len(gone)} gone, {len(changed)} differ in simulation, "
          f"{len(restructured)} only in structure", flush=True)
    unequal = prove_equal(cones, restructured, old, new) if restructured else []
    changed = sorted(changed + unequal)
    print(f"Proved {len(restructured) - len(unequal)} restructured cones equal, {len(unequal)} unequal", flush=True)
    if not changed and not added and not removed_registers:
        fail("the two netlists have the same cones, so there is nothing to patch")

    # Only register inputs are patched; a changed clock gate, macro input or output port, or a
    # new register on another clock than the clk port, would need a step that this script lacks
    new_registers = {}
    for key in changed + added:
        if key[0] != "register":
            fail(f"the cone of {key} changed, and only register inputs are patched")
        name, pin, net = new_ends[key]
        master = new.cells[name][0]
        if master.startswith("ICG") or not SEQUENTIAL.match(master):
            fail(f"{name} ({master}) is not a plain flop")
        if pin in CLOCK_PINS:
            if key in added and new.driver.get(net) == ("port", "clk"):
                continue
            fail(f"the clock of {name} changed or is not the clk port")
        if key in added:
            new_registers[name] = master

    # Each register of the new netlist by its instance name in the released database, which
    # escapes the brackets of a name read from the netlist
    def database_register(name):
        source = new.by_instance.get(name)
        if source in old.by_source:
            name = old.by_source[source]
        elif name not in old.cells and name not in new_registers:
            fail(f"register {name} of the new netlist has no instance in the released one")
        return escaped(name)

    # Walk each cone back to register outputs, ports and macro pins
    cells, leaves, order = {}, {}, []

    def walk(net):
        if net in leaves:
            return
        leaf = new.leaf(net)
        if leaf is not None:
            _, name, pin = new.driver[net] if new.driver[net][0] == "cell" else (None, net, "")
            if leaf[0] == "register":
                leaves[net] = ("register", database_register(name), pin)
            elif leaf[0] == "port":
                leaves[net] = ("port", leaf[1], "")
            else:
                leaves[net] = ("macro", name, pin)
            return
        _, name, _ = new.driver[net]
        if name in cells:
            return
        master, pins = new.cells[name]
        cells[name] = master
        for input_pin, input_net in pins.items():
            if new.is_input(master, input_pin):
                walk(input_net)
        order.append(name)

    patched = []
    for key in changed + added:
        name, pin, net = new_ends[key]
        if pin in CLOCK_PINS:
            continue
        walk(net)
        patched.append((database_register(name), pin, net))

    # Nets driven by the copied cells and by new registers get names of their own
    driven = {}
    for name in order + sorted(new_registers):
        master, pins = new.cells[name]
        for pin, net in pins.items():
            if not new.is_input(master, pin):
                driven[net] = f"{args.prefix}net{net.strip('_')}"

    def database_net(net):
        if net in driven:
            return ("new", driven[net], "")
        if net in leaves:
            return leaves[net]
        fail(f"net {net} of the cones maps to nothing in the database")

    cell_lines = []
    for name in order:
        master, pins = new.cells[name]
        connections = [(pin, database_net(net)) for pin, net in sorted(pins.items())]
        cell_lines.append((f"{args.prefix}{name.strip('_')}", master, connections))
    endpoint_lines = [(register, pin, database_net(net)) for register, pin, net in patched]
    register_lines = []
    for name, master in sorted(new_registers.items()):
        register_lines.append((database_register(name), master, driven[new.cells[name][1]["QN"]]))

    with open(args.out, "w") as out:
        out.write(f"# Generated by flow/eco_cones.py from {args.old} and {args.new}\n")
        out.write(f"set eco_new_registers {tcl_word(register_lines)}\n")
        out.write(f"set eco_cells {tcl_word(cell_lines)}\n")
        out.write(f"set eco_endpoints {tcl_word(endpoint_lines)}\n")
        out.write(f"set eco_removed_registers {tcl_word([escaped(name) for name in removed_registers])}\n")
    with open(args.report, "w") as report:
        report.write(f"Endpoints compared: {len(new_ends)}, restructured and proved equal: "
                     f"{len(restructured) - len(unequal)}\n")
        report.write(f"Changed register inputs: {len(changed)}\n")
        for key in changed:
            report.write(f"  changed {' '.join(key[1:])}\n")
        report.write(f"New registers: {len(new_registers)}\n")
        for name, master in sorted(new_registers.items()):
            report.write(f"  new {name} {master}\n")
        report.write(f"Registers taken out: {len(removed_registers)}\n")
        for name in removed_registers:
            report.write(f"  removed {name} {old.cells[name][0]}\n")
        report.write(f"Cone cells copied: {len(order)}\n")
        for name in order:
            report.write(f"  cell {args.prefix}{name.strip('_')} {new.cells[name][0]}\n")
        report.write(f"Leaf nets: {len(leaves)}\n")
        for net, leaf in sorted(leaves.items()):
            report.write(f"  leaf {net} {' '.join(leaf)}\n")
    print(f"{len(changed)} changed, {len(new_registers)} new and {len(removed_registers)} removed registers, "
          f"{len(order)} cone cells, "
          f"{len(leaves)} leaf nets; wrote {args.out}", flush=True)


if __name__ == "__main__":
    main()
