"""Test model of a flat netlist: capture frame, clocks, scan chains and the stuck-at fault list."""

import re
from collections import defaultdict, deque

from liberty import LibertyError, evaluate

X = 2

# Frame gate types beyond the Liberty cells
BUFFER = ("var", "A")
ICG_ENABLE = ("or", [("var", "ENA"), ("var", "SE")])
# EN ? !(SE ? SI : D) : Q
CAPTURE = ("or", [("and", [("var", "EN"), ("not", ("or", [("and", [("var", "SE"), ("var", "SI")]),
                                                         ("and", [("not", ("var", "SE")), ("var", "D")])]))]),
                  ("and", [("not", ("var", "EN")), ("var", "Q")])])
CAPTURE_PINS = ["EN", "D", "SI", "SE", "Q"]


class ModelError(Exception):
    pass


class Physical:
    kind = "physical"
    inputs = []
    outputs = []
    pins = []


PHYSICAL = Physical()


def ternary(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        value = ternary(tree[1], values)
        return X if value == X else 1 - value
    if kind == "and":
        result = 1
        for item in tree[1]:
            value = ternary(item, values)
            if value == 0:
                return 0
            if value == X:
                result = X
        return result
    if kind == "or":
        result = 0
        for item in tree[1]:
            value = ternary(item, values)
            if value == 1:
                return 1
            if value == X:
                result = X
        return result
    left, right = ternary(tree[1][0], values), ternary(tree[1][1], values)
    return X if X in (left, right) else left ^ right


def simple_kind(tree, inputs):
    """BUF, INV, AND, NAND, OR or NOR from the truth table, else None."""
    count = len(inputs)
    table = []
    for row in range(1 << count):
        table.append(evaluate(tree, {pin: (row >> index) & 1 for index, pin in enumerate(inputs)}))
    full = (1 << count) - 1
    ones = [row for row in range(1 << count) if table[row]]
    if count == 1:
        return {(1,): "BUF", (0,): "INV"}.get((table[1],)) if table[0] != table[1] else None
    if ones == [full]:
        return "AND"
    if len(ones) == full and full not in ones:
        return "NAND"
    if len(ones) == full and 0 not in ones:
        return "OR"
    if ones == [0]:
        return "NOR"
    return None


class Model:
    def __init__(self, flat, library, constraints, shift_values, chain_lengths):
        self.flat = flat
        self.library = library
        self.constraints = dict(constraints)
        self.net_names = flat.net_names
        self.cell_names = [name for name, _, _ in flat.cells]
        self.cell_types = [cell_type for _, cell_type, _ in flat.cells]
        self.cell_pins = [pins for _, _, pins in flat.cells]
        self.classify_cells()
        self.connect()
        self.trace_clocks()
        self.build_frame()
        self.order_frame()
        self.shift_state = self.simulate_constant(shift_values, shift=True)
        self.trace_chains(chain_lengths)
        self.build_faults()
        self.collapse()

    # Cells by kind
    def classify_cells(self):
        self.cells = []
        self.macro_pins = {}
        for name, cell_type, pins in self.flat.cells:
            if re.match(r"(TAPCELL|FILLER|DECAP)", cell_type) and not any(pins.values()):
                self.cells.append(PHYSICAL)
                continue
            if re.match(r"fakeram", cell_type):
                if cell_type not in self.macro_pins:
                    macro = self.library.load_macro(cell_type)
                    self.macro_pins[cell_type] = (set(macro.inputs), set(macro.outputs))
                self.cells.append(None)
                continue
            try:
                cell = self.library.cell(cell_type)
            except LibertyError as error:
                raise ModelError(f"{name}: {error}")
            for pin in pins:
                if pin not in cell.pins:
                    raise ModelError(f"{name}: {cell_type} has no pin {pin}")
            if cell.kind == "combinational" and len(cell.outputs) != 1:
                raise ModelError(f"{name}: {cell_type} has {len(cell.outputs)} outputs")
            self.cells.append(cell)

    def kind(self, index):
        cell = self.cells[index]
        if cell is PHYSICAL:
            return "physical"
        return "sram" if cell is None else cell.kind

    def pin_direction(self, index, pin):
        cell = self.cells[index]
        if cell is None:
            inputs, outputs = self.macro_pins[self.cell_types[index]]
            base = pin.split("[")[0]
            if base in outputs:
                return "output"
            if base in inputs:
                return "input"
            raise ModelError(f"{self.cell_names[index]}: unknown macro pin {pin}")
        return "output" if pin in cell.outputs else "input"

    # Drivers and loads
    def connect(self):
        count = len(self.net_names)
        self.driver = [None] * count
        self.loads = [[] for _ in range(count)]
        self.input_ports = {name: net for name, net in self.flat.inputs}
        self.output_ports = {name: net for name, net in self.flat.outputs}
        for name, net in self.flat.inputs:
            self.driver[net] = ("port", name)
        for name, net in self.flat.outputs:
            self.loads[net].append(("port", name))
        for index, pins in enumerate(self.cell_pins):
            for pin, net in pins.items():
                if net is None:
                    continue
                if self.pin_direction(index, pin) == "output":
                    if self.driver[net] is not None:
                        raise ModelError(f"net {self.net_names[net]} has two drivers")
                    self.driver[net] = ("cell", index, pin)
                else:
                    self.loads[net].append(("cell", index, pin))
        for name in ("const0", "const1"):
            if name in self.flat.net_index:
                net = self.flat.net_index[name]
                self.driver[net] = ("const", int(name[-1]))

    def single_input(self, index):
        """Buffer or inverter cell: returns 0 or 1 (inversion), else None."""
        cell = self.cells[index]
        if cell is None or cell.kind != "combinational" or len(cell.inputs) != 1:
            return None
        kind = simple_kind(cell.trees[cell.outputs[0]], cell.inputs)
        return {"BUF": 0, "INV": 1}.get(kind)

    # Clock network from the ports that clock the scan flops
    def trace_clocks(self):
        scan_flops = [index for index in range(len(self.cells)) if self.kind(index) == "scan_flop"]
        self.clock_ports = []
        self.flop_clock = {}
        self.flop_gates = {}
        for flop in scan_flops:
            net = self.cell_pins[flop].get("CLK")
            inversions = 0
            gates = []
            seen = 0
            while True:
                if net is None:
                    raise ModelError(f"{self.cell_names[flop]}: clock pin not connected")
                driver = self.driver[net]
                if driver is None:
                    raise ModelError(f"{self.cell_names[flop]}: clock net {self.net_names[net]} has no driver")
                if driver[0] == "port":
                    break
                if driver[0] != "cell":
                    raise ModelError(f"{self.cell_names[flop]}: clock tied to a constant")
                cell = driver[1]
                if self.kind(cell) == "icg" and driver[2] == "GCLK":
                    gates.append(cell)
                    net = self.cell_pins[cell].get("CLK")
                elif self.single_input(cell) is not None:
                    inversions += self.single_input(cell)
                    net = self.cell_pins[cell].get(self.cells[cell].inputs[0])
                else:
                    raise ModelError(f"{self.cell_names[flop]}: clock path through {self.cell_types[cell]} "
                                     f"{self.cell_names[cell]} is not a buffer, inverter or clock gate")
                seen += 1
                if seen > 10000:
                    raise ModelError(f"{self.cell_names[flop]}: clock path loops")
            if inversions % 2:
                raise ModelError(f"{self.cell_names[flop]}: clock arrives inverted from {driver[1]}")
            if driver[1] not in self.clock_ports:
                self.clock_ports.append(driver[1])
            self.flop_clock[flop] = driver[1]
            self.flop_gates[flop] = gates
        order = [name for name, _ in self.flat.inputs]
        self.clock_ports.sort(key=order.index)

        # Forward through buffers, inverters and clock gates; every load must be a clock pin
        self.clock_net = {}
        self.clock_cells = set()
        queue = deque()
        for port in self.clock_ports:
            net = self.input_ports[port]
            self.clock_net[net] = port
            queue.append(net)
        clock_pins = {"scan_flop": ("CLK",), "nonscan_flop": ("CLK",), "latch": ("CLK",), "icg": ("CLK",),
                      "sram": ("clk",)}
        self.clock_sinks = []
        while queue:
            net = queue.popleft()
            for load in self.loads[net]:
                if load[0] == "port":
                    raise ModelError(f"clock net {self.net_names[net]} drives output port {load[1]}")
                _, cell, pin = load
                kind = self.kind(cell)
                if self.single_input(cell) is not None:
                    self.clock_cells.add(cell)
                    output = self.cell_pins[cell].get(self.cells[cell].outputs[0])
                    if output is not None and output not in self.clock_net:
                        self.clock_net[output] = self.clock_net[net]
                        queue.append(output)
                elif pin in clock_pins.get(kind, ()):
                    self.clock_sinks.append((cell, pin))
                    if kind == "icg":
                        self.clock_cells.add(cell)
                        output = self.cell_pins[cell].get("GCLK")
                        if output is not None and output not in self.clock_net:
                            self.clock_net[output] = self.clock_net[net]
                            queue.append(output)
                else:
                    raise ModelError(f"clock net {self.net_names[net]} drives data pin {pin} of "
                                     f"{self.cell_names[cell]}")
        for cell, kind in ((cell, self.kind(cell)) for cell in range(len(self.cells))):
            pin = {"scan_flop": "CLK", "nonscan_flop": "CLK", "latch": "CLK", "icg": "CLK", "sram": "clk"}.get(kind)
            if pin and self.cell_pins[cell].get(pin) not in self.clock_net:
                raise ModelError(f"{self.cell_names[cell]}: {pin} is not on a clock of the scan flops")

        # What each clock net reaches
        self.clock_reach = {}

        def reach(net):
            if net in self.clock_reach:
                return self.clock_reach[net]
            found = set()
            self.clock_reach[net] = found
            for load in self.loads[net]:
                _, cell, pin = load
                kind = self.kind(cell)
                if cell in self.clock_cells:
                    output_pin = "GCLK" if kind == "icg" else self.cells[cell].outputs[0]
                    output = self.cell_pins[cell].get(output_pin)
                    if output is not None:
                        found |= reach(output)
                else:
                    found.add(kind)
            return found

        for net in list(self.clock_net):
            reach(net)

    # Capture frame: gates over nets, in topological order
    def build_frame(self):
        self.types = {}
        self.gate_type = []
        self.gate_inputs = []
        self.gate_output = []
        self.gate_cell = []
        self.cell_gate = {}
        self.source = {}
        self.observe = {}
        self.relaxed_sinks = []

        def new_net(name):
            self.net_names.append(name)
            self.driver.append(None)
            self.loads.append([])
            return len(self.net_names) - 1

        def add_gate(type_name, tree, pins, inputs, output, cell):
            if type_name not in self.types:
                self.types[type_name] = (pins, tree)
            self.gate_type.append(type_name)
            self.gate_inputs.append(inputs)
            self.gate_output.append(output)
            self.gate_cell.append(cell)
            return len(self.gate_type) - 1

        self.const_net = {}
        for value in (0, 1):
            name = f"const{value}"
            net = self.flat.net_index.get(name)
            if net is None:
                net = new_net(f"<const{value}>")
            self.const_net[value] = net
            self.source[net] = ("const", value)

        # Ports
        self.pi = []
        self.constraint_nets = {}
        for name, net in self.flat.inputs:
            if name in self.clock_ports:
                continue
            if name in self.constraints:
                self.constraint_nets[name] = net
                self.source[net] = ("constraint", name)
            else:
                self.pi.append((name, net))
                self.source[net] = ("pi", name)
        self.po = [(name, net) for name, net in self.flat.outputs]

        # Scan flops in netlist order for now; chain order replaces it later
        self.scan_flops = [cell for cell in range(len(self.cells)) if self.kind(cell) == "scan_flop"]
        self.icg_gate = {}
        self.undriven = []
        for cell, pins in enumerate(self.cell_pins):
            kind = self.kind(cell)
            if cell in self.clock_cells and kind != "icg":
                continue
            if kind == "combinational":
                output = pins.get(self.cells[cell].outputs[0])
                if output is None:
                    continue
                library_cell = self.cells[cell]
                inputs = [pins.get(pin) for pin in library_cell.inputs]
                if None in inputs:
                    raise ModelError(f"{self.cell_names[cell]}: input pin not connected")
                self.cell_gate[cell] = add_gate(self.cell_types[cell], library_cell.trees[library_cell.outputs[0]],
                                                library_cell.inputs, inputs, output, cell)
            elif kind == "tie":
                output_pin = self.cells[cell].outputs[0]
                output = pins.get(output_pin)
                if output is not None:
                    self.source[output] = ("tie", self.cells[cell].trees[output_pin][1])
            elif kind == "latch":
                if pins.get("Q") is not None:
                    if pins.get("D") is None:
                        raise ModelError(f"{self.cell_names[cell]}: D not connected")
                    self.cell_gate[cell] = add_gate("<latch>", BUFFER, ["A"], [pins["D"]], pins["Q"], cell)
            elif kind == "icg":
                output = new_net(f"<enable {self.cell_names[cell]}>")
                for pin in ("ENA", "SE"):
                    if pins.get(pin) is None:
                        raise ModelError(f"{self.cell_names[cell]}: {pin} not connected")
                self.icg_gate[cell] = add_gate("<icg>", ICG_ENABLE, ["ENA", "SE"], [pins["ENA"], pins["SE"]],
                                               output, cell)
                self.cell_gate[cell] = self.icg_gate[cell]
            elif kind == "scan_flop":
                if pins.get("QN") is None:
                    raise ModelError(f"{self.cell_names[cell]}: QN not connected")
                self.source[pins["QN"]] = ("ppi", cell)
            elif kind == "nonscan_flop":
                if pins.get("QN") is not None:
                    self.source[pins["QN"]] = ("x", "non-scan flop")
                for pin in self.cells[cell].inputs:
                    if pin != "CLK" and pins.get(pin) is not None:
                        self.relaxed_sinks.append((pins[pin], "non-scan flop input", cell, pin))
            elif kind == "sram":
                for pin, net in pins.items():
                    if net is None:
                        continue
                    if self.pin_direction(cell, pin) == "output":
                        self.source[net] = ("x", "SRAM output")
                    elif pin != "clk":
                        self.relaxed_sinks.append((net, "SRAM input", cell, pin))

        # Capture gates, after the clock gates exist
        self.capture_gate = {}
        self.flop_enable = {}
        for flop in self.scan_flops:
            pins = self.cell_pins[flop]
            for pin in ("D", "SI", "SE"):
                if pins.get(pin) is None:
                    raise ModelError(f"{self.cell_names[flop]}: {pin} not connected")
            gates = self.flop_gates[flop]
            if not gates:
                enable = self.const_net[1]
            elif len(gates) == 1:
                enable = self.gate_output[self.icg_gate[gates[0]]]
            else:
                enable = new_net(f"<enable {self.cell_names[flop]}>")
                tree = ("and", [("var", f"E{index}") for index in range(len(gates))])
                add_gate(f"<and{len(gates)}>", tree, [f"E{index}" for index in range(len(gates))],
                         [self.gate_output[self.icg_gate[gate]] for gate in gates], enable, -1)
            self.flop_enable[flop] = enable
            output = new_net(f"<capture {self.cell_names[flop]}>")
            self.capture_gate[flop] = add_gate("<capture>", CAPTURE, CAPTURE_PINS,
                                               [enable, pins["D"], pins["SI"], pins["SE"], pins["QN"]], output, flop)
            self.observe[output] = ("capture", flop)

        # Clock gates that clock no scan flop only reach macros and non-scan flops
        gating = {gate for gates in self.flop_gates.values() for gate in gates}
        for cell, gate in self.icg_gate.items():
            if cell not in gating:
                reached = self.clock_reach.get(self.cell_pins[cell].get("GCLK"), set())
                reason = "SRAM input" if "sram" in reached else "non-scan flop input"
                self.relaxed_sinks.append((self.gate_output[gate], reason, cell, "GCLK"))
        for name, net in self.po:
            self.observe.setdefault(net, ("po", name))

        # Nets without a driver become unknown sources
        driven = set(self.gate_output) | set(self.source)
        for gate, inputs in enumerate(self.gate_inputs):
            for net in inputs:
                if net not in driven and self.driver[net] is None:
                    self.source[net] = ("x", "undriven")
                    self.undriven.append(net)
                    driven.add(net)
        for name, net in self.po:
            if net not in driven:
                if self.driver[net] is None:
                    self.source[net] = ("x", "undriven")
                    self.undriven.append(net)
                    driven.add(net)
                elif net in self.clock_net:
                    raise ModelError(f"output {name} is driven by a clock net")
        for net, _, cell, pin in self.relaxed_sinks:
            if net not in driven:
                if net in self.clock_net:
                    raise ModelError(f"{self.cell_names[cell]}.{pin} is driven by a clock net")
                self.source[net] = ("x", "undriven")
                self.undriven.append(net)
                driven.add(net)

    def order_frame(self):
        count = len(self.gate_type)
        gate_of_net = {}
        for gate, net in enumerate(self.gate_output):
            if net in gate_of_net or net in self.source:
                raise ModelError(f"net {self.net_names[net]} driven twice in the frame")
            gate_of_net[net] = gate
        waiting = [0] * count
        users = defaultdict(list)
        for gate, inputs in enumerate(self.gate_inputs):
            for net in inputs:
                if net in gate_of_net:
                    waiting[gate] += 1
                    users[net].append(gate)
                elif net not in self.source:
                    raise ModelError(f"net {self.net_names[net]} has no driver in the frame")
        level = [0] * count
        ready = deque(gate for gate in range(count) if waiting[gate] == 0)
        order = []
        while ready:
            gate = ready.popleft()
            order.append(gate)
            for user in users[self.gate_output[gate]]:
                level[user] = max(level[user], level[gate] + 1)
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != count:
            stuck = next(gate for gate in range(count) if waiting[gate])
            raise ModelError(f"combinational loop through {self.cell_names[self.gate_cell[stuck]]}")
        order.sort(key=lambda gate: (level[gate], gate))
        position = {old: new for new, old in enumerate(order)}
        self.gate_type = [self.gate_type[gate] for gate in order]
        self.gate_inputs = [self.gate_inputs[gate] for gate in order]
        self.gate_output = [self.gate_output[gate] for gate in order]
        self.gate_cell = [self.gate_cell[gate] for gate in order]
        self.gate_level = [level[gate] for gate in order]
        self.cell_gate = {cell: position[gate] for cell, gate in self.cell_gate.items()}
        self.icg_gate = {cell: position[gate] for cell, gate in self.icg_gate.items()}
        self.capture_gate = {cell: position[gate] for cell, gate in self.capture_gate.items()}
        self.net_gate = {net: gate for gate, net in enumerate(self.gate_output)}
        self.net_users = defaultdict(list)
        for gate, inputs in enumerate(self.gate_inputs):
            for pin, net in enumerate(inputs):
                self.net_users[net].append((gate, pin))

    def source_value(self, net, inputs, shift):
        kind = self.source[net]
        if kind[0] in ("const", "tie"):
            return kind[1]
        if kind[0] == "constraint":
            return inputs.get(kind[1], X) if shift else self.constraints[kind[1]]
        if kind[0] == "pi":
            return inputs.get(kind[1], X)
        return X

    def simulate_constant(self, inputs, shift):
        """Three-valued values of every frame net with flops and unknown sources at X."""
        values = {}
        for net in self.source:
            values[net] = self.source_value(net, inputs, shift)
        for gate, type_name in enumerate(self.gate_type):
            pins, tree = self.types[type_name]
            values[self.gate_output[gate]] = ternary(tree, {pin: values[net] for pin, net in
                                                            zip(pins, self.gate_inputs[gate])})
        return values

    # Scan chains, traced back from each scan_out under shift
    def trace_chains(self, chain_lengths):
        outputs = sorted(((int(re.search(r"\[(\d+)\]", name).group(1)) if "[" in name else 0, name, net)
                          for name, net in self.po if re.fullmatch(r"scan_out(\[\d+\])?", name)))
        inputs = {name: net for name, net in self.pi if re.fullmatch(r"scan_in(\[\d+\])?", name)}
        if not outputs:
            raise ModelError("no scan_out port")
        shift = self.shift_state
        self.chains = []
        self.serial_pins = []
        self.serial_side = []
        flop_chain = {}
        for number, out_name, out_net in outputs:
            net = out_net
            parity = 0
            flops = []
            elements = []
            steps = 0
            while True:
                steps += 1
                if steps > 1000000:
                    raise ModelError(f"chain {number}: path loops")
                driver = self.driver[net]
                if driver is None:
                    raise ModelError(f"chain {number}: net {self.net_names[net]} has no driver")
                if driver[0] == "port":
                    if driver[1] not in inputs:
                        raise ModelError(f"chain {number} reaches input port {driver[1]}, not a scan_in")
                    in_name = driver[1]
                    break
                if driver[0] != "cell":
                    raise ModelError(f"chain {number} reaches a constant")
                cell = driver[1]
                kind = self.kind(cell)
                if kind == "scan_flop":
                    if cell in flop_chain:
                        raise ModelError(f"chain {number}: {self.cell_names[cell]} already on chain {flop_chain[cell]}")
                    flop_chain[cell] = number
                    flops.append((cell, parity))
                    elements.append((cell, "SI", "QN", []))
                    parity ^= 1
                    net = self.cell_pins[cell]["SI"]
                elif kind == "latch":
                    elements.append((cell, "D", "Q", []))
                    net = self.cell_pins[cell]["D"]
                elif kind == "combinational" and cell not in self.clock_cells:
                    library_cell = self.cells[cell]
                    tree = library_cell.trees[library_cell.outputs[0]]
                    varying = [input_pin for input_pin in library_cell.inputs
                               if shift.get(self.cell_pins[cell][input_pin], X) == X]
                    if len(varying) != 1:
                        raise ModelError(f"chain {number}: {self.cell_names[cell]} has {len(varying)} inputs that "
                                         f"change in shift")
                    path_pin = varying[0]
                    values = {input_pin: shift[self.cell_pins[cell][input_pin]] for input_pin in library_cell.inputs}
                    outcome = []
                    for value in (0, 1):
                        values[path_pin] = value
                        outcome.append(ternary(tree, values))
                    if outcome not in ([0, 1], [1, 0]):
                        raise ModelError(f"chain {number}: {self.cell_names[cell]} blocks the shift path")
                    side = [input_pin for input_pin in library_cell.inputs if input_pin != path_pin]
                    elements.append((cell, path_pin, library_cell.outputs[0], side))
                    parity ^= outcome[0]
                    net = self.cell_pins[cell][path_pin]
                else:
                    raise ModelError(f"chain {number}: shift path through {self.cell_types[cell]} "
                                     f"{self.cell_names[cell]}")
            flops.reverse()
            # out_parity: inversions from a flop's QN to scan_out; parity: from scan_in to scan_out
            chain = {"number": number, "scan_in": in_name, "scan_out": out_name, "length": len(flops),
                     "flops": [cell for cell, _ in flops], "out_parity": [p for _, p in flops], "parity": parity,
                     "elements": elements}
            self.chains.append(chain)
        names = [chain["scan_in"] for chain in self.chains]
        if len(set(names)) != len(names):
            raise ModelError("two chains start at the same scan_in")
        missing = [cell for cell in self.scan_flops if cell not in flop_chain]
        if missing:
            raise ModelError(f"{len(missing)} scan flops on no chain, e.g. {self.cell_names[missing[0]]}")
        if chain_lengths is not None:
            table = {chain["number"]: chain["length"] for chain in self.chains}
            if table != chain_lengths:
                difference = {number: (table.get(number), chain_lengths.get(number))
                              for number in set(table) | set(chain_lengths) if table.get(number) != chain_lengths.get(number)}
                raise ModelError(f"chain lengths differ from the chain table (traced, table): {difference}")
        self.longest = max(chain["length"] for chain in self.chains)
        self.flop_order = [cell for chain in self.chains for cell in chain["flops"]]
        self.flop_position = {}
        for chain_index, chain in enumerate(self.chains):
            for position, cell in enumerate(chain["flops"]):
                self.flop_position[cell] = (chain_index, position)

    # Faults: both values on every pin of every logic cell
    def build_faults(self):
        self.fault_cell = []
        self.fault_pin = []
        self.fault_value = []
        self.pin_faults = {}
        for cell, library_cell in enumerate(self.cells):
            if library_cell is None:
                continue
            for pin in library_cell.pins:
                for value in (0, 1):
                    self.pin_faults.setdefault((cell, pin), []).append(len(self.fault_cell))
                    self.fault_cell.append(cell)
                    self.fault_pin.append(pin)
                    self.fault_value.append(value)
        self.fault_count = len(self.fault_cell)

    def site(self, fault):
        """Frame site of a fault: ("stem", net), ("branch", gate, index), or a tag for other handling."""
        cell = self.fault_cell[fault]
        pin = self.fault_pin[fault]
        kind = self.kind(cell)
        net = self.cell_pins[cell].get(pin)
        if net is None:
            return ("open",)
        if cell in self.clock_cells and kind != "icg":
            return ("clock",)
        if kind == "icg":
            if pin in ("CLK", "GCLK"):
                return ("clock",)
            return ("branch", self.icg_gate[cell], ["ENA", "SE"].index(pin))
        if kind == "scan_flop":
            if pin == "CLK":
                return ("clock",)
            if pin == "QN":
                return ("stem", net)
            return ("branch", self.capture_gate[cell], CAPTURE_PINS.index(pin))
        if kind == "nonscan_flop":
            if pin == "CLK":
                return ("clock",)
            if pin == "QN":
                return ("stem", net)
            return ("sink", net)
        if kind == "latch":
            if pin == "CLK":
                return ("latch clock",)
            if cell not in self.cell_gate:
                return ("open",)
            return ("stem", net) if pin == "Q" else ("branch", self.cell_gate[cell], 0)
        if kind == "tie":
            return ("stem", net)
        if pin in self.cells[cell].outputs:
            return ("stem", net)
        if cell not in self.cell_gate:
            return ("open",)
        return ("branch", self.cell_gate[cell], self.cells[cell].inputs.index(pin))

    # Structural equivalence classes
    def collapse(self):
        parent = list(range(self.fault_count))

        def find(item):
            while parent[item] != item:
                parent[item] = parent[parent[item]]
                item = parent[item]
            return item

        def union(first, second):
            first, second = find(first), find(second)
            if first != second:
                if second < first:
                    first, second = second, first
                parent[second] = first

        for cell, library_cell in enumerate(self.cells):
            if library_cell is None or library_cell.kind != "combinational":
                continue
            output = library_cell.outputs[0]
            if self.cell_pins[cell].get(output) is None:
                continue
            kind = simple_kind(library_cell.trees[output], library_cell.inputs)
            out = self.pin_faults[(cell, output)]
            for pin in library_cell.inputs:
                faults = self.pin_faults[(cell, pin)]
                if kind == "BUF":
                    union(faults[0], out[0])
                    union(faults[1], out[1])
                elif kind == "INV":
                    union(faults[0], out[1])
                    union(faults[1], out[0])
                elif kind == "AND":
                    union(faults[0], out[0])
                elif kind == "NAND":
                    union(faults[0], out[1])
                elif kind == "OR":
                    union(faults[1], out[1])
                elif kind == "NOR":
                    union(faults[1], out[0])

        # Fanout-free nets: driver pin and its only load pin
        for net, driver in enumerate(self.driver):
            if driver is None or driver[0] != "cell" or self.cells[driver[1]] is None:
                continue
            loads = self.loads[net]
            if len(loads) != 1 or loads[0][0] != "cell" or self.cells[loads[0][1]] is None:
                continue
            source = self.pin_faults[(driver[1], driver[2])]
            target = self.pin_faults[(loads[0][1], loads[0][2])]
            union(source[0], target[0])
            union(source[1], target[1])

        self.representative = [find(fault) for fault in range(self.fault_count)]
        self.collapsed_count = sum(1 for fault in range(self.fault_count) if self.representative[fault] == fault)

    def unit(self, cell):
        parts = self.cell_names[cell].split("/")
        if len(parts) == 1:
            return "(top)"
        if re.fullmatch(r"u_slice\d+", parts[0]) and len(parts) > 2:
            return "/".join(parts[:2])
        if re.fullmatch(r"u_slice\d+", parts[0]):
            return parts[0] + "/(top)"
        return parts[0]
