# ------------------------------------------------------------------
# netlist.py : structural Verilog reader for gate-level checks
# ------------------------------------------------------------------

import re

TOKEN = re.compile(r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.=:])|(\S)")
DIRECTION = re.compile(r"\b(input|output|inout)\b([^;()]*?)(?=;|\)|\binput\b|\boutput\b|\binout\b)")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []              # port names in header order
        self.direction = {}          # port name -> input / output / inout
        self.width = {}              # port or wire name -> (msb, lsb)
        self.instances = {}          # instance name -> (master, {pin bit: net})
        self.aliases = []            # (net, net) pairs from assign

    def bits(self, name):
        if name in self.width:
            msb, lsb = self.width[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


def read_models(paths):
    """Pin directions of leaf cells, from their simulation models."""
    pins = {}
    for path in paths:
        text = open(path).read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            directions = {}
            for kind, names in DIRECTION.findall(match.group(2)):
                names = re.sub(r"\b(logic|wire|reg|signed)\b|\[[^\]]*\]", " ", names)
                for name in names.split(","):
                    name = name.strip()
                    if name:
                        directions[name] = kind
            pins[match.group(1)] = directions
    return pins


def _tokens(text, path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    tokens = []
    for token, stray in TOKEN.findall(text):
        if stray:
            raise NetlistError(f"{path}: character '{stray}' is not read")
        tokens.append(token)
    return tokens


class _Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError(f"{self.path}: expected '{expected}', found '{token}' at token {self.index}")
        self.index += 1
        return token

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return (msb, lsb)

    def reference(self, module):
        """A connection expression as a list of net bits, MSB first."""
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.reference(module)
                if self.take() == "}":
                    return bits
        token = self.take()
        if "'" in token:
            width, value = token.split("'")
            value = value[1:].replace("_", "")
            if token.split("'")[1][0] in "bB" and len(value) == int(width):
                return [f"1'b{bit}" for bit in value]
            raise NetlistError(f"{self.path}: constant {token} is not read")
        if self.peek() == "[":
            self.take("[")
            index = self.take()
            if self.peek() == ":":
                raise NetlistError(f"{self.path}: part select of {token} is not read")
            self.take("]")
            return [f"{token}[{index}]"]
        return module.bits(token)

    def module(self):
        self.take("module")
        module = Module(self.take())
        self.take("(")
        while self.peek() != ")":
            token = self.take()
            if token != ",":
                module.ports.append(token)
        self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                width = self.range()
                while True:
                    name = self.take()
                    if width:
                        module.width[name] = width
                    if token != "wire":
                        module.direction[name] = token
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.reference(module)
                self.take("=")
                right = self.reference(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of unequal widths in {module.name}")
                module.aliases += list(zip(left, right))
            else:
                master, name = token, self.take()
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    bits = self.reference(module) if self.peek() != ")" else []
                    self.take(")")
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for offset, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                if name in module.instances:
                    raise NetlistError(f"{self.path}: instance {name} appears twice")
                module.instances[name] = (master, pins)


def read_netlists(paths):
    modules = {}
    for path in paths:
        parser = _Parser(_tokens(open(path).read(), path), path)
        while parser.peek() is not None:
            module = parser.module()
            modules[module.name] = module
    return modules


class Connectivity:
    """Drivers and loads of every net of one module."""

    def __init__(self, module, directions):
        self.module = module
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in module.aliases:
            a, b = find(left), find(right)
            if a != b:
                parent[a] = b
        self.canonical = find
        self.driver = {}
        self.loads = {}
        self.ports_on = {}
        for port in module.ports:
            for bit in module.bits(port):
                net = find(bit)
                self.ports_on.setdefault(net, []).append(bit)
                if module.direction[port] == "input":
                    self.driver[net] = ("port", bit)
        for name, (master, pins) in module.instances.items():
            if master not in directions:
                raise NetlistError(f"{module.name}: no model gives the pins of {master} ({name})")
            for pin, net in pins.items():
                base = pin.split("[")[0]
                kind = directions[master].get(base)
                if kind is None:
                    raise NetlistError(f"{module.name}: {master} has no pin {pin} ({name})")
                net = find(net)
                if kind == "output":
                    if net in self.driver:
                        raise NetlistError(f"{module.name}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def pin_net(self, instance, pin):
        net = self.module.instances[instance][1].get(pin)
        return None if net is None else self.canonical(net)
