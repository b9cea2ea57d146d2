import re
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\S", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "logic", "reg", "tri", "supply0", "supply1"}

FLOP = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_\w+$")
# spare cells, whose pins stay tied until an ECO uses them, are on no chain
SPARE = re.compile(r"^spare_")
PASS = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_\w+$")
INVERTING = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
AND2 = re.compile(r"^AND2x\w*_ASAP7_75t_\w+$")


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, cell, name, start):
        self.cell = cell
        self.name = name
        self.start = start
        self.end = start
        self.pins = {}


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.direction.get(port) == direction for bit in self.bits(port)]


def tokens(text):
    for match in TOKEN.finditer(text):
        word = match.group(0)
        if word.startswith("//") or word.startswith("/*") or word.startswith("(*"):
            continue
        yield word, match.start(), match.end()


def identifier(word):
    return word[1:] if word.startswith("\\") else word


def constant_bits(word):
    size, _, value = word.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    width = int(size) if size else 32
    if base == "b":
        text = digits
    elif base == "h":
        text = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ?" else digit * 4 for digit in digits)
    elif base == "o":
        text = "".join(format(int(digit, 8), "03b") if digit not in "xXzZ?" else digit * 3 for digit in digits)
    else:
        text = format(int(digits), "b")
    text = text.rjust(width, "0")[-width:]
    return [f"1'b{bit.lower()}" for bit in text]


class Parser:
    def __init__(self, text, path):
        self.items = list(tokens(text))
        self.position = 0
        self.path = path

    def peek(self):
        return self.items[self.position][0] if self.position < len(self.items) else None

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise NetlistError(f"{self.path}: unexpected end of file")
        word = self.items[self.position][0]
        if expected is not None and word != expected:
            raise NetlistError(f"{self.path}: expected '{expected}', found '{word}' at offset {self.items[self.position][1]}")
        self.position += 1
        return word

    def number(self):
        return int(self.take())

    def expression(self, module):
        word = self.peek()
        if word == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in word:
            return constant_bits(self.take())
        name = identifier(self.take())
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            if self.peek() == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    def declaration(self, module, kind):
        direction = kind if kind in ("input", "output", "inout") else None
        names = []
        span = None
        while True:
            word = self.peek()
            if word in ("wire", "logic", "reg", "signed", "tri"):
                self.take()
            elif word == "[":
                self.take("[")
                high = self.number()
                self.take(":")
                low = self.number()
                self.take("]")
                span = (high, low)
            elif word in (";", ")"):
                break
            elif word == ",":
                self.take(",")
                if self.peek() in DECLARATIONS:
                    break
            else:
                names.append(identifier(self.take()))
        for name in names:
            if span is not None:
                module.ranges[name] = span
            if direction is not None:
                module.direction[name] = direction
                if name not in module.ports:
                    module.ports.append(name)

    def module(self):
        self.take("module")
        module = Module(identifier(self.take()), self.path)
        if self.peek() == "#":
            raise NetlistError(f"{self.path}: parameterized module {module.name} is not a netlist")
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                word = self.peek()
                if word in DECLARATIONS:
                    self.take()
                    self.declaration(module, word)
                elif word == ",":
                    self.take(",")
                else:
                    module.ports.append(identifier(self.take()))
            self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                return module
            if word in DECLARATIONS:
                self.take()
                self.declaration(module, word)
                self.take(";")
            elif word == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            else:
                self.instance(module)

    def instance(self, module):
        start = self.items[self.position][1]
        cell = identifier(self.take())
        if self.peek() == "#":
            raise NetlistError(f"{self.path}: parameterized instance of {cell} in {module.name}")
        instance = Instance(cell, identifier(self.take()), start)
        self.take("(")
        while self.peek() != ")":
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(".")
            pin = identifier(self.take())
            self.take("(")
            instance.pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        instance.end = self.items[self.position][2]
        self.take(";")
        module.instances.append(instance)

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.peek() != "module":
                raise NetlistError(f"{self.path}: expected a module, found '{self.peek()}'")
            module = self.module()
            found[module.name] = module
        return found


def read_netlist(path):
    path = Path(path)
    return Parser(path.read_text(), str(path)).modules()


def cell_directions(model_folder):
    directions = {}
    for path in sorted(Path(model_folder).glob("asap7sc7p5t_*.v")) + [Path(model_folder) / "empty.v"]:
        text = re.sub(r"//[^\n]*", "", path.read_text())
        for name, body in re.findall(r"\bmodule\s+(\w+)\s*(?:\(.*?\))?\s*;(.*?)\bendmodule", text, re.S):
            pins = {}
            for kind, names in re.findall(r"\b(input|output)\s+([^;]+);", body):
                for pin in names.split(","):
                    pins[pin.strip()] = kind
            for flavor in ("R", "L", "SL"):
                directions[re.sub(r"_ASAP7_75t_R$", f"_ASAP7_75t_{flavor}", name)] = pins
    if not directions:
        raise NetlistError(f"no cell models found in {model_folder}")
    return directions


# connectivity of one module, with the pin directions of its cells and sub-modules
class Design:
    def __init__(self, module, modules, cells):
        self.module = module
        self.modules = modules
        self.cells = cells
        self.alias = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.join(a, b)
        self.loads = {}
        self.driver = {}
        for port in module.ports:
            for bit in module.bits(port):
                net = self.net(bit)
                if module.direction[port] == "input":
                    self.driver[net] = ("port", bit)
                else:
                    self.loads.setdefault(net, []).append(("port", bit))
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                for pin_bit, bit in zip(self.pin_bits(instance, pin, len(bits)), bits):
                    direction = self.direction(instance.cell, pin)
                    net = self.net(bit)
                    if direction == "output":
                        self.driver[net] = (instance, pin_bit)
                    elif direction == "input":
                        self.loads.setdefault(net, []).append((instance, pin_bit))

    def find(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.alias[a] = b

    def net(self, bit):
        return self.find(bit)

    def direction(self, cell, pin):
        if cell in self.cells:
            return self.cells[cell].get(pin)
        if cell in self.modules:
            return self.modules[cell].direction.get(pin)
        return None

    def pin_bits(self, instance, pin, width):
        module = self.modules.get(instance.cell)
        if module is not None and pin in module.ranges:
            return module.bits(pin)
        return [pin] if width == 1 else [f"{pin}[{index}]" for index in range(width - 1, -1, -1)]

    def pin_net(self, instance, pin_bit):
        base = pin_bit.split("[")[0]
        bits = instance.pins.get(base, [])
        names = self.pin_bits(instance, base, len(bits))
        if pin_bit in names and names.index(pin_bit) < len(bits):
            return self.net(bits[names.index(pin_bit)])
        return None

    # the port bit behind buffers, inverters and, if asked, clock gates
    def source(self, net, through_gates=False):
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                return None
            owner, pin = driver
            if owner == "port":
                return pin
            if PASS.match(owner.cell):
                net = self.pin_net(owner, "A")
            elif through_gates and CLOCK_GATE.match(owner.cell):
                net = self.pin_net(owner, "CLK")
            else:
                return None
        return None


def flop_count(modules, name):
    total = 0
    for instance in modules[name].instances:
        if FLOP.match(instance.cell) and not SPARE.match(instance.name):
            total += 1
        elif instance.cell in modules:
            total += flop_count(modules, instance.cell)
    return total
