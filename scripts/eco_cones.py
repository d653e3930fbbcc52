#!/usr/bin/env python3

import argparse
import gzip
import heapq
import random
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.S | re.X)

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
BUFFERS = {"BUF", "HB1", "HB2", "HB3", "HB4"}
CONSTANT = {"TIEHI": "1", "TIELO": "0"}
SCAN_PINS = {"SI", "SE"}


def function_of(master):
    base = re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)
    return re.sub(r"x(p?\d+)(p\d+)?f?$", "", base)


def register_key(name):
    return re.sub(r"\$_\w*$", "", name.lstrip("\\"))


def database_name(name):
    """instance name as the layout database keeps it"""
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def read_lef(paths):
    cells = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    cells[macro] = {"class": "", "pins": {}, "clocks": set(), "supplies": set()}
                elif macro is None:
                    continue
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "CLASS" and pin is None:
                    cells[macro]["class"] = " ".join(words[1:])
                elif words[0] == "DIRECTION" and pin is not None:
                    cells[macro]["pins"][pin] = words[1]
                elif words[0] == "USE" and pin is not None:
                    if words[1] == "CLOCK":
                        cells[macro]["clocks"].add(pin)
                    elif words[1] in ("POWER", "GROUND"):
                        cells[macro]["supplies"].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return cells


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.ranges = {}
        self.ports = {}
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.kinds = {}
        with open(path) as source:
            tokens = [(match.lastgroup, match.group()) for match in TOKEN.finditer(source.read())
                      if match.lastgroup not in ("space", "comment")]
        self.tokens = tokens
        self.position = 0
        self.parse()
        del self.tokens
        self.connect()

    def error(self, message):
        raise SystemExit(f"eco cones: {self.path}: {message} near token {self.position}")

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            self.error("unexpected end")
        kind, text = self.tokens[self.position]
        if expected is not None and text != expected:
            self.error(f"expected {expected!r}, found {text!r}")
        self.position += 1
        return text

    def parse_range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def bits_of(self, name, declared):
        if declared is None:
            return [name]
        msb, lsb = declared
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def parse(self):
        while self.peek() != "module":
            self.take()
        self.take("module")
        self.take()
        if self.peek() == "(":
            while self.take() != ")":
                pass
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                declared = self.parse_range()
                while True:
                    name = self.take()
                    self.ranges[name] = declared
                    if word in ("input", "output", "inout"):
                        for bit in self.bits_of(name, declared):
                            self.ports[bit] = word
                    if self.take() == ";":
                        break
            elif word == "assign":
                self.error("assign statements are not read; write the netlist without them")
            else:
                self.parse_instance(word)

    def parse_instance(self, master):
        if self.peek() == "#":
            self.take("#")
            depth = 0
            while True:
                text = self.take()
                depth += text == "("
                depth -= text == ")"
                if depth == 0:
                    break
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek() == ")" else self.parse_expression()
            self.take(")")
            pins[pin] = bits
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in self.instances:
            self.error(f"instance {name} twice")
        self.instances[name] = (master, self.bit_pins(master, name, pins))

    def parse_expression(self):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.parse_expression()
                if self.take() == "}":
                    return bits
        kind, text = self.tokens[self.position]
        self.position += 1
        if kind == "number":
            if "'" not in text:
                self.error(f"bare number {text} in a connection")
            width, value = text.split("'")
            radix = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
            number = int(value[1:].replace("_", ""), radix)
            width = int(width) if width else 32
            return [f"<const{(number >> index) & 1}>" for index in range(width - 1, -1, -1)]
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                second = int(self.take())
                self.take("]")
                return self.bits_of(text, (first, second))
            self.take("]")
            return [f"{text}[{first}]"]
        return self.bits_of(text, self.ranges.get(text))

    def bit_pins(self, master, name, pins):
        cell = self.cells.get(master)
        if cell is None:
            self.error(f"no LEF view of {master} ({name})")
        result = {}
        for pin, bits in pins.items():
            if not bits:
                continue
            if pin in cell["pins"] and len(bits) == 1:
                result[pin] = bits[0]
                continue
            indices = sorted((int(match.group(1)) for other in cell["pins"]
                              for match in [re.fullmatch(re.escape(pin) + r"\[(\d+)\]", other)] if match),
                             reverse=True)
            if len(indices) != len(bits):
                self.error(f"{name} ({master}): pin {pin} has {len(bits)} bits against {len(indices)} in LEF")
            for index, bit in zip(indices, bits):
                result[f"{pin}[{index}]"] = bit
        return result

    def connect(self):
        for bit, direction in self.ports.items():
            if direction == "input":
                self.driver[bit] = ("port", bit)
            else:
                self.loads[bit].append(("port", bit))
        for name, (master, pins) in self.instances.items():
            cell = self.cells[master]
            for pin, net in pins.items():
                if pin in cell["supplies"]:
                    continue
                if net.startswith("<const"):
                    continue
                direction = cell["pins"].get(pin)
                if direction is None:
                    self.error(f"{name} ({master}) has no pin {pin} in LEF")
                if direction == "OUTPUT":
                    if net in self.driver:
                        self.error(f"net {net} has two drivers")
                    self.driver[net] = ("pin", name, pin)
                else:
                    self.loads[net].append(("pin", name, pin))

    def kind(self, name):
        kind = self.kinds.get(name)
        if kind is None:
            master = self.instances[name][0]
            cell_class = self.cells[master]["class"]
            function = function_of(master)
            if cell_class.startswith("BLOCK"):
                kind = "macro"
            elif cell_class != "CORE" and not cell_class.startswith("CORE TIE"):
                kind = "physical"
            elif function in CONSTANT:
                kind = "constant"
            elif SEQUENTIAL.match(function):
                kind = "register"
            elif function in BUFFERS:
                kind = "buffer"
            else:
                kind = "gate"
            self.kinds[name] = kind
        return kind

    def inputs(self, name):
        master, pins = self.instances[name]
        cell = self.cells[master]
        return {pin: net for pin, net in pins.items()
                if cell["pins"].get(pin) != "OUTPUT" and pin not in cell["supplies"]}

    def outputs(self, name):
        master, pins = self.instances[name]
        cell = self.cells[master]
        return {pin: net for pin, net in pins.items() if cell["pins"].get(pin) == "OUTPUT"}

    def registers(self):
        return {register_key(name): name for name in self.instances if self.kind(name) == "register"}

    def source(self, net):
        """the net's driver behind buffers: (kind, detail)"""
        seen = 0
        while True:
            if net.startswith("<const"):
                return ("constant", net[6])
            driver = self.driver.get(net)
            if driver is None:
                return ("undriven", net)
            if driver[0] == "port":
                return ("port", driver[1])
            name, pin = driver[1], driver[2]
            kind = self.kind(name)
            if kind == "buffer":
                net = self.inputs(name)["A"]
                seen += 1
                if seen > 10000:
                    self.error(f"buffer loop at {net}")
                continue
            if kind == "constant":
                return ("constant", CONSTANT[function_of(self.instances[name][0])])
            return (kind, name, pin)


def read_functions(paths):
    """output pin functions of the library cells, from Liberty"""
    functions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell is not None and pin is not None:
                    functions[cell][pin] = match.group(1)
    return functions


def parse_function(text):
    """a Liberty function as a nested tuple: ("var", name), ("const", v), ("not", x), ("and"|"or"|"xor", [x, ...])"""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            value = expression()
            if take() != ")":
                raise ValueError(text)
            result = value
        elif token in ("0", "1"):
            result = ("const", int(token))
        else:
            result = ("var", token)
        while peek() == "'":
            take()
            result = ("not", result)
        return result

    def product():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("!", "(") or re.match(r"[A-Za-z_01]", peek()))):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parity():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def expression():
        terms = [parity()]
        while peek() in ("+", "|"):
            take()
            terms.append(parity())
        return terms[0] if len(terms) == 1 else ("or", terms)

    result = expression()
    if position != len(tokens):
        raise ValueError(text)
    return result


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    results = [evaluate(item, values) for item in tree[1]]
    if kind == "and":
        return int(all(results))
    if kind == "or":
        return int(any(results))
    return sum(results) & 1


def decompose(table, names):
    """a truth table over the named inputs (bit i: input j is (i >> j) & 1) as
    a template of AND, OR, XOR and majority nodes where it splits into
    disjoint parts, else an opaque table"""
    count = len(names)
    size = 1 << count

    def value(assignment):
        return (table >> assignment) & 1

    essential = [j for j in range(count)
                 if any(value(i) != value(i ^ (1 << j)) for i in range(size) if not i & (1 << j))]
    if len(essential) < count:
        reduced = 0
        for index in range(1 << len(essential)):
            assignment = sum(1 << essential[k] for k in range(len(essential)) if index >> k & 1)
            reduced |= value(assignment) << index
        return decompose(reduced, [names[j] for j in essential])
    if count == 0:
        return ("const", table & 1)
    if count == 1:
        return ("var", names[0]) if table == 2 else ("not", ("var", names[0]))

    def restrict(assignments, mask):
        """the truth table of the inputs in mask, as a sub-table"""
        positions = [j for j in range(count) if mask >> j & 1]
        result = 0
        for assignment in assignments:
            index = sum(1 << k for k, j in enumerate(positions) if assignment >> j & 1)
            result |= 1 << index
        return result, positions

    full = size - 1
    for negate, kind in ((False, "and"), (True, "or")):
        function = (~table & ((1 << size) - 1)) if negate else table
        ones = [i for i in range(size) if function >> i & 1]
        for mask in range(1, full):
            if not mask & 1:
                continue
            first = {i & mask for i in ones}
            second = {i & ~mask & full for i in ones}
            if len(first) * len(second) != len(ones):
                continue
            first_table, first_positions = restrict(first, mask)
            second_table, second_positions = restrict(second, ~mask & full)
            if negate:
                first_table = ~first_table & ((1 << (1 << len(first_positions))) - 1)
                second_table = ~second_table & ((1 << (1 << len(second_positions))) - 1)
            return (kind, [decompose(first_table, [names[j] for j in first_positions]),
                           decompose(second_table, [names[j] for j in second_positions])])
    for mask in range(1, full):
        if not mask & 1:
            continue
        other = ~mask & full
        if all(value(i) ^ value(i & mask) ^ value(i & other) ^ value(0) == 0 for i in range(size)):
            first_ones = {i for i in range(size) if value(i & mask) ^ value(0)}
            first_table, first_positions = restrict({i & mask for i in first_ones}, mask)
            second_ones = {i for i in range(size) if value(i & other)}
            second_table, second_positions = restrict({i & other for i in second_ones}, other)
            return ("xor", [decompose(first_table, [names[j] for j in first_positions]),
                            decompose(second_table, [names[j] for j in second_positions])])
    if count == 3:
        for flips in range(8):
            majority = 0
            for i in range(8):
                bits = [(i >> j & 1) ^ (flips >> j & 1) for j in range(3)]
                majority |= int(sum(bits) >= 2) << i
            if majority == table:
                return ("maj", [("var", names[j]) if not flips >> j & 1 else ("not", ("var", names[j]))
                                for j in range(3)])
    return ("table", table, list(names))


class Canon:
    """literals of a canonical form shared by all netlists: n-ary AND and XOR
    nodes with sorted inputs, majority nodes and opaque tables, a complement
    bit in the literal's lowest bit; literal 0 is false"""

    def __init__(self):
        self.ids = {}
        self.keys = [("false",)]

    def node(self, key):
        index = self.ids.get(key)
        if index is None:
            index = len(self.keys)
            self.ids[key] = index
            self.keys.append(key)
        return index

    def leaf(self, *name):
        return 2 * self.node(("leaf",) + name)

    def conjunction(self, literals):
        children = set()
        work = list(literals)
        while work:
            literal = work.pop()
            if literal == 0:
                return 0
            if literal == 1:
                continue
            key = self.keys[literal >> 1]
            if not literal & 1 and key[0] == "and":
                work.extend(key[1])
                continue
            children.add(literal)
        if any(literal ^ 1 in children for literal in children):
            return 0
        if not children:
            return 1
        if len(children) == 1:
            return children.pop()
        return 2 * self.node(("and", tuple(sorted(children))))

    def parity(self, literals):
        children = {}
        flip = 0
        work = list(literals)
        while work:
            literal = work.pop()
            flip ^= literal & 1
            literal &= ~1
            if literal == 0:
                continue
            key = self.keys[literal >> 1]
            if key[0] == "xor":
                work.extend(key[1])
                continue
            children[literal] = children.get(literal, 0) ^ 1
        kept = sorted(literal for literal, odd in children.items() if odd)
        if not kept:
            return flip
        if len(kept) == 1:
            return kept[0] ^ flip
        return 2 * self.node(("xor", tuple(kept))) ^ flip

    def majority(self, literals):
        first, second, third = literals
        for a, b, c in ((first, second, third), (first, third, second), (second, third, first)):
            if a == b:
                return a
            if a == b ^ 1:
                return c
        flip = 1 if sum(literal & 1 for literal in literals) >= 2 else 0
        return 2 * self.node(("maj", tuple(sorted(literal ^ flip for literal in literals)))) ^ flip

    def build(self, template, inputs):
        kind = template[0]
        if kind == "var":
            return inputs[template[1]]
        if kind == "const":
            return template[1]
        if kind == "not":
            return self.build(template[1], inputs) ^ 1
        if kind == "table":
            return 2 * self.node(("table", template[1], tuple(inputs[name] for name in template[2])))
        children = [self.build(item, inputs) for item in template[1]]
        if kind == "and":
            return self.conjunction(children)
        if kind == "or":
            return self.conjunction([child ^ 1 for child in children]) ^ 1
        if kind == "xor":
            return self.parity(children)
        return self.majority(children)


class Library:
    """templates of the combinational cells' outputs"""

    def __init__(self, functions):
        self.functions = functions
        self.templates = {}

    def template(self, master, pin):
        key = (master, pin)
        if key not in self.templates:
            text = self.functions.get(master, {}).get(pin)
            if text is None:
                raise SystemExit(f"eco cones: no Liberty function for {master} pin {pin}")
            tree = parse_function(text)
            names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*", text)))
            table = 0
            for index in range(1 << len(names)):
                values = {name: index >> j & 1 for j, name in enumerate(names)}
                table |= evaluate(tree, values) << index
            self.templates[key] = decompose(table, names)
        return self.templates[key]


class Cones:
    """a canonical literal of each net's fan-in cone; leaves are registers and
    macros by name and pin, ports and constants"""

    def __init__(self, netlist, canon, library):
        self.netlist = netlist
        self.canon = canon
        self.library = library
        self.memo = {}

    def of(self, net):
        memo = self.memo
        if net in memo:
            return memo[net]
        netlist = self.netlist
        canon = self.canon
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            source = netlist.source(current)
            if source[0] == "constant":
                memo[current] = int(source[1])
            elif source[0] == "port":
                memo[current] = canon.leaf("port", source[1])
            elif source[0] == "undriven":
                memo[current] = 0
            elif source[0] == "register":
                memo[current] = canon.leaf("register", register_key(source[1]), source[2])
            elif source[0] == "macro":
                memo[current] = canon.leaf("macro", source[1].lstrip("\\"), source[2])
            elif source[0] == "physical":
                netlist.error(f"net {current} is driven by {source[1]}")
            else:
                name, pin = source[1], source[2]
                master = netlist.instances[name][0]
                inputs = netlist.inputs(name)
                missing = [other for other in inputs.values() if other not in memo]
                if missing:
                    if len(stack) > 1000000:
                        netlist.error(f"combinational loop through {name}")
                    stack.extend(missing)
                    continue
                template = self.library.template(master, pin)
                literals = {key: memo[value] for key, value in inputs.items()}
                for name_in_template in re.findall(r"'([A-Za-z_][A-Za-z0-9_\[\]]*)'", repr(template)):
                    literals.setdefault(name_in_template, 0)
                memo[current] = canon.build(template, literals)
            stack.pop()
        return memo[net]


def solve(clauses, variables, budget):
    """CDCL satisfiability of clauses over literals 2 * v + sign (v from 1):
    True, False, or None once budget conflicts are spent"""
    value = [-1] * (variables + 1)
    level = [0] * (variables + 1)
    reason = [None] * (variables + 1)
    activity = [0.0] * (variables + 1)
    watches = defaultdict(list)
    trail = []
    limits = []
    database = []
    order = [(0.0, variable) for variable in range(1, variables + 1)]

    def literal_value(literal):
        assigned = value[literal >> 1]
        return -1 if assigned < 0 else assigned ^ (literal & 1)

    def assign(literal, cause):
        variable = literal >> 1
        value[variable] = 1 - (literal & 1)
        level[variable] = len(limits)
        reason[variable] = cause
        trail.append(literal)

    def add(clause):
        unique = set(clause)
        if len(unique) != len(clause):
            clause = list(unique)
        if any(literal ^ 1 in unique for literal in clause):
            return True
        if not clause:
            return False
        if len(clause) == 1:
            state = literal_value(clause[0])
            if state == 0:
                return False
            if state < 0:
                assign(clause[0], None)
            return True
        database.append(clause)
        watches[clause[0] ^ 1].append(len(database) - 1)
        watches[clause[1] ^ 1].append(len(database) - 1)
        return True

    for clause in clauses:
        if not add(clause):
            return False

    head = 0

    def propagate():
        nonlocal head
        while head < len(trail):
            false_literal = trail[head] ^ 1
            head += 1
            watching = watches[trail[head - 1]]
            kept = []
            conflict = None
            for position, index in enumerate(watching):
                clause = database[index]
                if clause[0] == false_literal:
                    clause[0], clause[1] = clause[1], clause[0]
                if literal_value(clause[0]) == 1:
                    kept.append(index)
                    continue
                for other in range(2, len(clause)):
                    if literal_value(clause[other]) != 0:
                        clause[1], clause[other] = clause[other], clause[1]
                        watches[clause[1] ^ 1].append(index)
                        break
                else:
                    kept.append(index)
                    if literal_value(clause[0]) == 0:
                        conflict = index
                        kept.extend(watching[position + 1:])
                        break
                    assign(clause[0], index)
            watches[trail[head - 1]] = kept
            if conflict is not None:
                return conflict
        return None

    def analyse(conflict):
        learnt = [None]
        seen = set()
        counter = 0
        literal = None
        index = len(trail) - 1
        clause = database[conflict]
        while True:
            for other in clause:
                if literal is not None and other == literal:
                    continue
                variable = other >> 1
                if variable in seen or level[variable] == 0:
                    continue
                seen.add(variable)
                activity[variable] += bump
                heapq.heappush(order, (-activity[variable], variable))
                if level[variable] == len(limits):
                    counter += 1
                else:
                    learnt.append(other)
            while (trail[index] >> 1) not in seen:
                index -= 1
            literal = trail[index]
            index -= 1
            counter -= 1
            if counter == 0:
                break
            clause = database[reason[literal >> 1]]
        learnt[0] = literal ^ 1
        back = max((level[other >> 1] for other in learnt[1:]), default=0)
        return learnt, back

    def undo(back):
        nonlocal head
        while limits and len(limits) > back:
            start = limits.pop()
            for literal in trail[start:]:
                value[literal >> 1] = -1
                reason[literal >> 1] = None
                heapq.heappush(order, (-activity[literal >> 1], literal >> 1))
            del trail[start:]
        head = min(head, len(trail))

    conflicts = 0
    bump = 1.0
    if propagate() is not None:
        return False
    while True:
        conflict = propagate()
        if conflict is not None:
            conflicts += 1
            if not limits:
                return False
            if conflicts > budget:
                return None
            learnt, back = analyse(conflict)
            undo(back)
            if len(learnt) == 1:
                assign(learnt[0], None)
            else:
                position = max(range(1, len(learnt)), key=lambda k: level[learnt[k] >> 1])
                learnt[1], learnt[position] = learnt[position], learnt[1]
                database.append(learnt)
                watches[learnt[0] ^ 1].append(len(database) - 1)
                watches[learnt[1] ^ 1].append(len(database) - 1)
                assign(learnt[0], len(database) - 1)
            bump *= 1.05
            if bump > 1e100:
                activity = [item * 1e-100 for item in activity]
                bump *= 1e-100
                order = [(-activity[variable], variable) for variable in range(1, variables + 1) if value[variable] < 0]
                heapq.heapify(order)
            continue
        while order and value[order[0][1]] >= 0:
            heapq.heappop(order)
        if not order:
            return True
        choice = heapq.heappop(order)[1]
        limits.append(len(trail))
        assign(2 * choice + 1, None)


class Prover:
    """equivalence of two literals of a Canon, first by random simulation,
    then by a satisfiability check of their difference"""

    def __init__(self, canon, width=2048, budget=20000):
        self.canon = canon
        self.width = width
        self.mask = (1 << width) - 1
        self.budget = budget
        self.values = {}
        self.random = random.Random(7)
        self.proofs = 0
        self.representatives = {}

    def simulate(self, literal):
        values = self.values
        canon = self.canon
        stack = [literal >> 1]
        while stack:
            node = stack[-1]
            if node in values:
                stack.pop()
                continue
            key = canon.keys[node]
            if key[0] == "false":
                values[node] = 0
            elif key[0] == "leaf":
                values[node] = self.random.getrandbits(self.width)
            else:
                children = key[2] if key[0] == "table" else key[1]
                missing = [child >> 1 for child in children if child >> 1 not in values]
                if missing:
                    stack.extend(missing)
                    continue
                inputs = [values[child >> 1] ^ (self.mask if child & 1 else 0) for child in children]
                if key[0] == "and":
                    result = self.mask
                    for item in inputs:
                        result &= item
                elif key[0] == "xor":
                    result = 0
                    for item in inputs:
                        result ^= item
                elif key[0] == "maj":
                    first, second, third = inputs
                    result = (first & second) | (first & third) | (second & third)
                else:
                    result = 0
                    for row in range(1 << len(inputs)):
                        if key[1] >> row & 1:
                            term = self.mask
                            for position, item in enumerate(inputs):
                                term &= item if row >> position & 1 else ~item & self.mask
                            result |= term
                values[node] = result
            stack.pop()
        return values[literal >> 1] ^ (self.mask if literal & 1 else 0)

    def resolve(self, literal):
        representative = self.representatives.get(literal >> 1)
        return literal if representative is None else representative ^ (literal & 1)

    def window(self, roots, depth):
        """clauses of the nodes up to depth below the roots, children taken by
        their proved representatives; deeper nodes are free inputs"""
        canon = self.canon
        numbers = {}
        clauses = []
        cut = False
        queue = [(root >> 1, 0) for root in roots]
        position = 0
        while position < len(queue):
            node, level = queue[position]
            position += 1
            if node in numbers:
                continue
            numbers[node] = len(numbers) + 1
            key = canon.keys[node]
            if key[0] == "false":
                clauses.append(("false", node))
                continue
            if key[0] == "leaf":
                continue
            if level >= depth:
                cut = True
                continue
            children = [self.resolve(child) for child in (key[2] if key[0] == "table" else key[1])]
            clauses.append((key[0], node, children, key[1] if key[0] == "table" else None))
            queue.extend((child >> 1, level + 1) for child in children)
        result = []
        extra = len(numbers)

        def literal(item):
            return 2 * numbers[item >> 1] + (item & 1)

        def xor(output, first, second):
            result.extend([[output ^ 1, first, second], [output ^ 1, first ^ 1, second ^ 1],
                           [output, first ^ 1, second], [output, first, second ^ 1]])

        for item in clauses:
            output = 2 * numbers[item[1]]
            if item[0] == "false":
                result.append([output ^ 1])
                continue
            kind, inputs, table = item[0], [literal(child) for child in item[2]], item[3]
            if kind == "and":
                result.extend([[output ^ 1, child] for child in inputs])
                result.append([output] + [child ^ 1 for child in inputs])
            elif kind == "xor":
                current = inputs[0]
                for child in inputs[1:-1]:
                    extra += 1
                    xor(2 * extra, current, child)
                    current = 2 * extra
                xor(output, current, inputs[-1])
            elif kind == "maj":
                first, second, third = inputs
                for a, b in ((first, second), (first, third), (second, third)):
                    result.append([a ^ 1, b ^ 1, output])
                    result.append([a, b, output ^ 1])
            else:
                for row in range(1 << len(inputs)):
                    pattern = [child ^ (row >> place & 1) for place, child in enumerate(inputs)]
                    result.append(pattern + [output ^ (1 - (table >> row & 1))])
        return result, extra, literal, cut

    def prove(self, first, second, depths, budget):
        """True if the literals are equal, False if they differ, None if undecided"""
        first, second = self.resolve(first), self.resolve(second)
        if first == second:
            return True
        if first == second ^ 1:
            return False
        for depth in depths:
            clauses, variables, literal, cut = self.window([first, second], depth)
            variables += 1
            difference = 2 * variables
            a, b = literal(first), literal(second)
            clauses.extend([[difference], [difference ^ 1, a, b], [difference ^ 1, a ^ 1, b ^ 1]])
            self.proofs += 1
            result = solve(clauses, variables, budget)
            if result is False:
                return True
            if result is True and not cut:
                return False
        return None

    def sweep(self, pairs):
        """proves equal nodes in the cones of the pairs, from the leaves up, so
        that each proof spans only the few nodes where two structures differ;
        nodes are candidates where their simulation and their leaves agree"""
        canon = self.canon
        self.representatives = {}
        sides = []
        for side in (0, 1):
            seen = set()
            stack = [pair[side] >> 1 for pair in pairs]
            while stack:
                node = stack.pop()
                if node in seen:
                    continue
                seen.add(node)
                key = canon.keys[node]
                if key[0] in ("and", "xor", "maj"):
                    stack.extend(child >> 1 for child in key[1])
                elif key[0] == "table":
                    stack.extend(child >> 1 for child in key[2])
            sides.append(seen)
        shared = sides[0] & sides[1]
        support = {}
        classes = {}
        for node in sorted(sides[0] | sides[1]):
            key = canon.keys[node]
            if key[0] == "false":
                support[node] = frozenset()
                continue
            if key[0] == "leaf":
                support[node] = frozenset([node])
                continue
            children = key[2] if key[0] == "table" else key[1]
            support[node] = frozenset().union(*(support[child >> 1] for child in children))
            signature = self.simulate(2 * node)
            phase = signature & 1
            members = classes.setdefault((signature ^ (self.mask if phase else 0), support[node]), [])
            if node not in shared:
                for other, other_phase in members[:2]:
                    target = 2 * other + (phase ^ other_phase)
                    if self.prove(2 * node, target, (2, 4, 8), 200) is True:
                        self.representatives[node] = self.resolve(target)
                        break
                else:
                    members.append((node, phase))
            else:
                members.append((node, phase))

    def equal(self, first, second):
        """True, False, or None where the check ran out of budget; sweep first"""
        if first == second or self.resolve(first) == self.resolve(second):
            return True
        if self.simulate(first) != self.simulate(second):
            return False
        return self.prove(first, second, (16, 64, 1 << 30), self.budget)


def endpoints(netlist, cones):
    """cone hash of every register data pin, clock pin, macro input and output port"""
    result = {}
    clocks = {}
    for name, (master, pins) in netlist.instances.items():
        kind = netlist.kind(name)
        if kind not in ("register", "macro"):
            continue
        cell = netlist.cells[master]
        key = register_key(name) if kind == "register" else name.lstrip("\\")
        for pin, net in netlist.inputs(name).items():
            if kind == "register" and pin in SCAN_PINS and function_of(master).startswith("SDF"):
                continue
            if pin in cell["clocks"] or (kind == "register" and pin == "CLK"):
                clocks[(kind, key, pin)] = cones.of(net)
            else:
                result[(kind, key, pin)] = cones.of(net)
    for bit, direction in netlist.ports.items():
        if direction == "output":
            result[("port", bit, "")] = cones.of(bit)
    return result, clocks


def fan_in_gates(netlist, nets):
    """gates, buffers and tie cells in the fan-in of the nets, up to registers, macros and ports"""
    gates = set()
    stack = list(nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net.startswith("<const"):
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port":
            continue
        name = driver[1]
        if netlist.kind(name) not in ("gate", "buffer", "constant"):
            continue
        gates.add(name)
        stack.extend(netlist.inputs(name).values())
    return gates


def scan_master(master, cells):
    match = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", master)
    if match:
        twin = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
        if twin in cells:
            return twin
    return None


def tcl_word(text):
    if re.fullmatch(r"[A-Za-z0-9_.:/\[\]\\$-]+", text) and "[" not in text and "$" not in text:
        return text
    return "{" + text + "}"


class Patch:
    def __init__(self, old, new, database, library, arguments):
        self.old = old
        self.new = new
        self.database = database
        self.arguments = arguments
        canon = Canon()
        self.canon = canon
        self.old_cones = Cones(old, canon, library)
        self.new_cones = Cones(new, canon, library)
        self.database_cones = Cones(database, canon, library)
        self.lines = []
        self.net_refs = {}
        self.gate_copies = {}
        self.net_count = 0
        self.gate_count = 0
        self.tie_count = 0
        self.reused = 0
        self.database_registers = database.registers()

    def compare(self):
        old_points, old_clocks = endpoints(self.old, self.old_cones)
        new_points, new_clocks = endpoints(self.new, self.new_cones)
        old_registers = self.old.registers()
        new_registers = self.new.registers()
        self.added = sorted(set(new_registers) - set(old_registers))
        self.removed = sorted(set(old_registers) - set(new_registers))
        prover = Prover(self.canon)
        prover.sweep([(old_points[key], new_points[key]) for key in new_points
                      if key in old_points and old_points[key] != new_points[key]]
                     + [(old_clocks[key], new_clocks[key]) for key in new_clocks
                        if key in old_clocks and old_clocks[key] != new_clocks[key]])
        self.proved = 0
        self.unresolved = []
        self.changed_points = []
        for key in sorted(new_points):
            if key not in old_points or new_points[key] == old_points[key]:
                continue
            verdict = prover.equal(old_points[key], new_points[key])
            if verdict is True:
                self.proved += 1
                continue
            if verdict is None:
                self.unresolved.append(key)
            self.changed_points.append(key)
        self.new_points = sorted(key for key in new_points if key not in old_points and key[0] != "register")
        self.lost_points = sorted(key for key in old_points if key not in new_points and key[0] != "register")
        self.changed = sorted({key[1] for key in self.changed_points if key[0] == "register"})
        self.clock_changes = sorted(key for key in new_clocks if key in old_clocks
                                    and prover.equal(old_clocks[key], new_clocks[key]) is not True)
        self.old_registers = old_registers
        self.new_registers = new_registers
        for register in self.changed + self.removed:
            if register not in self.database_registers:
                raise SystemExit(f"eco cones: register {register} of the 1.0 netlist is not in the database")
        for register in self.changed:
            old_master = function_of(self.old.instances[old_registers[register]][0])
            new_master = function_of(self.new.instances[new_registers[register]][0])
            if old_master != new_master:
                raise SystemExit(f"eco cones: {register} changes from {old_master} to {new_master}, "
                                 "which a change of its data pins cannot make")

    # nets of the edited database, as Tcl words of the edit file
    def database_net(self, net):
        """a reference to a database net by its driver: a pin, or a port after its buffer"""
        driver = self.database.driver.get(net)
        if driver is None:
            raise SystemExit(f"eco cones: database net {net} has no driver")
        if driver[0] == "port":
            return f"[eco::port_net {tcl_word(driver[1])}]"
        return f"[eco::pin_net {tcl_word(database_name(driver[1]))} {tcl_word(driver[2])}]"

    def index_database(self):
        """database nets by cone hash, the driven end of a buffer chain first"""
        self.database_index = {}
        if not self.arguments.reuse:
            return
        database = self.database
        for net, driver in database.driver.items():
            if driver[0] == "pin" and database.kind(driver[1]) in ("buffer", "physical"):
                continue
            if driver[0] == "pin" and database.kind(driver[1]) == "constant":
                continue
            if not database.loads.get(net):
                continue
            key = self.database_cones.of(net)
            previous = self.database_index.get(key)
            if previous is None or net < previous:
                self.database_index[key] = net

    def new_net(self):
        self.net_count += 1
        return self.net_count

    def reference(self, net):
        """the edit file's variable for a net of the patched netlist, made on first use"""
        if net in self.net_refs:
            return self.net_refs[net]
        new = self.new
        work = [net]
        while work:
            current = work[-1]
            if current in self.net_refs:
                work.pop()
                continue
            source = new.source(current)
            key = self.new_cones.of(current)
            if source[0] == "port":
                if source[1] not in self.database.ports:
                    raise SystemExit(f"eco cones: port {source[1]} is not in the database")
                self.net_refs[current] = self.bind(f"[eco::port_net {tcl_word(source[1])}]")
            elif source[0] == "undriven":
                raise SystemExit(f"eco cones: net {current} of the patched netlist has no driver")
            elif source[0] == "register":
                register = register_key(source[1])
                if register in self.added_set:
                    self.net_refs[current] = self.flop_outputs[(register, source[2])]
                else:
                    self.net_refs[current] = self.bind(
                        f"[eco::pin_net {tcl_word(database_name(self.database_registers[register]))} {source[2]}]")
            elif source[0] == "macro":
                self.net_refs[current] = self.bind(f"[eco::pin_net {tcl_word(database_name(source[1]))} {source[2]}]")
            elif key in self.database_index:
                self.reused += 1
                self.net_refs[current] = self.bind(self.database_net(self.database_index[key]))
            elif source[0] == "constant":
                value = source[1]
                self.tie_count += 1
                index = self.new_net()
                self.lines.append(f"set n({index}) [eco::net eco_tie_{self.tie_count}_net]")
                master = "TIEHIx1_ASAP7_75t_L" if value == "1" else "TIELOx1_ASAP7_75t_L"
                pin = "H" if value == "1" else "L"
                self.lines.append(f"eco::cell eco_tie_{self.tie_count} {master} {{{pin} {index}}}")
                self.net_refs[current] = index
            else:
                name, pin = source[1], source[2]
                inputs = new.inputs(name)
                missing = [other for other in inputs.values() if other not in self.net_refs]
                if missing:
                    work.extend(missing)
                    continue
                if name not in self.gate_copies:
                    self.gate_count += 1
                    self.gate_copies[name] = (f"eco_{self.gate_count}", {})
                copy, outputs = self.gate_copies[name]
                index = self.new_net()
                self.lines.append(f"set n({index}) [eco::net {copy}_{pin.lower()}]")
                outputs[pin] = index
                self.net_refs[current] = index
            work.pop()
        return self.net_refs[net]

    def bind(self, expression):
        index = self.new_net()
        self.lines.append(f"set n({index}) {expression}")
        return index

    def write_gates(self):
        for name, (copy, outputs) in self.gate_copies.items():
            master = self.new.instances[name][0]
            pins = [f"{pin} {self.net_refs[net]}" for pin, net in sorted(self.new.inputs(name).items())]
            pins += [f"{pin} {index}" for pin, index in sorted(outputs.items())]
            self.lines.append(f"eco::cell {copy} {master} {{{' '.join(pins)}}}")

    def build(self):
        arguments = self.arguments
        new = self.new
        self.index_database()
        self.added_set = set(self.added)
        self.flop_outputs = {}
        self.flops = []
        self.lines.append("# new flops and their outputs")
        for register in self.added:
            name = self.new_registers[register]
            master = new.instances[name][0]
            twin = scan_master(master, new.cells) or scan_master(master, self.database.cells)
            if twin is None:
                raise SystemExit(f"eco cones: new register {register} is a {master}, which has no scan twin")
            for pin, net in new.outputs(name).items():
                index = self.new_net()
                self.lines.append(f"set n({index}) [eco::net {tcl_word(database_name(name) + '_' + pin.lower())}]")
                self.flop_outputs[(register, pin)] = index
            self.flops.append((register, name, twin))

        self.lines.append("")
        self.lines.append("# cones of the changed and new data pins")
        repoints = []
        for kind, key, pin in self.changed_points + self.new_points:
            if kind == "register":
                name = self.new_registers[key]
                net = new.instances[name][1][pin]
                repoints.append((kind, key, pin, self.reference(net)))
            elif kind == "macro":
                name = "\\" + key if ("\\" + key) in new.instances else key
                net = new.instances[name][1][pin]
                repoints.append((kind, name, pin, self.reference(net)))
            else:
                repoints.append((kind, key, pin, self.reference(key)))
        flop_pins = {}
        for register in self.added:
            name = self.new_registers[register]
            for pin, net in new.inputs(name).items():
                if pin == "CLK":
                    continue
                flop_pins[(register, pin)] = self.reference(net)
        self.lines.append("")
        self.lines.append("# gates")
        self.write_gates()

        self.lines.append("")
        self.lines.append("# flops, clock and scan pins left to the layout step")
        for register, name, twin in self.flops:
            pins = [f"{pin} {index}" for (other, pin), index in sorted(flop_pins.items()) if other == register]
            pins += [f"{pin} {index}" for (other, pin), index in sorted(self.flop_outputs.items()) if other == register]
            self.lines.append(f"eco::flop {tcl_word(database_name(name))} {twin} {{{' '.join(pins)}}}")

        self.lines.append("")
        self.lines.append("# changed data pins")
        self.repoints = repoints
        for kind, key, pin, index in repoints:
            if kind == "register":
                if key in self.added_set:
                    continue
                self.lines.append(f"eco::repoint {tcl_word(database_name(self.database_registers[key]))} {pin} {index}")
            elif kind == "macro":
                self.lines.append(f"eco::repoint {tcl_word(database_name(key))} {pin} {index}")
            else:
                self.lines.append(f"eco::repoint_port {tcl_word(key)} {index}")
        for kind, key, pin in self.lost_points:
            raise SystemExit(f"eco cones: {kind} pin {key} {pin} is gone from the patched netlist")

        # flops of the same clock net in the patched netlist, one for each leaf net of the database
        self.siblings = {}
        clock_members = defaultdict(list)
        for register, name in self.new_registers.items():
            net = new.instances[name][1].get("CLK")
            if net is not None and register not in self.added_set:
                clock_members[net].append(register)
        for register, name, twin in self.flops:
            net = new.instances[name][1]["CLK"]
            leaves = {}
            for other in sorted(clock_members.get(net, [])):
                database_instance = self.database_registers.get(other)
                if database_instance is None:
                    continue
                master, pins = self.database.instances[database_instance]
                if not function_of(master).startswith("SDF") or "CLK" not in pins:
                    continue
                leaves.setdefault(pins["CLK"], database_instance)
            if not leaves:
                raise SystemExit(f"eco cones: no scan flop of the database shares the clock of {register}")
            self.siblings[register] = sorted(leaves.items())

        # database gates that may be left without load
        old_nets = []
        database = self.database
        for kind, key, pin, index in repoints:
            if kind == "register" and key not in self.added_set:
                old_nets.append(database.instances[self.database_registers[key]][1][pin])
            elif kind == "macro":
                old_nets.append(database.instances[key][1][pin])
            elif kind == "port":
                old_nets.append(key)
        for register in self.removed:
            old_nets += database.inputs(self.database_registers[register]).values()
        self.candidates = fan_in_gates(database, old_nets)

    def old_cone_size(self, register):
        name = self.database_registers[register]
        nets = [net for pin, net in self.database.inputs(name).items() if pin not in SCAN_PINS and pin != "CLK"]
        return len(fan_in_gates(self.database, nets))

    def new_cone_size(self, register):
        name = self.new_registers[register]
        nets = [net for pin, net in self.new.inputs(name).items() if pin != "CLK"]
        return len({gate for gate in fan_in_gates(self.new, nets) if self.new.kind(gate) != "buffer"})

    def write_tcl(self, path):
        header = [
            "namespace eval eco {",
            "  variable block [ord::get_db_block]",
            "  variable new_cells {}",
            "  variable new_flops {}",
            "  variable touched {}",
            "  variable repointed {}",
            "}",
            "",
            "proc eco::inst {name} {",
            "  set inst [$eco::block findInst $name]",
            "  if {$inst eq \"NULL\"} {",
            "    error \"eco: no instance $name in the database\"",
            "  }",
            "  return $inst",
            "}",
            "",
            "proc eco::pin_net {name pin} {",
            "  set iterm [[eco::inst $name] findITerm $pin]",
            "  if {$iterm eq \"NULL\" || [$iterm getNet] eq \"NULL\"} {",
            "    error \"eco: $name/$pin has no net\"",
            "  }",
            "  return [$iterm getNet]",
            "}",
            "",
            "# a port's net, after its buffer where it has one",
            "proc eco::port_net {port} {",
            "  set bterm [$eco::block findBTerm $port]",
            "  if {$bterm eq \"NULL\"} {",
            "    error \"eco: no port $port\"",
            "  }",
            "  set net [$bterm getNet]",
            "  set loads [$net getITerms]",
            "  if {[llength $loads] == 1} {",
            "    set inst [[lindex $loads 0] getInst]",
            "    if {[string match BUF* [[$inst getMaster] getName]]} {",
            "      return [[$inst findITerm Y] getNet]",
            "    }",
            "  }",
            "  return $net",
            "}",
            "",
            "proc eco::net {name} {",
            "  if {[$eco::block findNet $name] ne \"NULL\"} {",
            "    error \"eco: net $name exists already\"",
            "  }",
            "  set net [odb::dbNet_create $eco::block $name]",
            "  $net setSigType SIGNAL",
            "  return $net",
            "}",
            "",
            "proc eco::cell {name master pins} {",
            "  variable n",
            "  set cell [[ord::get_db] findMaster $master]",
            "  if {$cell eq \"NULL\"} {",
            "    error \"eco: no master $master\"",
            "  }",
            "  set inst [odb::dbInst_create $eco::block $cell $name]",
            "  if {$inst eq \"NULL\"} {",
            "    error \"eco: instance $name exists already\"",
            "  }",
            "  foreach {pin index} $pins {",
            "    set net $::n($index)",
            "    [$inst findITerm $pin] connect $net",
            "    lappend eco::touched $net",
            "  }",
            "  lappend eco::new_cells $inst",
            "  return $inst",
            "}",
            "",
            "proc eco::flop {name master pins} {",
            "  lappend eco::new_flops [eco::cell $name $master $pins]",
            "}",
            "",
            "proc eco::repoint {name pin index} {",
            "  set iterm [[eco::inst $name] findITerm $pin]",
            "  set old [$iterm getNet]",
            "  if {$old ne \"NULL\"} {",
            "    lappend eco::touched $old",
            "    $iterm disconnect",
            "  }",
            "  $iterm connect $::n($index)",
            "  lappend eco::touched $::n($index)",
            "  lappend eco::repointed $iterm",
            "}",
            "",
            "# an output port takes the new net at its buffer's input, or directly",
            "proc eco::repoint_port {port index} {",
            "  set net [[$eco::block findBTerm $port] getNet]",
            "  foreach iterm [$net getITerms] {",
            "    if {[$iterm isOutputSignal]} {",
            "      set inst [$iterm getInst]",
            "      if {[string match BUF* [[$inst getMaster] getName]]} {",
            "        eco::repoint [$inst getName] A $index",
            "        return",
            "      }",
            "    }",
            "  }",
            "  error \"eco: output port $port has no buffer to take the new net\"",
            "}",
            "",
        ]
        body = list(self.lines)
        body.append("")
        body.append("# new flops: sibling flops of the same clock net, one on each clock leaf net")
        body.append("set eco::siblings {")
        for register, name, twin in self.flops:
            pairs = " ".join(f"{{{tcl_word(database_name(sibling))} {tcl_word(leaf.lstrip(chr(92)))}}}"
                             for leaf, sibling in self.siblings[register])
            body.append(f"  {tcl_word(database_name(name))} {{{pairs}}}")
        body.append("}")
        body.append("")
        body.append("# removed flops")
        body.append("set eco::removed_flops {")
        for register in self.removed:
            body.append(f"  {tcl_word(database_name(self.database_registers[register]))}")
        body.append("}")
        body.append("")
        body.append("# gates of the old cones, removed once without load")
        body.append("set eco::candidates {")
        for name in sorted(self.candidates):
            body.append(f"  {tcl_word(database_name(name))}")
        body.append("}")
        with open(path, "w") as out:
            out.write("\n".join(header + body) + "\n")

    def write_report(self, path):
        lines = []
        lines.append(f"registers: {len(self.changed)} changed, {len(self.added)} added, {len(self.removed)} removed")
        lines.append(f"other changed pins: {sum(1 for point in self.changed_points if point[0] != 'register')}"
                     f" ({', '.join(f'{kind} {key} {pin}'.strip() for kind, key, pin in self.changed_points if kind != 'register')})")
        lines.append(f"clock pins changed: {len(self.clock_changes)}")
        lines.append(f"pins of other structure proved equal: {self.proved}, left unproved and taken as changed: "
                     f"{len(self.unresolved)}")
        lines.append(f"gates copied: {self.gate_count}, tie cells: {self.tie_count}, database nets reused: {self.reused}")
        lines.append(f"old cone gates to check for removal: {len(self.candidates)}")
        lines.append("")
        lines.append("register\tstate\told cone\tnew cone")
        for register in self.changed:
            lines.append(f"{register}\tchanged\t{self.old_cone_size(register)}\t{self.new_cone_size(register)}")
        for register in self.added:
            lines.append(f"{register}\tadded\t-\t{self.new_cone_size(register)}")
        for register in self.removed:
            lines.append(f"{register}\tremoved\t{self.old_cone_size(register)}\t-")
        for key in self.clock_changes:
            lines.append(f"{key[1]}\tclock changed\t-\t-")
        with open(path, "w") as out:
            out.write("\n".join(lines) + "\n")
        return lines[:5]


def main():
    parser = argparse.ArgumentParser(description="changed register cones between two synthesized netlists, "
                                     "and the database edits that copy them into the routed top")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="cell functions")
    parser.add_argument("--old", required=True, help="1.0 synthesized netlist")
    parser.add_argument("--new", required=True, help="patched synthesized netlist")
    parser.add_argument("--database", required=True, help="1.0 routed netlist")
    parser.add_argument("--report", required=True, help="report of changed, added and removed registers")
    parser.add_argument("--tcl", required=True, help="database edits")
    parser.add_argument("--no-reuse", dest="reuse", action="store_false",
                        help="copy every cone gate, reusing no database net but the leaves")
    arguments = parser.parse_args()

    cells = read_lef(arguments.lef)
    library = Library(read_functions(arguments.liberty))
    patch = Patch(Netlist(arguments.old, cells), Netlist(arguments.new, cells),
                  Netlist(arguments.database, cells), library, arguments)
    patch.compare()
    if patch.clock_changes:
        for key in patch.clock_changes:
            print(f"eco cones: clock of {key[1]} changes, which this step does not make")
        return 1
    patch.build()
    for line in patch.write_report(arguments.report):
        print(f"eco cones: {line}")
    patch.write_tcl(arguments.tcl)
    return 0


if __name__ == "__main__":
    sys.exit(main())
