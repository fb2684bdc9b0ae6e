"""Structural Verilog and Liberty reading for the netlist checks."""

import re


class NetlistError(Exception):
    pass


# Liberty

class Library:
    """Pin directions and cell classes from Liberty files."""

    def __init__(self, paths):
        self.outputs = {}
        self.inputs = {}
        self.clock_pins = {}
        self.flops = set()
        self.latches = set()
        self.clock_gates = set()
        self.functions = {}
        for path in paths:
            self._read(path)

    def _read(self, path):
        cell = None
        pin = None
        group = re.compile(r'^\s*(cell|pin|bus|ff|latch)\s*\(\s*"?([^")]*)"?\s*\)')
        attribute = re.compile(r'^\s*(direction|clock|function|clock_gating_integrated_cell)\s*:\s*"?([^";]*)"?\s*;')
        try:
            handle = open(path)
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error}")
        with handle:
            for line in handle:
                found = group.match(line)
                if found:
                    kind, name = found.groups()
                    if kind == 'cell':
                        cell = name.strip()
                        pin = None
                        self.outputs.setdefault(cell, set())
                        self.inputs.setdefault(cell, set())
                    elif kind in ('pin', 'bus'):
                        pin = name.strip()
                    elif kind == 'ff':
                        self.flops.add(cell)
                    elif kind == 'latch':
                        self.latches.add(cell)
                    continue
                found = attribute.match(line)
                if not found or cell is None:
                    continue
                key, value = found.groups()
                value = value.strip()
                if key == 'clock_gating_integrated_cell':
                    self.clock_gates.add(cell)
                elif pin is None:
                    continue
                elif key == 'direction':
                    (self.outputs if value == 'output' else self.inputs)[cell].add(pin)
                elif key == 'clock' and value == 'true':
                    self.clock_pins.setdefault(cell, set()).add(pin)
                elif key == 'function':
                    self.functions[(cell, pin)] = value.replace(' ', '')
        self.flops -= self.clock_gates
        self.latches -= self.clock_gates

    def buffer_input(self, cell):
        """(input pin, inverting) for a one-input buffer or inverter, else None."""
        outputs = self.outputs.get(cell, ())
        inputs = self.inputs.get(cell, ())
        if len(outputs) != 1 or len(inputs) != 1:
            return None
        output = next(iter(outputs))
        source = next(iter(inputs))
        function = self.functions.get((cell, output), '')
        if function in (source, f'({source})'):
            return source, False
        if function in (f'!{source}', f'!({source})', f"({source})'", f"{source}'"):
            return source, True
        return None


# Verilog

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.VERBOSE | re.DOTALL)


def tokenize(text, path):
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        found = TOKEN.match(text, position)
        if not found:
            line = text.count('\n', 0, position) + 1
            raise NetlistError(f"{path}:{line}: unexpected text {text[position:position + 20]!r}")
        position = found.end()
        kind = found.lastgroup
        if kind != 'space':
            tokens.append(found.group())
    return tokens


def constant_bits(token):
    """Bits of a sized constant, most significant first, as '1'b0' or '1'b1'."""
    found = re.fullmatch(r"(\d*)'[sS]?([bBdDhHoO])([0-9a-fA-FxXzZ_?]+)", token)
    if not found:
        value, width = int(token), 32
    else:
        width = int(found.group(1) or 32)
        digits = found.group(3).replace('_', '')
        if re.search(r'[xXzZ?]', digits):
            raise NetlistError(f"unknown bits in constant {token}")
        value = int(digits, {'b': 2, 'd': 10, 'h': 16, 'o': 8}[found.group(2).lower()])
    return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bit names of a declared net, most significant first."""
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f'{name}[{index}]' for index in range(msb, lsb + step, step)]

    def port_bits(self):
        return [(bit, self.directions[port]) for port in self.ports for bit in self.bits(port)]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and token != expected:
            raise NetlistError(f"{self.path}: expected {expected!r}, found {token!r} near token {self.position}")
        self.position += 1
        return token

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token == 'module':
                module = self.module()
                found[module.name] = module
        return found

    def range(self):
        self.take('[')
        msb = int(self.take())
        self.take(':')
        lsb = int(self.take())
        self.take(']')
        return msb, lsb

    def module(self):
        module = Module(self.take())
        if self.peek() == '(':
            self.take('(')
            while self.peek() != ')':
                token = self.take()
                if token != ',':
                    module.ports.append(token)
            self.take(')')
        self.take(';')
        while True:
            token = self.take()
            if token == 'endmodule':
                return module
            if token in ('input', 'output', 'inout', 'wire'):
                self.declaration(module, token)
            elif token == 'assign':
                left = self.expression(module)
                self.take('=')
                right = self.expression(module)
                self.take(';')
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns.extend(zip(left, right))
            else:
                self.instance(module, token)

    def declaration(self, module, kind):
        bounds = self.range() if self.peek() == '[' else None
        while True:
            name = self.take()
            if bounds is not None:
                module.ranges[name] = bounds
            if kind != 'wire':
                module.directions[name] = kind
            token = self.take()
            if token == ';':
                return
            if token != ',':
                raise NetlistError(f"{self.path}: bad declaration of {name} in {module.name}")

    def expression(self, module):
        token = self.take()
        if token == '{':
            bits = []
            while True:
                bits.extend(self.expression(module))
                token = self.take()
                if token == '}':
                    return bits
                if token != ',':
                    raise NetlistError(f"{self.path}: bad concatenation in {module.name}")
        if token[0].isdigit() or token[0] == "'":
            return constant_bits(token)
        if self.peek() == '[':
            self.take('[')
            high = int(self.take())
            if self.peek() == ':':
                self.take(':')
                low = int(self.take())
                self.take(']')
                step = -1 if high >= low else 1
                return [f'{token}[{index}]' for index in range(high, low + step, step)]
            self.take(']')
            return [f'{token}[{high}]']
        return module.bits(token)

    def instance(self, module, cell):
        name = self.take()
        self.take('(')
        pins = {}
        while self.peek() != ')':
            if self.peek() == ',':
                self.take(',')
                continue
            self.take('.')
            pin = self.take()
            self.take('(')
            pins[pin] = [] if self.peek() == ')' else self.expression(module)
            self.take(')')
        self.take(')')
        self.take(';')
        module.instances.append((cell, name, pins))


def read_verilog(paths):
    modules = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error}")
        found = Parser(tokenize(text, path), path).modules()
        if not found:
            raise NetlistError(f"{path}: no module")
        modules.update(found)
    return modules


# Connectivity

class Design:
    """One module's nets, with drivers and loads, and the modules it instantiates."""

    def __init__(self, module, library, modules):
        self.module = module
        self.library = library
        self.modules = modules
        self.alias = {}
        for left, right in module.assigns:
            self._join(left, right)
        self.cells = {}
        self.drivers = {}
        self.loads = {}
        for cell, name, pins in module.instances:
            self.cells[name] = (cell, pins)
            for pin, bits in pins.items():
                for pin_bit, net in zip(self.pin_bits(cell, pin, len(bits)), bits):
                    net = self.net(net)
                    if self.is_output(cell, pin):
                        if net in self.drivers:
                            raise NetlistError(f"{module.name}: net {net} has two drivers")
                        self.drivers[net] = (name, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))
        self.port_directions = dict(module.port_bits())

    def _find(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def _join(self, left, right):
        left, right = self._find(left), self._find(right)
        if left != right:
            # Constants and ports name the joined net, so that they stay visible.
            if right.startswith("1'b") or right in self.module.directions or right.split('[')[0] in self.module.directions:
                self.alias[left] = right
            else:
                self.alias[right] = left

    def net(self, name):
        return self._find(name)

    def pin_bits(self, cell, pin, width):
        """Bit names of an instance pin, most significant first."""
        if cell in self.modules:
            return self.modules[cell].bits(pin)
        if width == 1:
            return [pin]
        return [f'{pin}[{index}]' for index in range(width - 1, -1, -1)]

    def is_output(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].directions.get(pin) == 'output'
        if cell not in self.library.outputs:
            raise NetlistError(f"cell {cell} is in no Liberty file and no netlist")
        base = pin.split('[')[0]
        return pin in self.library.outputs[cell] or base in self.library.outputs[cell]

    def pin_net(self, instance, pin_bit):
        cell, pins = self.cells[instance]
        base = pin_bit.split('[')[0] if pin_bit not in pins else pin_bit
        bits = pins.get(base)
        if bits is None:
            return None
        names = self.pin_bits(cell, base, len(bits))
        if pin_bit not in names:
            return None
        return self.net(bits[names.index(pin_bit)])
