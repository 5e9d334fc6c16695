#!/usr/bin/env python3
"""Four-state reset check of a gate-level netlist in Icarus Verilog."""

import argparse
import gzip
import os
import re
import signal
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
SRAM_MODELS = [os.path.join(ROOT, "tb", "sram", name) for name in
               ("fakeram7_64x256.v", "fakeram7_256x256.v", "fakeram7_256x32.v")]

# Port classes of each level. Every output must be listed as control or as
# data, so that a new port cannot go unchecked. Inputs not named under idle
# are driven to 0. Periods are in ps, reset lengths in cycles of their clock.
LEVELS = {
    "fre_slice": {
        "clocks": {"clk": 1111},
        "resets": {"rst_n": ("clk", 16)},
        "idle": {"timeout_ticks": 4},
        "control": {
            "dsp_credit": "clk",
            "cpl_valid": "clk",
            "slice_ready": "clk",
            "slice_idle": "clk",
            "pressure_done": "clk",
        },
        "data": ["scan_out", "cpl_punt", "cpl_reason", "cpl_tunnel", "cpl_frag_id",
                 "cpl_total", "cpl_count", "cpl_desc"],
        "cycles": {"clk": 120},
    },
    "fre_top": {
        "clocks": {"clk": 1111, "reg_clk": 4000},
        "resets": {"rst_n": ("clk", 4), "reg_rst_n": ("reg_clk", 4)},
        "idle": {"out_ready": 1},
        "control": {
            "in_ready": "clk",
            "out_valid": "clk",
            "pwr_off_ack": "clk",
            "reg_ack": "reg_clk",
        },
        "data": ["out_data", "out_first", "out_end", "out_bytes", "out_punt", "out_reason",
                 "out_tunnel", "out_frag_id", "out_offset", "out_length", "out_last",
                 "reg_rdata", "scan_out"],
        "cycles": {"clk": 200, "reg_clk": 50},
    },
}

# Phase of each clock's first rising edge, so that the two never coincide
CLOCK_OFFSET = {"clk": 500, "reg_clk": 1300}
RESET_AT = 9000

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")

IDENT = r"(?:\\\S+|[A-Za-z_][\w$]*)"
MODULE_RE = re.compile(r"^[ \t]*module\s+(" + IDENT + r")\s*(.*?);(.*?)^[ \t]*endmodule\b", re.M | re.S)
INST_RE = re.compile(r"^[ \t]*(" + IDENT + r")[ \t]+(" + IDENT + r")\s*\((.*?)\);", re.M | re.S)
PIN_RE = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
DECL_RE = re.compile(r"^[ \t]*(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "always", "initial"}

ICG_MODEL = """module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


class CheckError(Exception):
    pass


def run(command, log, timeout):
    # iverilog runs its compiler stages as children, so a time-out stops the whole group
    with open(log, "w") as out:
        process = subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError("%s timed out after %d s (log %s)" % (command[0], timeout, log))
    if code != 0:
        raise CheckError("%s exited with %d (log %s)" % (command[0], code, log))


def read(path):
    if not os.path.isfile(path):
        raise CheckError("missing file %s" % path)
    with open(path) as handle:
        return handle.read()


def modules(text):
    found = {}
    for match in MODULE_RE.finditer(text):
        found[match.group(1)] = match
    return found


def directions(body):
    ports = {}
    for match in DECL_RE.finditer(body):
        width = 1
        if match.group(2) is not None:
            width = abs(int(match.group(2)) - int(match.group(3))) + 1
        for name in match.group(4).split(","):
            ports[name.strip()] = (match.group(1), width)
    return ports


def instances(body):
    for match in INST_RE.finditer(body):
        if match.group(1) in KEYWORDS:
            continue
        pins = {pin: net for pin, net in PIN_RE.findall(match.group(3))}
        yield match, pins


# Cell models

def liberty_files():
    names = []
    for vt in ("LVT", "SLVT", "RVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            names += sorted(n for n in os.listdir(LIB_DIR)
                            if re.match(r"asap7sc7p5t_%s_%s_TT_nldm_\d+\.lib(\.gz)?$" % (group, vt), n))
        names.append("asap7sc7p5t_SEQ_%s_TT_nldm_220123.lib" % vt)
    paths = [os.path.join(LIB_DIR, n) for n in names]
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError("missing Liberty file %s" % path)
    return paths


def liberty_cells(path):
    if path.endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            text = handle.read()
    else:
        text = read(path)
    cells = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        start = match.end()
        following = text.find("cell (", start)
        cells[match.group(1)] = text[start:following if following > 0 else len(text)]
    return cells


def build_models(folder, timeout):
    os.makedirs(folder, exist_ok=True)
    libs = liberty_files()
    models = os.path.join(folder, "cells.v")
    script = "".join("read_liberty -ignore_miss_func %s; " % lib for lib in libs)
    script += "write_verilog -noattr %s" % models
    run(["yosys", "-q", "-p", script], os.path.join(folder, "yosys.log"), timeout)
    written = set(modules(read(models)))

    # Yosys drops the cells whose output is a state table, which leaves the clock gates
    icg = os.path.join(folder, "icg.v")
    missing = []
    with open(icg, "w") as out:
        for lib in libs:
            for name, body in liberty_cells(lib).items():
                if name in written:
                    continue
                if "clock_gating_integrated_cell : latch_posedge_precontrol" in body:
                    out.write(ICG_MODEL.format(name=name))
                    written.add(name)
                else:
                    missing.append(name)
    return [models, icg], missing


# Netlist preparation

def empty(module):
    body = module.group(3)
    return "assign" not in body and not list(instances(body))


def merge_netlists(paths, folder):
    """Give the later netlists' shared submodules names of their own, and drop black boxes."""
    defined = {}
    outputs = []
    for index, path in enumerate(paths):
        text = read(path)
        found = modules(text)
        if not found:
            raise CheckError("no module in %s" % path)
        if index > 0:
            for name in found:
                if name not in defined or empty(defined[name][1]):
                    continue
                renamed = "%s__netlist%d" % (name, index)
                if name.startswith("\\"):
                    text = re.sub(r"(^[ \t]*(?:module\s+)?)" + re.escape(name) + r"(?=\s)",
                                  lambda m: m.group(1) + renamed, text, flags=re.M)
                else:
                    text = re.sub(r"(^[ \t]*(?:module\s+)?)" + re.escape(name) + r"(?=[\s(;])",
                                  lambda m: m.group(1) + renamed, text, flags=re.M)
            found = modules(text)
        for name, match in found.items():
            if name in defined:
                owner, other = defined[name]
                if not empty(other):
                    raise CheckError("module %s defined in %s and %s" % (name, owner, path))
                blackbox = outputs[paths.index(owner)]
                outputs[paths.index(owner)] = blackbox.replace(other.group(0), "")
            defined[name] = (path, match)
        outputs.append(text)
    merged = []
    for index, text in enumerate(outputs):
        out = os.path.join(folder, "netlist%d.v" % index)
        with open(out, "w") as handle:
            handle.write(text)
        merged.append(out)
    return merged


def cell_types(texts):
    used = {}
    for text in texts:
        for name, match in modules(text).items():
            for inst, pins in instances(match.group(3)):
                used.setdefault(inst.group(1), set()).update(pins)
    return used


def physical_models(folder, needed):
    path = os.path.join(folder, "physical.v")
    with open(path, "w") as out:
        for name in sorted(needed):
            pins = sorted(needed[name])
            out.write("module %s (%s);\n" % (name, ", ".join(pins)))
            for pin in pins:
                out.write("  input %s;\n" % pin)
            out.write("endmodule\n")
    return path


# Cut reset, for the check of the check: the reset input nearest to a flop's D
# is tied to its inactive level, so that the flop is never reset.

def cut_reset(paths, target, model_ports, folder):
    owner, _, register = target.rpartition("/")
    hits = []
    for path in paths:
        text = read(path)
        for name, module in modules(text).items():
            if owner and name != owner:
                continue
            for inst, pins in instances(module.group(3)):
                label = inst.group(2).lstrip("\\")
                if "D" in pins and re.match(re.escape(register) + r"(\$|_reg\b|\[|$| )", label):
                    hits.append((path, text, module, inst, pins))
    if len(hits) != 1:
        raise CheckError("--cut-reset %s matches %d flops" % (target, len(hits)))
    path, text, module, flop, flop_pins = hits[0]
    body = module.group(3)
    ports = dict(model_ports)
    for name, match in modules(text).items():
        ports[name] = directions(match.group(3))

    drivers = {}
    loads = {}
    for inst, pins in instances(body):
        cell = inst.group(1)
        for pin, net in pins.items():
            kind = ports.get(cell, {}).get(pin, ("input", 1))[0]
            if kind == "output":
                drivers[net] = (inst, pins)
            else:
                loads.setdefault(net, []).append((inst, pins, pin))

    # reset nets and their polarity, through buffers and inverters
    polarity = {}
    for net in set(drivers) | set(loads) | set(directions(body)):
        if re.search(r"(^|[./\\])(rst|reset)\w*_n\b", net):
            polarity[net] = 1
    frontier = list(polarity)
    while frontier:
        net = frontier.pop()
        for inst, pins, pin in loads.get(net, []):
            cell = inst.group(1)
            if not re.match(r"(BUF|INV|HB)\w*_ASAP7", cell):
                continue
            out = pins.get("Y")
            if out is None or out in polarity:
                continue
            polarity[out] = polarity[net] if cell.startswith(("BUF", "HB")) else 1 - polarity[net]
            frontier.append(out)

    # nearest gate input on a reset net in the D cone
    level = [flop_pins["D"]]
    seen = set(level)
    for _ in range(6):
        following = []
        for net in level:
            if net not in drivers:
                continue
            inst, pins = drivers[net]
            cell = inst.group(1)
            for pin, source in sorted(pins.items()):
                if ports.get(cell, {}).get(pin, ("output", 1))[0] != "input":
                    continue
                if source in polarity:
                    tie = "1'b1" if polarity[source] else "1'b0"
                    start = module.start(3) + inst.start()
                    old = inst.group(0)
                    new = re.sub(r"\.%s\s*\(\s*%s\s*\)" % (pin, re.escape(source)),
                                 ".%s(%s)" % (pin, tie), old, count=1)
                    text = text[:start] + new + text[start + len(old):]
                    out = os.path.join(folder, "cut_" + os.path.basename(path))
                    with open(out, "w") as handle:
                        handle.write(text)
                    print("xcheck: cut reset of %s: %s.%s (%s) tied to %s"
                          % (flop.group(2), inst.group(2), pin, source, tie))
                    return [out if p == path else p for p in paths]
                if source not in seen:
                    seen.add(source)
                    following.append(source)
        level = following
    raise CheckError("no reset input found in the D cone of %s" % flop.group(2))


# Testbench

def write_testbench(path, level, top_ports):
    setup = LEVELS[level]
    for name in list(setup["control"]) + setup["data"]:
        if name not in top_ports or top_ports[name][0] != "output":
            raise CheckError("%s has no output %s" % (level, name))
    for name, (kind, width) in top_ports.items():
        if kind == "output" and name not in setup["control"] and name not in setup["data"]:
            raise CheckError("output %s of %s is neither control nor data" % (name, level))
        if kind == "inout":
            raise CheckError("inout %s of %s is not supported" % (name, level))

    lines = ["`timescale 1ps/1ps", "", "module xcheck_tb;", ""]
    for clock in setup["clocks"]:
        lines.append("  reg %s = 1'b0;" % clock)
    for reset in setup["resets"]:
        lines.append("  reg %s = 1'b1;" % reset)
    for name, (kind, width) in top_ports.items():
        if kind == "output":
            lines.append("  wire [%d:0] %s;" % (width - 1, name))
    lines.append("")

    connections = []
    for name, (kind, width) in top_ports.items():
        if kind == "output" or name in setup["clocks"] or name in setup["resets"]:
            connections.append(".%s(%s)" % (name, name))
        else:
            connections.append(".%s(%d'd%d)" % (name, width, setup["idle"].get(name, 0)))
    lines.append("  %s dut (" % level)
    lines.append(",\n".join("    " + c for c in connections))
    lines.append("  );")
    lines.append("")

    # clocks
    for clock, period in setup["clocks"].items():
        high = period // 2
        lines.append("  initial begin")
        lines.append("    #%d;" % CLOCK_OFFSET[clock])
        lines.append("    forever begin")
        lines.append("      %s = 1'b1;" % clock)
        lines.append("      #%d %s = 1'b0;" % (high, clock))
        lines.append("      #%d;" % (period - high))
        lines.append("    end")
        lines.append("  end")
        lines.append("")

    # The resets fall together, each 100 ps after an edge of its own clock,
    # once the clocks have run with every flop unknown. Each stays low for
    # exactly its minimum length.
    release = {}
    for reset, (clock, cycles) in setup["resets"].items():
        period = setup["clocks"][clock]
        edges = -(-(RESET_AT - CLOCK_OFFSET[clock]) // period)
        fall = CLOCK_OFFSET[clock] + edges * period + 100
        release[clock] = fall + cycles * period
        watched = [p for p, c in setup["control"].items() if c == clock]
        lines.append("  initial begin")
        lines.append("    #%d;" % (fall - 1))
        lines.append("    $display(\"xcheck: before %s %s\"%s);"
                     % (reset, " ".join("%s %%b" % p for p in watched), "".join(", " + p for p in watched)))
        lines.append("    #1 %s = 1'b0;" % reset)
        lines.append("    #%d %s = 1'b1;" % (cycles * period, reset))
        lines.append("  end")
        lines.append("")

    # one sample in the middle of every cycle of the window
    end = 0
    for clock, cycles in setup["cycles"].items():
        watched = [p for p, c in setup["control"].items() if c == clock]
        period = setup["clocks"][clock]
        end = max(end, release[clock] + (cycles + 2) * period)
        lines.append("  integer %s_cycle;" % clock)
        for name in watched:
            lines.append("  integer %s_bad = 0;" % name)
        lines.append("  initial begin")
        lines.append("    #%d;" % release[clock])
        lines.append("    for (%s_cycle = 0; %s_cycle < %d; %s_cycle = %s_cycle + 1) begin"
                     % (clock, clock, cycles, clock, clock))
        lines.append("      @(negedge %s);" % clock)
        for name in watched:
            lines.append("      if ((^%s) === 1'bx) begin" % name)
            lines.append("        if (%s_bad == 0)" % name)
            lines.append("          $display(\"xcheck: %s is %%b in %s cycle %%0d after reset (%%0t ps)\", %s, %s_cycle, $time);"
                         % (name, clock, name, clock))
            lines.append("        %s_bad = %s_bad + 1;" % (name, name))
            lines.append("      end")
        lines.append("    end")
        for name in watched:
            lines.append("    $display(\"xcheck: %s unknown in %%0d of %d cycles, %%b at the end\", %s_bad, %s);"
                         % (name, cycles, name, name))
        lines.append("    $display(\"xcheck: %s window done\");" % clock)
        lines.append("  end")
        lines.append("")

    lines.append("  initial begin")
    lines.append("    #%d;" % end)
    lines.append("    $display(\"xcheck: end of simulation\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def check(args):
    setup = LEVELS[args.level]
    folder = os.path.abspath(args.build)
    work = os.path.join(folder, args.level + ("_cut_" + re.sub(r"\W", "_", args.cut_reset) if args.cut_reset else ""))
    os.makedirs(work, exist_ok=True)
    if not os.path.isdir(LIB_DIR):
        raise CheckError("missing Liberty folder %s" % LIB_DIR)
    for model in SRAM_MODELS:
        read(model)

    model_files, unmodelled = build_models(os.path.join(folder, "cells"), args.timeout)
    model_ports = {}
    for path in model_files + SRAM_MODELS:
        for name, match in modules(read(path)).items():
            model_ports[name] = directions(match.group(3))

    netlists = merge_netlists([os.path.abspath(p) for p in args.netlists], work)
    if args.cut_reset:
        netlists = cut_reset(netlists, args.cut_reset, model_ports, work)
    texts = [read(p) for p in netlists]

    defined = set(model_ports)
    top_ports = None
    for text in texts:
        for name, match in modules(text).items():
            defined.add(name)
            if name == args.level:
                header = [p.strip() for p in match.group(2).strip("() \n").split(",") if p.strip()]
                declared = directions(match.group(3))
                top_ports = {p: declared[p] for p in header}
    if top_ports is None:
        raise CheckError("module %s not found in the netlists" % args.level)

    used = cell_types(texts)
    physical = {n: pins for n, pins in used.items() if n not in defined and PHYSICAL_ONLY.match(n)}
    unknown = sorted(n for n in used if n not in defined and n not in physical)
    if unknown:
        raise CheckError("no model for %s" % ", ".join(
            n + (" (a Liberty cell that yosys leaves out)" if n in unmodelled else "") for n in unknown))
    extra = [physical_models(work, physical)] if physical else []

    testbench = os.path.join(work, "xcheck_tb.v")
    write_testbench(testbench, args.level, top_ports)

    image = os.path.join(work, "xcheck.vvp")
    sources = [testbench] + netlists + model_files + extra + SRAM_MODELS
    compile_log = os.path.join(work, "iverilog.log")
    run(["iverilog", "-g2005", "-s", "xcheck_tb", "-o", image] + sources, compile_log, args.timeout)
    for line in read(compile_log).splitlines()[:20]:
        print("xcheck: iverilog: " + line)
    log = os.path.join(work, "vvp.log")
    run(["vvp", "-n", image], log, args.timeout)

    output = read(log)
    print(output.strip())
    windows = re.findall(r"xcheck: (\w+) window done", output)
    if "xcheck: end of simulation" not in output or sorted(windows) != sorted(setup["cycles"]):
        raise CheckError("simulation ended early (log %s)" % log)
    bad = re.findall(r"xcheck: (\w+) unknown in ([1-9]\d*) of", output)
    return bad


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "xcheck"))
    parser.add_argument("--timeout", type=int, default=300, help="seconds per tool run")
    parser.add_argument("--cut-reset", metavar="[MODULE/]REGISTER",
                        help="simulate a copy in which this flop is never reset")
    parser.add_argument("netlists", nargs="+",
                        help="netlist of the level, then the netlists of its hardened blocks")
    args = parser.parse_args()

    start = time.time()
    try:
        bad = check(args)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print("xcheck %s: FAIL, check could not run: %s" % (args.level, error))
        return 1
    seconds = time.time() - start
    if bad:
        ports = ", ".join("%s (%s cycles)" % item for item in bad)
        print("xcheck %s: FAIL, unknown after reset: %s (%.0f s)" % (args.level, ports, seconds))
        return 1
    controls = ", ".join(LEVELS[args.level]["control"])
    print("xcheck %s: PASS, %s known in every cycle after reset (%.0f s)" % (args.level, controls, seconds))
    return 0


if __name__ == "__main__":
    sys.exit(main())
