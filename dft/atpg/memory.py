"""Memory model of the SRAM macros: read data at capture from the last two shift edges."""

import re

from model import CAPTURE_PINS, X, ModelError, ternary

# Capture gate pins that the shift itself uses
SHIFT_PINS = tuple(CAPTURE_PINS.index(pin) for pin in ("EN", "SI", "SE"))


class Macro:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.enables = []
        self.ce = None
        self.we = None
        self.addr = []
        self.bits = []


class MemoryModel:
    """Each macro registers its read data on every shift edge. At capture a read bit is 1 where the last
    shift edge read a known address with ce high and a known we, and the edge before it wrote that
    address with a 1 in the bit. Every other bit is X, which holds for the kit's model (OR write, X when
    idle) as for the plain-write model. The flop states before those edges are the load shifted back by
    one and two places."""

    def __init__(self, model):
        self.model = model
        self.find_macros()
        self.shift_back()
        self.reach()

    # Macros, their pins and the clock gates on their clocks
    def find_macros(self):
        model = self.model
        self.macros = []
        self.out_bit = {}
        for cell in range(len(model.cells)):
            if model.kind(cell) != "sram":
                continue
            macro = Macro(cell, model.cell_names[cell])
            pins = model.cell_pins[cell]
            # An address pin left open floats, so it reads as X
            shape = re.search(r"_(\d+)x(\d+)$", model.cell_types[cell])
            if not shape:
                raise ModelError(f"{macro.name}: no depth in the macro name {model.cell_types[cell]}")
            macro.addr = [None] * (int(shape.group(1)) - 1).bit_length()
            outputs = {}
            data = {}
            for pin, net in pins.items():
                match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", pin)
                base, index = match.group(1), int(match.group(2) or 0)
                if base == "rd_out":
                    outputs[index] = net
                elif base == "wd_in":
                    data[index] = net
                elif base == "addr_in":
                    if index >= len(macro.addr):
                        raise ModelError(f"{macro.name}: address pin {pin} beyond the macro depth")
                    macro.addr[index] = net
                elif base == "ce_in":
                    macro.ce = net
                elif base == "we_in":
                    macro.we = net
                elif base != "clk":
                    raise ModelError(f"{macro.name}: unknown macro pin {pin}")
            for index in sorted(outputs):
                net = outputs[index]
                if net is None or model.source.get(net) != ("x", "SRAM output"):
                    continue
                macro.bits.append((net, data.get(index)))
                self.out_bit[net] = (len(self.macros), len(macro.bits) - 1)
            macro.enables = self.clock_enables(macro)
            self.macros.append(macro)
        if len(self.macros) > 64:
            raise ModelError(f"{len(self.macros)} macros, the fault masks hold 64")
        self.all_macros = (1 << len(self.macros)) - 1

    def clock_enables(self, macro):
        model = self.model
        net = model.cell_pins[macro.cell].get("clk")
        enables = []
        inversions = 0
        for _ in range(10000):
            driver = model.driver[net] if net is not None else None
            if driver is None:
                raise ModelError(f"{macro.name}: clock not driven")
            if driver[0] == "port":
                if inversions % 2:
                    raise ModelError(f"{macro.name}: clock arrives inverted")
                return enables
            if driver[0] != "cell":
                raise ModelError(f"{macro.name}: clock tied to a constant")
            cell = driver[1]
            if model.kind(cell) == "icg" and driver[2] == "GCLK":
                enables.append(model.gate_output[model.icg_gate[cell]])
                net = model.cell_pins[cell].get("CLK")
            elif model.single_input(cell) is not None:
                inversions += model.single_input(cell)
                net = model.cell_pins[cell].get(model.cells[cell].inputs[0])
            else:
                raise ModelError(f"{macro.name}: clock path through {model.cell_types[cell]} is not a buffer, "
                                 f"inverter or clock gate")
        raise ModelError(f"{macro.name}: clock path loops")

    # Flop states before the last two shift edges
    def shift_back(self):
        """back[edge][flop] = (source net, inversion) or None (X); edge 1 is the last shift edge, edge 2 the
        one before. A source is a flop output of the load or a pad, the load bit that short chains take
        ahead of their own bits. A pad's value is the QN value it gives the chain's last flop."""
        model = self.model
        length = model.longest
        self.back = {1: {}, 2: {}}
        self.pad_nets = []
        self.chain_pads = []
        for chain in model.chains:
            size = chain["length"]
            flops = chain["flops"]
            parity = chain["out_parity"]
            output = [model.cell_pins[flop]["QN"] for flop in flops]
            pads = {}
            # Load bit k reaches flop length - 2 - k before the last edge, length - 3 - k before the other
            for cycle in (length - 1 - size, length - 2 - size):
                if cycle >= 0:
                    pads[cycle] = self.new_pad()
            self.chain_pads.append([(cycle, net, parity[size - 1]) for cycle, net in sorted(pads.items())])
            for position, flop in enumerate(flops):
                for edge in (1, 2):
                    source = position + edge
                    if source < size:
                        self.back[edge][flop] = (output[source], parity[position] ^ parity[source])
                        continue
                    cycle = length - 1 - edge - position
                    if cycle in pads:
                        self.back[edge][flop] = (pads[cycle], parity[position] ^ parity[size - 1])
                    else:
                        self.back[edge][flop] = None

    def new_pad(self):
        model = self.model
        model.net_names.append(f"<pad {len(self.pad_nets)}>")
        model.driver.append(None)
        model.loads.append([])
        net = len(model.net_names) - 1
        model.source[net] = ("pad", len(self.pad_nets))
        self.pad_nets.append(net)
        return net

    def set_pads(self, chain_index, bits, pad_values):
        """Load stream of a chain with its pad bits in place of the fill."""
        chain = self.model.chains[chain_index]
        bits = list(bits)
        for cycle, net, parity in self.chain_pads[chain_index]:
            value = int(pad_values[self.pad_nets.index(net)])
            bits[cycle] = str(value ^ chain["parity"] ^ parity)
        return "".join(bits)

    # Macros that a fault can reach in shift
    def reach(self):
        """Per net and gate pin, the macros whose inputs or clock gate a fault there reaches in shift; a
        fault that reaches a pin of the shift itself (SI, SE or a clock enable of a scan flop) reaches
        every macro. Under the shift constants a pin is blocked where a side input holds the output; that
        holds for any fault whose site is not itself constant in shift."""
        model = self.model
        target = {}
        for number, macro in enumerate(self.macros):
            nets = macro.enables + [macro.ce, macro.we] + macro.addr + [data for _, data in macro.bits]
            for net in nets:
                if net is not None:
                    target[net] = target.get(net, 0) | (1 << number)
        capture_gates = set(model.capture_gate.values())
        constants = model.shift_state
        self.net_reach = [dict(target), dict(target)]
        self.pin_reach = [{}, {}]
        for gate in range(len(model.gate_type) - 1, -1, -1):
            inputs = model.gate_inputs[gate]
            if gate in capture_gates:
                for index, net in enumerate(inputs):
                    mask = self.all_macros if index in SHIFT_PINS else 0
                    for regime in (0, 1):
                        self.pin_reach[regime][(gate, index)] = mask
                        if mask:
                            self.net_reach[regime][net] = self.net_reach[regime].get(net, 0) | mask
                continue
            pins, tree = model.types[model.gate_type[gate]]
            output = model.gate_output[gate]
            values = {pin: constants.get(net, X) for pin, net in zip(pins, inputs)}
            for regime in (0, 1):
                mask = self.net_reach[regime].get(output, 0)
                if not mask:
                    continue
                for index, net in enumerate(inputs):
                    if regime == 0 and self.blocked(tree, values, pins[index]):
                        continue
                    self.pin_reach[regime][(gate, index)] = mask
                    self.net_reach[regime][net] = self.net_reach[regime].get(net, 0) | mask

    @staticmethod
    def blocked(tree, values, pin):
        saved = values[pin]
        values[pin] = 0
        low = ternary(tree, values)
        values[pin] = 1
        high = ternary(tree, values)
        values[pin] = saved
        return low == high and low != X

    def fault_macros(self, fault):
        """Macros whose read data is X in the faulty machine, as a bit mask."""
        model = self.model
        site = model.site(fault)
        if site[0] == "stem":
            net = site[1]
        elif site[0] == "branch":
            net = model.gate_inputs[site[1]][site[2]]
        else:
            return 0
        shift_value = model.shift_state.get(net, X)
        if shift_value == model.fault_value[fault]:
            return 0
        # A site that is constant in shift can change the blocking constants too
        regime = 0 if shift_value == X else 1
        if site[0] == "stem":
            return self.net_reach[regime].get(net, 0)
        return self.pin_reach[regime].get((site[1], site[2]), 0)

    # Fault simulator lines
    def engine_lines(self):
        model = self.model
        lines = [f"pad {net}" for net in self.pad_nets]
        for number, macro in enumerate(self.macros):
            lines.append(f"macro {number} {len(macro.addr)} {len(macro.enables)}")
            controls = macro.enables + [macro.ce, macro.we] + macro.addr
            lines.append("macroctl " + " ".join(str(-1 if net is None else net) for net in controls))
            for out, data in macro.bits:
                lines.append(f"macrobit {out} {-1 if data is None else data}")
        for net, kind in sorted(model.source.items()):
            if kind[0] in ("pi", "constraint"):
                value = model.shift_state.get(net, X)
                lines.append(f"shift {net} {value}")
        position = {cell: index for index, cell in enumerate(model.flop_order)}
        pad_index = {net: len(model.flop_order) + index for index, net in enumerate(self.pad_nets)}
        for edge in (1, 2):
            for cell in model.flop_order:
                entry = self.back[edge][cell]
                if entry is None:
                    lines.append(f"back {edge} {position[cell]} -1 0")
                    continue
                net, inversion = entry
                driver = model.source[net]
                index = pad_index[net] if driver[0] == "pad" else position[driver[1]]
                lines.append(f"back {edge} {position[cell]} {index} {inversion}")
        return lines

    def describe(self):
        bits = sum(len(macro.bits) for macro in self.macros)
        short = sum(1 for pads in self.chain_pads if pads)
        return (f"memory model: {len(self.macros)} macros, {bits} read bits, {len(self.pad_nets)} pad bits on "
                f"{short} short chains")
