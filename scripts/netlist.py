import gzip
import re
from pathlib import Path


class ReadError(Exception):
    pass


def open_text(path):
    path = Path(path)
    if not path.is_file():
        raise ReadError(f"{path}: no such file")
    if path.suffix == ".gz":
        return gzip.open(path, "rt").read()
    return path.read_text()


# VERILOG
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<symbol>[()\[\]{}.,;:=\#~])
  | (?P<other>.)
""", re.S | re.X)


def tokens(text):
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "other":
            raise ReadError(f"line {line}: unexpected character {value!r}")
        if kind not in ("space", "comment", "attribute"):
            if kind == "escaped":
                kind, value = "name", value[1:]
            yield kind, value, line
        line += value.count("\n")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # declared order
        self.directions = {}     # port bit -> input, output or inout
        self.widths = {}         # port or wire -> (msb, lsb)
        self.instances = {}      # instance -> (cell, {pin: [bits]})
        self.assigns = []        # (left bits, right bits)


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.items[position] if position < len(self.items) else ("end", "", self.items[-1][2] if self.items else 0)

    def take(self, expected=None):
        kind, value, line = self.peek()
        if kind == "end":
            raise ReadError("unexpected end of file")
        if expected is not None and value != expected:
            raise ReadError(f"line {line}: expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def fail(self, what):
        raise ReadError(f"line {self.peek()[2]}: {what} at {self.peek()[1]!r}")

    def integer(self):
        kind, value, _ = self.peek()
        if kind != "number" or "'" in value:
            self.fail("expected a bit index")
        self.take()
        return int(value)

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = self.integer()
        self.take(":")
        lsb = self.integer()
        self.take("]")
        return msb, lsb

    # A net reference expands to a list of bits, most significant first.
    def expression(self, module):
        kind, value, _ = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek()[1] == "}":
                    self.take("}")
                    return bits
                self.take(",")
        if kind == "number":
            self.take()
            return constant_bits(value, self.peek()[2])
        if kind != "name":
            self.fail("expected a net")
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.integer()
            if self.peek()[1] == ":":
                self.take(":")
                lsb = self.integer()
                self.take("]")
                return [f"{name}[{bit}]" for bit in span(msb, lsb)]
            self.take("]")
            return [f"{name}[{msb}]"]
        width = module.widths.get(name)
        if width:
            return [f"{name}[{bit}]" for bit in span(*width)]
        return [name]

    def declaration(self, module, kind):
        self.take()
        if self.peek()[1] in ("wire", "reg", "logic"):
            self.take()
        width = self.range()
        while True:
            name = self.take()
            module.widths[name] = width
            if kind != "wire":
                for bit in bits_of(name, width):
                    module.directions[bit] = kind
            if self.peek()[1] == ";":
                self.take(";")
                return
            self.take(",")

    def instance(self, module):
        cell = self.take()
        if self.peek()[1] == "#":
            self.fail("parameters on a cell instance are not read")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in module.instances:
            raise ReadError(f"instance {name} declared twice")
        module.instances[name] = (cell, pins)

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                if self.peek()[1] in ("input", "output", "inout"):
                    self.fail("ports declared in the header are not read")
                module.ports.append(self.take())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            kind, value, _ = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire"):
                self.declaration(module, value)
            elif value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    self.fail("assignment of unequal widths")
                module.assigns.append((left, right))
            elif kind == "name":
                self.instance(module)
            else:
                self.fail("unread statement")


def span(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def bits_of(name, width):
    return [f"{name}[{bit}]" for bit in span(*width)] if width else [name]


def constant_bits(text, line):
    match = re.fullmatch(r"(\d*)'[sS]?([bBhH])([0-9a-fA-FxXzZ_]+)", text)
    if not match:
        raise ReadError(f"line {line}: constant {text} is not read")
    size, base, digits = match.groups()
    digits = digits.replace("_", "")
    if base in "hH":
        if re.search(r"[xXzZ]", digits):
            raise ReadError(f"line {line}: constant {text} is not read")
        digits = bin(int(digits, 16))[2:]
    width = int(size) if size else len(digits)
    digits = digits.rjust(width, "0")[-width:]
    return [f"1'b{digit.lower()}" for digit in digits]


def read_verilog(path):
    parser = Parser(open_text(path))
    modules = {}
    while parser.peek()[0] != "end":
        module = parser.module()
        modules[module.name] = module
    if not modules:
        raise ReadError(f"{path}: no module")
    return modules


def flat_top(path, top):
    modules = read_verilog(path)
    if top not in modules:
        raise ReadError(f"{path}: no module {top}")
    for cell, _ in modules[top].instances.values():
        if cell in modules:
            raise ReadError(f"{path}: {top} instantiates module {cell}; only flat netlists are read")
    return modules[top]


# Drivers and loads of every net bit, with assignments followed through.
class Connectivity:
    def __init__(self, module, library):
        self.module = module
        self.library = library
        alias = {}
        for left, right in module.assigns:
            for target, source in zip(left, right):
                alias[target] = source
        self.alias = alias
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in module.instances.items():
            model = library.get(cell)
            if model is None:
                raise ReadError(f"no cell model for {cell} ({name})")
            for pin, bits in pins.items():
                direction = model.direction(pin)
                if direction is None:
                    raise ReadError(f"{cell} has no pin {pin} ({name})")
                wanted = model.width(pin)
                if len(bits) != wanted:
                    raise ReadError(f"{name}.{pin} has {len(bits)} bits, the model {wanted}")
                for index, bit in enumerate(bits):
                    net = self.resolve(bit)
                    end = (name, pin, wanted - 1 - index)
                    if direction == "output":
                        self.driver[net] = end
                    else:
                        self.loads.setdefault(net, []).append(end)
        for port, direction in module.directions.items():
            net = self.resolve(port)
            if direction == "input":
                self.driver[net] = ("port", port, 0)
            else:
                self.loads.setdefault(net, []).append(("port", port, 0))

    def resolve(self, bit):
        seen = 0
        while bit in self.alias:
            bit = self.alias[bit]
            seen += 1
            if seen > 1000:
                raise ReadError(f"assignment loop at {bit}")
        return bit

    def pin_net(self, instance, pin, index=0):
        bits = self.module.instances[instance][1].get(pin)
        if not bits:
            return None
        return self.resolve(bits[len(bits) - 1 - index])


# CELL MODELS
class CellModel:
    def __init__(self, name):
        self.name = name
        self.pins = {}           # pin -> [direction, width]
        self.assigns = {}        # output -> expression text
        self.next_state = None   # register update text
        self.clocked = False

    def direction(self, pin):
        return self.pins[pin][0] if pin in self.pins else None

    def width(self, pin):
        return self.pins[pin][1]

    def inputs(self):
        return [pin for pin, (direction, _) in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, (direction, _) in self.pins.items() if direction == "output"]

    # (input, inverted) for a buffer or an inverter
    def follower(self):
        if self.clocked or len(self.inputs()) != 1 or len(self.outputs()) != 1:
            return None
        source = self.inputs()[0]
        text = self.assigns.get(self.outputs()[0], "").replace(" ", "")
        if text in (source, f"({source})"):
            return source, False
        if text in (f"~{source}", f"~({source})", f"!{source}"):
            return source, True
        return None

    # (scan output, inverted from SI) for a scan flop
    def scan_path(self):
        if not self.clocked or self.next_state is None or "SI" not in self.pins or "SE" not in self.pins:
            return None
        text = self.next_state.replace(" ", "")
        match = re.fullmatch(r"(~?)\(?SE\?SI:\w+\)?", text)
        if not match:
            return None
        capture_inverted = match.group(1) == "~"
        for pin in self.outputs():
            output = self.assigns.get(pin, "").replace(" ", "")
            if output == "IQ":
                return pin, capture_inverted
            if output in ("~IQ", "!IQ"):
                return pin, not capture_inverted
        return None


MODEL_PORT = re.compile(r"^\s*(input|output|inout)\s*(?:wire|logic)?\s*(\[(\d+):(\d+)\])?\s*([\w\s,]+);", re.M)


def read_models(paths):
    library = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open_text(path), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);(.*?)\bendmodule", text, re.S):
            model = CellModel(match.group(1))
            header, body = match.group(2), match.group(3)
            for port in re.finditer(r"(input|output|inout)\s+(?:wire\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)", header):
                direction, msb, lsb, pin = port.groups()
                model.pins[pin] = [direction, abs(int(msb) - int(lsb)) + 1 if msb else 1]
            for port in MODEL_PORT.finditer(body):
                direction, _, msb, lsb, names = port.groups()
                for pin in re.split(r"[\s,]+", names.strip()):
                    if pin:
                        model.pins[pin] = [direction, abs(int(msb) - int(lsb)) + 1 if msb else 1]
            for assign in re.finditer(r"\bassign\s+(\w+)\s*=\s*([^;]+);", body):
                model.assigns[assign.group(1)] = assign.group(2).strip()
            edge = re.search(r"always\s*@\s*\(\s*(?:posedge|negedge)\s+\w+\s*\)\s*(\w+)\s*<=\s*([^;]+);", body)
            if edge:
                model.clocked = True
                if edge.group(1) == "IQ":
                    model.next_state = edge.group(2).strip()
            elif re.search(r"always_ff|always_latch|always\s*@", body):
                model.clocked = True
            library[model.name] = model
    return library


# LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        for line in open_text(path).splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "class": "", "file": Path(path).name}
            elif name is None:
                continue
            elif words[0] == "END" and words[1:2] == [name]:
                name = None
            elif words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = " ".join(words[1:])
            elif words[0] == "SIZE" and masters[name]["size"] is None:
                masters[name]["size"] = (float(words[1]), float(words[3]))
    return masters


def read_sites(paths):
    sites = {}
    for path in paths:
        name = None
        for line in open_text(path).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["SITE"] and len(words) == 2:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sites[name] = (float(words[1]), float(words[3]))
            elif name and words[:1] == ["END"]:
                name = None
    return sites


# DEF
def read_def(path):
    text = open_text(path)
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not die:
        raise ReadError(f"{path}: no UNITS or DIEAREA, or a DIEAREA that is not a rectangle")
    scale = float(units.group(1))
    rows = []
    for row in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, _, count_x, count_y, step_x, step_y = row.groups()
        rows.append({"site": site, "x": int(x) / scale, "y": int(y) / scale, "count_x": int(count_x),
                     "count_y": int(count_y), "step_x": int(step_x) / scale, "step_y": int(step_y) / scale})
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ReadError(f"{path}: no COMPONENTS section")
    components = {}
    for item in section.group(2).split(";"):
        item = item.strip()
        if not item:
            continue
        words = item.split()
        if words[0] != "-" or len(words) < 3:
            raise ReadError(f"{path}: component not read: {item[:80]}")
        place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item)
        components[words[1]] = {"master": words[2], "placed": bool(place),
                                "orient": place.group(4) if place else None}
    if len(components) != int(section.group(1)):
        raise ReadError(f"{path}: COMPONENTS says {section.group(1)}, {len(components)} read")
    return {"units": scale, "die": [int(v) / scale for v in die.groups()], "rows": rows, "components": components}
