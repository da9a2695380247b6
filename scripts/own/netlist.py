import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"[^"]*")
  | (?P<symbol>[()\[\]{}.,;:=#])
""", re.S | re.X)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []                  # names in order
        self.directions = {}             # name -> input or output
        self.ranges = {}                 # name -> (msb, lsb), absent for scalars
        self.instances = []              # (master, name, {pin: [bits, msb first]})
        self.assigns = []                # (left bit, right bit)

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def tokens(text):
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"unreadable text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind != "space":
            yield kind, match.group(kind)


class Parser:
    def __init__(self, text):
        self.stream = list(tokens(text))
        self.index = 0

    def peek(self):
        return self.stream[self.index][1] if self.index < len(self.stream) else None

    def take(self, expected=None):
        if self.index >= len(self.stream):
            raise NetlistError("unexpected end of netlist")
        value = self.stream[self.index][1]
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r} (token {self.index})")
        self.index += 1
        return value

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """Bits of an expression, most significant first; constants become '0', '1', 'x' or 'z'."""
        value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        kind = self.stream[self.index][0]
        self.take()
        if kind == "number":
            return constant_bits(value)
        name = value
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                word = self.take()
                if word != ",":
                    module.ports.append(word)
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "reg", "tri"):
                span = self.range() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if span:
                        module.ranges[name] = span
                    if word in ("input", "output", "inout"):
                        module.directions[name] = word
                    if self.take() == ";":
                        break
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    right = ["0"] * (len(left) - len(right)) + right if len(right) < len(left) else right[-len(left):]
                module.assigns += list(zip(left, right))
            else:
                master = word
                if self.peek() == "#":
                    raise NetlistError(f"parameterized instance of {master} in {module.name}")
                name = self.take()
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    if self.peek() == ",":
                        self.take()
                        continue
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.expression(module) if self.peek() != ")" else []
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances.append((master, name, pins))

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.peek() != "module":
                raise NetlistError(f"expected a module, found {self.peek()!r}")
            module = self.module()
            found[module.name] = module
        return found


def constant_bits(text):
    if "'" not in text:
        return [str(int(text) & 1)]
    size, value = text.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value[1:] if value[0] not in "sS" else value[2:]
    digits = digits.replace("_", "").lower()
    width = {"b": 1, "h": 4, "d": 0}[base]
    if base == "d":
        bits = bin(int(digits))[2:]
    else:
        bits = "".join(d * width if d in "xz?" else format(int(d, 16), f"0{width}b") for d in digits)
    size = int(size) if size else len(bits)
    bits = bits.rjust(size, "0")[-size:]
    return list(bits)


def read(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            modules.update(Parser(handle.read()).modules())
    return modules


class Nets:
    """Union of the bits that assign statements join, within one module."""

    def __init__(self, module):
        self.parent = {}
        for left, right in module.assigns:
            self.join(left, right)

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent.get(bit, bit)
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            # constants stay roots, so that a tied net reads as its value
            if left in "01xz":
                self.parent[right] = left
            else:
                self.parent[left] = right
