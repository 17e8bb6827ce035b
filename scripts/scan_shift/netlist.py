# Structural Verilog reader

import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
  """, re.VERBOSE | re.DOTALL)

PLAIN = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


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
        self.buffer = None
        self.sequential = False

    def port_bits(self, port):
        """Bit names of a port, most significant first"""
        return expand_range(port, self.ranges.get(port))


class Instance:
    def __init__(self, master, name, pins, line):
        self.master = master
        self.name = name
        self.pins = pins
        self.line = line


def expand_range(name, bounds):
    if bounds is None:
        return [name]
    msb, lsb = bounds
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def identifier(text):
    """Escaped names keep their backslash unless they are plain identifiers"""
    if text.startswith("\\"):
        body = text[1:]
        return body if PLAIN.match(body) else text
    return text


def constant_bits(text):
    """Bits of a sized binary or decimal constant, most significant first"""
    match = re.match(r"(\d*)'[sS]?([bBdDhH])([0-9a-fA-F_]+)$", text)
    if not match:
        if text.isdigit():
            return [f"1'b{bit}" for bit in format(int(text), "032b")]
        raise NetlistError(f"constant {text} is not understood")
    width = int(match.group(1) or 32)
    base = {"b": 2, "d": 10, "h": 16}[match.group(2).lower()]
    value = int(match.group(3).replace("_", ""), base)
    return [f"1'b{bit}" for bit in format(value, f"0{width}b")[-width:]]


class Reader:
    def __init__(self, text, source):
        self.source = source
        self.tokens = []
        self.lines = []
        line = 1
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            value = match.group(kind)
            if kind != "space":
                self.tokens.append((kind, value))
                self.lines.append(line)
            line += value.count("\n")
        self.position = 0

    def peek(self):
        if self.position < len(self.tokens):
            return self.tokens[self.position][1]
        return None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise NetlistError(f"{self.source}: unexpected end of file")
        kind, value = self.tokens[self.position]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.source}:{self.line()}: expected '{expected}', found '{value}'")
        self.position += 1
        return value

    def line(self):
        return self.lines[min(self.position, len(self.lines) - 1)]

    def skip_statement(self):
        while self.take() != ";":
            pass


def read_range(reader):
    reader.take("[")
    msb = int(reader.take())
    reader.take(":")
    lsb = int(reader.take())
    reader.take("]")
    return msb, lsb


def read_expression(reader, module):
    """Bit names of an expression, most significant first"""
    token = reader.peek()
    if token == "{":
        reader.take("{")
        bits = []
        while True:
            bits.extend(read_expression(reader, module))
            if reader.take() == "}":
                return bits
    if token[0].isdigit() or token[0] == "'":
        return constant_bits(reader.take())
    name = identifier(reader.take())
    if reader.peek() == "[":
        reader.take("[")
        msb = int(reader.take())
        if reader.peek() == ":":
            reader.take(":")
            lsb = int(reader.take())
            reader.take("]")
            return expand_range(name, (msb, lsb))
        reader.take("]")
        return [f"{name}[{msb}]"]
    return expand_range(name, module.ranges.get(name))


def read_module(reader):
    module = Module(identifier(reader.take()))
    if reader.peek() == "(":
        reader.take("(")
        while reader.peek() != ")":
            token = reader.take()
            if token != ",":
                module.ports.append(identifier(token))
        reader.take(")")
    reader.take(";")

    while True:
        token = reader.take()
        if token == "endmodule":
            return module
        if token in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
            bounds = read_range(reader) if reader.peek() == "[" else None
            while True:
                name = identifier(reader.take())
                if bounds is not None:
                    module.ranges[name] = bounds
                if token in ("input", "output", "inout"):
                    module.directions[name] = token
                if reader.take() == ";":
                    break
        elif token == "assign":
            target = read_expression(reader, module)
            reader.take("=")
            source = read_expression(reader, module)
            reader.take(";")
            if len(target) != len(source):
                raise NetlistError(f"{reader.source}:{reader.line()}: assign of unequal widths")
            module.assigns.extend(zip(target, source))
        elif token in ("always", "initial", "specify", "function", "task", "parameter", "localparam"):
            raise NetlistError(f"{reader.source}:{reader.line()}: '{token}' in a structural netlist")
        else:
            master = identifier(token)
            line = reader.line()
            if reader.peek() == "#":
                raise NetlistError(f"{reader.source}:{line}: parameter override on {master}")
            name = identifier(reader.take())
            reader.take("(")
            pins = {}
            while reader.peek() != ")":
                if reader.peek() == ",":
                    reader.take(",")
                    continue
                reader.take(".")
                pin = identifier(reader.take())
                reader.take("(")
                pins[pin] = [] if reader.peek() == ")" else read_expression(reader, module)
                reader.take(")")
            reader.take(")")
            reader.take(";")
            module.instances.append(Instance(master, name, pins, line))


def read_netlist(path, modules=None):
    """Modules of a file, added to the given dictionary"""
    modules = {} if modules is None else modules
    with open(path) as handle:
        reader = Reader(handle.read(), path)
    while reader.peek() is not None:
        token = reader.take()
        if token == "module":
            module = read_module(reader)
            modules[module.name] = module
        else:
            raise NetlistError(f"{path}:{reader.line()}: '{token}' outside a module")
    return modules


def read_ports(path):
    """Port directions and ranges of every module in a model file, bodies skipped"""
    with open(path) as handle:
        text = handle.read()
    modules = {}
    for match in re.finditer(r"^module\s+(\S+?)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
        module = Module(match.group(1))
        module.ports = [port.strip() for port in match.group(2).split(",")]
        for declaration in re.finditer(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([^;]+);",
                                       match.group(3), re.M):
            for name in declaration.group(5).split(","):
                name = name.strip()
                module.directions[name] = declaration.group(1)
                if declaration.group(2):
                    module.ranges[name] = (int(declaration.group(3)), int(declaration.group(4)))
        body = match.group(3)
        module.sequential = re.search(r"\balways\b", body) is not None
        module.buffer = buffer_function(module, re.findall(r"^\s*assign\s+(\S+)\s*=\s*([^;]+);", body, re.M))
        modules[module.name] = module
    return modules


def buffer_function(module, assigns):
    """Input, output and inversion of a cell with one input and one output that follows it"""
    inputs = [port for port in module.ports if module.directions.get(port) == "input"]
    outputs = [port for port in module.ports if module.directions.get(port) == "output"]
    if module.sequential or len(inputs) != 1 or len(outputs) != 1 or module.ranges:
        return None
    values = []
    for level in (0, 1):
        signals = {inputs[0]: level}
        for _ in range(len(assigns) + 1):
            for target, expression in assigns:
                text = re.sub(r"1'[bh]([01])", r"\1", expression)
                if not re.fullmatch(r"[\w\s~&|^()]+", text):
                    return None
                try:
                    signals[target] = eval(text, {"__builtins__": {}}, dict(signals)) & 1
                except NameError:
                    pass
        if outputs[0] not in signals:
            return None
        values.append(signals[outputs[0]])
    if values == [0, 1]:
        return inputs[0], outputs[0], False
    if values == [1, 0]:
        return inputs[0], outputs[0], True
    return None
