# ===========================================================================
# netlist.py   Reader of mapped structural Verilog
# ===========================================================================

import re

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(\S)")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}

# Output pins of the kit's cells
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bit names of a whole signal, most significant first."""
        if name not in self.width:
            return [name]
        msb, lsb = self.width[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, cell, name, pins, line):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.line = line


def tokens(text):
    text = COMMENT.sub(lambda match: " " * match.group(0).count("\n") + "\n" * match.group(0).count("\n"), text)
    line = 1
    position = 0
    for match in TOKEN.finditer(text):
        line += text.count("\n", position, match.start())
        position = match.start()
        escaped, word, number, symbol = match.groups()
        if escaped is not None:
            yield ("id", escaped, line)
        elif word is not None:
            yield ("id", word, line)
        elif number is not None:
            yield ("num", number, line)
        else:
            yield ("sym", symbol, line)


def constant_bits(text):
    if "'" not in text:
        return [f"1'b{bit}" for bit in format(int(text), "032b")]
    size, value = text.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    radix = {"b": 1, "o": 3, "h": 4}.get(base)
    if radix is None:
        bits = format(int(digits), "b")
    else:
        bits = "".join(format(int(char, 16), f"0{radix}b") if char not in "xXzZ" else char.lower() * radix
                       for char in digits)
    width = int(size) if size else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.items[position] if position < len(self.items) else ("eof", "", 0)

    def take(self):
        item = self.peek()
        self.index += 1
        return item

    def expect(self, value):
        kind, text, line = self.take()
        if text != value:
            raise SyntaxError(f"line {line}: expected {value!r}, found {text!r}")

    def range(self):
        self.expect("[")
        msb = int(self.take()[1])
        self.expect(":")
        lsb = int(self.take()[1])
        self.expect("]")
        return msb, lsb

    def expression(self, module):
        kind, text, line = self.take()
        if text == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take()[1] == "}":
                    return bits
        if kind == "num":
            return constant_bits(text)
        if kind != "id":
            raise SyntaxError(f"line {line}: unexpected {text!r}")
        if self.peek()[1] == "[":
            self.take()
            first = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take()
                second = int(self.take()[1])
                self.expect("]")
                step = -1 if first >= second else 1
                return [f"{text}[{index}]" for index in range(first, second + step, step)]
            self.expect("]")
            return [f"{text}[{first}]"]
        return module.bits(text)

    def statement_end(self):
        while self.take()[1] != ";":
            pass

    def modules(self):
        found = {}
        while self.peek()[0] != "eof":
            kind, text, line = self.take()
            if text == "module":
                module = self.module(self.take()[1])
                found[module.name] = module
        return found

    def module(self, name):
        module = Module(name)
        if self.peek()[1] == "(":
            self.take()
            while True:
                kind, text, line = self.take()
                if text == ")":
                    break
                if kind == "id" and text not in DECLARATIONS:
                    module.ports.append(text)
        self.expect(";")
        while True:
            kind, text, line = self.take()
            if text == "endmodule" or kind == "eof":
                return module
            if text in DECLARATIONS:
                self.declaration(module, text)
            elif text == "assign":
                left = self.expression(module)
                self.expect("=")
                right = self.expression(module)
                self.statement_end()
                module.assigns.append((left, right))
            elif kind == "id":
                self.instance(module, text, line)

    def declaration(self, module, keyword):
        while self.peek()[1] in ("reg", "wire", "logic", "signed"):
            self.take()
        span = self.range() if self.peek()[1] == "[" else None
        while True:
            kind, text, line = self.take()
            if text == ";":
                return
            if kind != "id":
                continue
            if span:
                module.width[text] = span
            if keyword in ("input", "output", "inout"):
                module.direction[text] = keyword

    def instance(self, module, cell, line):
        if self.peek()[1] == "#":
            depth = 0
            while True:
                text = self.take()[1]
                depth += text == "("
                depth -= text == ")"
                if text == ")" and depth == 0:
                    break
        name = self.take()[1]
        self.expect("(")
        pins = {}
        while True:
            kind, text, _ = self.take()
            if text == ")":
                break
            if text == ".":
                pin = self.take()[1]
                self.expect("(")
                if self.peek()[1] == ")":
                    self.take()
                    pins[pin] = []
                    continue
                pins[pin] = self.expression(module)
                self.expect(")")
        self.expect(";")
        module.instances.append(Instance(cell, name, pins, line))


def read(paths):
    """All modules of the files, by name."""
    modules = {}
    for path in paths:
        with open(path) as handle:
            modules.update(Parser(handle.read()).modules())
    return modules


def top_of(modules):
    used = {instance.cell for module in modules.values() for instance in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise SystemExit(f"cannot tell the top among {tops}; give --top")
    return tops[0]
