import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.=#]")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)
DIRECTIONS = ("input", "output", "inout")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, text, source):
        self.tokens = TOKEN.findall(COMMENT.sub(" ", text))
        self.position = 0
        self.source = source

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError(f"{self.source}: expected {expected or 'a token'}, found {token}")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        return token.rstrip() if token.startswith("\\") else token

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise NetlistError(f"{self.source}: expected a number, found {token}")
        return int(token)

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def modules(self):
        found = []
        while self.peek() is not None:
            if self.take() == "module":
                found.append(self.module())
        return found

    def module(self):
        module = Module(self.name())
        self.take("(")
        while self.peek() != ")":
            token = self.take()
            if token not in (",",) + DIRECTIONS and token != "wire":
                module.ports.append(token)
        self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token is None:
                raise NetlistError(f"{self.source}: module {module.name} has no endmodule")
            if token == "endmodule":
                self.take()
                return module
            if token in DIRECTIONS or token == "wire":
                self.declaration(module)
            elif token == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()
        if self.peek() == "wire":
            self.take()
        bus = self.range()
        while True:
            name = self.name()
            if bus is not None:
                module.ranges[name] = bus
            if kind in DIRECTIONS:
                module.directions[name] = kind
            if self.take() == ";":
                return

    def instance(self, module):
        cell = self.name()
        if self.peek() == "#":
            raise NetlistError(f"{self.source}: parameter override on {cell} in {module.name}")
        name = self.name()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    # Bits of an expression, most significant first. Constants are 1'b0 and 1'b1.
    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in token:
            self.take()
            width, value = token.split("'")
            base = {"b": 2, "d": 10, "h": 16}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [f"1'b{(number >> index) & 1}" for index in range(int(width) - 1, -1, -1)]
        name = self.name()
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            lsb = msb
            if self.peek() == ":":
                self.take()
                lsb = self.number()
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return module.bits(name)


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as stream:
            for module in Parser(stream.read(), path).modules():
                modules[module.name] = module
    return modules


# Flat view of a hierarchy: every leaf pin with the flat net it sits on.
class Design:
    def __init__(self, modules, top):
        if top not in modules:
            raise NetlistError(f"module {top} is not in the netlists")
        self.modules = modules
        self.top = modules[top]
        self.parent = {}
        self.leaves = []
        self.expand(self.top, "", {})
        self.loads = {}
        self.drivers = {}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def flat(self, prefix, bit, ports):
        if bit.startswith("1'b"):
            return bit
        return ports.get(bit, prefix + bit)

    def expand(self, module, prefix, ports):
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.join(self.flat(prefix, target, ports), self.flat(prefix, source, ports))
        for cell, name, pins in module.instances:
            path = prefix + name
            if cell in self.modules:
                child = self.modules[cell]
                mapping = {}
                for pin, bits in pins.items():
                    inner = child.bits(pin)
                    if len(inner) != len(bits):
                        raise NetlistError(f"{path}.{pin}: {len(bits)} bits for a {len(inner)}-bit port")
                    for inner_bit, bit in zip(inner, bits):
                        mapping[inner_bit] = self.flat(prefix, bit, ports)
                self.expand(child, path + "/", mapping)
            else:
                flat_pins = {}
                for pin, bits in pins.items():
                    names = [pin] if len(bits) == 1 else [f"{pin}[{len(bits) - 1 - index}]" for index in range(len(bits))]
                    for pin_name, bit in zip(names, bits):
                        flat_pins[pin_name] = self.flat(prefix, bit, ports)
                self.leaves.append((cell, path, flat_pins))

    def index(self, output_pins):
        for number, (cell, path, pins) in enumerate(self.leaves):
            for pin, net in pins.items():
                net = self.find(net)
                if pin.split("[")[0] in output_pins:
                    self.drivers[net] = (number, pin)
                else:
                    self.loads.setdefault(net, []).append((number, pin))
