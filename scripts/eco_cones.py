#!/usr/bin/env python3
# Functional ECO edits from two synthesized netlists

import argparse
import collections
import gzip
import json
import os
import random
import re
import subprocess
import sys

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(HI|LO)")
WALK_THROUGH = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR)\d$|^(MAJ|FA|HA)$")
GROUPED = re.compile(r"^(AO|OA|AOI|OAI)\d+$")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


class EcoError(Exception):
    pass


def fail(message):
    raise EcoError(message)


# Read the pins of every master from LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"name": words[1], "class": "", "pins": {}}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "PIN":
                    pin = {"direction": "INPUT", "use": "SIGNAL"}
                    master["pins"][words[1]] = pin
                elif words[0] == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    pin["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] in master["pins"]:
                        pin = None
                    elif words[1] == master["name"]:
                        master = None
    for master in masters.values():
        buses = collections.defaultdict(list)
        for name in master["pins"]:
            match = re.match(r"^(.+)\[(\d+)\]$", name)
            if match:
                buses[match.group(1)].append(int(match.group(2)))
        master["buses"] = {bus: sorted(bits, reverse=True) for bus, bits in buses.items()}
    return masters


# Function of a master: its name without drive strength and threshold flavour
def function_of(master_name):
    match = re.match(r"^(.*?)x\d+(p\d+)?(DC|f)?_ASAP7_75t_[A-Z]+$", master_name)
    return match.group(1) if match else master_name


class Netlist:
    def __init__(self, path, masters):
        self.path = path
        self.masters = masters
        self.ports = {}
        self.port_bits = {}
        self.vectors = {}
        self.escaped = set()
        self.cells = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.aliases = {}
        self.read()
        self.link()

    # Split the text into tokens, with escaped names marked
    def tokens(self):
        with open(self.path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for match in TOKEN.finditer(text):
            escaped, word, based, number, symbol = match.groups()
            if escaped is not None:
                self.escaped.add(escaped)
                yield ("id", escaped)
            elif word is not None:
                yield ("id", word)
            elif based is not None:
                yield ("const", based)
            elif number is not None:
                yield ("num", number)
            else:
                yield ("sym", symbol)

    # Group the tokens into statements
    def statements(self):
        statement = []
        for token in self.tokens():
            statement.append(token)
            if token == ("sym", ";") or token == ("id", "endmodule"):
                yield statement
                statement = []

    def read(self):
        for statement in self.statements():
            keyword = statement[0][1]
            if keyword in ("module", "endmodule"):
                continue
            if keyword in ("input", "output", "inout", "wire"):
                self.read_declaration(statement)
            elif keyword == "assign":
                self.read_assign(statement)
            else:
                self.read_instance(statement)

    def read_declaration(self, statement):
        keyword = statement[0][1]
        position = 1
        width = None
        if statement[position] == ("sym", "["):
            msb = int(statement[position + 1][1])
            lsb = int(statement[position + 3][1])
            width = (msb, lsb)
            position += 5
        names = [value for kind, value in statement[position:] if kind == "id"]
        for name in names:
            if width:
                self.vectors[name] = width
            if keyword != "wire":
                self.ports[name] = keyword
                step = -1 if width and width[0] >= width[1] else 1
                bits = [f"{name}[{index}]" for index in range(width[0], width[1] + step, step)] if width else [name]
                for bit in bits:
                    self.port_bits[bit] = keyword

    # Expand an expression into bit names, the most significant first
    def expand(self, tokens):
        if not tokens:
            return []
        if tokens[0] == ("sym", "{"):
            bits = []
            depth = 0
            part = []
            for token in tokens[1:-1]:
                if token == ("sym", "{"):
                    depth += 1
                elif token == ("sym", "}"):
                    depth -= 1
                if token == ("sym", ",") and depth == 0:
                    bits.extend(self.expand(part))
                    part = []
                else:
                    part.append(token)
            bits.extend(self.expand(part))
            return bits
        kind, value = tokens[0]
        if kind == "const":
            size, _, digits = value.partition("'")
            base = digits[0].lower()
            digits = digits[1:].replace("_", "")
            if re.search(r"[xXzZ]", digits):
                fail(f"{self.path}: constant {value} holds x or z")
            number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
            size = int(size) if size else 32
            return [f"'{(number >> index) & 1}" for index in range(size - 1, -1, -1)]
        if kind == "num":
            return [f"'{(int(value) >> index) & 1}" for index in range(31, -1, -1)]
        if len(tokens) == 1:
            if value in self.vectors:
                msb, lsb = self.vectors[value]
                step = -1 if msb >= lsb else 1
                return [f"{value}[{index}]" for index in range(msb, lsb + step, step)]
            return [value]
        if tokens[1] == ("sym", "[") and tokens[3] == ("sym", "]"):
            return [f"{value}[{tokens[2][1]}]"]
        if tokens[1] == ("sym", "[") and tokens[3] == ("sym", ":"):
            msb = int(tokens[2][1])
            lsb = int(tokens[4][1])
            step = -1 if msb >= lsb else 1
            return [f"{value}[{index}]" for index in range(msb, lsb + step, step)]
        fail(f"{self.path}: cannot read the expression {' '.join(str(token[1]) for token in tokens)}")

    def read_assign(self, statement):
        equal = statement.index(("sym", "="))
        left = self.expand(statement[1:equal])
        right = self.expand(statement[equal + 1:-1])
        if len(left) != len(right):
            fail(f"{self.path}: assign of {len(right)} bits to {len(left)}")
        for target, source in zip(left, right):
            self.aliases[target] = source

    def read_instance(self, statement):
        master_name = statement[0][1]
        if statement[1] == ("sym", "#"):
            fail(f"{self.path}: parameters on an instance of {master_name}")
        name = statement[1][1]
        if master_name not in self.masters:
            fail(f"{self.path}: {name} is of {master_name}, which no LEF holds")
        master = self.masters[master_name]
        pins = {}
        position = 3
        while position < len(statement) and statement[position] == ("sym", "."):
            pin = statement[position + 1][1]
            depth = 0
            start = position + 3
            end = start
            while True:
                token = statement[end]
                if token == ("sym", "("):
                    depth += 1
                elif token == ("sym", ")"):
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            bits = self.expand(statement[start:end])
            if pin in master["buses"]:
                indices = master["buses"][pin]
                if len(bits) != len(indices):
                    fail(f"{self.path}: {name}/{pin} joins {len(bits)} bits to {len(indices)}")
                for index, bit in zip(indices, bits):
                    pins[f"{pin}[{index}]"] = bit
            elif pin in master["pins"]:
                if len(bits) != 1:
                    fail(f"{self.path}: {name}/{pin} joins {len(bits)} bits to one")
                pins[pin] = bits[0]
            else:
                fail(f"{self.path}: {master_name} has no pin {pin}")
            position = end + 1
            if statement[position] == ("sym", ","):
                position += 1
        if name in self.cells:
            fail(f"{self.path}: two instances named {name}")
        self.cells[name] = {"master": master_name, "pins": pins}

    # Find the driver and loads of every net
    def link(self):
        for name, cell in self.cells.items():
            master = self.masters[cell["master"]]
            for pin, net in cell["pins"].items():
                net = self.resolve(net)
                cell["pins"][pin] = net
                if master["pins"][pin]["direction"] == "OUTPUT":
                    if net in self.driver:
                        fail(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for bit, direction in self.port_bits.items():
            if direction == "input":
                self.driver[bit] = ("", bit)

    def resolve(self, net):
        seen = set()
        while net in self.aliases:
            if net in seen:
                fail(f"{self.path}: assigns form a loop at {net}")
            seen.add(net)
            net = self.aliases[net]
        return net

    def master_of(self, cell_name):
        return self.masters[self.cells[cell_name]["master"]]

    def input_pins(self, cell_name):
        master = self.master_of(cell_name)
        return [pin for pin in self.cells[cell_name]["pins"] if master["pins"][pin]["direction"] != "OUTPUT"]

    def is_register(self, cell_name):
        return bool(FLOP.match(self.cells[cell_name]["master"]))

    def is_block(self, cell_name):
        return self.master_of(cell_name)["class"].startswith("BLOCK")

    def registers(self):
        return {register_key(name): name for name in self.cells if self.is_register(name)}


def register_key(name):
    return REGISTER_SUFFIX.sub("", name)


# Structural signatures of nets, with buffers and inverter pairs seen through
class Signatures:
    def __init__(self, netlist, table):
        self.netlist = netlist
        self.table = table
        self.memo = {}

    def intern(self, key):
        if key not in self.table["ids"]:
            self.table["ids"][key] = len(self.table["keys"])
            self.table["keys"].append(key)
        return self.table["ids"][key]

    def leaf(self, net):
        netlist = self.netlist
        if net.startswith("'"):
            return ("const", net[1])
        if net not in netlist.driver:
            fail(f"{netlist.path}: net {net} has no driver")
        cell, pin = netlist.driver[net]
        if cell == "":
            return ("port", net)
        master_name = netlist.cells[cell]["master"]
        if netlist.is_register(cell):
            return ("register", register_key(cell), pin)
        if netlist.is_block(cell):
            return ("macro", cell, pin)
        if CLOCK_GATE.match(master_name):
            return ("clock_gate", cell, pin)
        return None

    # Inputs in the order that makes like gates compare alike
    def canonical_inputs(self, function, inputs):
        if SYMMETRIC.match(function):
            return tuple(sorted(inputs.values()))
        if GROUPED.match(function):
            groups = collections.defaultdict(list)
            for pin, signature in inputs.items():
                groups[pin[0]].append(signature)
            return tuple(sorted(tuple(sorted(group)) for group in groups.values()))
        return tuple(sorted(inputs.items()))

    def of(self, net):
        netlist = self.netlist
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = self.intern(leaf)
                stack.pop()
                continue
            cell, pin = netlist.driver[current]
            inputs = {input_pin: netlist.cells[cell]["pins"][input_pin] for input_pin in netlist.input_pins(cell)}
            waiting = [input_net for input_net in inputs.values() if input_net not in self.memo]
            if waiting:
                if len(stack) > 200000:
                    fail(f"{netlist.path}: a loop of logic passes through {cell}")
                stack.extend(waiting)
                continue
            stack.pop()
            function = function_of(netlist.cells[cell]["master"])
            signatures = {input_pin: self.memo[input_net] for input_pin, input_net in inputs.items()}
            if WALK_THROUGH.match(function) and len(signatures) == 1:
                self.memo[current] = next(iter(signatures.values()))
                continue
            if INVERTER.match(function) and len(signatures) == 1:
                inner = next(iter(signatures.values()))
                key = self.table["keys"][inner]
                if key[0] == "not":
                    self.memo[current] = key[1]
                else:
                    self.memo[current] = self.intern(("not", inner))
                continue
            self.memo[current] = self.intern((function, pin, self.canonical_inputs(function, signatures)))
        return self.memo[net]


# Endpoints of a netlist: register data pins, clock gate enables, macro inputs and output ports
def endpoints(netlist):
    found = {}
    for name, cell in netlist.cells.items():
        master = netlist.master_of(name)
        if netlist.is_register(name):
            key = register_key(name)
            for pin in netlist.input_pins(name):
                kind = "clock" if master["pins"][pin]["use"] == "CLOCK" else "register"
                found[(kind, key, pin)] = cell["pins"][pin]
        elif CLOCK_GATE.match(cell["master"]):
            for pin in netlist.input_pins(name):
                kind = "clock" if master["pins"][pin]["use"] == "CLOCK" else "clock_gate"
                found[(kind, name, pin)] = cell["pins"][pin]
        elif netlist.is_block(name):
            for pin in netlist.input_pins(name):
                kind = "clock" if master["pins"][pin]["use"] == "CLOCK" else "macro"
                found[(kind, name, pin)] = cell["pins"][pin]
    for bit, direction in netlist.port_bits.items():
        if direction == "output":
            found[("port", bit, "")] = netlist.resolve(bit)
    return found


# Read the output functions of the cells from Liberty
def read_liberty(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell is not None and pin is not None:
                    functions[cell][pin] = match.group(1)
    return functions


# Turn a Liberty function into Python on bit vectors and into Verilog
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[!*+^()']|[01])")


def translate(function, pins):
    tokens = FUNCTION_TOKEN.findall(function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    # Parse by precedence: xor below or, or below and, and below not
    def parse_or():
        left = parse_xor()
        while peek() == "+":
            take()
            right = parse_xor()
            left = ("|", left, right)
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            right = parse_and()
            left = ("^", left, right)
        return left

    def parse_and():
        left = parse_not()
        while peek() is not None and peek() not in ("+", "^", ")"):
            if peek() == "*":
                take()
            right = parse_not()
            left = ("&", left, right)
        return left

    def parse_not():
        if peek() == "!":
            take()
            return ("~", parse_not())
        token = take()
        if token == "(":
            inner = parse_or()
            if take() != ")":
                fail(f"unbalanced Liberty function {function}")
            node = inner
        elif token in ("0", "1"):
            node = ("const", token)
        elif token in pins:
            node = ("pin", token)
        else:
            fail(f"Liberty function {function} names {token}, which is no input")
        while peek() == "'":
            take()
            node = ("~", node)
        return node

    tree = parse_or()
    if position != len(tokens):
        fail(f"cannot read the Liberty function {function}")

    def python(node):
        kind = node[0]
        if kind == "pin":
            return f"v[{node[1]!r}]"
        if kind == "const":
            return "m" if node[1] == "1" else "0"
        if kind == "~":
            return f"(m ^ {python(node[1])})"
        return f"({python(node[1])} {kind} {python(node[2])})"

    def verilog(node, names):
        kind = node[0]
        if kind == "pin":
            return names[node[1]]
        if kind == "const":
            return f"1'b{node[1]}"
        if kind == "~":
            return f"~{verilog(node[1], names)}"
        return f"({verilog(node[1], names)} {kind} {verilog(node[2], names)})"

    return eval(f"lambda v, m: {python(tree)}"), (lambda names: verilog(tree, names))


class Functions:
    def __init__(self, liberty):
        self.liberty = liberty
        self.cache = {}

    def of(self, netlist, cell_name):
        master_name = netlist.cells[cell_name]["master"]
        if master_name not in self.cache:
            if master_name not in self.liberty:
                fail(f"no Liberty function for {master_name} ({cell_name})")
            pins = set(netlist.input_pins(cell_name)) | set(netlist.master_of(cell_name)["pins"])
            self.cache[master_name] = {pin: translate(text, pins) for pin, text in self.liberty[master_name].items()}
        return self.cache[master_name]


# Evaluate the given nets on random leaf values, shared by leaf between the netlists
def simulate(netlist, signatures, functions, nets, leaf_values, width):
    mask = (1 << width) - 1
    values = {}
    for start in nets:
        stack = [start]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            leaf = signatures.leaf(net)
            if leaf is not None:
                if leaf[0] == "const":
                    values[net] = mask if leaf[1] == "1" else 0
                else:
                    if leaf not in leaf_values:
                        leaf_values[leaf] = random_bits(width)
                    values[net] = leaf_values[leaf]
                stack.pop()
                continue
            cell, pin = netlist.driver[net]
            pins = netlist.cells[cell]["pins"]
            inputs = [pins[input_pin] for input_pin in netlist.input_pins(cell)]
            waiting = [input_net for input_net in inputs if input_net not in values]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            function = functions.of(netlist, cell).get(pin)
            if function is None:
                fail(f"{netlist.path}: {cell}/{pin} has no function")
            values[net] = function[0]({input_pin: values[pins[input_pin]] for input_pin in netlist.input_pins(cell)},
                                      mask) & mask
    return values


# Random leaf values in blocks of falling and rising density of ones, so that rare conditions
# such as wide compares are reached too
DENSITIES = (1, 1, 2, -2, 3, -3, 5, -5)


def random_bits(width):
    block = max(1, width // len(DENSITIES))
    value = 0
    for index, density in enumerate(DENSITIES):
        bits = random.getrandbits(block)
        for _ in range(abs(density) - 1):
            bits = bits & random.getrandbits(block) if density > 0 else bits | random.getrandbits(block)
        value |= bits << (index * block)
    return value & ((1 << width) - 1)


# Write the cones of the given endpoints as one combinational module over the leaves
def write_cones(netlist, signatures, functions, endpoint_nets, leaf_names, path):
    names = {}
    lines = []
    order = []
    seen = set()
    for start in endpoint_nets:
        stack = [(start, False)]
        while stack:
            net, done = stack.pop()
            if done:
                order.append(net)
                continue
            if net in seen:
                continue
            seen.add(net)
            leaf = signatures.leaf(net)
            if leaf is not None:
                if leaf[0] == "const":
                    names[net] = f"1'b{leaf[1]}"
                else:
                    names[net] = leaf_names[leaf]
                continue
            stack.append((net, True))
            cell, _ = netlist.driver[net]
            for input_pin in netlist.input_pins(cell):
                stack.append((netlist.cells[cell]["pins"][input_pin], False))
    for net in order:
        if net in names:
            continue
        names[net] = f"n{len(names)}"
        cell, pin = netlist.driver[net]
        pins = netlist.cells[cell]["pins"]
        function = functions.of(netlist, cell)[pin]
        expression = function[1]({input_pin: names[pins[input_pin]] for input_pin in netlist.input_pins(cell)})
        lines.append(f"  wire {names[net]} = {expression};")
    inputs = [f"  input {name};" for name in sorted(set(leaf_names.values()))]
    outputs = [f"  output e{index};" for index in range(len(endpoint_nets))]
    assigns = [f"  assign e{index} = {names[net]};" for index, net in enumerate(endpoint_nets)]
    ports = sorted(set(leaf_names.values())) + [f"e{index}" for index in range(len(endpoint_nets))]
    with open(path, "w") as handle:
        handle.write(f"module cones({', '.join(ports)});\n")
        handle.write("\n".join(inputs + outputs + lines + assigns) + "\nendmodule\n")


# Prove the endpoints that differ in structure alone equal, or name those that differ
def prove(old, new, old_signatures, new_signatures, functions, pairs, work):
    os.makedirs(work, exist_ok=True)
    leaves = set()
    for signatures, index in ((old_signatures, 0), (new_signatures, 1)):
        for pair in pairs:
            for net in cone_leaves(signatures, pair[index]):
                leaves.add(signatures.leaf(net))
    leaves.discard(None)
    leaf_names = {leaf: f"l{index}" for index, leaf in enumerate(sorted(leaf for leaf in leaves if leaf[0] != "const"))}
    write_cones(old, old_signatures, functions, [pair[0] for pair in pairs], leaf_names, f"{work}/old.v")
    write_cones(new, new_signatures, functions, [pair[1] for pair in pairs], leaf_names, f"{work}/new.v")
    for side in ("old", "new"):
        script = f"read_verilog {work}/{side}.v; hierarchy -top cones; proc; opt_clean; techmap; aigmap; " \
                 f"write_aiger -zinit -map {work}/{side}.map {work}/{side}.aig"
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                                env=dict(os.environ, TMPDIR="/tmp"))
        if result.returncode != 0:
            fail(f"writing the {side} cones as AIGER failed: {result.stderr.strip()[-400:]}")
    outputs = {}
    with open(f"{work}/new.map") as handle:
        for line in handle:
            words = line.split()
            if len(words) == 4 and words[0] == "output":
                outputs[int(words[1])] = int(words[3][1:])
    result = subprocess.run(["yosys-abc", "-c", f"&r {work}/old.aig; &cec {work}/new.aig"], capture_output=True,
                            text=True, env=dict(os.environ, TMPDIR="/tmp"))
    with open(f"{work}/cec.log", "w") as handle:
        handle.write(result.stdout + result.stderr)
    if re.search(r"Networks are equivalent", result.stdout):
        return None
    if re.search(r"Networks are NOT EQUIVALENT|Networks are not equivalent", result.stdout):
        match = re.search(r"zero-based number (\d+)", result.stdout)
        return outputs.get(int(match.group(1)), -1) if match else -1
    fail(f"the equivalence proof of the cones gave no verdict, see {work}/cec.log")


def cone_leaves(signatures, start):
    netlist = signatures.netlist
    stack = [start]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if signatures.leaf(net) is not None:
            yield net
            continue
        cell, _ = netlist.driver[net]
        for input_pin in netlist.input_pins(cell):
            stack.append(netlist.cells[cell]["pins"][input_pin])


# Prove the endpoints that random runs cannot tell apart equal, taking out each one that a
# counterexample names, or halving the set where none is named
def prove_all(old, new, old_signatures, new_signatures, functions, pairs, work):
    differing = []
    pending = [list(pairs)]
    while pending:
        group = pending.pop()
        while group:
            print(f"eco_cones: proving {len(group)} endpoints equal", flush=True)
            index = prove(old, new, old_signatures, new_signatures, functions, [pair[1:] for pair in group],
                          f"{work}/proof")
            if index is None:
                break
            if len(group) == 1:
                differing.append(group[0][0])
                break
            if index >= 0:
                print(f"eco_cones: {group[index][0]} differs", flush=True)
                differing.append(group[index][0])
                group = group[:index] + group[index + 1:]
            else:
                half = len(group) // 2
                pending.append(group[half:])
                group = group[:half]
    return differing


# Name of a database object as the database keeps it: an escaped Verilog name keeps its brackets escaped
def database_name(netlist, name):
    if "\\" in name or "/" in name or "{" in name or "}" in name or " " in name:
        fail(f"{netlist.path}: the name {name} cannot be written into Tcl")
    if name in netlist.escaped:
        return name.replace("[", "\\[").replace("]", "\\]")
    return name


def tcl_name(text):
    return "{" + text + "}"


# Trace a register's clock back through buffers and inverters to a clock gate or a port
def clock_root(netlist, net, clones=None):
    seen = set()
    while True:
        if net in seen:
            fail(f"{netlist.path}: the clock at {net} loops")
        seen.add(net)
        if net not in netlist.driver:
            fail(f"{netlist.path}: clock net {net} has no driver")
        cell, pin = netlist.driver[net]
        if cell == "":
            return ("port", net)
        master_name = netlist.cells[cell]["master"]
        if CLOCK_GATE.match(master_name):
            name = clones.get(cell, cell) if clones else cell
            return ("clock_gate", name)
        if WALK_THROUGH.match(master_name) or INVERTER.match(master_name):
            inputs = netlist.input_pins(cell)
            if len(inputs) != 1:
                fail(f"{netlist.path}: clock cell {cell} has {len(inputs)} inputs")
            net = netlist.cells[cell]["pins"][inputs[0]]
            continue
        fail(f"{netlist.path}: the clock at {net} passes through {cell} ({master_name})")


# Trace a clock back through clock gates too, to its port
def clock_port(netlist, net):
    while True:
        root = clock_root(netlist, net)
        if root[0] == "port":
            return root[1]
        net = netlist.cells[root[1]]["pins"]["CLK"]


def mangle(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


# Pair the clock gates of the database, with the copies the clock tree made, with those of synthesis
def clock_gate_copies(database, synthesized):
    mangled = {mangle(name): name for name in synthesized.cells if CLOCK_GATE.match(synthesized.cells[name]["master"])}
    copies = {}
    for name, cell in database.cells.items():
        if not CLOCK_GATE.match(cell["master"]):
            continue
        if name in synthesized.cells:
            copies[name] = name
            continue
        match = re.match(r"^clone_\d+_(.+)$", name)
        if not match or match.group(1) not in mangled:
            fail(f"{database.path}: clock gate {name} matches none of synthesis")
        copies[name] = mangled[match.group(1)]
    return copies


class Edits:
    def __init__(self, new, database, prefix):
        self.new = new
        self.database = database
        self.prefix = prefix
        self.lines = []
        self.net_names = {}
        self.cell_names = {}
        self.made_cells = {}
        self.used_names = set()
        self.ties = 0
        self.leaf_nets = 0
        self.database_registers = database.registers()
        self.register_names = {key: database_name(database, name) for key, name in self.database_registers.items()}
        self.new_registers = new.registers()
        self.added_registers = {}

    def fresh(self, text):
        name = self.prefix + mangle(text)
        base = name
        count = 1
        while name in self.used_names or name in self.database.cells or name in self.database.driver:
            count += 1
            name = f"{base}_{count}"
        self.used_names.add(name)
        return name

    def emit(self, line):
        self.lines.append(line)

    # Map a leaf of the new netlist onto a net of the database, as a Tcl variable
    def leaf_net(self, net, leaf, endpoint_label):
        if net in self.net_names:
            return self.net_names[net]
        kind = leaf[0]
        variable = f"leaf{self.leaf_nets}"
        self.leaf_nets += 1
        if kind == "const":
            cell = self.fresh(f"tie_{self.ties}")
            self.ties += 1
            master = "TIEHIx1_ASAP7_75t_R" if leaf[1] == "1" else "TIELOx1_ASAP7_75t_R"
            pin = "H" if leaf[1] == "1" else "L"
            net_name = self.fresh(f"tie_{self.ties}_net")
            self.emit(f"eco_add_cell {cell} {master}")
            self.emit(f"set {variable} [eco_add_net {net_name}]")
            self.emit(f"eco_connect {cell} {pin} ${variable}")
            self.made_cells[cell] = master
            return f"${variable}"
        if kind == "port":
            bit = leaf[1]
            if bit not in self.database.port_bits or self.database.port_bits[bit] != "input":
                fail(f"{endpoint_label}: input port {bit} is not in the database")
            loads = self.database.loads.get(self.database.resolve(bit), [])
            if len(loads) != 1 or not WALK_THROUGH.match(self.database.cells[loads[0][0]]["master"]):
                fail(f"{endpoint_label}: input port {bit} has no port buffer of its own in the database")
            buffer_name = loads[0][0]
            self.emit(f"set {variable} [eco_output_net {tcl_name(database_name(self.database, buffer_name))} Y "
                      f"{self.fresh(bit + '_buffered')}]")
        elif kind == "register":
            key, pin = leaf[1], leaf[2]
            if key in self.added_registers:
                return self.added_registers[key]
            if key not in self.database_registers:
                fail(f"{endpoint_label}: register {key} is in neither the database nor the added registers")
            register = self.database_registers[key]
            master = self.database.cells[register]["master"]
            if pin != "QN" or not master.startswith("SDFH"):
                fail(f"{endpoint_label}: register output {key}/{pin} maps onto no QN of a scan flop ({master})")
            self.emit(f"set {variable} [eco_output_net {tcl_name(self.register_names[key])} QN "
                      f"{self.fresh(key + '_qn')}]")
        elif kind == "macro":
            cell, pin = leaf[1], leaf[2]
            if cell not in self.database.cells:
                fail(f"{endpoint_label}: macro {cell} is not in the database")
            self.emit(f"set {variable} [eco_output_net {tcl_name(database_name(self.database, cell))} {tcl_name(pin)} "
                      f"{self.fresh(cell + '_' + pin)}]")
        else:
            fail(f"{endpoint_label}: the cone reaches {kind} {leaf[1]}, which cannot be a data leaf")
        self.net_names[net] = f"${variable}"
        return self.net_names[net]

    # Copy the cone behind a net of the new netlist, returning the Tcl reference of its database net
    def build(self, signatures, start, endpoint_label):
        new = self.new
        order = []
        stack = [(start, False)]
        seen = set()
        while stack:
            net, done = stack.pop()
            if done:
                order.append(net)
                continue
            if net in seen or net in self.net_names:
                continue
            seen.add(net)
            leaf = signatures.leaf(net)
            if leaf is not None:
                self.leaf_net(net, leaf, endpoint_label)
                continue
            cell, _ = new.driver[net]
            stack.append((net, True))
            if WALK_THROUGH.match(new.cells[cell]["master"]):
                stack.append((new.cells[cell]["pins"]["A"], False))
                continue
            for input_pin in new.input_pins(cell):
                stack.append((new.cells[cell]["pins"][input_pin], False))
        for net in order:
            if net in self.net_names:
                continue
            cell, pin = new.driver[net]
            master = new.cells[cell]["master"]

            # Leave out the buffers of synthesis, which were sized for loads that the copy lacks
            if WALK_THROUGH.match(master):
                self.net_names[net] = self.net_names[new.cells[cell]["pins"]["A"]]
                continue
            if cell not in self.cell_names:
                if FLOP.match(master) or new.is_block(cell):
                    fail(f"{endpoint_label}: {cell} ({master}) lies inside a cone")
                name = self.fresh(cell)
                self.cell_names[cell] = name
                self.made_cells[name] = master
                self.emit(f"eco_add_cell {name} {master}")
                for input_pin in new.input_pins(cell):
                    input_net = new.cells[cell]["pins"][input_pin]
                    self.emit(f"eco_connect {name} {input_pin} {self.net_names[input_net]}")
            variable = f"net{len(self.net_names)}"
            self.emit(f"set {variable} [eco_add_net {self.fresh(net)}]")
            self.emit(f"eco_connect {self.cell_names[cell]} {pin} ${variable}")
            self.net_names[net] = f"${variable}"
        return self.net_names[start]


def main():
    parser = argparse.ArgumentParser(description="Copy the changed registers' fan-in cones of a new synthesized "
                                     "netlist into a routed database, as a Tcl file of edits.")
    parser.add_argument("--old", required=True, help="synthesized netlist of the frozen layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the ECO")
    parser.add_argument("--database", required=True, help="netlist written from the frozen layout's database")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell Liberty files, for the cells' functions")
    parser.add_argument("--prefix", default="eco1_", help="start of the names of new cells and nets")
    parser.add_argument("--work", required=True, help="folder for the equivalence proofs of the cones")
    parser.add_argument("--patterns", type=int, default=4096, help="random patterns that tell cones apart")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tcl", required=True, help="Tcl file of edits to write")
    parser.add_argument("--report", required=True, help="summary report to write")
    parser.add_argument("--json", help="summary to write as JSON too")
    arguments = parser.parse_args()

    random.seed(arguments.seed)
    print("eco_cones: reading LEF and Liberty", flush=True)
    masters = read_lef(arguments.lef)
    functions = Functions(read_liberty(arguments.liberty))
    netlists = {}
    for side in ("old", "new", "database"):
        path = getattr(arguments, side)
        print(f"eco_cones: reading {path}", flush=True)
        netlists[side] = Netlist(path, masters)
    old, new, database = netlists["old"], netlists["new"], netlists["database"]

    # Registers that were added, removed or renamed
    old_registers = old.registers()
    new_registers = new.registers()
    added = sorted(key for key in new_registers if key not in old_registers)
    removed = sorted(key for key in old_registers if key not in new_registers)
    renamed = sorted(key for key in new_registers if key in old_registers and new_registers[key] != old_registers[key])
    print(f"eco_cones: {len(added)} registers added, {len(removed)} removed, {len(renamed)} renamed", flush=True)

    # Compare every endpoint's cone in structure
    table = {"ids": {}, "keys": []}
    old_signatures = Signatures(old, table)
    new_signatures = Signatures(new, table)
    old_endpoints = endpoints(old)
    new_endpoints = endpoints(new)
    differing = []
    for endpoint, net in sorted(new_endpoints.items()):
        if endpoint in old_endpoints and old_signatures.of(old_endpoints[endpoint]) != new_signatures.of(net):
            differing.append(endpoint)
    print(f"eco_cones: {len(differing)} of {len(new_endpoints)} endpoints differ in structure", flush=True)

    # Tell the cones apart by random runs, then prove the rest equal
    leaf_values = {}
    old_values = simulate(old, old_signatures, functions, [old_endpoints[endpoint] for endpoint in differing],
                          leaf_values, arguments.patterns)
    new_values = simulate(new, new_signatures, functions, [new_endpoints[endpoint] for endpoint in differing],
                          leaf_values, arguments.patterns)
    changed = [endpoint for endpoint in differing
               if old_values[old_endpoints[endpoint]] != new_values[new_endpoints[endpoint]]]
    alike = [(endpoint, old_endpoints[endpoint], new_endpoints[endpoint]) for endpoint in differing
             if endpoint not in changed]
    print(f"eco_cones: {len(changed)} endpoints differ in random runs, {len(alike)} to prove", flush=True)
    changed += prove_all(old, new, old_signatures, new_signatures, functions, alike, arguments.work)
    changed = sorted(set(changed))
    print(f"eco_cones: {len(changed)} endpoints changed in function", flush=True)

    # Refuse what an ECO stage cannot make
    for endpoint in changed:
        if endpoint[0] == "clock":
            fail(f"the clock of {endpoint[1]}/{endpoint[2]} changed, which this ECO cannot make")
    for endpoint in new_endpoints:
        if endpoint[0] == "clock_gate" and endpoint[1] not in old.cells:
            fail(f"clock gate {endpoint[1]} is new, which this ECO cannot make")
    for key in added:
        master = new.cells[new_registers[key]]["master"]
        if not re.match(r"^DFFHQNx\d_ASAP7_75t_[A-Z]+$", master):
            fail(f"added register {key} is a {master}, which has no scan twin with the same output")

    # Write the edits
    edits = Edits(new, database, arguments.prefix)
    copies = clock_gate_copies(database, old)
    database_roots = collections.defaultdict(set)
    for name, cell in database.cells.items():
        if database.is_register(name):
            database_roots[clock_root(database, cell["pins"]["CLK"], copies)].add(cell["pins"]["CLK"])
    edits.emit(f"# {len(changed)} changed endpoints, {len(added)} added and {len(removed)} removed registers")
    for key in renamed:
        if key not in edits.database_registers:
            fail(f"renamed register {key} is not in the database")
        edits.emit(f"eco_rename_register {tcl_name(edits.register_names[key])} "
                   f"{tcl_name(database_name(new, new_registers[key]))}")
        edits.register_names[key] = database_name(new, new_registers[key])
    for key in removed:
        if key not in edits.database_registers:
            fail(f"removed register {key} is not in the database")
        edits.emit(f"eco_remove_register {tcl_name(edits.register_names[key])}")
    for key in added:
        name = new_registers[key]
        twin = re.sub(r"^DFFHQN", "SDFH", new.cells[name]["master"])
        root = clock_root(new, new.cells[name]["pins"]["CLK"])
        if root not in database_roots:
            fail(f"added register {key} is clocked by {root[1]}, which clocks no register of the database")
        leaves = " ".join(tcl_name(database_name(database, net)) for net in sorted(database_roots[root]))
        variable = f"register{len(edits.added_registers)}"
        port = clock_port(new, new.cells[name]["pins"]["CLK"])
        edits.emit(f"set {variable} [eco_add_register {tcl_name(database_name(new, name))} {twin} "
                   f"{edits.fresh(key + '_qn')} {port} [list {leaves}]]")
        edits.added_registers[key] = f"${variable}"
        edits.net_names[new.cells[name]["pins"]["QN"]] = f"${variable}"
    targets = [(endpoint, new_endpoints[endpoint]) for endpoint in changed]
    targets += [(("register", key, "D"), new.cells[new_registers[key]]["pins"]["D"]) for key in added]
    for endpoint, net in targets:
        kind, name, pin = endpoint
        label = f"{name}/{pin}" if pin else name
        edits.emit(f"# {kind} {label}")
        source = edits.build(new_signatures, net, label)
        if kind == "register":
            if name in edits.added_registers:
                edits.emit(f"eco_reconnect {tcl_name(database_name(new, new_registers[name]))} {pin} {source}")
            else:
                if name not in edits.register_names:
                    fail(f"{label}: register {name} is not in the database")
                edits.emit(f"eco_reconnect {tcl_name(edits.register_names[name])} {pin} {source}")
        elif kind == "clock_gate":
            gates = sorted(gate for gate, original in copies.items() if original == name)
            if not gates:
                fail(f"{label}: clock gate {name} is not in the database")
            for gate in gates:
                edits.emit(f"eco_reconnect {tcl_name(database_name(database, gate))} {pin} {source}")
        elif kind == "macro":
            if name not in database.cells:
                fail(f"{label}: macro {name} is not in the database")
            edits.emit(f"eco_reconnect {tcl_name(database_name(database, name))} {tcl_name(pin)} {source}")
        elif kind == "port":
            port_net = database.resolve(name)
            driver = database.driver.get(port_net)
            if driver is None or driver[0] == "" or not WALK_THROUGH.match(database.cells[driver[0]]["master"]):
                fail(f"{label}: output port {name} has no port buffer in the database")
            if len(database.loads.get(port_net, [])) != 0:
                fail(f"{label}: output port {name}'s net has loads besides the port")
            edits.emit(f"eco_reconnect {tcl_name(database_name(database, driver[0]))} A {source}")
        else:
            fail(f"{label}: endpoints of kind {kind} cannot be reconnected")

    with open(arguments.tcl, "w") as handle:
        handle.write(f"# Functional ECO edits, generated by scripts/eco_cones.py from {arguments.new}\n")
        handle.write("\n".join(edits.lines) + "\n")

    # Summarize
    by_function = collections.Counter(function_of(master) for master in edits.made_cells.values())
    by_master = collections.Counter(edits.made_cells.values())
    summary = {
        "prefix": arguments.prefix,
        "endpoints_compared": len(new_endpoints),
        "endpoints_differing_in_structure": len(differing),
        "changed_endpoints": [list(endpoint) for endpoint in changed],
        "registers_added": [new_registers[key] for key in added],
        "registers_removed": [old_registers[key] for key in removed],
        "registers_renamed": [[old_registers[key], new_registers[key]] for key in renamed],
        "cells_added": len(edits.made_cells) + len(added),
        "cells_added_by_master": dict(sorted(by_master.items())),
    }
    with open(arguments.report, "w") as handle:
        handle.write(f"ECO cones from {arguments.new} onto {arguments.database}\n\n")
        handle.write(f"endpoints compared         {len(new_endpoints)}\n")
        handle.write(f"differing in structure     {len(differing)}\n")
        handle.write(f"changed in function        {len(changed)}\n")
        handle.write(f"registers added            {len(added)}\n")
        handle.write(f"registers removed          {len(removed)}\n")
        handle.write(f"registers renamed          {len(renamed)}\n")
        handle.write(f"logic cells added          {len(edits.made_cells)}\n\n")
        handle.write("changed endpoints\n")
        for endpoint in changed:
            handle.write(f"  {endpoint[0]:<11} {endpoint[1]}{'/' + endpoint[2] if endpoint[2] else ''}\n")
        handle.write("\nregisters added\n")
        for key in added:
            handle.write(f"  {new_registers[key]}\n")
        handle.write("\nregisters removed\n")
        for key in removed:
            handle.write(f"  {old_registers[key]}\n")
        handle.write("\ncells added by function\n")
        for function, count in sorted(by_function.items()):
            handle.write(f"  {function:<10} {count}\n")
    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump(summary, handle, indent=2)
            handle.write("\n")
    print(f"eco_cones: {len(changed)} changed endpoints, {len(edits.made_cells)} logic cells to add, "
          f"edits in {arguments.tcl}, summary in {arguments.report}", flush=True)


if __name__ == "__main__":
    try:
        main()
    except EcoError as error:
        print(f"eco_cones: error: {error}", file=sys.stderr)
        sys.exit(1)
