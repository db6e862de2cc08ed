#!/usr/bin/env python3
import argparse
import collections
import glob
import gzip
import hashlib
import os
import re
import subprocess
import sys

import numpy

FUNCTION = re.compile(r"^([A-Z0-9]+?)x(?:\d+p\d+|\d+|p\d+)[A-Z]*_ASAP7_75t_[A-Z]+$")
SEQUENTIAL = ("DFF", "SDF", "DLL", "DHL", "ICG")
MACROS = ("fakeram_",)
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


# NETLIST
class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.cells = {}          # name: (master, {pin: net})
        self.driver = {}         # net: (cell, pin), or ("port", name)
        self.loads = collections.defaultdict(list)
        self.read(path)

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = re.findall(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-F]+|\d+|[^\s]", text)
        position = 0

        def name_at(index):
            token = tokens[index]
            if token.startswith("\\"):
                token = token[1:]
            if index + 3 < len(tokens) and tokens[index + 1] == "[" and tokens[index + 3] == "]" \
                    and tokens[index + 2].isdigit():
                return token + "[" + tokens[index + 2] + "]", index + 4
            return token, index + 1

        while position < len(tokens):
            token = tokens[position]
            if token in ("module", "endmodule"):
                position = tokens.index(";", position) + 1 if token == "module" else position + 1
                continue
            if token in ("input", "output", "wire", "inout"):
                end = tokens.index(";", position)
                low = high = None
                index = position + 1
                if tokens[index] == "[":
                    high, low = int(tokens[index + 1]), int(tokens[index + 3])
                    index += 5
                names = [tokens[item].lstrip("\\") for item in range(index, end) if tokens[item] != ","]
                if token != "wire":
                    for name in names:
                        if high is None:
                            bits = [name]
                        else:
                            step = 1 if low <= high else -1
                            bits = [f"{name}[{bit}]" for bit in range(low, high + step, step)]
                        (self.inputs if token == "input" else self.outputs).extend(bits)
                position = end + 1
                continue
            if token == "assign":
                raise SystemExit(f"{path}: assign statements are not expected in a mapped netlist")
            # Instance: MASTER NAME ( .PIN(NET), ... );
            master = token
            name, position = name_at(position + 1)
            if tokens[position] != "(":
                raise SystemExit(f"{path}: cannot parse the instance {name} of {master}")
            position += 1
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    raise SystemExit(f"{path}: cannot parse a pin of {name}")
                pin = tokens[position + 1]
                position += 3
                nets = []
                if tokens[position] == "{":
                    position += 1
                    while tokens[position] != "}":
                        if tokens[position] == ",":
                            position += 1
                            continue
                        net, position = name_at(position)
                        nets.append(net)
                    position += 1
                elif tokens[position] != ")":
                    net, position = name_at(position)
                    nets.append(net)
                if tokens[position] != ")":
                    raise SystemExit(f"{path}: cannot parse the pin {pin} of {name}")
                position += 1
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for offset, net in enumerate(nets):
                        pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
            position += 1
            if tokens[position] != ";":
                raise SystemExit(f"{path}: instance {name} does not end with a semicolon")
            position += 1
            self.cells[name] = (master, pins)
        for port in self.inputs:
            self.driver[port] = ("port", port)
        for cell, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if is_output(master, pin):
                    if net in self.driver:
                        raise SystemExit(f"{path}: net {net} has two drivers")
                    self.driver[net] = (cell, pin)
                else:
                    self.loads[net].append((cell, pin))


def function(master):
    match = FUNCTION.match(master)
    return match.group(1) if match else master


def is_output(master, pin):
    if master.startswith(MACROS):
        return pin.startswith("rd_out")
    return pin in OUTPUT_PINS


def kind(master):
    if master.startswith(MACROS):
        return "macro"
    base = function(master)
    if base.startswith(("TIEHI", "TIELO")):
        return "tie"
    if base.startswith(SEQUENTIAL):
        return "register" if not base.startswith("ICG") else "gate"
    return "logic"


def registers(path):
    """Instance of each register bit by its RTL name, from the synthesis register record."""
    by_source = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        source, fate, instance, pin, polarity = line.rstrip("\n").split("\t")[:5]
        if fate != "kept" or pin != "QN" or polarity != "inverted":
            raise SystemExit(f"{path}: register {source} is {fate}, {pin}, {polarity}; only kept QN flops are handled")
        by_source[source] = instance
    return by_source


# STRUCTURAL CLASSES
# Every net gets a class: ports, register and macro outputs and constants by name, and gate outputs
# by their function, output pin and the classes of their inputs, with commutative inputs sorted.
# Nets of the two netlists with one class compute the same function of the same registers.
def input_key(base, pins):
    groups = collections.defaultdict(list)
    for pin, value in pins:
        if base in ("MAJ", "FA", "HA") or re.match(r"^(AND|OR|NAND|NOR|XOR|XNOR)\d+$", base):
            groups[""].append(value)
        elif re.match(r"^(AO|OA|AOI|OAI)\d+$", base):
            groups[pin[0]].append(value)
        else:
            groups[pin].append(value)
    if re.match(r"^(AO|OA|AOI|OAI)\d+$", base):
        return tuple(sorted((len(group), tuple(sorted(group, key=repr))) for group in groups.values()))
    return tuple((key, tuple(sorted(group, key=repr))) for key, group in sorted(groups.items()))


class Classes:
    def __init__(self, netlist, register_names):
        self.netlist = netlist
        self.register_of = {instance: source for source, instance in register_names.items()}
        self.memo = {}

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.memo[current] = ("undriven", current)
                stack.pop()
                continue
            cell, pin = driver
            if cell == "port":
                self.memo[current] = ("port", pin)
                stack.pop()
                continue
            master, pins = self.netlist.cells[cell]
            role = kind(master)
            if role == "register":
                self.memo[current] = ("register", self.register_of.get(cell, cell), pin)
            elif role == "macro" or role == "gate":
                self.memo[current] = (role, cell, pin)
            elif role == "tie":
                self.memo[current] = ("constant", 1 if function(master).startswith("TIEHI") else 0)
            else:
                inputs = [(name, value) for name, value in pins.items() if not is_output(master, name)]
                pending = [value for _, value in inputs if value not in self.memo]
                if pending:
                    stack.extend(pending)
                    continue
                base = function(master)
                self.memo[current] = ("logic", base, pin, input_key(base, [(name, self.memo[value]) for name, value in inputs]))
            stack.pop()
        return self.memo[net]


# CELL FUNCTIONS
# Output functions come from the kit's Liberty, as expressions of !, * and + over the input pins.
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()]", text)
    position = 0

    def primary():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            return ("not", primary())
        if token == "(":
            value = disjunction()
            position += 1
            return value
        if token in ("0", "1"):
            return ("constant", int(token))
        return ("pin", token)

    def conjunction():
        nonlocal position
        terms = [primary()]
        while position < len(tokens) and tokens[position] in ("*", "^"):
            operator = "and" if tokens[position] == "*" else "xor"
            position += 1
            terms = [(operator, terms[0], primary())] if operator == "xor" else terms + [primary()]
        return terms[0] if len(terms) == 1 else ("and",) + tuple(terms)

    def disjunction():
        nonlocal position
        terms = [conjunction()]
        while position < len(tokens) and tokens[position] == "+":
            position += 1
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("or",) + tuple(terms)

    tree = disjunction()
    if position != len(tokens):
        raise SystemExit(f"cannot parse the Liberty function {text!r}")
    return tree


class Library:
    def __init__(self, platform):
        self.functions = {}
        paths = sorted(glob.glob(os.path.join(platform, "lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*")))
        if not paths:
            raise SystemExit(f"no Liberty files under {platform}")
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            cell = pin = None
            with opener(path, "rt") as lines:
                for line in lines:
                    match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                    if match:
                        cell = match.group(1)
                        continue
                    match = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                    if match:
                        pin = match.group(1)
                        continue
                    match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                    if match and cell and pin:
                        self.functions.setdefault(cell, {})[pin] = parse_function(match.group(1))

    def function(self, master, pin):
        if master not in self.functions or pin not in self.functions[master]:
            raise SystemExit(f"the kit gives no function for {master}/{pin}")
        return self.functions[master][pin]


def evaluate(tree, values):
    operator = tree[0]
    if operator == "pin":
        return values[tree[1]]
    if operator == "constant":
        return numpy.full(WORDS, ~numpy.uint64(0) if tree[1] else numpy.uint64(0), dtype=numpy.uint64)
    if operator == "not":
        return ~evaluate(tree[1], values)
    parts = [evaluate(item, values) for item in tree[1:]]
    result = parts[0]
    for part in parts[1:]:
        result = result & part if operator == "and" else result | part if operator == "or" else result ^ part
    return result


def smt(tree, names):
    operator = tree[0]
    if operator == "pin":
        return names[tree[1]]
    if operator == "constant":
        return "true" if tree[1] else "false"
    if operator == "not":
        return f"(not {smt(tree[1], names)})"
    return "(" + operator + " " + " ".join(smt(item, names) for item in tree[1:]) + ")"


# SIMULATION
# Both netlists run the same random patterns, with every source (port, register, macro output)
# drawn by its name. Nets whose values differ on any pattern differ in function; nets that agree
# are only candidates and are proved by the solver.
WORDS = 64
CANDIDATES = 16


def source_key(netlist, register_of, net):
    driver = netlist.driver.get(net)
    if driver is None:
        return ("undriven",)
    cell, pin = driver
    if cell == "port":
        return ("port", pin)
    master, _ = netlist.cells[cell]
    role = kind(master)
    if role == "register":
        return ("register", register_of.get(cell, cell), pin)
    if role in ("macro", "gate"):
        return (role, cell, pin)
    if role == "tie":
        return ("constant", 1 if function(master).startswith("TIEHI") else 0)
    return None


def pattern(key):
    seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest()[:8], "little")
    generator = numpy.random.default_rng(seed)
    words = generator.integers(0, 2**64, size=WORDS, dtype=numpy.uint64)
    # Half the words lean to 0 or to 1 per source, so that wide decodes also toggle.
    for index in range(WORDS // 2, WORDS):
        extra = generator.integers(0, 2**64, size=2, dtype=numpy.uint64)
        words[index] = words[index] & extra[0] & extra[1] if generator.random() < 0.5 else words[index] | extra[0] | extra[1]
    return words


def topological(netlist):
    """Logic cells in an order where each comes after the drivers of its inputs."""
    order = []
    done = set()
    for start in netlist.cells:
        if start in done or kind(netlist.cells[start][0]) != "logic":
            continue
        stack = [(start, False)]
        while stack:
            cell, expanded = stack.pop()
            if cell in done:
                continue
            if expanded:
                done.add(cell)
                order.append(cell)
                continue
            stack.append((cell, True))
            master, pins = netlist.cells[cell]
            for pin, net in pins.items():
                if is_output(master, pin):
                    continue
                driver = netlist.driver.get(net)
                if driver and driver[0] != "port" and driver[0] not in done \
                        and kind(netlist.cells[driver[0]][0]) == "logic":
                    stack.append((driver[0], False))
    return order


def simulate(netlist, register_of, library, order):
    values = {}
    for net in netlist.driver:
        key = source_key(netlist, register_of, net)
        if key is None:
            continue
        if key[0] == "constant":
            values[net] = evaluate(("constant", key[1]), {})
        elif key[0] == "undriven":
            values[net] = evaluate(("constant", 0), {})
        else:
            values[net] = pattern(key)
    for cell in order:
        master, pins = netlist.cells[cell]
        inputs = {}
        for pin, net in pins.items():
            if not is_output(master, pin):
                inputs[pin] = values[net] if net in values else evaluate(("constant", 0), {})
        for pin, net in pins.items():
            if is_output(master, pin):
                values[net] = evaluate(library.function(master, pin), inputs)
    return values


# PROOFS
class Solver:
    """The solver holds both netlists as definitions, sharing sources and the nets that match by
    structure, and is asked one pair of nets at a time."""

    def __init__(self):
        self.process = subprocess.Popen(["z3", "-in"], stdin=subprocess.PIPE, stdout=subprocess.PIPE, text=True)
        self.names = {}
        self.sources = {}
        self.asked = self.proved = 0

    def send(self, text):
        self.process.stdin.write(text + "\n")

    def name(self, side, net):
        key = (side, net)
        if key not in self.names:
            self.names[key] = f"n{len(self.names)}"
        return self.names[key]

    def define(self, netlist, side, register_of, library, order, alias):
        """alias maps a net of this side to a name already defined, or None."""
        for net in netlist.driver:
            key = source_key(netlist, register_of, net)
            if key is None:
                continue
            if key[0] in ("constant", "undriven"):
                self.names[(side, net)] = "true" if key == ("constant", 1) else "false"
                continue
            source = f"s{len(self.sources)}" if key not in self.sources else self.sources[key]
            if key not in self.sources:
                self.sources[key] = source
                self.send(f"(declare-const {source} Bool)")
            self.names[(side, net)] = source
        for cell in order:
            master, pins = netlist.cells[cell]
            names = {}
            for pin, net in pins.items():
                if not is_output(master, pin):
                    names[pin] = alias.get(net) or self.name(side, net)
            for pin, net in pins.items():
                if is_output(master, pin) and net not in alias:
                    self.send(f"(declare-const {self.name(side, net)} Bool)")
                    self.send(f"(assert (= {self.name(side, net)} {smt(library.function(master, pin), names)}))")

    def equal(self, first, second):
        self.asked += 1
        self.send(f"(push 1)\n(assert (not (= {first} {second})))\n(check-sat)\n(pop 1)")
        self.process.stdin.flush()
        answer = self.process.stdout.readline().strip()
        if answer not in ("sat", "unsat"):
            raise SystemExit(f"the solver answered {answer!r}")
        self.proved += answer == "unsat"
        return answer == "unsat"

    def close(self):
        self.process.stdin.close()
        self.process.wait()


# ENDPOINTS
def endpoints(netlist, register_names):
    """Data endpoints by a name shared between netlists: register D, clock gate enables, macro
    inputs and output ports."""
    found = {}
    instance_source = {instance: source for source, instance in register_names.items()}
    for cell, (master, pins) in netlist.cells.items():
        role = kind(master)
        for pin, net in pins.items():
            if is_output(master, pin):
                continue
            if role == "register" and pin == "D":
                found[("register", instance_source[cell], pin)] = (cell, pin, net)
            elif role == "gate" and pin in ("ENA", "SE"):
                found[("gate", cell, pin)] = (cell, pin, net)
            elif role == "macro" and pin != "clk":
                found[("macro", cell, pin)] = (cell, pin, net)
    for port in netlist.outputs:
        found[("port", port, "")] = ("port", port, port)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start-synth", required=True, help="folder of the start's synthesis")
    parser.add_argument("--synth", required=True, help="folder of the new synthesis")
    parser.add_argument("--layout", required=True, help="netlist of the start database")
    parser.add_argument("--platform", required=True, help="the kit's platform folder, for the cell functions")
    parser.add_argument("--top", default="hhd")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    old = Netlist(os.path.join(options.start_synth, options.top + ".v"))
    new = Netlist(os.path.join(options.synth, options.top + ".v"))
    layout = Netlist(options.layout)
    old_registers = registers(os.path.join(options.start_synth, "registers.tsv"))
    new_registers = registers(os.path.join(options.synth, "registers.tsv"))
    if sorted(old.inputs) != sorted(new.inputs) or sorted(old.outputs) != sorted(new.outputs):
        raise SystemExit("the two netlists have different ports")

    library = Library(options.platform)
    old_register_of = {instance: source for source, instance in old_registers.items()}
    new_register_of = {instance: source for source, instance in new_registers.items()}

    def layout_has(cell, pin):
        # The scan stage swaps every DFFHQN for its SDFH twin under the same name.
        twin = {"SDFH": "DFFHQN"}
        return cell in layout.cells and pin in layout.cells[cell][1] \
            and twin.get(function(layout.cells[cell][0]), function(layout.cells[cell][0])) == function(old.cells[cell][0])

    def in_layout(net):
        driver = old.driver[net]
        return driver[0] == "port" or layout_has(*driver)

    # Matches by structure
    old_classes = Classes(old, old_registers)
    new_classes = Classes(new, new_registers)
    old_nets = collections.defaultdict(list)
    for net in old.driver:
        old_nets[old_classes.of(net)].append(net)
    structural = {}
    for net in new.driver:
        klass = new_classes.of(net)
        if klass in old_nets:
            structural[net] = sorted(old_nets[klass], key=lambda candidate: not in_layout(candidate))[0]

    # Matches by function
    old_order = topological(old)
    new_order = topological(new)
    old_values = simulate(old, old_register_of, library, old_order)
    new_values = simulate(new, new_register_of, library, new_order)
    by_signature = collections.defaultdict(list)
    for net, value in old_values.items():
        by_signature[value.tobytes()].append(net)
    solver = Solver()
    solver.define(old, "old", old_register_of, library, old_order, {})
    alias = {net: solver.names[("old", old_net)] for net, old_net in structural.items()}
    solver.define(new, "new", new_register_of, library, new_order, alias)

    def solver_name(side, net):
        return alias.get(net, solver.names[(side, net)]) if side == "new" else solver.names[(side, net)]

    def same(net, old_net):
        if structural.get(net) is not None and new_classes.of(net) == old_classes.of(old_net):
            return True
        if net not in new_values or old_net not in old_values:
            return False
        if new_values[net].tobytes() != old_values[old_net].tobytes():
            return False
        return solver.equal(solver_name("new", net), solver_name("old", old_net))

    found = {}

    def match(net):
        """A net of the start's synthesis with the function of this new net, or None."""
        if net in structural:
            return structural[net]
        if net in found:
            return found[net]
        found[net] = None
        if net in new_values:
            # Nets that share a signature are mostly near-constant decodes, so those driven by the
            # same kind of gate are tried first.
            driver = new.driver[net]
            kind_of = function(new.cells[driver[0]][0]) if driver[0] != "port" else "port"

            def order(candidate):
                cell = old.driver[candidate][0]
                return (function(old.cells[cell][0]) != kind_of if cell != "port" else True, not in_layout(candidate))

            candidates = sorted(by_signature.get(new_values[net].tobytes(), []), key=order)
            for candidate in candidates[:CANDIDATES]:
                if solver.equal(solver_name("new", net), solver_name("old", candidate)):
                    found[net] = candidate
                    break
        return found[net]

    # CHANGED ENDPOINTS
    old_ends = endpoints(old, old_registers)
    new_ends = endpoints(new, new_registers)
    added = sorted(set(new_registers) - set(old_registers))
    removed = sorted(set(old_registers) - set(new_registers))
    changed = []
    for key, (cell, pin, net) in sorted(new_ends.items()):
        if key[0] == "register" and key[1] in added:
            continue
        if key not in old_ends:
            raise SystemExit(f"endpoint {key} of the new netlist has no counterpart in the start")
        if not same(net, old_ends[key][2]):
            changed.append((key, cell, pin, net))
    for source in added + removed:
        if source in added and source in old_registers:
            raise SystemExit(f"register {source} is both new and old")

    # Clocks of kept registers must not change.
    for source in set(old_registers) & set(new_registers):
        old_clock = old_classes.of(old.cells[old_registers[source]][1]["CLK"])
        new_clock = new_classes.of(new.cells[new_registers[source]][1]["CLK"])
        if old_clock != new_clock:
            raise SystemExit(f"register {source} changes its clock, which the patch does not handle")

    # LAYOUT REFERENCES
    # A net of the start's synthesis is found in the database through its driver: the same cell and
    # output pin, a register, a macro or a port. A driver that the flow removed is copied.
    patch_cells = []
    patch_nets = {}
    copied_old = []

    def new_net(key):
        if key not in patch_nets:
            patch_nets[key] = f"eco_net_{len(patch_nets) + 1}"
        return patch_nets[key]

    def old_reference(net):
        driver = old.driver.get(net)
        if driver is None:
            raise SystemExit(f"net {net} of the start's synthesis has no driver")
        cell, pin = driver
        if cell == "port":
            return ["port", pin]
        master, pins = old.cells[cell]
        role = kind(master)
        if role == "tie":
            return ["constant", "1" if function(master).startswith("TIEHI") else "0"]
        if layout_has(cell, pin):
            return ["pin", cell, pin]
        if role != "logic":
            raise SystemExit(f"{role} {cell} of the start is missing from the database")
        name = new_net(("old", net))
        if ("old", net) not in copied:
            copied.add(("old", net))
            connections = [[input_pin, old_reference(value)] for input_pin, value in pins.items()
                           if not is_output(master, input_pin)]
            outputs = [[output_pin, ["new", new_net(("old", value))]] for output_pin, value in pins.items()
                       if is_output(master, output_pin)]
            patch_cells.append([f"eco_{len(patch_cells) + 1}", master, ["old", cell], outputs, connections])
            copied_old.append(cell)
        return ["new", name]

    def reference(net):
        old_net = match(net)
        if old_net is not None:
            return old_reference(old_net)
        driver = new.driver.get(net)
        if driver is None:
            raise SystemExit(f"net {net} of the new synthesis has no driver")
        cell, pin = driver
        master, pins = new.cells[cell]
        role = kind(master)
        if role == "register":
            return ["new", new_net(("new", net))]
        if role != "logic":
            raise SystemExit(f"net {net} comes from the {role} {cell}, which the start lacks")
        name = new_net(("new", net))
        if ("new", net) not in copied:
            copied.add(("new", net))
            connections = [[input_pin, reference(value)] for input_pin, value in pins.items()
                           if not is_output(master, input_pin)]
            outputs = [[output_pin, ["new", new_net(("new", value))]] for output_pin, value in pins.items()
                       if is_output(master, output_pin)]
            patch_cells.append([f"eco_{len(patch_cells) + 1}", master, ["new", cell], outputs, connections])
        return ["new", name]

    copied = set()
    sys.setrecursionlimit(20000)
    reconnect = []
    for key, cell, pin, net in changed:
        if key[0] == "port":
            target = ["port", key[1]]
        elif key[0] == "register":
            target = ["pin", old_registers[key[1]], pin]
        else:
            target = ["pin", key[1], pin]
        if target[0] == "pin" and not layout_has(target[1], target[2]):
            raise SystemExit(f"endpoint {target[1]}/{target[2]} is missing from the database")
        reconnect.append([target, reference(net)])

    flops = []
    for source in added:
        cell = new_registers[source]
        master, pins = new.cells[cell]
        clock = new_classes.of(pins["CLK"])
        if clock[0] == "port":
            clock_reference = ["port", clock[1]]
        elif clock[0] == "gate" and layout_has(clock[1], clock[2]):
            clock_reference = ["pin", clock[1], clock[2]]
        else:
            raise SystemExit(f"new register {source} is clocked from {clock}, which the patch does not handle")
        flops.append([cell, master, source, clock_reference, reference(pins["D"]),
                      ["new", new_net(("new", pins["QN"]))]])

    # Every patch net that cells read must have a driver in the patch.
    driven = {entry[1][1] for cell in patch_cells for entry in cell[3]} | {flop[5][1] for flop in flops}
    for cell in patch_cells:
        for _, signal in cell[4]:
            if signal[0] == "new" and signal[1] not in driven:
                raise SystemExit(f"patch net {signal[1]} has no driver")

    # REPORTS
    os.makedirs(options.out, exist_ok=True)
    by_register = collections.defaultdict(list)
    for key, cell, pin, net in changed:
        by_register[key[0] + " " + re.sub(r"\[\d+\]$", "", key[1])].append(key[1])
    with open(os.path.join(options.out, "endpoints.rpt"), "w") as report:
        report.write(f"start synthesis {old.path}: {len(old.cells)} cells, {len(old_registers)} registers\n")
        report.write(f"new synthesis {new.path}: {len(new.cells)} cells, {len(new_registers)} registers\n")
        report.write(f"nets of the new synthesis matched by structure: {len(structural)} of {len(new.driver)}\n")
        report.write(f"solver: {solver.proved} of {solver.asked} pairs proved equal\n")
        report.write(f"changed endpoints {len(changed)}, in {len(by_register)} groups\n")
        for group, names in sorted(by_register.items()):
            report.write(f"  {group}: {len(names)} ({' '.join(sorted(names)) if len(names) <= 4 else 'bits'})\n")
        report.write(f"new registers {len(added)}\n")
        for source in added:
            report.write(f"  {source}\n")
        report.write(f"removed registers {len(removed)}\n")
        for source in removed:
            report.write(f"  {source}\n")
        masters = collections.Counter(cell[1] for cell in patch_cells)
        report.write(f"patch cells {len(patch_cells)}, of them {len(copied_old)} copied from the start's synthesis\n")
        for master, count in sorted(masters.items()):
            report.write(f"  {master} {count}\n")

    def tcl(value):
        if isinstance(value, list):
            return "{" + " ".join(tcl(item) for item in value) + "}"
        text = str(value)
        if re.search(r"[{}\\\s]", text) or not text:
            raise SystemExit(f"name {text!r} cannot be written as a plain Tcl word")
        return text

    with open(os.path.join(options.out, "patch.tcl"), "w") as patch:
        patch.write("set patch_cells {\n")
        for cell in patch_cells:
            patch.write("    " + tcl(cell) + "\n")
        patch.write("}\nset patch_flops {\n")
        for flop in flops:
            patch.write("    " + tcl(flop) + "\n")
        patch.write("}\nset patch_endpoints {\n")
        for entry in reconnect:
            patch.write("    " + tcl(entry) + "\n")
        patch.write("}\nset patch_removed {\n")
        for source in removed:
            patch.write("    " + tcl(old_registers[source]) + "\n")
        patch.write("}\n")
    solver.close()
    print(open(os.path.join(options.out, "endpoints.rpt")).read(), end="")


if __name__ == "__main__":
    main()
