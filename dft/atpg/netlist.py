"""Structural Verilog reader: modules of cell instances, flattened into one netlist."""

import re


class NetlistError(Exception):
    pass


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[\[\]{}:,()]")


class Module:
    def __init__(self, name, header):
        self.name = name
        self.header = header
        self.ports = {}
        self.widths = {}
        self.instances = []


def port_bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def plain(token):
    return token[1:] if token.startswith("\\") else token


def parse_expression(tokens, widths):
    """Connection expression as a list of bit names (MSB first); None for a constant bit."""
    position = 0

    def item():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "{":
            bits = []
            while True:
                bits.extend(item())
                token = tokens[position]
                position += 1
                if token == "}":
                    return bits
                if token != ",":
                    raise NetlistError(f"bad concatenation near {token!r}")
        if re.match(r"\d+'", token):
            base = token.split("'")[1][0].lower()
            digits = token.split("'")[1][1:].replace("_", "")
            width = int(token.split("'")[0])
            if base != "b":
                value = int(digits, {"h": 16, "d": 10}[base])
                digits = format(value, f"0{width}b")
            digits = digits.rjust(width, "0")[-width:]
            return [("const", digit) for digit in digits]
        name = plain(token)
        if position < len(tokens) and tokens[position] == "[" and not token.startswith("\\"):
            high = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                low = int(tokens[position + 3])
                position += 5
                return port_bits(name, high, low)
            position += 3
            return [f"{name}[{high}]"]
        if name in widths:
            return port_bits(name, *widths[name])
        return [name]

    bits = item()
    if position != len(tokens):
        raise NetlistError(f"unparsed connection {' '.join(tokens)}")
    return bits


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
            module = Module(match.group(1), [plain(name.strip()) for name in match.group(2).split(",") if name.strip()])
            parse_body(module, match.group(3), path)
            modules[module.name] = module
    return modules


def parse_body(module, body, path):
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = re.match(r"(input|output|inout|wire)\b\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
        if head:
            direction, msb, lsb, names = head.groups()
            if direction == "inout":
                raise NetlistError(f"{path}: inout port in {module.name}")
            for name in names.split(","):
                name = plain(name.strip())
                if msb is not None:
                    module.widths[name] = (int(msb), int(lsb))
                if direction != "wire":
                    module.ports[name] = direction
            continue
        if statement.startswith("assign"):
            raise NetlistError(f"{path}: assign statements are not supported ({statement[:60]})")
        instance = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise NetlistError(f"{path}: unparsed statement in {module.name}: {statement[:80]}")
        cell, name, connections = instance.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(", connections):
            depth = 1
            start = position = pin.end()
            while depth:
                if position >= len(connections):
                    raise NetlistError(f"{path}: unbalanced pin {pin.group(1)} of {name}")
                character = connections[position]
                if character == "\\":
                    while position < len(connections) and not connections[position].isspace():
                        position += 1
                    continue
                depth += {"(": 1, ")": -1}.get(character, 0)
                position += 1
            tokens = TOKEN.findall(connections[start:position - 1])
            pins[pin.group(1)] = parse_expression(tokens, module.widths) if tokens else []
        module.instances.append((cell, plain(name), pins))
    for port in module.header:
        if port not in module.ports:
            raise NetlistError(f"{path}: port {port} of {module.name} has no direction")


class FlatNetlist:
    """Leaf cells of one top module with hierarchical names and integer nets."""

    def __init__(self, modules, top):
        self.top = top
        self.net_names = []
        self.net_index = {}
        self.cells = []
        self.inputs = []
        self.outputs = []
        module = modules[top]
        for port in module.header:
            bits = port_bits(port, *module.widths[port]) if port in module.widths else [port]
            for bit in reversed(bits) if port in module.widths else bits:
                entry = (bit, self.net(bit))
                (self.inputs if module.ports[port] == "input" else self.outputs).append(entry)
        self.expand(modules, module, "", {})

    def net(self, name):
        index = self.net_index.get(name)
        if index is None:
            index = len(self.net_names)
            self.net_index[name] = index
            self.net_names.append(name)
        return index

    def expand(self, modules, module, prefix, bound):
        def resolve(bit):
            if isinstance(bit, tuple):
                return self.net(f"const{bit[1]}")
            return bound[bit] if bit in bound else self.net(prefix + bit)

        for cell, name, pins in module.instances:
            if cell in modules:
                child = modules[cell]
                mapping = {}
                for port, bits in pins.items():
                    if port not in child.ports:
                        raise NetlistError(f"{prefix}{name}: {cell} has no port {port}")
                    inner = port_bits(port, *child.widths[port]) if port in child.widths else [port]
                    if len(inner) != len(bits):
                        raise NetlistError(f"{prefix}{name}.{port}: {len(bits)} bits for a {len(inner)}-bit port")
                    for inner_bit, outer_bit in zip(inner, bits):
                        mapping[inner_bit] = resolve(outer_bit)
                self.expand(modules, child, f"{prefix}{name}/", mapping)
                continue
            connected = {}
            for pin, bits in pins.items():
                if len(bits) > 1:
                    for offset, bit in enumerate(bits):
                        connected[f"{pin}[{len(bits) - 1 - offset}]"] = resolve(bit)
                else:
                    connected[pin] = resolve(bits[0]) if bits else None
            self.cells.append((prefix + name, cell, connected))
