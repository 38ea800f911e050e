import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.VERBOSE | re.DOTALL)

KEYWORDS = {"input", "output", "inout", "wire", "assign", "module", "endmodule"}


class NetlistError(Exception):
    pass


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"cannot read the netlist at offset {position}: {text[position:position + 40]!r}")
        kind = match.lastgroup
        if kind != "space":
            tokens.append((kind, match.group(kind), match.start(), match.end()))
        position = match.end()
    return tokens


class Instance:
    def __init__(self, cell, name, pins, start, end):
        self.cell = cell
        self.name = name
        self.pins = pins      # pin -> list of nets, most significant first
        self.start = start    # span of the statement in the text
        self.end = end

    def net(self, pin):
        nets = self.pins.get(pin)
        if not nets:
            return None
        if len(nets) != 1:
            raise NetlistError(f"{self.name}: pin {pin} has {len(nets)} bits")
        return nets[0]


class Netlist:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.inputs = []
        self.outputs = []
        self.instances = []
        self.assigns = []     # (target net, source net)
        self.busses = {}
        self._parse(tokenize(self.text))
        self.drivers = {}
        self.loads = {}
        self._connect()

    # PARSING
    def _parse(self, tokens):
        self.tokens = tokens
        self.index = 0
        while self.index < len(tokens):
            kind, value, start, _ = tokens[self.index]
            if value == "module":
                self._skip_to(";")
            elif value == "endmodule":
                self.index += 1
            elif value in ("input", "output", "inout", "wire"):
                self._declaration(value)
            elif value == "assign":
                self.index += 1
                target = self._net()
                self._expect("=")
                source = self._net()
                self._expect(";")
                self.assigns.append((target, source))
            elif kind in ("name", "escaped"):
                self._instance()
            else:
                raise NetlistError(f"unexpected {value!r} at offset {start}")

    def _peek(self):
        return self.tokens[self.index][1]

    def _take(self):
        token = self.tokens[self.index]
        self.index += 1
        return token

    def _expect(self, value):
        token = self._take()
        if token[1] != value:
            raise NetlistError(f"expected {value!r}, found {token[1]!r} at offset {token[2]}")
        return token

    def _skip_to(self, value):
        while self._take()[1] != value:
            pass

    def _identifier(self):
        kind, value, start, _ = self._take()
        if kind == "escaped":
            return value
        if kind != "name" or value in KEYWORDS:
            raise NetlistError(f"expected a name, found {value!r} at offset {start}")
        return value

    def _declaration(self, direction):
        self.index += 1
        msb = lsb = None
        if self._peek() == "[":
            self.index += 1
            msb = int(self._take()[1])
            self._expect(":")
            lsb = int(self._take()[1])
            self._expect("]")
        names = [self._identifier()]
        while self._peek() == ",":
            self.index += 1
            names.append(self._identifier())
        self._expect(";")
        for name in names:
            if msb is None:
                bits = [name]
            else:
                self.busses[name] = (msb, lsb)
                step = -1 if msb >= lsb else 1
                bits = [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
            if direction == "input":
                self.inputs.extend(bits)
            elif direction == "output":
                self.outputs.extend(bits)

    def _net(self):
        """One net or constant; a bus without a select is expanded by the caller."""
        kind, value, start, _ = self.tokens[self.index]
        if kind == "number":
            self.index += 1
            return self._constant(value, start)
        name = self._identifier()
        if self._peek() == "[":
            self.index += 1
            bit = int(self._take()[1])
            self._expect("]")
            return f"{name}[{bit}]"
        return name

    def _constant(self, value, start):
        if "'" not in value:
            raise NetlistError(f"bare number {value!r} at offset {start}")
        width, body = value.split("'")
        digits = body[1:].replace("_", "")
        if body[0] in "bB" and int(width) == 1 and digits in ("0", "1"):
            return "1'b" + digits
        raise NetlistError(f"only one-bit constants are read, found {value!r} at offset {start}")

    def _bits(self):
        """Nets of one pin connection, most significant first."""
        if self._peek() == "{":
            self.index += 1
            nets = []
            while True:
                nets.extend(self._bits())
                if self._peek() == ",":
                    self.index += 1
                    continue
                self._expect("}")
                return nets
        if self._peek() == ")":
            return []
        net = self._net()
        if net in self.busses:
            msb, lsb = self.busses[net]
            step = -1 if msb >= lsb else 1
            return [f"{net}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [net]

    def _instance(self):
        start = self.tokens[self.index][2]
        cell = self._identifier()
        name = self._identifier()
        self._expect("(")
        pins = {}
        while self._peek() != ")":
            self._expect(".")
            pin = self._identifier()
            self._expect("(")
            pins[pin] = self._bits()
            self._expect(")")
            if self._peek() == ",":
                self.index += 1
        self._expect(")")
        end = self._expect(";")[3]
        self.instances.append(Instance(cell, name, pins, start, end))

    # CONNECTIVITY
    def _connect(self):
        for instance in self.instances:
            for pin, nets in instance.pins.items():
                for net in nets:
                    if is_output_pin(instance.cell, pin):
                        self.drivers[net] = (instance, pin)
                    else:
                        self.loads.setdefault(net, []).append((instance, pin))
        self.aliases = {}
        for target, source in self.assigns:
            self.aliases[target] = source
            self.loads.setdefault(source, []).append((None, target))


OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out", "temp", "droop"}


def is_output_pin(cell, pin):
    return pin in OUTPUT_PINS


def flavour(cell):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    return match.group(1) if match else None


def function(cell):
    """Cell name without drive strength and flavour, such as SDFH or BUF."""
    base = re.sub(r"_ASAP7_75t_(SL|L|R)$", "", cell)
    return re.sub(r"(x\d+\w*|xp\d+\w*)$", "", base)
