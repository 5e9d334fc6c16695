"""Cell functions of the ASAP7 standard cells, read from the Liberty of the kit."""

import gzip
import os
import re

VT_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
GROUPS = ("SIMPLE", "INVBUF", "AO", "OA", "SEQ")

# Sequential cells are modelled by kind, with the pins that the model uses.
# Any other cell with a ff, latch or statetable group is refused.
SEQUENTIAL_KINDS = (
    (r"SDFHx\d", "scan_flop", {"CLK": "clock", "D": "data", "SE": "scan_enable", "SI": "scan_in", "QN": "output"}),
    (r"DFFASRHQNx\d", "nonscan_flop",
     {"CLK": "clock", "D": "data", "RESETN": "data", "SETN": "data", "QN": "output"}),
    (r"DFFHQNx\d", "nonscan_flop", {"CLK": "clock", "D": "data", "QN": "output"}),
    (r"DLLx\d", "latch", {"CLK": "clock", "D": "data", "Q": "output"}),
    (r"ICGx\d\w*", "icg", {"CLK": "clock", "ENA": "data", "SE": "scan_enable", "GCLK": "clock_output"}),
)


class LibertyError(Exception):
    pass


# Expressions as nested tuples: ("var", name), ("const", 0/1), ("not", e),
# ("and", [e...]), ("or", [e...]), ("xor", [e, e])
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise LibertyError(f"unparsed function {text!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise LibertyError(f"unbalanced function {text!r}")
            node = inner
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token or ""):
            node = ("var", token)
        else:
            raise LibertyError(f"unexpected {token!r} in {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", [node, conjunction()])
        return node

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("or", terms)

    tree = disjunction()
    if position != len(tokens):
        raise LibertyError(f"trailing tokens in {text!r}")
    return tree


def variables(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] == "not":
        variables(tree[1], found)
    elif tree[0] in ("and", "or", "xor"):
        for item in tree[1]:
            variables(item, found)
    return found


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    if kind == "and":
        return int(all(evaluate(item, values) for item in tree[1]))
    if kind == "or":
        return int(any(evaluate(item, values) for item in tree[1]))
    return evaluate(tree[1][0], values) ^ evaluate(tree[1][1], values)


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.kind = "combinational"
        self.roles = {}
        self.sequential = False

    @property
    def pins(self):
        return self.inputs + self.outputs


def read_groups(path, buses=False):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    cells = {}
    cell = None
    pin = None
    cell_line = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)")
    pin_line = re.compile(r"^\s*(?:pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)" if buses else r"^\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)")
    other_group = re.compile(r"^\s*(pg_pin|bus|bundle|ff|latch|statetable)\s*\(")
    for line in text.splitlines():
        match = cell_line.match(line)
        if match:
            cell = Cell(match.group(1))
            cells[cell.name] = cell
            pin = None
            continue
        if cell is None:
            continue
        match = pin_line.match(line)
        if match:
            pin = match.group(1)
            continue
        match = other_group.match(line)
        if match:
            pin = None
            if match.group(1) in ("ff", "latch", "statetable"):
                cell.sequential = True
            elif match.group(1) in ("bus", "bundle"):
                raise LibertyError(f"{cell.name}: bus pins are not supported")
            continue
        if pin is None:
            continue
        match = re.match(r"^\s*direction\s*:\s*(\w+)", line)
        if match:
            if match.group(1) == "input":
                cell.inputs.append(pin)
            elif match.group(1) == "output":
                cell.outputs.append(pin)
            continue
        match = re.match(r"^\s*function\s*:\s*\"([^\"]*)\"", line)
        if match:
            cell.functions[pin] = match.group(1)
    return cells


class Library:
    def __init__(self, liberty_dir, corner="TT"):
        self.liberty_dir = liberty_dir
        self.corner = corner
        self.cells = {}
        self.loaded = set()

    def load_vt(self, vt):
        if vt in self.loaded:
            return
        self.loaded.add(vt)
        names = os.listdir(self.liberty_dir)
        for group in GROUPS:
            prefix = f"asap7sc7p5t_{group}_{VT_NAMES[vt]}_{self.corner}_nldm"
            found = sorted(name for name in names if name.startswith(prefix))
            if not found:
                raise LibertyError(f"no {group} {VT_NAMES[vt]} Liberty in {self.liberty_dir}")
            for name, cell in read_groups(os.path.join(self.liberty_dir, found[0])).items():
                self.cells.setdefault(name, cell)

    def load_macro(self, name):
        path = os.path.join(self.liberty_dir, f"{name}.lib")
        if not os.path.exists(path):
            raise LibertyError(f"no Liberty for {name} in {self.liberty_dir}")
        cells = read_groups(path, buses=True)
        if name not in cells:
            raise LibertyError(f"{path} does not define {name}")
        return cells[name]

    def cell(self, name):
        """Return the modelled cell, or raise for a cell that the engine cannot model."""
        if name in self.cells and hasattr(self.cells[name], "ready"):
            return self.cells[name]
        match = re.search(r"_ASAP7_75t_(\w+)$", name)
        if not match or match.group(1) not in VT_NAMES:
            raise LibertyError(f"unknown cell {name}")
        self.load_vt(match.group(1))
        if name not in self.cells:
            raise LibertyError(f"unknown cell {name}: not in the ASAP7 Liberty")
        cell = self.cells[name]
        base = name[:match.start()]
        if cell.sequential:
            kind = next((entry for entry in SEQUENTIAL_KINDS if re.fullmatch(entry[0], base)), None)
            if kind is None:
                raise LibertyError(f"unknown cell {name}: sequential cell without a model")
            cell.kind = kind[1]
            cell.roles = dict(kind[2])
            missing = set(cell.roles) - set(cell.pins)
            if missing:
                raise LibertyError(f"{name}: Liberty lacks pins {sorted(missing)}")
        else:
            if not cell.outputs:
                raise LibertyError(f"{name}: cell without outputs (physical only)")
            for output in cell.outputs:
                if output not in cell.functions:
                    raise LibertyError(f"{name}: output {output} has no function")
            cell.trees = {output: parse_function(cell.functions[output]) for output in cell.outputs}
            for output, tree in cell.trees.items():
                unknown = [pin for pin in variables(tree) if pin not in cell.inputs]
                if unknown:
                    raise LibertyError(f"{name}: function of {output} uses {unknown}")
            constant = [output for output, tree in cell.trees.items() if tree[0] == "const"]
            cell.kind = "tie" if constant and len(cell.outputs) == 1 and not cell.inputs else "combinational"
        cell.ready = True
        return cell
