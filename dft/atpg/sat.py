"""SAT test generation on fault cones, three-valued (dual-rail) under the test model."""

from array import array

from pysat.solvers import Solver

from model import X, ternary

SOLVER = "cadical195"
TRUE = 1
OUTPUT_ONE = 1001
OUTPUT_ZERO = 1002
NEAREST = 16
UNKNOWN = (-TRUE, -TRUE)


def rail_function(tree, assignment):
    """(one, zero) rails of an expression; assignment maps a pin to its two rail bits."""
    kind = tree[0]
    if kind == "var":
        return assignment[tree[1]]
    if kind == "const":
        return (1, 0) if tree[1] else (0, 1)
    if kind == "not":
        one, zero = rail_function(tree[1], assignment)
        return zero, one
    parts = [rail_function(item, assignment) for item in tree[1]]
    if kind == "and":
        return int(all(part[0] for part in parts)), int(any(part[1] for part in parts))
    if kind == "or":
        return int(any(part[0] for part in parts)), int(all(part[1] for part in parts))
    (a1, a0), (b1, b0) = parts
    return (a1 & b0) | (a0 & b1), (a1 & b1) | (a0 & b0)


def monotone_clauses(table, count, output):
    """Clauses of output <-> M for a monotone M over rails 1..count."""
    clauses = []
    full = (1 << count) - 1
    for point in range(1 << count):
        if table[point] and all(not table[point & ~(1 << bit)] for bit in range(count) if point >> bit & 1):
            clauses.append([-(bit + 1) for bit in range(count) if point >> bit & 1] + [output])
    for blocked in range(1 << count):
        if table[full & ~blocked]:
            continue
        if all(table[full & ~(blocked & ~(1 << bit))] for bit in range(count) if blocked >> bit & 1):
            clauses.append([bit + 1 for bit in range(count) if blocked >> bit & 1] + [-output])
    return clauses


def templates(types):
    """Per gate type: rail clauses (rail 2k+1 is the one-rail of input k, 2k+2 its zero-rail) and the
    same clauses for binary inputs and output (entries (input, positive) or (-1, positive) for the output)."""
    result = {}
    for name, (pins, tree) in sorted(types.items()):
        count = 2 * len(pins)
        one_table, zero_table = [], []
        for point in range(1 << count):
            assignment = {pin: ((point >> (2 * k)) & 1, (point >> (2 * k + 1)) & 1) for k, pin in enumerate(pins)}
            one, zero = rail_function(tree, assignment)
            one_table.append(one)
            zero_table.append(zero)
        rails = monotone_clauses(one_table, count, OUTPUT_ONE) + monotone_clauses(zero_table, count, OUTPUT_ZERO)
        binary = []
        for clause in monotone_clauses(one_table, count, OUTPUT_ONE):
            literals = set()
            tautology = False
            for item in clause:
                if abs(item) == OUTPUT_ONE:
                    entry = (-1, item > 0)
                else:
                    index, rail = divmod(abs(item) - 1, 2)
                    entry = (index, (item > 0) == (rail == 0))
                if (entry[0], not entry[1]) in literals:
                    tautology = True
                    break
                literals.add(entry)
            if not tautology:
                binary.append(sorted(literals))
        result[name] = (rails, binary)
    return result


def emit(template, inputs, output, clauses):
    """Append the clauses of one gate; inputs and output are (one, zero) literal pairs."""
    rails, binary = template
    if output[1] == -output[0] and all(pair[1] == -pair[0] for pair in inputs):
        for clause in binary:
            literals = []
            satisfied = False
            for index, positive in clause:
                literal = output[0] if index < 0 else inputs[index][0]
                if not positive:
                    literal = -literal
                if literal == TRUE:
                    satisfied = True
                    break
                if literal == -TRUE or literal in literals:
                    continue
                if -literal in literals:
                    satisfied = True
                    break
                literals.append(literal)
            if not satisfied:
                clauses.append(literals)
        return
    for clause in rails:
        literals = []
        satisfied = False
        for item in clause:
            magnitude = abs(item)
            if magnitude >= OUTPUT_ONE:
                literal = output[0] if magnitude == OUTPUT_ONE else output[1]
            else:
                literal = inputs[(magnitude - 1) // 2][(magnitude - 1) % 2]
            if item < 0:
                literal = -literal
            if literal == TRUE:
                satisfied = True
                break
            if literal == -TRUE or literal in literals:
                continue
            if -literal in literals:
                satisfied = True
                break
            literals.append(literal)
        if not satisfied:
            clauses.append(literals)
    if output[1] != -output[0]:
        clauses.append([-output[0], -output[1]])


class Stage:
    """Good-machine literals and clauses of every frame gate for one stage of the model. A stage says which
    sources are unknown, which constraint inputs are free, and which sinks are observed."""

    def __init__(self, model, template, stage, memory=None):
        self.model = model
        self.template = template
        x_source = {net for net, kind in model.source.items() if kind[0] == "x" and kind[1] in stage["unknown"]}
        # SRAM read data under the bound or the memory model: 1 or X, never 0
        one_or_x = set()
        if stage.get("sram"):
            one_or_x = {net for net, kind in model.source.items() if kind == ("x", "SRAM output")}
        self.x_capable = x_source | one_or_x
        for gate, inputs in enumerate(model.gate_inputs):
            if any(net in self.x_capable for net in inputs):
                self.x_capable.add(model.gate_output[gate])
        self.sink_nets = {}
        for net, reason, _, _ in model.relaxed_sinks:
            if reason in stage["observed"]:
                self.sink_nets.setdefault(net, reason)
        self.domains = len(model.clock_ports)
        self.domain_of = {}
        for net, kind in model.observe.items():
            if kind[0] == "capture":
                self.domain_of[net] = model.clock_ports.index(model.flop_clock[kind[1]])

        # Nets that can reach an observed net under the stage's constants
        constants = model.simulate_constant({name: model.constraints[name] for name in model.constraints
                                             if name not in stage["free"]}, shift=True)
        observed = set(model.observe) | set(self.sink_nets)
        self.reaching = set(observed)
        for gate in range(len(model.gate_type) - 1, -1, -1):
            if model.gate_output[gate] not in self.reaching:
                continue
            pins, tree = model.types[model.gate_type[gate]]
            inputs = model.gate_inputs[gate]
            values = {pin: constants.get(net, 2) for pin, net in zip(pins, inputs)}
            for index, net in enumerate(inputs):
                if net in self.reaching:
                    continue
                if any(values[pin] != 2 for pin in pins if pin != pins[index]):
                    trial = dict(values)
                    trial[pins[index]] = 0
                    low = ternary(tree, trial)
                    trial[pins[index]] = 1
                    if low == ternary(tree, trial) and low != 2:
                        continue
                self.reaching.add(net)

        # Literals of every net
        next_var = 2
        self.literals = {}
        for net, kind in sorted(model.source.items()):
            if kind[0] in ("const", "tie"):
                pair = (TRUE, -TRUE) if kind[1] else (-TRUE, TRUE)
            elif kind[0] == "constraint" and kind[1] not in stage["free"]:
                pair = (TRUE, -TRUE) if model.constraints[kind[1]] else (-TRUE, TRUE)
            elif net in x_source:
                pair = (-TRUE, -TRUE)
            elif net in one_or_x:
                pair = (next_var, -TRUE)
                next_var += 1
            else:
                pair = (next_var, -next_var)
                next_var += 1
            self.literals[net] = pair
        for net in model.gate_output:
            if net in self.x_capable:
                self.literals[net] = (next_var, next_var + 1)
                next_var += 2
            else:
                self.literals[net] = (next_var, -next_var)
                next_var += 1
        self.variables = next_var

        # Clauses of every gate, packed with zero terminators
        self.clause_begin = array("q", [0])
        self.packed = array("i")
        for gate, type_name in enumerate(model.gate_type):
            clauses = []
            emit(template[type_name], [self.literals[net] for net in model.gate_inputs[gate]],
                 self.literals[model.gate_output[gate]], clauses)
            for clause in clauses:
                self.packed.extend(clause)
                self.packed.append(0)
            self.clause_begin.append(len(self.packed))

        self.frames = None
        if stage.get("sram") == "model":
            self.frames = MemoryFrames(self, memory)
            self.variables = self.frames.variables


def clean(clause):
    """A clause without constant literals, or None when it always holds."""
    literals = []
    for literal in clause:
        if literal == TRUE or -literal in literals:
            return None
        if literal != -TRUE and literal not in literals:
            literals.append(literal)
    return literals


class MemoryFrames:
    """The macro input cones in the frames of the last two shift edges, over the loaded flops shifted back,
    and the read data that they imply (a read bit can be 1 only where the memory model gives a 1)."""

    def __init__(self, stage, memory):
        model = stage.model
        self.stage = stage
        self.memory = memory
        self.next_var = stage.variables
        self.literals = {1: {}, 2: {}}
        self.clauses = {}
        self.cones = {}
        for edge in (1, 2):
            roots = []
            for macro in memory.macros:
                roots += macro.enables + [macro.ce, macro.we] + macro.addr
                if edge == 2:
                    roots += [data for _, data in macro.bits]
            gates = sorted(self.fanin([net for net in roots if net is not None]))
            for gate in gates:
                inputs = [self.literal(edge, net) for net in model.gate_inputs[gate]]
                output = model.gate_output[gate]
                if all(pair[1] == -pair[0] for pair in inputs):
                    variable = self.new_var()
                    pair = (variable, -variable)
                else:
                    pair = (self.new_var(), self.new_var())
                self.literals[edge][output] = pair
                clauses = []
                emit(stage.template[model.gate_type[gate]], inputs, pair, clauses)
                self.clauses[(edge, gate)] = clauses

        # Per macro a read condition, implied by every read bit that is 1
        self.read = []
        self.read_clauses = []
        for macro in memory.macros:
            read = self.new_var()
            clauses = [[-read, self.literal(edge, net)[0]] for net in macro.enables for edge in (1, 2)]
            clauses.append([-read, self.literal(1, macro.ce)[0]])
            clauses.append([-read, self.literal(2, macro.ce)[0]])
            clauses.append([-read, self.literal(2, macro.we)[0]])
            clauses.append([-read, *self.literal(1, macro.we)])
            for net in macro.addr:
                first, second = self.literal(2, net), self.literal(1, net)
                clauses += [[-read, *first], [-read, *second], [-read, -first[0], -second[1]],
                            [-read, -first[1], -second[0]]]
            self.read.append(read)
            self.read_clauses.append([clause for clause in map(clean, clauses) if clause is not None])
        self.variables = self.next_var

    def new_var(self):
        self.next_var += 1
        return self.next_var - 1

    def literal(self, edge, net):
        model = self.stage.model
        if net is None:
            return UNKNOWN
        value = model.shift_state.get(net, X)
        if value != X:
            return (TRUE, -TRUE) if value else (-TRUE, TRUE)
        if net in self.literals[edge]:
            return self.literals[edge][net]
        kind = model.source.get(net)
        if kind is not None and kind[0] == "ppi":
            back = self.memory.back[edge][kind[1]]
            if back is None:
                return UNKNOWN
            one, zero = self.stage.literals[back[0]]
            return (zero, one) if back[1] else (one, zero)
        if kind is not None or net not in model.net_gate:
            return UNKNOWN
        raise KeyError(net)

    def fanin(self, nets):
        """Gates of a shift frame that the nets need; nets constant in shift need none."""
        model = self.stage.model
        gates = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if model.shift_state.get(net, X) != X:
                continue
            gate = model.net_gate.get(net)
            if gate is None or gate in gates:
                continue
            gates.add(gate)
            stack.extend(model.gate_inputs[gate])
        return gates

    def cone(self, edge, nets):
        """Gates and load sources (flop outputs and pads) behind the nets in one shift frame."""
        key = (edge, tuple(nets))
        if key not in self.cones:
            model = self.stage.model
            gates = self.fanin([net for net in nets if net is not None])
            sources = set()
            for net in [net for gate in gates for net in model.gate_inputs[gate]] + list(nets):
                kind = model.source.get(net)
                if kind is not None and kind[0] == "ppi" and model.shift_state.get(net, X) == X:
                    back = self.memory.back[edge][kind[1]]
                    if back is not None:
                        sources.add(back[0])
            self.cones[key] = (sorted(gates), sources)
        return self.cones[key]


class Session:
    """One incremental solver for a fixed list of faults. Each fault's clauses carry an activation
    literal that is switched off afterwards, so the solver state depends only on the list."""

    def __init__(self, stage):
        self.stage = stage
        self.model = stage.model
        self.solver = Solver(name=SOLVER)
        self.solver.add_clause([TRUE])
        self.loaded = set()
        self.next_var = stage.variables
        self.frames = stage.frames
        self.shift_loaded = set()
        self.macros_loaded = {}
        self.bits_loaded = {}

    def close(self):
        self.solver.delete()

    def new_var(self):
        self.next_var += 1
        return self.next_var - 1

    def require(self, gates):
        packed = self.stage.packed
        begin = self.stage.clause_begin
        add = self.solver.add_clause
        for gate in gates:
            if gate in self.loaded:
                continue
            self.loaded.add(gate)
            clause = []
            for position in range(begin[gate], begin[gate + 1]):
                literal = packed[position]
                if literal:
                    clause.append(literal)
                else:
                    add(clause)
                    clause = []

    def fanin(self, nets):
        """Gates in the fanin of the nets; the sources that they read go to self.support."""
        model = self.model
        gates = []
        seen = set()
        support = set()
        stack = []
        for net in nets:
            if net in model.net_gate:
                stack.append(model.net_gate[net])
            else:
                support.add(net)
        while stack:
            gate = stack.pop()
            if gate in seen:
                continue
            seen.add(gate)
            gates.append(gate)
            for net in model.gate_inputs[gate]:
                driver = model.net_gate.get(net)
                if driver is None:
                    support.add(net)
                elif driver not in seen:
                    stack.append(driver)
        if self.frames:
            for net in [net for net in support if net in self.frames.memory.out_bit]:
                support |= self.require_memory(net)
        self.support = support
        return gates

    def require_memory(self, net):
        """Clauses that tie a read bit to the shift frames; returns the load sources behind it."""
        frames = self.frames
        number, bit = frames.memory.out_bit[net]
        macro = frames.memory.macros[number]
        if number not in self.macros_loaded:
            sources = set()
            for edge in (1, 2):
                gates, found = frames.cone(edge, macro.enables + [macro.ce, macro.we] + macro.addr)
                self.require_shift(edge, gates)
                sources |= found
            for clause in frames.read_clauses[number]:
                self.solver.add_clause(clause)
            self.macros_loaded[number] = sources
        if net not in self.bits_loaded:
            data = macro.bits[bit][1]
            gates, found = frames.cone(2, [data])
            self.require_shift(2, gates)
            one = self.stage.literals[net][0]
            for clause in ([-one, frames.read[number]], [-one, frames.literal(2, data)[0]]):
                clause = clean(clause)
                if clause is not None:
                    self.solver.add_clause(clause)
            self.bits_loaded[net] = found
        return self.macros_loaded[number] | self.bits_loaded[net]

    def require_shift(self, edge, gates):
        for gate in gates:
            if (edge, gate) in self.shift_loaded:
                continue
            self.shift_loaded.add((edge, gate))
            for clause in self.frames.clauses[(edge, gate)]:
                clause = clean(clause)
                if clause is not None:
                    self.solver.add_clause(clause)

    def cone(self, start_nets, start_gates):
        """Gates in the fanout of the start that can still reach an observed net."""
        model = self.model
        reaching = self.stage.reaching
        gates = set(start_gates)
        queue = list(start_nets) + [model.gate_output[gate] for gate in start_gates]
        seen = set(queue)
        while queue:
            net = queue.pop()
            for gate, _ in model.net_users.get(net, ()):
                if gate not in gates and model.gate_output[gate] in reaching:
                    gates.add(gate)
                    output = model.gate_output[gate]
                    if output not in seen:
                        seen.add(output)
                        queue.append(output)
        return sorted(gates)

    def observation(self, net):
        """None, or the domains that observe a net (empty: every pattern)."""
        kind = self.model.observe.get(net)
        if kind is not None:
            return [] if kind[0] == "po" else [self.stage.domain_of[net]]
        if net in self.stage.sink_nets:
            return []
        return None

    def solve(self, site, value, budget, macros=0):
        """("sat", (values, domain)), ("unsat", None), ("unobservable", None) or ("unknown", None)."""
        model = self.model
        literals = self.stage.literals
        if site[0] == "sink":
            net = site[1]
            if net not in self.stage.sink_nets:
                return "unobservable", None
            self.require(self.fanin([net]))
            one, zero = literals[net]
            return self.run([zero if value else one], budget, [])
        if site[0] == "stem":
            gates = self.cone([site[1]], [])
            site_net = site[1]
            faulty_nets = {site_net}
        else:
            gates = self.cone([], [site[1]])
            site_net = model.gate_inputs[site[1]][site[2]]
            faulty_nets = set()
        faulty_nets.update(model.gate_output[gate] for gate in gates)
        observed = []
        for net in sorted(faulty_nets):
            domains = self.observation(net)
            if domains is not None:
                observed.append((net, domains))
        if not observed:
            return "unobservable", None

        # A test through the nearest observed nets is tried first, on a smaller cone; only a full cone
        # can prove that no test exists
        if len(observed) > NEAREST:
            level = lambda item: model.gate_level[model.net_gate[item[0]]] if item[0] in model.net_gate else -1
            nearest = sorted(observed, key=lambda item: (level(item), item[0]))[:NEAREST]
            keep = set()
            stack = [net for net, _ in nearest]
            inside = set(gates)
            while stack:
                gate = model.net_gate.get(stack.pop())
                if gate is None or gate not in inside or gate in keep:
                    continue
                keep.add(gate)
                stack.extend(model.gate_inputs[gate])
            small = sorted(keep)
            small_nets = {model.gate_output[gate] for gate in small}
            if site[0] == "stem":
                small_nets.add(site_net)
            status, result = self.attempt(site, value, site_net, small, small_nets, nearest, budget, macros)
            if status == "sat":
                return status, result
        return self.attempt(site, value, site_net, gates, faulty_nets, observed, budget, macros)

    def attempt(self, site, value, site_net, gates, faulty_nets, observed, budget, macros):
        model = self.model
        literals = self.stage.literals
        self.require(self.fanin(list(faulty_nets) + [site_net]))

        # Faulty copy of the cone, switched by an activation literal
        active = self.new_var()
        clauses = []
        stuck = (TRUE, -TRUE) if value else (-TRUE, TRUE)
        faulty = {}
        if site[0] == "stem":
            faulty[site[1]] = stuck
        template = self.stage.template
        for gate in gates:
            inputs = []
            for pin, net in enumerate(model.gate_inputs[gate]):
                if site[0] == "branch" and gate == site[1] and pin == site[2]:
                    inputs.append(stuck)
                else:
                    inputs.append(faulty.get(net) or literals[net])
            output_net = model.gate_output[gate]
            if output_net in self.stage.x_capable:
                output = (self.new_var(), self.new_var())
            else:
                variable = self.new_var()
                output = (variable, -variable)
            emit(template[model.gate_type[gate]], inputs, output, clauses)
            faulty[output_net] = output

        # Detection: a chain of nets whose good and faulty values are known and differ runs from the
        # site to an observed net, in the domain of the one capture clock
        selectors = [self.new_var() for _ in range(self.stage.domains)] if self.stage.domains > 1 else []
        if selectors:
            clauses.append(list(selectors))
            for first in range(len(selectors)):
                for second in range(first + 1, len(selectors)):
                    clauses.append([-selectors[first], -selectors[second]])
        observed = dict(observed)
        differ = {net: self.new_var() for net in sorted(faulty)}
        for net, flag in differ.items():
            good_one, good_zero = literals[net]
            bad_one, bad_zero = faulty[net]
            if good_zero == -good_one and bad_zero == -bad_one:
                clauses += [[-flag, good_one, bad_one], [-flag, -good_one, -bad_one]]
            else:
                clauses += [[-flag, good_one, good_zero], [-flag, bad_one, bad_zero], [-flag, -good_one, -bad_one],
                            [-flag, -good_zero, -bad_zero]]
            chain = [-flag]
            for gate, _ in model.net_users.get(net, ()):
                successor = differ.get(model.gate_output[gate])
                if successor is not None and successor not in chain:
                    chain.append(successor)
            if net in observed:
                high, low = self.new_var(), self.new_var()
                clauses += [[-high, good_one], [-high, bad_zero], [-low, good_zero], [-low, bad_one]]
                for domain in observed[net]:
                    if selectors:
                        clauses += [[-high, selectors[domain]], [-low, selectors[domain]]]
                chain += [high, low]
            clauses.append(chain)
        # Read data of the macros that the fault reaches in shift is X in the faulty machine; the search
        # takes it as X in both, which the fault simulation then checks
        if macros and self.frames:
            for net in self.support:
                entry = self.frames.memory.out_bit.get(net)
                if entry is not None and macros >> entry[0] & 1:
                    clauses.append([-literals[net][0]])
        add = self.solver.add_clause
        for clause in clauses:
            clause = [literal for literal in clause if literal != -TRUE]
            if TRUE in clause:
                continue
            add(clause + [-active])
        start = site[1] if site[0] == "stem" else model.gate_output[site[1]]
        one, zero = literals[site_net]
        result = self.run([active, differ[start], zero if value else one], budget, selectors)
        self.solver.add_clause([-active])
        return result

    def run(self, assumptions, budget, selectors):
        assumptions = [literal for literal in assumptions if literal != TRUE]
        if -TRUE in assumptions:
            return "unsat", None
        if budget:
            self.solver.conf_budget(budget)
            outcome = self.solver.solve_limited(assumptions=assumptions)
        else:
            outcome = self.solver.solve(assumptions=assumptions)
        if outcome is None:
            return "unknown", None
        if not outcome:
            return "unsat", None
        assignment = self.solver.get_model()
        values = {}
        model = self.model
        for net in self.support:
            if model.source[net][0] in ("pi", "ppi", "pad"):
                variable = self.stage.literals[net][0]
                if variable > 0:
                    values[net] = 1 if assignment[variable - 1] > 0 else 0
        domain = 0
        for index, selector in enumerate(selectors):
            if assignment[selector - 1] > 0:
                domain = index
        return "sat", (values, domain)
