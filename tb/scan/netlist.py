import re


class NetlistError(Exception):
    pass


TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:=])
""", re.VERBOSE | re.DOTALL)


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 40].splitlines()[0]}'")
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            tokens.append(("name", value[1:], line))
        elif kind not in ("space", "comment"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    tokens.append(("end", "", line))
    return tokens


def constant_bits(text, path, line):
    size, _, rest = text.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    if base not in "bh" or not size:
        raise NetlistError(f"{path}:{line}: constant {text} is not sized binary or hex")
    width = int(size)
    per_digit = {"b": 1, "h": 4}[base]
    bits = []
    for digit in digits:
        if digit in "xz?":
            bits.extend(["x"] * per_digit)
        else:
            bits.extend(format(int(digit, 16), f"0{per_digit}b"))
    bits = ["0"] * max(0, width - len(bits)) + bits[-width:]
    return [("const", bit) for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits_of(self, name):
        if name in self.ranges and self.ranges[name] is not None:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [(name, index) for index in range(msb, lsb + step, step)]
        return [(name, None)]

    def port_width(self, name):
        return len(self.bits_of(name))


class Parser:
    def __init__(self, text, path):
        self.path = path
        self.tokens = tokenize(text, path)
        self.index = 0

    def peek(self):
        return self.tokens[self.index]

    def take(self, value=None, kind=None):
        token = self.tokens[self.index]
        if (value is not None and token[1] != value) or (kind is not None and token[0] != kind):
            wanted = value if value is not None else kind
            raise NetlistError(f"{self.path}:{token[2]}: expected {wanted}, found '{token[1]}'")
        self.index += 1
        return token

    def parse(self):
        modules = {}
        while self.peek()[0] != "end":
            token = self.peek()
            if token[1] != "module":
                raise NetlistError(f"{self.path}:{token[2]}: unexpected '{token[1]}' outside a module")
            module = self.module()
            modules[module.name] = module
        return modules

    def range(self):
        self.take("[")
        msb = int(self.take(kind="number")[1])
        self.take(":")
        lsb = int(self.take(kind="number")[1])
        self.take("]")
        return msb, lsb

    def module(self):
        self.take("module")
        module = Module(self.take(kind="name")[1])
        self.take("(")
        while self.peek()[1] != ")":
            module.port_order.append(self.take(kind="name")[1])
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")

        while True:
            token = self.peek()
            if token[1] == "endmodule":
                self.take()
                break
            if token[1] in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif token[1] == "assign":
                self.assign(module)
            elif token[0] == "name":
                self.instance(module)
            else:
                raise NetlistError(f"{self.path}:{token[2]}: unexpected '{token[1]}' in module {module.name}")

        for port in module.port_order:
            if port not in module.directions:
                raise NetlistError(f"{self.path}: port {port} of {module.name} has no direction")
        return module

    def declaration(self, module):
        keyword = self.take()[1]
        bounds = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.take(kind="name")[1]
            if keyword != "wire":
                module.directions[name] = keyword
            if bounds is not None or name not in module.ranges:
                module.ranges[name] = bounds
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            break

    def expression(self, module):
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if token[0] == "constant":
            self.take()
            return constant_bits(token[1], self.path, token[2])
        name = self.take(kind="name")[1]
        if self.peek()[1] == "[":
            self.take("[")
            first = int(self.take(kind="number")[1])
            if self.peek()[1] == ":":
                self.take(":")
                second = int(self.take(kind="number")[1])
                self.take("]")
                step = -1 if first >= second else 1
                return [(name, index) for index in range(first, second + step, step)]
            self.take("]")
            return [(name, first)]
        return module.bits_of(name)

    def assign(self, module):
        self.take("assign")
        line = self.peek()[2]
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            raise NetlistError(f"{self.path}:{line}: assign of {len(right)} bits to {len(left)}")
        module.assigns.append((left, right))

    def instance(self, module):
        master = self.take(kind="name")[1]
        line = self.peek()[2]
        if self.peek()[1] == "#":
            raise NetlistError(f"{self.path}:{line}: parameters on an instance are not read")
        name = self.take(kind="name")[1]
        self.take("(")
        connections = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take(kind="name")[1]
            self.take("(")
            connections[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, connections, line))


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, module in Parser(text, path).parse().items():
            if name in modules:
                raise NetlistError(f"{path}: module {name} is defined twice")
            modules[name] = module
    return modules


MODEL_PORT = re.compile(
    r"\b(input|output|inout)\b(?:\s+(?:wire|reg|logic))?\s*(?:\[[^\]]*\])?\s*"
    r"([A-Za-z_]\w*(?:\s*,\s*(?!input\b|output\b|inout\b)[A-Za-z_]\w*)*)")


# port directions of leaf cells and macros, from their simulation models
def read_model_directions(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.DOTALL)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.DOTALL):
            pins = {}
            for direction, names in MODEL_PORT.findall(match.group(2)):
                for name in re.split(r"\s*,\s*", names):
                    pins[name] = direction
            cells[match.group(1)] = pins
    return cells
