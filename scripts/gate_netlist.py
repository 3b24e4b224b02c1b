# =============================================================================
# gate_netlist.py   Reader of a flat gate-level Verilog netlist
# =============================================================================

import re

TOKEN = re.compile(r"""
      (?P<escaped>\\\S+)
    | (?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
    | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
    | (?P<symbol>[()\[\]{}:;,.=\#])
    """, re.X)

# Kit cells that pass a signal on unchanged or inverted
BUFFER_CELL   = re.compile(r"^(BUFx\w+|HB\dx\w+|CKBUF\w*)_ASAP7_75t_(R|L|SL)$")
INVERTER_CELL = re.compile(r"^(INVx\w+|CKINV\w*)_ASAP7_75t_(R|L|SL)$")
REGISTER_CELL = re.compile(r"^(DFF\w*|SDF\w*|ASYNC_DFF\w*)_ASAP7_75t_(R|L|SL)$")
PHYSICAL_CELL = re.compile(r"^(TAPCELL\w*|FILLER\w*|DECAP\w*)_ASAP7_75t_(R|L|SL)$")

REGISTER_OUTPUTS = {"Q": False, "QN": True}

# Output pins of the kit cells and the SRAM macros, which no input shares
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}


class NetlistError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def tokenize(text):
    position = 0
    tokens = []
    length = len(text)
    while position < length:
        if text[position].isspace():
            position += 1
            continue
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"unreadable text at line {line}: {text[position:position + 40]!r}")
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        tokens.append((kind, value))
        position = match.end()
    return tokens


class Instance:
    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


class Netlist:
    """One module: its ports, its instances and, for every bit, the driver and loads."""

    def __init__(self, path, top):
        self.path = path
        self.top = top
        self.widths = {}
        self.directions = {}
        self.instances = {}
        self.aliases = {}
        self.driver = {}
        self.loads = {}
        self.modules = set()
        text = strip_comments(open(path).read())
        self._parse(tokenize(text))
        self._connect()

    # -------------------------------------------------------------------------
    # Parsing
    # -------------------------------------------------------------------------

    def _parse(self, tokens):
        statements = []
        current = []
        inside = False
        for token in tokens:
            if not inside:
                if token == ("name", "module"):
                    inside = True
                    current = [token]
                continue
            if token == ("name", "endmodule"):
                statements.append(current)
                self._read_module(statements)
                statements = []
                inside = False
                current = []
                continue
            current.append(token)
            if token == ("symbol", ";"):
                statements.append(current)
                current = []
        if self.top not in self.modules:
            raise NetlistError(f"no module {self.top} in {self.path}")

    def _read_module(self, statements):
        header = statements[0]
        name = header[1][1]
        self.modules.add(name)
        if name != self.top:
            return
        for statement in statements[1:]:
            if not statement or statement == [("symbol", ";")]:
                continue
            self._read_statement(statement)

    def _read_statement(self, statement):
        head = statement[0][1]
        if head in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
            self._read_declaration(head, statement[1:-1])
        elif head == "assign":
            self._read_assign(statement[1:-1])
        elif statement[0][0] in ("name", "escaped"):
            self._read_instance(statement[:-1])
        else:
            raise NetlistError(f"unknown statement: {self._text(statement)}")

    def _read_declaration(self, kind, tokens):
        width = (0, 0)
        index = 0
        if tokens and tokens[0] == ("name", "wire"):
            index = 1
        if index < len(tokens) and tokens[index] == ("symbol", "["):
            msb = int(tokens[index + 1][1])
            lsb = int(tokens[index + 3][1])
            width = (msb, lsb)
            index += 5
        names = [value for kind_, value in tokens[index:] if kind_ in ("name", "escaped")]
        for name in names:
            if width != (0, 0) or name not in self.widths:
                self.widths[name] = width if width != (0, 0) else None
            if kind in ("input", "output", "inout"):
                self.directions[name] = kind

    def _read_assign(self, tokens):
        equal = tokens.index(("symbol", "="))
        left = self._bits(tokens[:equal])
        right = self._bits(tokens[equal + 1:])
        if len(left) != len(right):
            raise NetlistError(f"assign of unequal widths: {self._text(tokens)}")
        for target, source in zip(left, right):
            self.aliases[target] = source

    def _read_instance(self, tokens):
        cell = tokens[0][1]
        index = 1
        if tokens[index] == ("symbol", "#"):
            depth = 0
            while True:
                index += 1
                if tokens[index] == ("symbol", "("):
                    depth += 1
                elif tokens[index] == ("symbol", ")"):
                    depth -= 1
                    if depth == 0:
                        index += 1
                        break
        name = tokens[index][1]
        body = tokens[index + 2:-1]
        pins = {}
        position = 0
        while position < len(body):
            if body[position] == ("symbol", ","):
                position += 1
                continue
            if body[position] != ("symbol", "."):
                raise NetlistError(f"instance {name} connects by order, which is not read")
            pin = body[position + 1][1]
            depth = 0
            start = position + 2
            end = start
            while True:
                if body[end] == ("symbol", "("):
                    depth += 1
                elif body[end] == ("symbol", ")"):
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            pins[pin] = self._bits(body[start + 1:end])
            position = end + 1
        if name in self.instances:
            raise NetlistError(f"instance {name} is declared twice")
        self.instances[name] = Instance(name, cell, pins)

    def _bits(self, tokens):
        if not tokens:
            return []
        if tokens[0] == ("symbol", "{"):
            bits = []
            depth = 0
            part = []
            for token in tokens[1:-1]:
                if token in (("symbol", "{"), ("symbol", "(")):
                    depth += 1
                elif token in (("symbol", "}"), ("symbol", ")")):
                    depth -= 1
                if token == ("symbol", ",") and depth == 0:
                    bits += self._bits(part)
                    part = []
                else:
                    part.append(token)
            return bits + self._bits(part)
        kind, value = tokens[0]
        if kind == "number":
            return self._constant_bits(value)
        if len(tokens) == 1:
            width = self.widths.get(value)
            if width is None:
                return [value]
            msb, lsb = width
            step = -1 if msb >= lsb else 1
            return [f"{value}[{bit}]" for bit in range(msb, lsb + step, step)]
        if tokens[1] == ("symbol", "[") and tokens[-1] == ("symbol", "]"):
            if len(tokens) == 4:
                return [f"{value}[{int(tokens[2][1])}]"]
            msb = int(tokens[2][1])
            lsb = int(tokens[4][1])
            step = -1 if msb >= lsb else 1
            return [f"{value}[{bit}]" for bit in range(msb, lsb + step, step)]
        raise NetlistError(f"unread connection: {self._text(tokens)}")

    @staticmethod
    def _constant_bits(value):
        if "'" not in value:
            return [f"1'b{bit}" for bit in format(int(value), "032b")]
        size, rest = value.split("'")
        base = rest[0].lower() if rest[0] not in "sS" else rest[1].lower()
        digits = rest[1:] if rest[0] not in "sS" else rest[2:]
        digits = digits.replace("_", "")
        if base == "b":
            bits = digits
        elif base == "h":
            bits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
        elif base == "o":
            bits = "".join(format(int(digit, 8), "03b") if digit not in "xXzZ" else digit * 3 for digit in digits)
        else:
            bits = format(int(digits), "b")
        width = int(size)
        bits = bits.rjust(width, "0")[-width:]
        return [f"1'b{bit.lower()}" for bit in bits]

    @staticmethod
    def _text(tokens):
        return " ".join(value for kind, value in tokens)[:120]

    # -------------------------------------------------------------------------
    # Connectivity
    # -------------------------------------------------------------------------

    def resolve(self, bit):
        seen = set()
        while bit in self.aliases:
            if bit in seen:
                raise NetlistError(f"assign loop at {bit}")
            seen.add(bit)
            bit = self.aliases[bit]
        return bit

    def port_bits(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def _connect(self):
        for instance in self.instances.values():
            if PHYSICAL_CELL.match(instance.cell):
                continue
            outputs = self.output_pins(instance)
            for pin, bits in instance.pins.items():
                for bit in bits:
                    net = self.resolve(bit)
                    if pin in outputs:
                        if net in self.driver:
                            raise NetlistError(f"net {net} has two drivers")
                        self.driver[net] = (instance.name, pin)
                    else:
                        self.loads.setdefault(net, []).append((instance.name, pin))
        for target in self.aliases:
            if self.directions.get(target.split("[")[0]) == "output":
                self.loads.setdefault(self.resolve(target), []).append(("<port>", target))
        for name, direction in self.directions.items():
            for bit in self.port_bits(name):
                if direction == "input":
                    self.driver.setdefault(bit, ("<port>", bit))
                elif direction == "output" and bit not in self.aliases:
                    self.loads.setdefault(bit, []).append(("<port>", bit))

    @staticmethod
    def output_pins(instance):
        return OUTPUT_PINS.intersection(instance.pins)
