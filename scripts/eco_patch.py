import argparse
import gzip
import hashlib
import json
import re
import sys
import time
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

# Cones whose cut has more inputs than an exhaustive check takes go to the SAT solver, where
# its Python module is installed, and are otherwise left unproven.
try:
    import z3
except ImportError:
    z3 = None

SIGNATURE_BITS = 4096
EXHAUSTIVE_VARIABLES = 12
PROOF_LIMITS = {"nodes": 1000, "checks": 3, "steps": 6, "solver_variables": 48, "solver_ms": 300}
FULL_LIMITS = {"nodes": 60000, "solver_variables": 20000, "solver_ms": 20000}
DEEP_LIMITS = {"nodes": 30000, "checks": 12, "steps": 200, "solver_variables": 5000, "solver_ms": 10000}
CANDIDATES_TRIED = 3


class EcoError(Exception):
    pass


def open_text(path):
    path = Path(path)
    if not path.is_file():
        raise EcoError(f"{path}: no such file")
    if path.suffix == ".gz":
        return gzip.open(path, "rt").read()
    return path.read_text()


# LIBERTY
# Only the groups that carry logic are read in full. Timing and power groups are skipped by
# counting braces, because they hold almost all of the text.
LIBERTY_ITEM = re.compile(r"""\s*(?:
    (?P<comment>/\*.*?\*/)
  | (?P<group>(?P<group_name>\w+)\s*\((?P<arguments>[^()]*)\)\s*\{)
  | (?P<complex>\w+\s*\([^()]*\)\s*;?)
  | (?P<simple>(?P<key>\w+)\s*:\s*(?P<value>"[^"]*"|[^;"\n]*?)[ \t]*(?:;|\n))
  | (?P<close>\})
  | (?P<continuation>\\\n)
)""", re.S | re.X)
BRACE = re.compile(r"[{}]")
LIBERTY_GROUPS = {"library": {"cell", "type"}, "cell": {"pin", "bus", "ff", "latch", "statetable"}, "bus": {"pin"}}


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = [word.strip().strip('"') for word in arguments.split(",")]
        self.attributes = {}
        self.groups = []

    def get(self, key, default=None):
        return self.attributes.get(key, default)

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def line_of(text, position):
    return text.count("\n", 0, position) + 1


def skip_group(text, position, path):
    depth = 1
    while depth:
        brace = BRACE.search(text, position)
        if not brace:
            raise EcoError(f"{path}: unclosed group")
        depth += 1 if brace.group() == "{" else -1
        position = brace.end()
    return position


def read_group(text, position, group, path):
    wanted = LIBERTY_GROUPS.get(group.kind, set())
    while True:
        item = LIBERTY_ITEM.match(text, position)
        if not item:
            if not text[position:].strip():
                raise EcoError(f"{path}: group {group.kind} is not closed")
            raise EcoError(f"{path}: line {line_of(text, position)}: not read: {text[position:position + 60]!r}")
        position = item.end()
        if item.group("close"):
            return position
        if item.group("group"):
            kind = item.group("group_name")
            if kind in wanted:
                child = Group(kind, item.group("arguments"))
                position = read_group(text, position, child, path)
                group.groups.append(child)
            else:
                position = skip_group(text, position, path)
        elif item.group("simple"):
            group.attributes[item.group("key")] = item.group("value").strip().strip('"')


def read_liberty(path):
    text = open_text(path)
    start = re.search(r"\blibrary\s*\(([^()]*)\)\s*\{", text)
    if not start:
        raise EcoError(f"{path}: no library group")
    library = Group("library", start.group(1))
    end = read_group(text, start.end(), library, path)
    if text[end:].strip():
        raise EcoError(f"{path}: text after the library group")
    return library


# Liberty functions become Python expressions over a list of values v, with all-ones mask m.
FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))")


class FunctionParser:
    def __init__(self, text, names):
        self.items = []
        for match in FUNCTION_TOKEN.finditer(text):
            if match.group(0).strip():
                self.items.append(match.groups())
        self.index = 0
        self.names = names
        self.used = set()

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else (None, None, None)

    def parse(self):
        expression = self.disjunction()
        if self.index != len(self.items):
            raise EcoError(f"function not read past {self.peek()}")
        return expression

    def disjunction(self):
        terms = [self.conjunction()]
        while self.peek()[2] in ("+", "|"):
            self.index += 1
            terms.append(self.conjunction())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def conjunction(self):
        factors = [self.exclusive()]
        while True:
            name, constant, symbol = self.peek()
            if symbol in ("*", "&"):
                self.index += 1
            elif not (name or constant or symbol in ("!", "(")):
                break
            factors.append(self.exclusive())
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def exclusive(self):
        terms = [self.unary()]
        while self.peek()[2] == "^":
            self.index += 1
            terms.append(self.unary())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def unary(self):
        name, constant, symbol = self.peek()
        self.index += 1
        if symbol == "!":
            result = f"({self.unary()} ^ m)"
        elif symbol == "(":
            result = self.disjunction()
            if self.peek()[2] != ")":
                raise EcoError("unbalanced parenthesis in a function")
            self.index += 1
        elif constant is not None:
            result = "m" if constant == "1" else "0"
        elif name is not None:
            if name not in self.names:
                raise EcoError(f"function names {name}, which is no input")
            result = self.names[name]
            self.used.add(name)
        else:
            raise EcoError(f"function has {symbol!r} where an operand belongs")
        while self.peek()[2] == "'":
            self.index += 1
            result = f"({result} ^ m)"
        return result


# Returns the callable, its source and the inputs that it reads, in the order of its operands.
def compile_function(text, inputs, substitutions=None):
    substitutions = substitutions or {}
    names = {name: name for name in inputs}
    names.update(substitutions)
    parser = FunctionParser(text, names)
    parser.parse()
    used = [name for name in inputs if name in parser.used and name not in substitutions]
    names = {name: f"v[{index}]" for index, name in enumerate(used)}
    names.update(substitutions)
    source = FunctionParser(text, names).parse()
    return eval(f"lambda v, m: {source}"), source, used


class CellType:
    def __init__(self, name):
        self.name = name
        self.kind = "combinational"      # combinational, register, latch, clock_gate or macro
        self.directions = {}             # pin -> input, output or internal
        self.widths = {}                 # bus -> width
        self.clock_pins = set()
        self.functions = {}              # output -> (callable, source, inputs)
        self.data_pin = None
        self.enable_pin = None           # clock gate
        self.next_state = None           # (callable, source, inputs), stored value in D sense
        self.state_outputs = {}          # output -> (callable, source)

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def is_follower(self):
        if self.kind != "combinational" or len(self.inputs()) != 1 or len(self.outputs()) != 1:
            return False
        return self.functions[self.outputs()[0]][1] in ("v[0]", "(v[0] ^ m)")


def cell_type(group, bus_widths):
    cell = CellType(group.arguments[0])
    pin_groups = [(pin, 1) for pin in group.children("pin")]
    for bus in group.children("bus"):
        width = bus_widths.get(bus.get("bus_type"))
        if width is None:
            raise EcoError(f"{cell.name}: bus {bus.arguments[0]} has an unknown type")
        pin_groups.append((bus, width))
    for pin, width in pin_groups:
        name = pin.arguments[0]
        cell.directions[name] = pin.get("direction", "internal")
        if width > 1:
            cell.widths[name] = width
        if pin.get("clock") == "true" or pin.get("clock_gate_clock_pin") == "true":
            cell.clock_pins.add(name)
        if pin.get("clock_gate_enable_pin") == "true":
            cell.enable_pin = name
    inputs = cell.inputs()
    flops, latches = group.children("ff"), group.children("latch")

    if group.get("clock_gating_integrated_cell"):
        cell.kind = "clock_gate"
        if cell.enable_pin is None:
            raise EcoError(f"{cell.name}: clock gate without an enable pin")
        return cell

    if flops or latches:
        state = (flops or latches)[0]
        cell.kind = "register" if flops else "latch"
        if flops:
            text = state.get("next_state")
            cell.clock_pins.add(state.get("clocked_on", "").strip("!() "))
        else:
            text = state.get("data_in")
            cell.clock_pins.add(state.get("enable", "").strip("!() "))
        if not text:
            raise EcoError(f"{cell.name}: sequential cell without a next state")
        data_pins = [pin for pin in inputs if pin not in cell.clock_pins and re.search(rf"\b{pin}\b", text)]
        cell.data_pin = "D" if "D" in data_pins else (data_pins[0] if len(data_pins) == 1 else None)
        if cell.data_pin is None:
            raise EcoError(f"{cell.name}: no data pin found in {text!r}")

        # The stored value is kept in D sense, so that a flop that stores the inverse (IQN) and
        # one that stores the true value are one variable.
        function, source, used = compile_function(text, inputs)
        probe = [0] * len(used)
        probe[used.index(cell.data_pin)] = 1
        inverted = function(probe, 1) == 0
        if inverted:
            function, source, used = compile_function(f"!({text})", inputs)
        cell.next_state = (function, source, used)
        true_state, false_state = state.arguments[0], state.arguments[1] if len(state.arguments) > 1 else None
        stored = {true_state: "(v[0] ^ m)" if inverted else "v[0]"}
        if false_state:
            stored[false_state] = "v[0]" if inverted else "(v[0] ^ m)"
        for output in cell.outputs():
            text = group_pin(group, output).get("function")
            if not text:
                raise EcoError(f"{cell.name}: output {output} has no function")
            cell.state_outputs[output] = compile_function(text, [], stored)[:2]
        return cell

    outputs = cell.outputs()
    if group.children("statetable") or any(not group_pin(group, pin) or not group_pin(group, pin).get("function")
                                          for pin in outputs):
        cell.kind = "macro"
        return cell
    for output in outputs:
        cell.functions[output] = compile_function(group_pin(group, output).get("function"), inputs)
    return cell


def group_pin(group, name):
    for pin in group.children("pin"):
        if pin.arguments[0] == name:
            return pin
    return None


def read_cell_types(paths):
    cells = {}
    for path in paths:
        library = read_liberty(path)
        widths = {}
        for bus_type in library.children("type"):
            widths[bus_type.arguments[0]] = int(bus_type.get("bit_width", "0"))
        for group in library.children("cell"):
            cell = cell_type(group, widths)
            cells.setdefault(cell.name, cell)
    if not cells:
        raise EcoError("the Liberty files hold no cell")
    return cells


# CIRCUIT
# Every net bit has a definition: a leaf (a free variable or a constant) or a node, which is a
# function of other nets. Register states, macro outputs and input ports are the free variables.
# Endpoints are pseudo nets named "endpoint ..." whose node is the endpoint's function.
class Circuit:
    def __init__(self, path, top, cells, held):
        self.path = str(path)
        self.module = netlist.flat_top(path, top)
        self.cells = cells
        self.instances = {}
        self.leaf = {}                    # net -> variable key or ("const", value)
        self.node = {}                    # net -> (callable, [input nets], instance or None)
        self.driver = {}                  # net -> (instance, pin) or ("port", name)
        self.loads = defaultdict(list)    # net -> [(instance, pin)]
        self.endpoints = {}               # (kind, instance, pin) -> pseudo net
        self.clock_of = {}                # register or macro -> clock net
        self.connections = {}             # instance -> {pin bit: net}
        alias = {}
        for left, right in self.module.assigns:
            for target, source in zip(left, right):
                alias[target] = source
        self.alias = alias

        for port, direction in self.module.directions.items():
            net = self.resolve(port)
            if direction == "input":
                self.driver[net] = ("port", port)
                self.leaf[net] = ("const", held[port]) if port in held else f"port {port}"
            else:
                self.loads[net].append(("port", port))
        for name, (master, pins) in self.module.instances.items():
            cell = cells.get(master)
            if cell is None:
                raise EcoError(f"{self.path}: no Liberty cell {master} ({name})")
            self.instances[name] = cell
            self.connect(name, cell, pins)
        for name, cell in self.instances.items():
            self.define(name, cell)
        for constant in ("1'b0", "1'b1"):
            self.leaf[constant] = ("const", int(constant[-1]))
        self.order = self.topological_order()

    def resolve(self, bit):
        seen = 0
        while bit in self.alias:
            bit = self.alias[bit]
            seen += 1
            if seen > 1000:
                raise EcoError(f"{self.path}: assignment loop at {bit}")
        return bit

    def connect(self, name, cell, pins):
        connection = {}
        for pin, bits in pins.items():
            direction = cell.directions.get(pin)
            if direction is None:
                raise EcoError(f"{self.path}: {cell.name} has no pin {pin} ({name})")
            width = cell.widths.get(pin, 1)
            if bits and len(bits) != width:
                raise EcoError(f"{self.path}: {name}.{pin} has {len(bits)} bits, the cell {width}")
            for index, bit in enumerate(bits):
                pin_bit = f"{pin}[{width - 1 - index}]" if width > 1 else pin
                net = self.resolve(bit)
                connection[pin_bit] = net
                if direction == "output":
                    if net in self.driver:
                        raise EcoError(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin_bit)
                else:
                    self.loads[net].append((name, pin_bit))
        self.connections[name] = connection

    def net(self, name, pin):
        return self.connections[name].get(pin)

    def define(self, name, cell):
        connection = self.connections[name]

        def input_nets(pins):
            return [connection.get(pin, f"open {name}/{pin}") for pin in pins]

        if cell.kind == "combinational":
            for output, (function, _, inputs) in cell.functions.items():
                if output in connection:
                    self.node[connection[output]] = (function, input_nets(inputs), name)
        elif cell.kind in ("register", "latch"):
            state = f"state {name}"
            self.leaf[state] = f"register {name}"
            for output, (function, _) in cell.state_outputs.items():
                if output in connection:
                    self.node[connection[output]] = (function, [state], name)
            function, _, inputs = cell.next_state
            self.add_endpoint(("register", name, cell.data_pin), function, input_nets(inputs))
            self.clock_of[name] = connection.get(sorted(cell.clock_pins)[0])
        elif cell.kind == "clock_gate":
            for output in cell.outputs():
                if output in connection:
                    self.leaf[connection[output]] = f"gated clock {name}"
            self.add_endpoint(("clock_gate", name, cell.enable_pin), identity, input_nets([cell.enable_pin]))
        else:
            for pin_bit, net in connection.items():
                pin = pin_bit.split("[")[0]
                if cell.directions[pin] == "output":
                    self.leaf[net] = f"macro {name}/{pin_bit}"
                elif pin in cell.clock_pins:
                    self.clock_of.setdefault(name, net)
                else:
                    self.add_endpoint(("macro_pin", name, pin_bit), identity, [net])
        for pin in cell.inputs():
            if pin not in cell.widths and pin not in connection:
                self.leaf.setdefault(f"open {name}/{pin}", f"open {name}/{pin}")

    def add_endpoint(self, key, function, inputs):
        pseudo = "endpoint " + " ".join(key)
        self.endpoints[key] = pseudo
        self.node[pseudo] = (function, inputs, None)

    def add_output_endpoints(self):
        for port, direction in self.module.directions.items():
            if direction == "output":
                self.add_endpoint(("output", "port", port), identity, [self.resolve(port)])
        self.order = self.topological_order()

    def definition_inputs(self, net):
        return self.node[net][1] if net in self.node else []

    def topological_order(self):
        order, state = [], {}
        for root in list(self.node):
            if root in state:
                continue
            stack = [(root, False)]
            while stack:
                net, done = stack.pop()
                if done:
                    state[net] = 2
                    order.append(net)
                    continue
                if state.get(net) == 2:
                    continue
                if state.get(net) == 1:
                    raise EcoError(f"{self.path}: combinational loop through {net}")
                state[net] = 1
                stack.append((net, True))
                for source in self.definition_inputs(net):
                    if source in self.node and state.get(source) != 2:
                        if state.get(source) == 1:
                            raise EcoError(f"{self.path}: combinational loop through {source}")
                        stack.append((source, False))
        return order

    def undriven(self, net):
        return net not in self.node and net not in self.leaf

    def leaf_key(self, net):
        if net in self.leaf:
            return self.leaf[net]
        return f"undriven {net}"


def identity(values, mask):
    return values[0]


# SIMULATION
# Every free variable gets the same random word in every netlist, drawn from its name. Half of the
# patterns are even, and a quarter each lean to 0 and to 1, so that wide compares and decodes
# (a register address, a full counter) also see a match.
def variable_word(key):
    if isinstance(key, tuple):
        return MASK if key[1] else 0
    digest = hashlib.shake_256(key.encode()).digest(SIGNATURE_BITS // 2)
    words = [int.from_bytes(digest[index::4], "little") for index in range(4)]
    even = words[0] & EVEN
    low = words[1] & words[2] & words[3] & LOW
    high = (words[1] | words[2] | words[3]) & HIGH
    return even | low | high


MASK = (1 << SIGNATURE_BITS) - 1
EVEN = (1 << SIGNATURE_BITS // 2) - 1
LOW = ((1 << SIGNATURE_BITS // 4) - 1) << SIGNATURE_BITS // 2
HIGH = MASK ^ EVEN ^ LOW


def simulate(circuit):
    values = {}
    for net in circuit.order:
        function, inputs, _ = circuit.node[net]
        operands = []
        for source in inputs:
            value = values.get(source)
            if value is None:
                value = values[source] = variable_word(circuit.leaf_key(source))
            operands.append(value)
        values[net] = function(operands, MASK)
    for net, key in circuit.leaf.items():
        values.setdefault(net, variable_word(key))
    return values


# PROOF
# Both netlists are swept together, level by level. A net joins the class of an earlier net with
# the same simulation signature only when the two agree over a cut: the nearest nets of each cone
# that already have a class, plus free variables and constants. The cut is checked exhaustively,
# so a join is a proof. A failed check only means the nets were not shown equal, and the cut is
# moved back past the classes that one side alone sees before the net gets a class of its own.
class Sweeper:
    def __init__(self, circuits, values):
        self.circuits = circuits          # side -> circuit
        self.values = values              # side -> {net: signature}
        self.klass = {}                   # (side, net) -> class
        self.members = defaultdict(list)  # class -> [(side, net)]
        self.leaders = defaultdict(list)  # signature -> [(side, net)] that lead a class
        self.proofs = 0
        self.failures = 0
        self.solver_calls = 0
        for side, circuit in circuits.items():
            for net, key in circuit.leaf.items():
                self.join((side, net), key)
        for level in (0, 1):
            constant = ("const", level)
            self.join(("constant", f"1'b{level}"), constant)
            self.leaders[MASK if level else 0].append(("constant", f"1'b{level}"))
        for side, circuit in circuits.items():
            for net, key in circuit.leaf.items():
                if not isinstance(key, tuple):
                    self.leaders[self.values[side][net]].append((side, net))

    def join(self, item, klass):
        self.klass[item] = klass
        self.members[klass].append(item)

    def circuit(self, side):
        return self.circuits.get(side)

    def leaf_key(self, item, opened):
        side, net = item
        circuit = self.circuit(side)
        if circuit is None or net in circuit.leaf or circuit.undriven(net):
            return self.klass.get(item) or circuit.leaf_key(net)
        if opened is None or net in opened:
            return None
        return self.klass.get(item)

    def cone(self, root, opened, limit):
        side, _ = root
        circuit = self.circuit(side)
        leaves, nodes, stack, seen = {}, 0, [root[1]], {root[1]}
        while stack:
            net = stack.pop()
            key = None if net == root[1] and net in getattr(circuit, "node", {}) else self.leaf_key((side, net), opened)
            if key is not None:
                leaves[net] = key
                continue
            nodes += 1
            if nodes > limit:
                return None
            for source in circuit.node[net][1]:
                if source not in seen:
                    seen.add(source)
                    stack.append(source)
        return leaves

    def evaluate(self, root, leaves, patterns, mask):
        side, net = root
        if net in leaves:
            return self.pattern(leaves[net], patterns, mask)
        circuit = self.circuit(side)
        values = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current in leaves:
                values[current] = self.pattern(leaves[current], patterns, mask)
                stack.pop()
                continue
            function, inputs, _ = circuit.node[current]
            missing = [source for source in inputs if source not in values]
            if missing:
                stack.extend(missing)
                continue
            values[current] = function([values[source] for source in inputs], mask)
            stack.pop()
        return values[net]

    @staticmethod
    def pattern(key, patterns, mask):
        if isinstance(key, tuple):
            return mask if key[1] else 0
        return patterns[key]

    def prove(self, first, second, deep=False):
        limits = DEEP_LIMITS if deep else PROOF_LIMITS
        limit, checks, steps = limits["nodes"], limits["checks"], limits["steps"]
        opened = {first[0]: set(), second[0]: set()} if first[0] != second[0] else {first[0]: set()}
        while checks and steps:
            steps -= 1
            leaves_first = self.cone(first, opened[first[0]], limit)
            leaves_second = self.cone(second, opened[second[0]], limit)
            if leaves_first is None or leaves_second is None:
                break
            keys_first = {key for key in leaves_first.values() if not isinstance(key, tuple)}
            keys_second = {key for key in leaves_second.values() if not isinstance(key, tuple)}
            keys = sorted(keys_first | keys_second, key=str)
            internal = {key for key in keys if isinstance(key, int)}
            one_sided = internal & (keys_first ^ keys_second)

            # The cut is checked once both sides share it, or while an exhaustive check is cheap.
            if len(keys) <= EXHAUSTIVE_VARIABLES or not one_sided:
                checks -= 1
                if self.check(first, leaves_first, second, leaves_second, keys, limits):
                    self.proofs += 1
                    return True

            # Move the cut back past the classes that one side alone sees, else past all of them.
            opening = one_sided or internal
            if not opening:
                break
            for root, leaves in ((first, leaves_first), (second, leaves_second)):
                circuit = self.circuit(root[0])
                opened[root[0]].update(net for net, key in leaves.items() if key in opening and net in circuit.node)
        self.failures += 1
        return False

    # A check of the whole cones down to the free variables: True for a proof, False for a real
    # difference, None for no answer.
    def decide(self, first, second):
        leaves_first = self.cone(first, None, FULL_LIMITS["nodes"])
        leaves_second = self.cone(second, None, FULL_LIMITS["nodes"])
        if leaves_first is None or leaves_second is None:
            return None
        keys = {key for key in list(leaves_first.values()) + list(leaves_second.values()) if not isinstance(key, tuple)}
        verdict = self.check(first, leaves_first, second, leaves_second, sorted(keys, key=str), FULL_LIMITS)
        if verdict:
            self.proofs += 1
        return verdict

    # True for a proof, False for a difference over the cut, None for no answer.
    def check(self, first, leaves_first, second, leaves_second, keys, limits):
        if len(keys) <= EXHAUSTIVE_VARIABLES:
            mask = (1 << (1 << len(keys))) - 1
            patterns = {key: truth_table(index, len(keys)) for index, key in enumerate(keys)}
            value_first = self.evaluate(first, leaves_first, patterns, mask)
            return value_first == self.evaluate(second, leaves_second, patterns, mask)
        if z3 is None or len(keys) > limits["solver_variables"]:
            return None
        self.solver_calls += 1
        mask = z3.BitVecVal(1, 1)
        patterns = {key: z3.BitVec(f"x{index}", 1) for index, key in enumerate(keys)}
        difference = self.evaluate(first, leaves_first, patterns, mask) != \
            self.evaluate(second, leaves_second, patterns, mask)
        if isinstance(difference, bool):
            return not difference
        solver = z3.Solver()
        solver.set("timeout", limits["solver_ms"])
        solver.add(difference)
        verdict = solver.check()
        if verdict == z3.unsat:
            return True
        return False if verdict == z3.sat else None

    def run(self, nets):
        levels = []
        for side, circuit in self.circuits.items():
            depth = {}
            for net in circuit.order:
                inputs = circuit.node[net][1]
                depth[net] = 1 + max((depth.get(source, 0) for source in inputs), default=0)
                if net in nets.get(side, ()):
                    levels.append((depth[net], side, net))
        levels.sort()
        for _, side, net in levels:
            self.classify((side, net))

    def classify(self, item):
        side, net = item
        signature = self.values[side][net]
        leaders = self.leaders[signature]
        for leader in leaders[:CANDIDATES_TRIED]:
            if self.prove(leader, item):
                self.join(item, self.klass[leader])
                return
        klass = len(self.members) + 1
        while klass in self.members:
            klass += 1
        self.join(item, klass)
        leaders.append(item)

    def same(self, first, second):
        klass = self.klass.get(first)
        return klass is not None and klass == self.klass.get(second)

    def equals(self, item, side):
        klass = self.klass.get(item)
        if klass is None:
            return []
        return [net for member_side, net in self.members[klass] if member_side == side]


def truth_table(index, count):
    block = 1 << index
    word = ((1 << block) - 1) << block
    period = block * 2
    total = 1 << count
    result = 0
    position = 0
    while position < total:
        result |= word << position
        position += period
    return result


def fan_in(circuit, roots):
    cone, stack = set(), list(roots)
    while stack:
        net = stack.pop()
        if net in cone:
            continue
        cone.add(net)
        stack.extend(circuit.definition_inputs(net))
    return cone


# CLOCK GATES
# A clock gate is known by the registers and macros below it, through clock buffers and lower
# gates, because synthesis numbers its gates afresh in every run.
def gate_sinks(circuit):
    sinks = {}
    for name, cell in circuit.instances.items():
        if cell.kind != "clock_gate":
            continue
        found, stack, seen = set(), [circuit.net(name, output) for output in cell.outputs()], set()
        while stack:
            net = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in circuit.loads.get(net, []):
                if instance == "port":
                    continue
                load = circuit.instances[instance]
                if load.kind in ("register", "latch", "macro") and pin.split("[")[0] in load.clock_pins:
                    found.add(instance)
                elif load.kind == "clock_gate" and pin in load.clock_pins:
                    stack.extend(circuit.net(instance, output) for output in load.outputs())
                elif load.is_follower():
                    stack.append(circuit.net(instance, load.outputs()[0]))
        sinks[name] = found
    return sinks


# Gates that share an enable and a clock source are one group. Synthesis shares the registers of
# a large enable among several gates, and its split may differ from run to run.
def gate_groups(circuit):
    def source(net):
        while True:
            driver = circuit.driver.get(net)
            if driver is None or driver[0] == "port":
                return net
            cell = circuit.instances[driver[0]]
            if not cell.is_follower() or cell.functions[driver[1]][1] != "v[0]":
                return net
            net = circuit.net(driver[0], cell.inputs()[0])

    groups = defaultdict(list)
    for name, cell in circuit.instances.items():
        if cell.kind == "clock_gate":
            clock = circuit.net(name, sorted(cell.clock_pins)[0])
            groups[(source(circuit.net(name, cell.enable_pin)), source(clock))].append(name)
    return [sorted(gates) for gates in groups.values()]


def match_gates(circuit_a, circuit_b):
    sinks_a, sinks_b = gate_sinks(circuit_a), gate_sinks(circuit_b)
    common = set(circuit_a.clock_of) & set(circuit_b.clock_of)

    def keyed(circuit, sinks):
        found = {}
        for gates in gate_groups(circuit):
            found.setdefault(frozenset().union(*(sinks[gate] & common for gate in gates)), []).append(gates)
        return found

    groups_a, groups_b = keyed(circuit_a, sinks_a), keyed(circuit_b, sinks_b)
    pairs, groups, new = {}, {}, []
    for key, listed in groups_b.items():
        for gates_b in listed:
            if key and groups_a.get(key):
                gates_a = groups_a[key].pop(0)
                for gate in gates_b:
                    pairs[gate] = max(gates_a, key=lambda other: (len(sinks_a[other] & sinks_b[gate]), other))
                    groups[gate] = gates_a
            else:
                new += gates_b
    vanished = sorted(gate for listed in groups_a.values() for gates in listed for gate in gates)
    return GateMatch(pairs, groups, sorted(new), vanished)


class GateMatch:
    def __init__(self, pairs, groups, new, vanished):
        self.pairs = pairs                # gate of B -> gate of A with the most shared registers
        self.groups = groups              # gate of B -> gates of A in the matched group
        self.new = new
        self.vanished = vanished


# ENDPOINT COMPARISON
def endpoint_pairs(circuit_a, circuit_b, gate_pairs):
    pairs, new, vanished = [], [], []
    seen_a = set()
    for key in sorted(circuit_b.endpoints):
        kind, instance, pin = key
        key_a = key
        if kind == "clock_gate":
            key_a = (kind, gate_pairs.pairs[instance], pin) if instance in gate_pairs.pairs else None
        if key_a in circuit_a.endpoints:
            pairs.append((key_a, key))
            seen_a.add(key_a)
        else:
            new.append(key)
    vanished = sorted(key for key in circuit_a.endpoints if key not in seen_a)
    return pairs, new, vanished


# Endpoints that simulate alike but were not proven equal in the sweep are checked again while the
# time budget lasts. Those whose cone reaches a register of the new netlist alone are taken first
# and checked down to the free variables, so that a rare difference (a decode of one register
# address, say) is found; the rest get a deeper proof over a cut.
def compare_endpoints(sweeper, gate_pairs, budget_s):
    circuit_a, circuit_b = sweeper.circuits["a"], sweeper.circuits["b"]
    pairs, new, vanished = endpoint_pairs(circuit_a, circuit_b, gate_pairs)
    changed, unsettled, unproven, equal = [], [], [], 0
    for key_a, key_b in pairs:
        net_a, net_b = circuit_a.endpoints[key_a], circuit_b.endpoints[key_b]
        if sweeper.values["a"][net_a] != sweeper.values["b"][net_b]:
            changed.append((key_a, key_b))
        elif sweeper.same(("a", net_a), ("b", net_b)):
            equal += 1
        else:
            unsettled.append((key_a, key_b))

    reaches_new = new_variable_reach(circuit_a, circuit_b)
    unsettled.sort(key=lambda pair: not reaches_new.get(circuit_b.endpoints[pair[1]], False))
    deadline = time.monotonic() + budget_s
    found_late = 0
    for key_a, key_b in unsettled:
        first, second = ("a", circuit_a.endpoints[key_a]), ("b", circuit_b.endpoints[key_b])
        verdict = None
        if time.monotonic() < deadline:
            if reaches_new.get(second[1]):
                verdict = sweeper.decide(first, second)
            elif sweeper.prove(first, second, deep=True):
                verdict = True
        if verdict:
            equal += 1
        elif verdict is False:
            changed.append((key_a, key_b))
            found_late += 1
        else:
            unproven.append((key_a, key_b))
    suspects = sum(1 for _, key_b in unproven if reaches_new.get(circuit_b.endpoints[key_b]))
    return {"changed": changed, "unproven": unproven, "equal": equal, "new": new, "vanished": vanished,
            "found_late": found_late, "unproven_reaching_new": suspects}


# Nets of B whose cone reaches a free variable that A lacks (a new register).
def new_variable_reach(circuit_a, circuit_b):
    known = set(circuit_a.leaf.values())
    reach = {}
    for net, key in circuit_b.leaf.items():
        reach[net] = not isinstance(key, tuple) and key not in known
    for net in circuit_b.order:
        reach[net] = any(reach.get(source, False) for source in circuit_b.node[net][1])
    return reach


# PATCH
def real_net(net):
    return not net.startswith(("endpoint ", "state ", "open ")) and not net.startswith("1'b")


class PatchBuilder:
    def __init__(self, routed, new, sweeper, gates):
        self.routed, self.new = routed, new
        self.sweeper = sweeper
        self.gates = gates                # clock gates of the new netlist matched in the routed one
        self.nets, self.cells, self.registers, self.rewire = [], [], [], []
        self.reference = {}               # net of the new netlist -> pin reference
        self.copies = {}                  # instance of the new netlist -> patch cell
        self.proven_late = 0
        self.copied_unproven = 0

    def new_net(self):
        name = f"eco_net_{len(self.nets)}"
        self.nets.append(name)
        return name

    def routed_equal(self, net):
        item = ("n", net)
        equals = [name for name in self.sweeper.equals(item, "r") if real_net(name)]
        if not equals:
            for candidate in self.sweeper.leaders.get(self.sweeper.values["n"][net], []):
                if candidate[0] == "r" and real_net(candidate[1]) and self.sweeper.prove(candidate, item, deep=True):
                    self.proven_late += 1
                    equals = [candidate[1]]
                    break
        if not equals:
            return None

        def preference(name):
            node = self.routed.node.get(name)
            instance = node[2] if node else None
            follower = instance is not None and self.routed.instances[instance].is_follower()
            return (follower, name)
        return min(equals, key=preference)

    def resolve(self, net):
        if net in self.reference:
            return self.reference[net]
        klass = self.sweeper.klass.get(("n", net))
        if isinstance(klass, tuple):
            reference = {"const": klass[1]}
        else:
            equal = self.routed_equal(net)
            reference = {"db": equal} if equal else self.copy(net)
        self.reference[net] = reference
        return reference

    def copy(self, net):
        driver = self.new.driver.get(net)
        if driver is None or driver[0] == "port":
            raise EcoError(f"net {net} of the new netlist has no equal in the routed netlist and no cell to copy")
        instance, pin = driver
        cell = self.new.instances[instance]
        if cell.kind != "combinational":
            raise EcoError(f"{instance} ({cell.name}) drives {net}, which has no equal in the routed netlist")
        if self.sweeper.values["n"][net] in self.sweeper.leaders and \
                any(side == "r" for side, _ in self.sweeper.leaders[self.sweeper.values["n"][net]]):
            self.copied_unproven += 1
        entry = self.copies.get(instance)
        if entry is None:
            entry = {"name": f"eco_cell_{len(self.cells)}", "master": self.new.module.instances[instance][0],
                     "pins": {}, "near": []}
            self.cells.append(entry)
            self.copies[instance] = entry
            for output in cell.outputs():
                output_net = self.new.net(instance, output)
                if output_net is not None:
                    entry["pins"][output] = {"new": self.new_net()}
                    self.reference[output_net] = entry["pins"][output]
            for input_pin in cell.inputs():
                source = self.new.net(instance, input_pin)
                if source is None:
                    raise EcoError(f"{instance}.{input_pin} is not connected in the new netlist")
                entry["pins"][input_pin] = self.resolve(source)
        return entry["pins"][pin]

    def add_registers(self, names):
        for name in names:
            cell = self.new.instances[name]
            entry = {"name": name, "master": self.new.module.instances[name][0], "pins": {},
                     "clock": {"like": self.clock_twin(name)}, "near": []}
            for output in cell.outputs():
                output_net = self.new.net(name, output)
                if output_net is not None:
                    entry["pins"][output] = {"new": self.new_net()}
                    self.reference[output_net] = entry["pins"][output]
            self.registers.append(entry)
        for entry in self.registers:
            cell = self.new.instances[entry["name"]]
            entry["pins"][cell.data_pin] = self.resolve(self.new.net(entry["name"], cell.data_pin))

    # The routed database has a clock tree below every gate, so a new register takes the clock pin
    # net of an existing register on the same clock, the one whose name shares the longest prefix.
    def clock_twin(self, name):
        clock = self.new.clock_of.get(name)
        twins = [other for other, net in self.new.clock_of.items()
                 if net == clock and other != name and other in self.routed.instances
                 and self.routed.instances[other].kind in ("register", "latch")]
        if not twins:
            raise EcoError(f"no existing register shares the clock {clock} of {name}")

        def shared(other):
            length = 0
            for left, right in zip(name, other):
                if left != right:
                    break
                length += 1
            return (-length, other)
        return min(twins, key=shared)

    # A changed enable is rewired at every routed gate of the matched group.
    def routed_endpoints(self, key):
        kind, instance, pin = key
        if kind == "register":
            if instance not in self.routed.instances:
                raise EcoError(f"register {instance} is not in the routed netlist")
            return [(instance, self.routed.instances[instance].data_pin)]
        if kind == "clock_gate":
            gates = self.gates.groups.get(instance)
            if gates is None:
                raise EcoError(f"clock gate {instance} of the new netlist has no routed twin")
            return [(gate, self.routed.instances[gate].enable_pin) for gate in gates]
        if kind == "macro_pin":
            return [(instance, pin)]
        raise EcoError(f"a change at output {pin} is not patched: the port has no cell pin to rewire")

    def add_rewires(self, keys):
        done = set()
        for key in keys:
            if key[0] == "register":
                net = self.new.net(key[1], self.new.instances[key[1]].data_pin)
            else:
                net = self.new.node[self.new.endpoints[key]][1][0]
            reference = self.resolve(net)
            for instance, pin in self.routed_endpoints(key):
                if (instance, pin) in done:
                    continue
                done.add((instance, pin))
                if reference.get("db") != self.routed.net(instance, pin):
                    self.rewire.append({"inst": instance, "pin": pin, "net": reference})

    def clock_cells(self):
        cells, stack, seen = set(), [], set()
        for name, cell in self.routed.instances.items():
            for pin in cell.clock_pins:
                net = self.routed.net(name, pin)
                if net is not None:
                    stack.append(net)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.routed.driver.get(net)
            if driver is None or driver[0] == "port":
                continue
            cells.add(driver[0])
            cell = self.routed.instances[driver[0]]
            for pin in cell.inputs():
                source = self.routed.net(driver[0], pin)
                if source is not None and (cell.kind == "combinational" or pin in cell.clock_pins):
                    stack.append(source)
        return cells

    def references(self):
        for entry in self.cells + self.registers:
            for pin, reference in entry["pins"].items():
                yield entry, pin, reference
        for entry in self.rewire:
            yield entry, entry["pin"], entry["net"]

    # Cells that drive nothing once the rewires are made, swept back through their inputs.
    def sweep_dead(self):
        loads = {net: len(ends) for net, ends in self.routed.loads.items()}
        gained = set()
        for entry, pin, reference in self.references():
            if "db" in reference and (entry in self.rewire or pin in self.input_pins(entry)):
                loads[reference["db"]] = loads.get(reference["db"], 0) + 1
                gained.add(reference["db"])
        for entry in self.registers:
            clock = self.twin_clock_net(entry)
            gained.add(clock)
        lost = []
        for entry in self.rewire:
            old = self.routed.net(entry["inst"], entry["pin"])
            if old is not None:
                loads[old] -= 1
                lost.append(old)
        keep = self.clock_cells()
        removed, stack = [], list(lost)
        while stack:
            net = stack.pop()
            if loads.get(net, 0) > 0:
                continue
            driver = self.routed.driver.get(net)
            if driver is None or driver[0] == "port" or driver[0] in removed or driver[0] in keep:
                continue
            name = driver[0]
            cell = self.routed.instances[name]
            if cell.kind != "combinational":
                continue
            outputs = [self.routed.net(name, pin) for pin in cell.outputs()]
            if any(loads.get(output, 0) > 0 for output in outputs if output is not None):
                continue
            removed.append(name)
            for pin in cell.inputs():
                source = self.routed.net(name, pin)
                if source is not None:
                    loads[source] -= 1
                    lost.append(source)
                    stack.append(source)
        self.removed = removed
        dead_nets = {self.routed.net(name, pin) for name in removed
                     for pin in self.routed.instances[name].outputs()} - {None}
        self.gained = gained
        self.lost = (set(lost) - dead_nets) - {net for net in lost if net.startswith("1'b")}
        self.dead_nets = dead_nets
        return removed

    def input_pins(self, entry):
        master = self.routed.cells.get(entry.get("master"))
        return set(master.inputs()) if master else set()

    def twin_clock_net(self, entry):
        twin = entry["clock"]["like"]
        cell = self.routed.instances[twin]
        return self.routed.net(twin, sorted(cell.clock_pins)[0])

    # A new cell is placed near the existing instances that it connects to. One that connects
    # only to other new cells takes the instances of its new neighbours.
    def place_near(self):
        new_loads = defaultdict(set)
        for entry, pin, reference in self.references():
            if "new" in reference and entry in self.rewire:
                new_loads[reference["new"]].add(entry["inst"])
        neighbours = defaultdict(set)
        entries = self.cells + self.registers
        for index, entry in enumerate(entries):
            for reference in entry["pins"].values():
                if "new" in reference:
                    neighbours[reference["new"]].add(index)
        near = []
        for entry in entries:
            found = set()
            for reference in entry["pins"].values():
                if "db" in reference:
                    driver = self.routed.driver.get(reference["db"])
                    if driver and driver[0] != "port":
                        found.add(driver[0])
                elif "new" in reference:
                    found |= new_loads.get(reference["new"], set())
            if "clock" in entry:
                found.add(entry["clock"]["like"])
            near.append(found)
        for _ in range(len(entries)):
            empty = [index for index, found in enumerate(near) if not found]
            if not empty:
                break
            for index in empty:
                for reference in entries[index]["pins"].values():
                    if "new" in reference:
                        for other in neighbours[reference["new"]]:
                            near[index] |= near[other]
            if len(empty) == len([index for index, found in enumerate(near) if not found]):
                break
        for entry, found in zip(entries, near):
            entry["near"] = sorted(found)

    # Changed endpoints are named as in the routed netlist. A clock gate also carries its name in
    # the new netlist, and a new register the pin of the new netlist.
    def endpoint_entries(self, changed, new_registers):
        entries = []
        for key in changed:
            for instance, pin in self.routed_endpoints(key):
                entry = {"kind": key[0], "inst": instance, "pin": pin}
                if instance != key[1]:
                    entry["new_inst"] = key[1]
                if entry not in entries:
                    entries.append(entry)
        for name in new_registers:
            entries.append({"kind": "register", "inst": name, "pin": self.new.instances[name].data_pin})
        return entries

    def patch(self, start, new, changed, new_registers):
        return {
            "start_netlist": start,
            "new_netlist": new,
            "changed_endpoints": self.endpoint_entries(changed, new_registers),
            "nets": self.nets,
            "cells": self.cells,
            "registers": self.registers,
            "rewire": self.rewire,
            "remove": sorted(self.removed),
        }


# PATCHED NETLIST
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")


def verilog_name(name):
    return name if SIMPLE_NAME.fullmatch(name) else f"\\{name} "


def verilog_bit(bit, module):
    if bit.startswith("1'b"):
        return bit
    match = re.fullmatch(r"(.*)\[(\d+)\]", bit)
    if match and module.widths.get(match.group(1)):
        return f"{verilog_name(match.group(1))}[{match.group(2)}]"
    return verilog_name(bit)


def apply_patch(module, patch, cells):
    instances = {name: (master, {pin: list(bits) for pin, bits in pins.items()})
                 for name, (master, pins) in module.instances.items()}
    wires = set(patch["nets"])

    def bit(reference):
        if "const" in reference:
            return f"1'b{reference['const']}"
        return reference.get("db") or reference["new"]

    def connect(pins, master, pin, reference):
        base, _, index = pin.partition("[")
        width = cells[master].widths.get(base, 1)
        if index:
            bits = pins.setdefault(base, ["1'b0"] * width)
            bits[width - 1 - int(index.rstrip("]"))] = bit(reference)
        else:
            pins[pin] = [bit(reference)]

    for name in patch["remove"]:
        if name not in instances:
            raise EcoError(f"removed instance {name} is not in the netlist")
        del instances[name]
    for entry in patch["rewire"]:
        if entry["inst"] not in instances:
            raise EcoError(f"rewired instance {entry['inst']} is not in the netlist")
        master, pins = instances[entry["inst"]]
        connect(pins, master, entry["pin"], entry["net"])
    for entry in patch["cells"] + patch["registers"]:
        if entry["name"] in instances:
            raise EcoError(f"new instance {entry['name']} is already in the netlist")
        pins = {}
        for pin, reference in entry["pins"].items():
            connect(pins, entry["master"], pin, reference)
        if "clock" in entry:
            twin = entry["clock"]["like"]
            twin_master, twin_pins = instances[twin]
            clock_pin = sorted(cells[twin_master].clock_pins)[0]
            pins[sorted(cells[entry["master"]].clock_pins)[0]] = list(twin_pins[clock_pin])
        instances[entry["name"]] = (entry["master"], pins)
    return instances, wires


def write_netlist(path, module, instances, wires):
    lines = [f"module {module.name} (" + ",\n    ".join(verilog_name(port) for port in module.ports) + ");"]
    declared = set()
    for port in module.ports:
        bits = [bit for bit in module.directions if bit == port or bit.startswith(port + "[")]
        direction = module.directions[bits[0]]
        width = module.widths.get(port)
        span = f" [{width[0]}:{width[1]}]" if width else ""
        lines.append(f" {direction}{span} {verilog_name(port)};")
        declared.add(port)
    for name, width in module.widths.items():
        if name not in declared:
            span = f" [{width[0]}:{width[1]}]" if width else ""
            lines.append(f" wire{span} {verilog_name(name)};")
            declared.add(name)
    for name in sorted(wires - declared):
        lines.append(f" wire {verilog_name(name)};")
    for name, (master, pins) in instances.items():
        connections = []
        for pin, bits in pins.items():
            if len(bits) == 1:
                text = verilog_bit(bits[0], module)
            else:
                text = "{" + ", ".join(verilog_bit(bit, module) for bit in bits) + "}"
            connections.append(f"    .{pin}({text if bits else ''})")
        lines.append(f" {master} {verilog_name(name)} (\n" + ",\n".join(connections) + ");")
    for left, right in module.assigns:
        lines.append(" assign {" + ", ".join(verilog_bit(bit, module) for bit in left) + "} = {" +
                     ", ".join(verilog_bit(bit, module) for bit in right) + "};")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


# REPORT
def count_by(items, key):
    counts = defaultdict(int)
    for item in items:
        counts[key(item)] += 1
    return dict(sorted(counts.items()))


def write_report(path, arguments, circuits, comparison, gates, builder, patch):
    new = circuits[1]
    changed = [key_b for _, key_b in comparison["changed"]]
    unproven = [key_b for _, key_b in comparison["unproven"]]
    lines = [
        "ECO endpoint comparison and patch",
        "",
        f"Release 1.1 synthesized netlist: {arguments.old}",
        f"Release 1.2 synthesized netlist: {arguments.new}",
        f"Routed netlist: {arguments.routed}",
        f"Held inputs: {' '.join(arguments.hold) or 'none'}",
        "",
        "ENDPOINTS",
        f"Endpoints of the new netlist by kind: {count_by(new.endpoints, lambda key: key[0])}",
        f"Clock gates matched by their registers: {len(gates.pairs)}, new {len(gates.new)}, vanished {len(gates.vanished)}",
        f"Proven equal: {comparison['equal']}",
        f"Changed: {len(changed)} {count_by(changed, lambda key: key[0])}, "
        f"{comparison['found_late']} of them found by the solver where simulation saw none",
        f"Alike in simulation, not proven equal: {len(unproven)} {count_by(unproven, lambda key: key[0])}, "
        f"{'patched as changed' if arguments.patch_unproven else 'not patched, left to the equivalence check'}; "
        f"{comparison['unproven_reaching_new']} of them reach a new register",
        f"New: {len(comparison['new'])} {count_by(comparison['new'], lambda key: key[0])}",
        f"Vanished: {len(comparison['vanished'])} {count_by(comparison['vanished'], lambda key: key[0])}",
        "",
        f"{'status':<12} {'kind':<11} {'instance':<60} pin",
    ]
    for status, keys in (("changed", changed), ("unproven", unproven), ("new", comparison["new"]),
                         ("vanished", comparison["vanished"])):
        for kind, instance, pin in keys:
            lines.append(f"{status:<12} {kind:<11} {instance:<60} {pin}")
    for gate in gates.new:
        lines.append(f"{'new':<12} {'gate':<11} {gate:<60} -")
    for gate in gates.vanished:
        lines.append(f"{'vanished':<12} {'gate':<11} {gate:<60} -")

    added = count_by(patch["cells"], lambda entry: entry["master"])
    lines += [
        "",
        "PATCH",
        f"Cells added: {len(patch['cells'])} {added}",
        f"Registers added: {len(patch['registers'])} {count_by(patch['registers'], lambda entry: entry['master'])}",
        f"Rewires: {len(patch['rewire'])}",
        f"Cells removed: {len(patch['remove'])}",
        f"New nets: {len(patch['nets'])}",
        f"Existing nets that only gain pins: {len(builder.gained - builder.lost)}",
        f"Existing nets that only lose pins: {len(builder.lost - builder.gained)}",
        f"Existing nets that gain and lose pins: {len(builder.lost & builder.gained)}",
        f"Nets that vanish with the removed cells: {len(builder.dead_nets)}",
        f"Constant pins: {sum(1 for _, _, reference in builder.references() if 'const' in reference)}",
        f"Nets whose connections change: {len(patch['nets']) + len(builder.gained | builder.lost)}",
        "",
        "PROOFS",
        "Every net equality that the patch relies on was proven over a cut of proven classes, free",
        "variables and constants, by an exhaustive check or by the SAT solver; nets that were not proven",
        "equal were copied.",
        f"SAT solver: {'z3 ' + z3.get_version_string() if z3 else 'not installed, exhaustive checks only'}",
        f"Comparison proofs {comparison['proofs']}, failed attempts {comparison['failures']}, solver calls {comparison['solver_calls']}",
        f"Patch proofs {builder.sweeper.proofs}, failed attempts {builder.sweeper.failures}, solver calls {builder.sweeper.solver_calls}",
        f"Equalities proven after the sweep: {builder.proven_late}",
        f"Copied cells whose output matched a routed net in simulation but was not proven: {builder.copied_unproven}",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def held_inputs(items):
    held = {}
    for item in items:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            raise EcoError(f"{item} is not NAME=0 or NAME=1")
        held[name] = int(value)
    return held


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, type=Path, help="routed netlist of the released layout")
    parser.add_argument("--old", type=Path, help="synthesized netlist of the released RTL")
    parser.add_argument("--new", type=Path, help="synthesized netlist of the changed RTL")
    parser.add_argument("--lib", nargs="+", required=True, type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="inputs held constant, NAME=0 or NAME=1")
    parser.add_argument("--report", type=Path)
    parser.add_argument("--patch", required=True, type=Path, help="patch written, or read with --apply-only")
    parser.add_argument("--netlist", type=Path, help="patched netlist written")
    parser.add_argument("--apply-only", action="store_true", help="apply the patch file without extracting it")
    parser.add_argument("--proof-budget", type=float, default=600, help="seconds for deep endpoint proofs")
    parser.add_argument("--patch-unproven", action="store_true",
                        help="patch the endpoints that were not proven equal as if they had changed")
    arguments = parser.parse_args()

    try:
        cells = read_cell_types(arguments.lib)
        held = held_inputs(arguments.hold)
        if arguments.apply_only:
            patch = json.loads(arguments.patch.read_text())
        else:
            if not (arguments.old and arguments.new and arguments.report):
                raise EcoError("--old, --new and --report are needed to extract a patch")
            patch = extract(arguments, cells, held)
        if arguments.netlist:
            module = netlist.flat_top(arguments.routed, arguments.top)
            instances, wires = apply_patch(module, patch, cells)
            write_netlist(arguments.netlist, module, instances, wires)
            print(f"eco patch: patched netlist {arguments.netlist}")
    except (EcoError, netlist.ReadError) as error:
        sys.exit(f"eco patch: {error}")


def extract(arguments, cells, held):
    old = Circuit(arguments.old, arguments.top, cells, held)
    new = Circuit(arguments.new, arguments.top, cells, held)
    for circuit in (old, new):
        circuit.add_output_endpoints()

    # Endpoint comparison
    gates = match_gates(old, new)
    sweeper = Sweeper({"a": old, "b": new}, {"a": simulate(old), "b": simulate(new)})
    sweeper.run({"a": set(old.node), "b": set(new.node)})
    comparison = compare_endpoints(sweeper, gates, arguments.proof_budget)
    comparison.update(proofs=sweeper.proofs, failures=sweeper.failures, solver_calls=sweeper.solver_calls)
    new_registers = [instance for kind, instance, _ in comparison["new"] if kind == "register"]
    others = [key for key in comparison["new"] if key[0] != "register"]
    if others or gates.new:
        raise EcoError(f"new endpoints that the patch can't add: {others + gates.new}")
    changed = [key_b for _, key_b in comparison["changed"]]
    if arguments.patch_unproven:
        changed += [key_b for _, key_b in comparison["unproven"]]
    print(f"eco patch: {len(comparison['changed'])} changed endpoints, {len(comparison['unproven'])} not proven "
          f"equal, {comparison['equal']} proven equal, {len(new_registers)} new registers")

    # Patch against the routed netlist
    routed = Circuit(arguments.routed, arguments.top, cells, held)
    routed_gates = match_gates(routed, new)
    values = {"r": simulate(routed), "n": simulate(new)}
    cone = fan_in(new, [new.endpoints[key] for key in changed] +
                  [new.endpoints[("register", name, new.instances[name].data_pin)] for name in new_registers])
    signatures = {values["n"][net] for net in cone}
    wanted = {net for net in routed.node if values["r"][net] in signatures}
    patch_sweeper = Sweeper({"r": routed, "n": new}, values)
    patch_sweeper.run({"r": wanted, "n": cone})
    builder = PatchBuilder(routed, new, patch_sweeper, routed_gates)
    builder.add_registers(new_registers)
    builder.add_rewires(changed)
    builder.sweep_dead()
    builder.place_near()
    patch = builder.patch(str(arguments.routed), str(arguments.new), changed, new_registers)
    arguments.patch.write_text(json.dumps(patch, indent=1) + "\n")
    write_report(arguments.report, arguments, (old, new), comparison, gates,
                 builder, patch)
    print(f"eco patch: {len(patch['cells'])} cells, {len(patch['registers'])} registers, "
          f"{len(patch['rewire'])} rewires, {len(patch['remove'])} removed; report {arguments.report}")
    return patch


if __name__ == "__main__":
    main()
