#!/usr/bin/env python3
"""Stuck-at ATPG and fault coverage of a scanned netlist (Ischia-FRE test model)."""

import argparse
import gzip
import hashlib
import io
import json
import multiprocessing
import os
import random
import subprocess
import sys
import time
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from liberty import LibertyError  # noqa: E402
from model import X, Model, ModelError, ternary  # noqa: E402
import memory  # noqa: E402
import netlist  # noqa: E402
import sat  # noqa: E402

CONSTRAINTS = {"scan_en": 0, "test_mode": 1}
SHIFT_ONE = ("scan_en", "test_mode", "rst_n", "reg_rst_n")
CLASSES = ("DT", "UT", "AU", "ND")

# Stages of the SAT search, from the test model to the relaxed model
UNKNOWN_ALL = ("SRAM output", "non-scan flop", "undriven")
STAGES = {
    "test": {"unknown": UNKNOWN_ALL, "observed": (), "free": ()},
    "sram_out": {"unknown": ("non-scan flop", "undriven"), "observed": (), "free": ()},
    "nonscan_out": {"unknown": ("undriven",), "observed": (), "free": ()},
    "sram_in": {"unknown": ("undriven",), "observed": ("SRAM input",), "free": ()},
    "nonscan_in": {"unknown": ("undriven",), "observed": ("SRAM input", "non-scan flop input"), "free": ()},
    "relaxed": {"unknown": ("undriven",), "observed": ("SRAM input", "non-scan flop input"),
                "free": tuple(CONSTRAINTS)},
}
SRAM_MODES = ("blackbox", "bound", "model")
STAGE_REASON = {"sram_out": "SRAM output", "nonscan_out": "non-scan flop output", "sram_in": "SRAM input",
                "nonscan_in": "non-scan flop input", "relaxed": "constraint"}


class AtpgError(Exception):
    pass


def stage_table(sram_mode):
    """Stages of the search; the bound and the memory model replace the black boxes of the test model."""
    stages = dict(STAGES)
    if sram_mode != "blackbox":
        stages["test"] = {"unknown": ("non-scan flop", "undriven"), "observed": (), "free": (), "sram": sram_mode}
    return stages


def log(message):
    print(f"atpg: {message}", flush=True)


# SAT workers share the model through fork
SHARED = {}


def solve_chunk(task):
    stage_name, jobs = task
    stages = SHARED["stages"]
    if stage_name not in stages:
        stages[stage_name] = sat.Stage(SHARED["model"], SHARED["templates"], SHARED["stage_table"][stage_name],
                                       SHARED["memory"])
    session = sat.Session(stages[stage_name])
    results = []
    for fault, site, value, budget, macros in jobs:
        status, result = session.solve(site, value, budget, macros)
        results.append((fault, status, result))
    session.close()
    return results


class Engine:
    """The C++ fault simulator, run as a child process with a line protocol."""

    def __init__(self, binary, model_path, threads):
        self.process = subprocess.Popen([binary, model_path, str(threads)], stdin=subprocess.PIPE,
                                        stdout=subprocess.PIPE, text=True)
        self.expect()

    def expect(self):
        line = self.process.stdout.readline().strip()
        if not line.startswith("ok"):
            raise AtpgError(f"engine: {line or 'no answer'}")
        return line

    def call(self, *lines):
        for line in lines:
            self.process.stdin.write(line + "\n")
        self.process.stdin.flush()
        return self.expect()

    def close(self):
        self.call("quit")
        self.process.wait()


class Run:
    def __init__(self, args):
        self.args = args
        self.work = args.work
        os.makedirs(self.work, exist_ok=True)
        os.makedirs(args.out, exist_ok=True)
        self.started = time.time()
        self.seed = args.seed
        self.structural_au = set()
        self.se_candidates = 0
        self.se_proven = 0
        self.sram_mode = args.sram
        self.memory = None
        self.sram_nets = []

    # Model
    def build(self):
        args = self.args
        modules = netlist.read_modules(args.netlist)
        used = {cell for module in modules.values() for cell, _, _ in module.instances}
        top = args.top or next((name for name in modules if name not in used), None)
        if top not in modules:
            raise AtpgError(f"top module {top} not found")
        flat = netlist.FlatNetlist(modules, top)
        self.level = args.level or top
        lengths = None
        if args.chains:
            lengths = {}
            with open(args.chains) as handle:
                for line in handle:
                    fields = line.split()
                    if len(fields) == 2 and fields[0].isdigit() and fields[1].isdigit():
                        lengths[int(fields[0])] = int(fields[1])
                    elif fields and fields != ["chain", "length"]:
                        raise AtpgError(f"{args.chains}: unparsed line {line.strip()!r}")
            if not lengths:
                raise AtpgError(f"{args.chains}: no chains")
        shift = {}
        for name, _ in flat.inputs:
            base = name.split("[")[0]
            shift[name] = 1 if base in SHIFT_ONE else (X if base == "scan_in" else 0)
        from liberty import Library
        library = Library(args.liberty)
        self.model = Model(flat, library, CONSTRAINTS, shift, lengths)
        self.shift_inputs = shift
        model = self.model
        for name in CONSTRAINTS:
            if name not in model.constraint_nets:
                raise AtpgError(f"no {name} input")
        for flop in model.scan_flops:
            se = model.cell_pins[flop]["SE"]
            enable = model.flop_enable[flop]
            if model.shift_state.get(se) != 1 or model.shift_state.get(enable) != 1:
                raise AtpgError(f"{model.cell_names[flop]} does not shift: SE or its clock enable not 1 in shift")
        log(f"{self.level}: {len(model.cells)} cells, {len(model.scan_flops)} scan flops on {len(model.chains)} "
            f"chains, clocks {' '.join(model.clock_ports)}, {model.fault_count} faults "
            f"({model.collapsed_count} collapsed)")
        self.sram_nets = [net for net, kind in sorted(model.source.items()) if kind == ("x", "SRAM output")]
        if self.sram_mode == "model":
            self.memory = memory.MemoryModel(model)
            log(self.memory.describe())

    # Structural classes
    def structural(self):
        model = self.model
        tie_only = model.simulate_constant({}, shift=True)
        with_constraints = model.simulate_constant({}, shift=False)
        self.tie_only = tie_only
        basic = set(model.observe)
        sram_sinks = {net for net, reason, _, _ in model.relaxed_sinks if reason == "SRAM input"}
        nonscan_sinks = {net for net, reason, _, _ in model.relaxed_sinks if reason == "non-scan flop input"}
        views = {
            "test": (basic, with_constraints),
            "sram_in": (basic | sram_sinks, with_constraints),
            "nonscan_in": (basic | sram_sinks | nonscan_sinks, with_constraints),
            "relaxed": (basic | sram_sinks | nonscan_sinks, tie_only),
            "unused": (basic | sram_sinks | nonscan_sinks, None),
        }
        self.observable = {name: self.observability(nets, constants) for name, (nets, constants) in views.items()}

        self.fault_class = [None] * model.fault_count
        self.fault_reason = [None] * model.fault_count
        chain_pins = self.chain_credit()
        for fault in range(model.fault_count):
            cell = model.fault_cell[fault]
            pin = model.fault_pin[fault]
            value = model.fault_value[fault]
            site = model.site(fault)
            if site[0] == "open":
                self.decide(fault, "UT", "unused")
                continue
            if (cell, pin, value) in chain_pins:
                self.decide(fault, "DT", chain_pins[(cell, pin, value)])
                continue
            if site[0] == "clock":
                self.clock_fault(fault, cell, pin)
                continue
            if site[0] == "latch clock":
                if value:
                    self.decide(fault, "DT", "chain test (latch clock)")
                else:
                    self.decide(fault, "ND", "lockup latch always open (timing only)")
                continue
            net = model.cell_pins[cell][pin]
            if tie_only.get(net, X) == value:
                self.decide(fault, "UT", "tied")
                continue
            if site[0] == "sink":
                self.decide(fault, "AU", "non-scan flop input")
                continue
            key = self.site_key(site)
            if not self.observable["relaxed"].get(key):
                self.decide(fault, "UT", "blocked" if self.observable["unused"].get(key) else "unused")
                continue
            if with_constraints.get(net, X) == value:
                self.decide(fault, "AU", "constraint")
                continue
            if not self.observable["test"].get(key):
                reason = next(STAGE_REASON[stage] for stage in ("sram_in", "nonscan_in", "relaxed")
                              if self.observable[stage].get(key))
                self.decide(fault, "AU", reason, structural=True)
                continue

    def decide(self, fault, kind, reason, structural=False):
        self.fault_class[fault] = kind
        self.fault_reason[fault] = reason
        if structural:
            self.structural_au.add(fault)

    @staticmethod
    def site_key(site):
        return ("net", site[1]) if site[0] == "stem" else ("pin", site[1], site[2])

    def observability(self, sinks, constants):
        """Observable nets and gate pins, with pins blocked by constant side inputs."""
        model = self.model
        result = {}
        net_seen = {net: True for net in sinks}
        for gate in range(len(model.gate_type) - 1, -1, -1):
            output = model.gate_output[gate]
            if not net_seen.get(output):
                continue
            pins, tree = model.types[model.gate_type[gate]]
            inputs = model.gate_inputs[gate]
            values = None
            if constants is not None:
                values = {pin: constants.get(net, X) for pin, net in zip(pins, inputs)}
                if all(value == X for value in values.values()):
                    values = None
            for index, net in enumerate(inputs):
                if values is not None:
                    saved = values[pins[index]]
                    values[pins[index]] = 0
                    low = ternary(tree, values)
                    values[pins[index]] = 1
                    high = ternary(tree, values)
                    values[pins[index]] = saved
                    if low == high and low != X:
                        continue
                result[("pin", gate, index)] = True
                net_seen[net] = True
        for net in net_seen:
            result[("net", net)] = True
        return result

    def chain_credit(self):
        """Pins of the shift path whose stuck value stops or corrupts the chain test."""
        model = self.model
        credit = {}
        for chain in model.chains:
            for cell, path_pin, out_pin, side in chain["elements"]:
                for value in (0, 1):
                    credit[(cell, path_pin, value)] = "chain test (shift path)"
                    credit[(cell, out_pin, value)] = "chain test (shift path)"
                if not side:
                    continue
                library_cell = model.cells[cell]
                tree = library_cell.trees[library_cell.outputs[0]]
                values = {pin: model.shift_state[model.cell_pins[cell][pin]] for pin in library_cell.inputs}
                for pin in side:
                    for value in (0, 1):
                        trial = dict(values)
                        trial[pin] = value
                        outcome = set()
                        for path_value in (0, 1):
                            trial[path_pin] = path_value
                            outcome.add(ternary(tree, trial))
                        if len(outcome) == 1 and X not in outcome:
                            credit[(cell, pin, value)] = "chain test (shift path)"
        return credit

    def clock_fault(self, fault, cell, pin):
        model = self.model
        kind = model.kind(cell)
        if cell in model.clock_cells:
            output_pin = "GCLK" if kind == "icg" else model.cells[cell].outputs[0]
            reach = model.clock_reach.get(model.cell_pins[cell].get(output_pin), set())
        else:
            reach = {kind}
        if "scan_flop" in reach:
            self.decide(fault, "DT", "chain test (clock)")
        elif "sram" in reach:
            self.decide(fault, "AU", "SRAM input")
        elif "nonscan_flop" in reach:
            self.decide(fault, "AU", "non-scan flop input")
        elif "latch" in reach:
            self.decide(fault, "ND", "lockup latch clock only")
        else:
            self.decide(fault, "UT", "unused")

    # Equivalence classes: a class takes the strongest proof of any member
    def merge_classes(self):
        model = self.model
        members = defaultdict(list)
        for fault in range(model.fault_count):
            members[model.representative[fault]].append(fault)
        self.members = members
        self.conflicts = []
        order = {"DT": 0, "UT": 1, "AU": 2, "ND": 3}
        for representative, group in members.items():
            decided = [fault for fault in group if self.fault_class[fault] is not None]
            if not decided:
                continue
            kinds = {self.fault_class[fault] for fault in decided}
            if "DT" in kinds and "UT" in kinds:
                self.conflicts.append(representative)
            best = min(decided, key=lambda fault: (order[self.fault_class[fault]], fault))
            for fault in group:
                if self.fault_class[fault] is None or order[self.fault_class[fault]] > order[self.fault_class[best]]:
                    self.fault_class[fault] = self.fault_class[best]
                    self.fault_reason[fault] = self.fault_reason[best]
        if self.conflicts:
            raise AtpgError(f"{len(self.conflicts)} equivalence classes hold both detected and untestable faults, "
                            f"e.g. {self.describe(self.conflicts[0])}")

    def describe(self, fault):
        model = self.model
        return f"{model.cell_names[model.fault_cell[fault]]}/{model.fault_pin[fault]} s-a-{model.fault_value[fault]}"

    def open_classes(self):
        """Representatives of classes that still need simulation, with a member whose site is in the frame."""
        result = []
        for representative, group in sorted(self.members.items()):
            if self.fault_class[representative] is not None:
                continue
            target = next((fault for fault in group if self.model.site(fault)[0] in ("stem", "branch")), None)
            if target is None:
                raise AtpgError(f"no frame site for {self.describe(representative)}")
            result.append((representative, target))
        return result

    def set_class(self, representative, kind, reason):
        for fault in self.members[representative]:
            self.fault_class[fault] = kind
            self.fault_reason[fault] = reason

    # Engine model file
    def write_engine_model(self):
        model = self.model
        path = os.path.join(self.work, "engine_model.txt")
        self.type_index = {name: index for index, name in enumerate(sorted(model.types))}
        lines = ["fre-atpg-model 1", f"nets {len(model.net_names)}", f"domains {len(model.clock_ports)}"]
        for name in sorted(model.types):
            pins, tree = model.types[name]
            program = postfix(tree, pins)
            lines.append(f"type {self.type_index[name]} {len(pins)} {len(program)} {' '.join(program)}")
        for _, net in model.pi:
            lines.append(f"pi {net}")
        for cell in model.flop_order:
            lines.append(f"ppi {model.cell_pins[cell]['QN']}")
        for net, kind in sorted(model.source.items()):
            if kind == ("x", "SRAM output") and self.sram_mode != "blackbox":
                if self.sram_mode == "bound":
                    lines.append(f"sram {net}")
            elif kind[0] == "x":
                lines.append(f"x {net}")
            elif kind[0] in ("const", "tie"):
                lines.append(f"const {net} {kind[1]}")
        for name, net in model.constraint_nets.items():
            lines.append(f"constraint {net} {model.constraints[name]}")
        for gate, type_name in enumerate(model.gate_type):
            inputs = model.gate_inputs[gate]
            lines.append(f"g {self.type_index[type_name]} {model.gate_output[gate]} {model.gate_level[gate]} "
                         f"{len(inputs)} {' '.join(map(str, inputs))}")
        for _, net in model.po:
            lines.append(f"po {net}")
        for cell in model.flop_order:
            lines.append(f"capture {model.capture_gate[cell]} {model.clock_ports.index(model.flop_clock[cell])}")
        if self.memory:
            lines += self.memory.engine_lines()
        lines.append("end")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        return path

    def write_fault_file(self, entries, name):
        path = os.path.join(self.work, name)
        with open(path, "w") as handle:
            for identifier, target in entries:
                site = self.model.site(target)
                value = self.model.fault_value[target]
                if self.memory:
                    # Macros whose read data the fault turns unknown
                    macros = self.memory.fault_macros(target)
                    if site[0] == "stem":
                        handle.write(f"S {identifier} {site[1]} {value} {macros}\n")
                    else:
                        handle.write(f"B {identifier} {site[1]} {site[2]} {value} {macros}\n")
                elif site[0] == "stem":
                    handle.write(f"s {identifier} {site[1]} {value}\n")
                else:
                    handle.write(f"b {identifier} {site[1]} {site[2]} {value}\n")
        return path

    # Patterns are kept as (domain, pi string, ppi string in flop order)
    def read_patterns(self, path):
        patterns = []
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if fields:
                    patterns.append((int(fields[0]), fields[1] if fields[1] != "-" else "",
                                     fields[2] if fields[2] != "-" else "", fields[3] if len(fields) > 3 else ""))
        return patterns

    def write_patterns(self, patterns, name):
        path = os.path.join(self.work, name)
        with open(path, "w") as handle:
            for domain, pi, ppi, sram in patterns:
                handle.write(f"{domain} {pi or '-'} {ppi or '-'}{' ' + sram if sram else ''}\n")
        return path

    @staticmethod
    def read_detections(path):
        found = []
        with open(path) as handle:
            for line in handle:
                identifier, pattern = line.split()
                found.append((int(identifier), int(pattern)))
        return found

    def pi_weights(self):
        weights = []
        for name, _ in self.model.pi:
            base = name.split("[")[0]
            weights.append(7 if base.endswith("rst_n") else 4)
        return weights

    def run_patterns(self):
        args = self.args
        model = self.model
        engine_model = self.write_engine_model()
        self.engine = Engine(args.engine, engine_model, args.threads)
        open_list = self.open_classes()
        self.targets = dict(open_list)
        self.engine.call(f"faults {self.write_fault_file(open_list, 'faults_open.txt')}")
        log(f"random patterns on {len(open_list)} fault classes")

        # Random phase, with capture clocks in proportion to the flops that they capture (at least 1 in 16)
        counts = Counter(model.flop_clock[cell] for cell in model.scan_flops)
        domain_weights = [max(1, round(16 * counts[port] / len(model.scan_flops))) for port in model.clock_ports]
        pattern_path = os.path.join(self.work, "random_patterns.txt")
        detect_path = os.path.join(self.work, "random_detections.txt")
        stall = max(8, len(open_list) // 40000)
        reply = self.engine.call(f"random {self.seed} {args.random_blocks} 8 {stall} {pattern_path} {detect_path}",
                                 " ".join(map(str, self.pi_weights())), " ".join(map(str, domain_weights)))
        log(reply)
        self.patterns = self.read_patterns(pattern_path)
        for identifier, _ in self.read_detections(detect_path):
            self.set_class(identifier, "DT", "capture pattern")
        self.random_count = len(self.patterns)
        left = [(representative, target) for representative, target in open_list
                if self.fault_class[representative] is None]
        log(f"random: {len(self.patterns)} patterns kept, {len(left)} classes left "
            f"({time.time() - self.started:.0f} s)")

        # Deterministic phase on the test model, then the relaxed model for what has no test
        SHARED["model"] = model
        SHARED["templates"] = sat.templates(model.types)
        SHARED["stage_table"] = stage_table(self.sram_mode)
        SHARED["memory"] = self.memory
        SHARED["stages"] = {name: sat.Stage(model, SHARED["templates"], SHARED["stage_table"][name], self.memory)
                            for name in ("test", "relaxed")}
        log(f"SAT stages ready ({time.time() - self.started:.0f} s)")
        context = multiprocessing.get_context("fork")
        self.pool = context.Pool(args.threads)
        self.sat_stats = Counter()
        self.sim_misses = []
        batch_size = args.batch
        # Units take turns in the queue, so that cubes of one batch come from unrelated logic and merge
        by_unit = defaultdict(list)
        for item in left:
            by_unit[model.unit(model.fault_cell[item[1]])].append(item)
        queue = []
        for rank in range(max((len(items) for items in by_unit.values()), default=0)):
            for unit in sorted(by_unit):
                if rank < len(by_unit[unit]):
                    queue.append(by_unit[unit][rank])
        no_test = []
        position = 0
        while position < len(queue):
            # A batch mixes units, but each solver instance gets neighbouring faults, whose cones overlap
            batch = sorted(item for item in queue[position:position + batch_size]
                           if self.fault_class[item[0]] is None)
            position += batch_size
            if not batch:
                continue
            results = self.search("test", batch)
            cubes = []
            wanted = []
            for (representative, status, result), (_, target) in zip(results, batch):
                if status == "sat":
                    cubes.append((representative, result))
                    wanted.append(representative)
                elif status in ("unsat", "unobservable"):
                    no_test.append((representative, target, "proved"))
                else:
                    no_test.append((representative, target, "unknown"))
            new_patterns = self.merge_cubes(cubes)
            if new_patterns:
                path = self.write_patterns(new_patterns, "sat_batch.txt")
                detect = os.path.join(self.work, "sat_detections.txt")
                self.engine.call(f"simulate {path} {detect}")
                used = set()
                for identifier, pattern in self.read_detections(detect):
                    self.set_class(identifier, "DT", "capture pattern")
                    used.add(pattern)
                for representative in wanted:
                    if self.fault_class[representative] is None:
                        self.sim_misses.append(representative)
                        self.set_class(representative, "ND", "test not confirmed by simulation")
                self.patterns += [pattern for index, pattern in enumerate(new_patterns) if index in used]
            if (position // batch_size) % 10 == 0:
                log(f"deterministic: {min(position, len(queue))}/{len(queue)}, {len(self.patterns)} patterns "
                    f"({time.time() - self.started:.0f} s)")
        log(f"deterministic: {len(self.patterns)} patterns, SAT {dict(self.sat_stats)} "
            f"({time.time() - self.started:.0f} s)")

        # Relaxed model: UNSAT there proves the fault redundant
        items = [(representative, target) for representative, target, _ in no_test
                 if self.fault_class[representative] is None]
        outcome = {representative: status for representative, status, _ in self.search("relaxed", items)}
        self.attribute = []
        for representative, target, test_result in no_test:
            if self.fault_class[representative] is not None:
                continue
            status = outcome[representative]
            if status in ("unsat", "unobservable"):
                self.set_class(representative, "UT", "redundant")
            elif test_result == "unknown":
                self.set_class(representative, "ND", "search limit")
            else:
                self.set_class(representative, "AU", None)
                self.attribute.append((representative, target))

        # Structural AU classes: the relaxed search can still prove them redundant
        items = []
        for representative, group in sorted(self.members.items()):
            if self.fault_class[representative] == "AU" and any(fault in self.structural_au for fault in group):
                target = next((fault for fault in group if model.site(fault)[0] in ("stem", "branch")), None)
                if target is not None:
                    items.append((representative, target))
        for representative, status, _ in self.search("relaxed", items):
            if status in ("unsat", "unobservable"):
                self.set_class(representative, "UT", "redundant")
        log(f"relaxed: SAT {dict(self.sat_stats)} ({time.time() - self.started:.0f} s)")

        # Reasons of the AU classes found by search
        self.reason_stages()

    def reason_stages(self):
        pending = list(self.attribute)
        for stage in ("sram_out", "nonscan_out", "sram_in", "nonscan_in"):
            if not pending:
                break
            still = []
            for (representative, status, _), item in zip(self.search(stage, pending), pending):
                if status == "sat":
                    self.set_class(representative, "AU", STAGE_REASON[stage])
                else:
                    still.append(item)
            pending = still
        for representative, _ in pending:
            self.set_class(representative, "AU", "constraint")

    def search(self, stage, items):
        """SAT on (representative, target) items in fixed chunks; results in item order."""
        model = self.model
        jobs = [(representative, model.site(target), model.fault_value[target], self.args.budget,
                 self.memory.fault_macros(target) if self.memory else 0)
                for representative, target in items]
        size = self.args.chunk
        tasks = [(stage, jobs[start:start + size]) for start in range(0, len(jobs), size)]
        results = []
        for chunk in self.pool.map(solve_chunk, tasks, chunksize=1):
            results += chunk
        for _, status, _ in results:
            self.sat_stats[f"{stage} {status}"] += 1
        return results

    def merge_cubes(self, cubes):
        """Test cubes merged first-fit where their specified bits agree. A cube specifies the inputs of its
        fault's cone only; every other bit takes a fixed pseudo-random value."""
        model = self.model
        if not hasattr(self, "bit_of"):
            self.bit_of = {net: index for index, (_, net) in enumerate(model.pi)}
            for index, cell in enumerate(model.flop_order):
                self.bit_of[model.cell_pins[cell]["QN"]] = len(model.pi) + index
            self.width = len(model.pi) + len(model.flop_order)
            if self.memory:
                for net in self.memory.pad_nets:
                    self.bit_of[net] = self.width
                    self.width += 1
        merged = []
        for representative, (values, domain) in cubes:
            care = value = 0
            for net, bit in values.items():
                position = 1 << self.bit_of[net]
                care |= position
                if bit:
                    value |= position
            for entry in merged:
                if entry[0] == domain and not (entry[1] & care & (entry[2] ^ value)):
                    entry[1] |= care
                    entry[2] |= value
                    break
            else:
                merged.append([domain, care, value, representative])
        patterns = []
        full = (1 << self.width) - 1
        # Under the bound every read bit is set to 1, which detects whatever X would
        sram = "1" * len(self.sram_nets) if self.sram_mode == "bound" else ""
        for domain, care, value, representative in merged:
            fill = random.Random(self.seed * 1000003 + representative).getrandbits(self.width)
            text = format(value | (fill & ~care & full), f"0{self.width}b")[::-1]
            patterns.append((domain, text[:len(model.pi)], text[len(model.pi):], sram))
        return patterns

    # Reverse-order fault simulation drops patterns that only detect faults found again later
    def compact(self):
        detected = sorted(representative for representative in self.targets
                          if self.fault_class[representative] == "DT")
        entries = [(representative, self.targets[representative]) for representative in detected]
        self.engine.call(f"faults {self.write_fault_file(entries, 'faults_detected.txt')}")
        reverse = list(reversed(self.patterns))
        path = self.write_patterns(reverse, "reverse.txt")
        detect = os.path.join(self.work, "reverse_detections.txt")
        self.engine.call(f"simulate {path} {detect}")
        used = set()
        found = set()
        for identifier, pattern in self.read_detections(detect):
            used.add(pattern)
            found.add(identifier)
        lost = [representative for representative in detected if representative not in found]
        if lost:
            raise AtpgError(f"{len(lost)} detected classes not found again in compaction, e.g. "
                            f"{self.describe(lost[0])}")
        before = len(self.patterns)
        self.patterns = [pattern for index, pattern in enumerate(reverse) if index in used]
        self.patterns.reverse()
        log(f"compaction: {before} to {len(self.patterns)} capture patterns")

    # Chain tests and scan-enable proofs
    def chain_streams(self):
        model = self.model
        length = model.longest
        streams = []
        generator = random.Random(self.seed * 7919)
        for test in range(self.args.chain_tests):
            per_chain = []
            for chain in model.chains:
                if test == 0:
                    # 0011 repeated, phased so that the last two bits differ even on a two-flop chain
                    per_chain.append("".join("0110"[(length - 1 - k) % 4] for k in range(length)))
                else:
                    while True:
                        bits = "".join(str(generator.getrandbits(1)) for _ in range(length))
                        unload = self.chain_unload(chain, bits)
                        if "0" in unload and "1" in unload:
                            break
                    per_chain.append(bits)
            streams.append(per_chain)
        for test, per_chain in enumerate(streams):
            for chain, bits in zip(model.chains, per_chain):
                expected = self.chain_unload(chain, bits)
                if "0" not in expected or "1" not in expected:
                    raise AtpgError(f"chain test {test} unloads a constant on chain {chain['number']}")
        return streams

    def chain_unload(self, chain, bits):
        length = self.model.longest
        size = chain["length"]
        return "".join(str(int(bits[length - size + k]) ^ chain["parity"]) for k in range(size))

    def load_bits(self, chain, state, generator):
        """Port-level load stream that leaves state (QN values, scan_in side first) in the chain."""
        model = self.model
        length = model.longest
        size = chain["length"]
        bits = [str(generator.getrandbits(1)) for _ in range(length - size)]
        for k in range(length - size, length):
            position = length - 1 - k
            inverted = chain["parity"] ^ chain["out_parity"][position]
            bits.append(str(int(state[position]) ^ inverted))
        return "".join(bits)

    def scan_enable_proofs(self, streams, first_load):
        """Stuck-at-0 faults of the scan-enable tree, proved by a simulation of the chain tests."""
        model = self.model
        se_pins = defaultdict(list)
        for flop in model.scan_flops:
            se_pins[model.cell_pins[flop]["SE"]].append(flop)
        flop_index = {cell: index for index, cell in enumerate(model.flop_order)}

        def reached(net, inverted):
            """Flops whose SE the net drives through buffers and inverters only, or None."""
            flops = []
            stack = [(net, inverted)]
            while stack:
                current, parity = stack.pop()
                for load in model.loads[current]:
                    if load[0] != "cell":
                        return None
                    _, cell, pin = load
                    if model.kind(cell) == "scan_flop" and pin == "SE":
                        flops.append((cell, parity))
                        continue
                    inversion = model.single_input(cell)
                    if inversion is None or cell in model.clock_cells:
                        return None
                    output = model.cell_pins[cell].get(model.cells[cell].outputs[0])
                    if output is None:
                        continue
                    stack.append((output, parity ^ inversion))
            return flops

        candidates = []
        for representative, group in sorted(self.members.items()):
            if self.fault_class[representative] not in ("AU", "ND"):
                continue
            for fault in group:
                cell, pin, value = model.fault_cell[fault], model.fault_pin[fault], model.fault_value[fault]
                if model.kind(cell) == "scan_flop" and pin == "SE":
                    flops = [(cell, 0)] if value == 0 else None
                elif model.single_input(cell) is not None and cell not in model.clock_cells:
                    output = model.cell_pins[cell].get(model.cells[cell].outputs[0])
                    if output is None:
                        continue
                    inversion = model.single_input(cell)
                    stuck = value if pin in model.cells[cell].outputs else value ^ inversion
                    flops = reached(output, 0)
                    if flops is not None and any(stuck ^ parity != 0 for _, parity in flops):
                        flops = None
                else:
                    continue
                if flops:
                    candidates.append((representative, [cell for cell, _ in flops]))
                    break
        if not candidates:
            return

        length = model.longest
        tests = len(streams)
        cycles = (tests + 1) * length
        lines = [f"constraint {1 if name in ('scan_en', 'test_mode') else 0}" for name in model.constraint_nets]
        pi = []
        for name, _ in model.pi:
            value = self.shift_inputs.get(name, 0)
            pi.append("X" if value == X else str(value))
        lines.append("pi " + "".join(pi))
        lines.append(f"cycles {cycles} {length} {tests}")
        pi_index = {name: index for index, (name, _) in enumerate(model.pi)}
        for number, chain in enumerate(model.chains):
            bits = "".join(streams[test][number] for test in range(tests)) + first_load[number]
            lines.append(f"stream {pi_index[chain['scan_in']]} {bits}")
        for number, chain in enumerate(model.chains):
            for position, cell in enumerate(chain["flops"]):
                inverted = chain["parity"] ^ chain["out_parity"][position]
                lines.append(f"flop {flop_index[cell]} {number} {position} {inverted}")
        jobs = []
        for representative, flops in candidates:
            lines.append(f"candidate {len(jobs)} {len(flops)} " + " ".join(str(flop_index[cell]) for cell in flops))
            jobs.append(representative)
        request = os.path.join(self.work, "seproof_request.txt")
        with open(request, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        result = os.path.join(self.work, "seproof_result.txt")
        log(self.engine.call(f"seproof {request} {result}"))
        proven = set()
        with open(result) as handle:
            for line in handle:
                identifier, cycle = map(int, line.split())
                if cycle >= 0:
                    proven.add(jobs[identifier])
        for representative, _ in candidates:
            if representative in proven:
                self.set_class(representative, "DT", "chain test (scan enable)")
            else:
                self.set_class(representative, self.fault_class[representative], "scan enable, shift only")
        self.se_candidates = len(candidates)
        self.se_proven = len(proven)

    # Outputs
    def write_outputs(self):
        args = self.args
        model = self.model
        streams = self.chain_streams()
        generator = random.Random(self.seed * 104729)
        loads = []
        for _, _, ppi, _ in self.patterns:
            per_chain = []
            offset = 0
            for index, chain in enumerate(model.chains):
                state = ppi[offset:offset + chain["length"]]
                offset += chain["length"]
                bits = self.load_bits(chain, state, generator)
                if self.memory:
                    bits = self.memory.set_pads(index, bits, ppi[len(model.flop_order):])
                per_chain.append(bits)
            loads.append(per_chain)
        first_load = loads[0] if loads else ["0" * model.longest for _ in model.chains]
        self.scan_enable_proofs(streams, first_load)

        # Good machine responses
        path = self.write_patterns(self.patterns, "final_patterns.txt")
        po_path = os.path.join(self.work, "po_nets.txt")
        with open(po_path, "w") as handle:
            handle.write("\n".join(str(net) for _, net in model.po) + "\n")
        good_path = os.path.join(self.work, "good.txt")
        self.engine.call(f"good {path} {po_path} {good_path}")
        with open(good_path) as handle:
            responses = [line.split() for line in handle if line.strip()]
        if len(responses) != len(self.patterns):
            raise AtpgError("good-machine responses do not match the pattern count")

        # Bound patterns set the read data, which no tester can do, so they get their own name
        pattern_file = os.path.join(args.out, "bound_patterns.txt" if self.sram_mode == "bound" else "patterns.txt")
        temporary = pattern_file + ".tmp"
        with open(temporary, "w") as handle:
            handle.write("fre-scan-patterns 1\n")
            handle.write(f"# written by dft/atpg/atpg.py, seed {self.seed}\n")
            if self.sram_mode == "bound":
                handle.write("# SRAM output bound: each pattern's comment line sram gives the read data it assumes\n")
            elif self.sram_mode == "model":
                handle.write("# SRAM outputs at capture from the memory model of the last two shift edges\n")
            handle.write(f"level {self.level}\nshift_period_ns 10\nload_cycles {model.longest}\n")
            for chain in model.chains:
                handle.write(f"chain {chain['number']} {chain['scan_in']} {chain['scan_out']} {chain['length']}\n")
            for index, (name, _) in enumerate(model.pi):
                handle.write(f"input {index} {name}\n")
            for index, (name, _) in enumerate(model.po):
                handle.write(f"output {index} {name}\n")
            number = 0
            for per_chain in streams:
                handle.write(f"pattern {number} none\n")
                for chain, bits in zip(model.chains, per_chain):
                    handle.write(f"load {chain['number']} {bits}\n")
                for chain, bits in zip(model.chains, per_chain):
                    unload = self.chain_unload(chain, bits) + "X" * (model.longest - chain["length"])
                    handle.write(f"unload {chain['number']} {unload}\n")
                handle.write("end\n")
                number += 1
            for (domain, pi, _, sram), per_chain, (po, state) in zip(self.patterns, loads, responses):
                handle.write(f"pattern {number} {model.clock_ports[domain]}\n")
                if sram:
                    handle.write(f"# sram {sram}\n")
                if pi:
                    handle.write(f"pi {pi}\n")
                for chain, bits in zip(model.chains, per_chain):
                    handle.write(f"load {chain['number']} {bits}\n")
                handle.write(f"po {po if po != '-' else ''}\n")
                offset = 0
                for chain in model.chains:
                    size = chain["length"]
                    captured = state[offset:offset + size]
                    offset += size
                    unload = []
                    for k in range(size):
                        position = size - 1 - k
                        bit = captured[position]
                        unload.append(bit if bit == "X" else str(int(bit) ^ chain["out_parity"][position]))
                    handle.write(f"unload {chain['number']} {''.join(unload)}{'X' * (model.longest - size)}\n")
                handle.write("end\n")
                number += 1
        os.replace(temporary, pattern_file)
        self.chain_test_count = len(streams)
        self.engine.close()
        self.pool.close()
        self.pool.join()
        return pattern_file

    def report(self, pattern_file):
        args = self.args
        model = self.model
        listed = Counter(self.fault_class)
        collapsed = Counter(self.fault_class[representative] for representative in self.members)
        undecided = listed.get(None, 0)
        if undecided:
            raise AtpgError(f"{undecided} faults without a class")

        def coverage(counts):
            total = sum(counts[kind] for kind in CLASSES)
            fault = counts["DT"] / total if total else 0.0
            test = counts["DT"] / (total - counts["UT"]) if total - counts["UT"] else 0.0
            return total, 100 * fault, 100 * test

        total, fault_coverage, test_coverage = coverage(listed)
        collapsed_total, collapsed_fault, collapsed_test = coverage(collapsed)
        captures = len(self.patterns)
        length = model.longest
        cycles = length * (captures + self.chain_test_count + 1) + 3 * captures
        test_time_ms = cycles * 10e-6
        elapsed = time.time() - self.started

        units = defaultdict(Counter)
        reasons = Counter()
        detail = Counter()
        for fault, kind in enumerate(self.fault_class):
            if kind in ("AU", "ND"):
                unit = model.unit(model.fault_cell[fault])
                units[unit][kind] += 1
                reasons[(kind, self.fault_reason[fault])] += 1
                units[unit][self.fault_reason[fault]] += 1
            detail[(kind, self.fault_reason[fault])] += 1

        class_path = os.path.join(args.out, "fault_classes.txt.gz")
        with open(class_path + ".tmp", "wb") as raw, gzip.GzipFile(fileobj=raw, mode="wb", filename="", mtime=0) \
                as packed, io.TextIOWrapper(packed) as handle:
            handle.write(f"# fault classes of {self.level}: cell pin value class reason (representative)\n")
            for fault in range(model.fault_count):
                handle.write(f"{model.cell_names[model.fault_cell[fault]]} {model.fault_pin[fault]} "
                             f"{model.fault_value[fault]} {self.fault_class[fault]} "
                             f"{(self.fault_reason[fault] or '').replace(' ', '_')} {model.representative[fault]}\n")
        os.replace(class_path + ".tmp", class_path)

        passed = test_coverage >= args.target
        summary = {
            "level": self.level,
            "faults": {"listed": {kind: listed[kind] for kind in CLASSES} | {"total": total},
                       "collapsed": {kind: collapsed[kind] for kind in CLASSES} | {"total": collapsed_total}},
            "fault_coverage": {"listed": round(fault_coverage, 3), "collapsed": round(collapsed_fault, 3)},
            "test_coverage": {"listed": round(test_coverage, 3), "collapsed": round(collapsed_test, 3)},
            "target": args.target,
            "patterns": {"capture": captures, "chain_test": self.chain_test_count, "random_kept": self.random_count},
            "load_cycles": length,
            "test_cycles": cycles,
            "test_time_ms_at_100MHz": round(test_time_ms, 3),
            "undetected_by_unit": {unit: dict(counts) for unit, counts in sorted(units.items())},
            "undetected_by_reason": {f"{kind} {reason}": count for (kind, reason), count in sorted(reasons.items())},
            "classes_by_reason": {f"{kind} {reason}": count for (kind, reason), count in sorted(
                detail.items(), key=lambda item: (item[0][0], item[0][1] or ""))},
            "sat": dict(sorted(self.sat_stats.items())),
            "scan_enable_proofs": {"candidates": self.se_candidates, "proven": self.se_proven},
            "unconfirmed_tests": len(self.sim_misses),
            "seed": self.seed,
            "threads": args.threads,
            "sat_conflict_budget": args.budget,
            "run_time_s": round(elapsed, 1),
            "pattern_file_sha256": sha256(pattern_file),
            "fault_classes_sha256": sha256(class_path),
            "result": "PASS" if passed else "FAIL",
        }
        if self.sram_mode != "blackbox":
            summary["sram_outputs"] = self.sram_mode
        with open(os.path.join(args.out, "summary.json"), "w") as handle:
            json.dump(summary, handle, indent=1)
            handle.write("\n")

        lines = [f"Stuck-at test of {self.level}", ""]
        lines.append(f"Netlists: {' '.join(args.netlist)}")
        lines.append(f"Scan chains: {len(model.chains)}, {len(model.scan_flops)} flops, longest {length}; "
                     f"clocks {', '.join(model.clock_ports)}")
        lines.append(f"Seed {self.seed}, {args.threads} threads, SAT conflict budget {args.budget}, "
                     f"run time {elapsed:.0f} s")
        if self.sram_mode == "bound":
            lines.append("SRAM outputs at capture: 1 or X in each bit as the ATPG chooses (upper bound of any "
                         "memory model, not a tester pattern set)")
        elif self.sram_mode == "model":
            lines.append("SRAM outputs at capture: memory model of the last two shift edges")
        lines.append("")
        lines.append(f"{'class':<8}{'listed':>12}{'collapsed':>12}")
        for kind in CLASSES:
            lines.append(f"{kind:<8}{listed[kind]:>12}{collapsed[kind]:>12}")
        lines.append(f"{'total':<8}{total:>12}{collapsed_total:>12}")
        lines.append("")
        lines.append(f"{'coverage':<16}{'listed':>10}{'collapsed':>12}")
        lines.append(f"{'fault coverage':<16}{fault_coverage:>9.2f}%{collapsed_fault:>11.2f}%")
        lines.append(f"{'test coverage':<16}{test_coverage:>9.2f}%{collapsed_test:>11.2f}%")
        lines.append("")
        lines.append(f"Patterns: {captures} capture patterns ({self.random_count} random kept before compaction) "
                     f"and {self.chain_test_count} chain tests")
        lines.append(f"Test time at 100 MHz shift: {cycles} cycles, {test_time_ms:.4g} ms")
        lines.append(f"Scan-enable stuck-at-0 proofs by the chain tests: {self.se_proven} of "
                     f"{self.se_candidates} classes")
        lines.append(f"SAT calls: {', '.join(f'{key} {value}' for key, value in sorted(self.sat_stats.items()))}")
        lines.append("")
        lines.append("Faults by class and reason (listed)")
        for (kind, reason), count in sorted(detail.items(), key=lambda item: (CLASSES.index(item[0][0]),
                                                                            -item[1])):
            lines.append(f"  {kind} {reason or '':<44}{count:>10}")
        lines.append("")
        lines.append("Undetected faults (AU and ND, listed) by unit")
        reason_names = sorted({reason for _, reason in reasons})
        for unit, counts in sorted(units.items(), key=lambda item: -(item[1]["AU"] + item[1]["ND"])):
            parts = ", ".join(f"{name} {counts[name]}" for name in reason_names if counts[name])
            lines.append(f"  {unit:<40} AU {counts['AU']:>7} ND {counts['ND']:>6}   {parts}")
        lines.append("")
        verdict = (f"{'PASS' if passed else 'FAIL'} {self.level}: test coverage {test_coverage:.2f}% "
                   f"(target {args.target:g}%), fault coverage {fault_coverage:.2f}%, {captures} patterns, "
                   f"{test_time_ms:.4g} ms")
        lines.append(verdict)
        with open(os.path.join(args.out, "coverage.txt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        return passed, verdict


def postfix(tree, pins):
    kind = tree[0]
    if kind == "var":
        return [f"v{pins.index(tree[1])}"]
    if kind == "const":
        return [f"c{tree[1]}"]
    if kind == "not":
        return postfix(tree[1], pins) + ["!"]
    if kind == "xor":
        return postfix(tree[1][0], pins) + postfix(tree[1][1], pins) + ["^"]
    program = []
    for item in tree[1]:
        program += postfix(item, pins)
    return program + [("&" if kind == "and" else "|") + str(len(tree[1]))]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="+", help="design netlist, then the netlists of the blocks it instantiates")
    parser.add_argument("--top", help="top module (default: the module nobody instantiates)")
    parser.add_argument("--level", help="name of the level in the outputs")
    parser.add_argument("--chains", help="chain table (chain length per line) to check the traced chains against")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7", "lib", "NLDM"))
    parser.add_argument("--engine", required=True, help="fault simulator binary")
    parser.add_argument("--out", required=True)
    parser.add_argument("--work", help="scratch folder (default OUT/work)")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--target", type=float, default=95.0, help="test coverage target in percent")
    parser.add_argument("--random-blocks", type=int, default=512, help="at most this many blocks of 64 random patterns")
    parser.add_argument("--budget", type=int, default=20000, help="SAT conflict budget per fault and stage")
    parser.add_argument("--batch", type=int, default=1024, help="faults per SAT batch between fault simulations")
    parser.add_argument("--chunk", type=int, default=32, help="faults per solver instance")
    parser.add_argument("--chain-tests", type=int, default=4)
    parser.add_argument("--sram", choices=SRAM_MODES, default="blackbox",
                        help="SRAM outputs at capture: unknown (blackbox), 1 or X as the ATPG likes (bound), or "
                             "from the memory model of the last two shift edges (model)")
    parser.add_argument("--expect", help="JSON of expected listed class counts (self-test)")
    args = parser.parse_args()
    args.work = args.work or os.path.join(args.out, "work")

    run = Run(args)
    try:
        run.build()
        run.structural()
        run.merge_classes()
        run.run_patterns()
        if run.patterns:
            run.compact()
        pattern_file = run.write_outputs()
        passed, verdict = run.report(pattern_file)
    except (AtpgError, ModelError, LibertyError, netlist.NetlistError, OSError) as error:
        print(f"atpg: FAIL {error}")
        sys.exit(1)
    if args.expect:
        with open(args.expect) as handle:
            expected = json.load(handle)
        with open(os.path.join(args.out, "summary.json")) as handle:
            found = json.load(handle)["faults"]
        wrong = {f"{view} {kind}": (found[view].get(kind), count) for view, counts in expected.items()
                 for kind, count in counts.items() if found[view].get(kind) != count}
        if wrong:
            print(f"atpg: FAIL class counts differ from {args.expect} (found, expected): {wrong}")
            sys.exit(1)
    print(f"atpg: {verdict}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
