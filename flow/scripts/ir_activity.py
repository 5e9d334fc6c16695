#!/usr/bin/env python3
"""SRAM activity of the bench's workload run, for each slice, bank and buffer macro"""
import argparse
import csv
import json
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SLICES = 4
BANKS = int(re.search(r"localparam integer BANKS = (\d+);", (ROOT / "rtl/fre_config.vh").read_text()).group(1))


def macros():
    """(name, hierarchical path in the bench, address bits, data bits)"""
    found = []
    for slice_index in range(SLICES):
        for bank in range(BANKS):
            for part in ("header", "cover"):
                found.append((f"u_slice{slice_index}/g_bank[{bank}].u_bank/u_{part}/u_ram",
                              f"bench.dut.u_slice{slice_index}.g_bank[{bank}].u_bank.u_{part}.u_ram", 6, 256))
    for index in range(4):
        found.append((f"u_bufmgr/u_data{index}/u_ram", f"bench.dut.u_bufmgr.u_data{index}.u_ram", 8, 256))
        found.append((f"u_bufmgr/u_next{index}/u_ram", f"bench.dut.u_bufmgr.u_next{index}.u_ram", 8, 32))
    return found


# The three kit cells that the RTL instantiates
CELLS = """module AND2x2_ASAP7_75t_L (output wire Y, input wire A, input wire B);
  assign Y = A & B;
endmodule

module OR2x2_ASAP7_75t_L (output wire Y, input wire A, input wire B);
  assign Y = A | B;
endmodule

module ICGx1_ASAP7_75t_L (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def probe_source(found):
    """A top that holds the bench and counts, at each core clock edge, every
    macro's enables and the bits that changed on its address, write data and
    read data, over the whole run and while the workload's lanes are on"""
    lines = ["module ir_probe;", "  fre_tb bench();", "  longint cycles = 0;", "  longint lane_cycles = 0;",
             "  always @(posedge bench.clk) begin", "    cycles <= cycles + 1;",
             "    if (bench.lanes_on) lane_cycles <= lane_cycles + 1;", "  end", ""]
    for index, (_, path, address_bits, data_bits) in enumerate(found):
        lines += [
            f"  // {path}",
            f"  logic [{address_bits - 1}:0] address_{index};",
            f"  logic [{data_bits - 1}:0] write_{index};",
            f"  logic [{data_bits - 1}:0] read_{index};",
            f"  longint count_{index} [0:9];",
            f"  initial for (int i = 0; i < 10; i++) count_{index}[i] = 0;",
            "  always @(posedge bench.clk) begin",
            f"    automatic longint changed = $countones(address_{index} ^ {path}.addr_in);",
            f"    automatic longint written = $countones(write_{index} ^ {path}.wd_in);",
            f"    automatic longint read = $countones(read_{index} ^ {path}.rd_out);",
            f"    count_{index}[0] <= count_{index}[0] + longint'({path}.ce_in);",
            f"    count_{index}[1] <= count_{index}[1] + longint'({path}.ce_in & {path}.we_in);",
            f"    count_{index}[2] <= count_{index}[2] + changed;",
            f"    count_{index}[3] <= count_{index}[3] + written;",
            f"    count_{index}[4] <= count_{index}[4] + read;",
            "    if (bench.lanes_on) begin",
            f"      count_{index}[5] <= count_{index}[5] + longint'({path}.ce_in);",
            f"      count_{index}[6] <= count_{index}[6] + longint'({path}.ce_in & {path}.we_in);",
            f"      count_{index}[7] <= count_{index}[7] + changed;",
            f"      count_{index}[8] <= count_{index}[8] + written;",
            f"      count_{index}[9] <= count_{index}[9] + read;",
            "    end",
            f"    address_{index} <= {path}.addr_in;",
            f"    write_{index} <= {path}.wd_in;",
            f"    read_{index} <= {path}.rd_out;",
            "  end",
            "",
        ]
    lines += ["  final begin", "    automatic string path;", "    automatic int handle;",
              "    if (!$value$plusargs(\"ir_counts=%s\", path)) path = \"counts.txt\";",
              "    handle = $fopen(path, \"w\");",
              "    $fwrite(handle, \"cycles %0d %0d\\n\", cycles, lane_cycles);"]
    for index in range(len(found)):
        lines.append(f"    $fwrite(handle, \"{index}\"); "
                     f"for (int i = 0; i < 10; i++) $fwrite(handle, \" %0d\", count_{index}[i]); "
                     "$fwrite(handle, \"\\n\");")
    lines += ["    $fclose(handle);", "  end", "endmodule", ""]
    return "\n".join(lines)


def simulate(out, plusargs, period_ns):
    design = json.loads((ROOT / "designs/fre_top.json").read_text())
    found = macros()
    out.mkdir(parents=True, exist_ok=True)
    (out / "ir_probe.sv").write_text(probe_source(found))
    (out / "ir_cells.sv").write_text(CELLS)
    sources = design["files"] + design["bench"]["files"]
    build = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
             "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-j", "4", "--top-module", "ir_probe",
             "--Mdir", str(out / "obj"), "-o", "bench"]
    build += [f"-I{ROOT / path}" for path in design["inc"]] + [f"-I{ROOT / 'tb'}"]
    build += [str(ROOT / path) for path in sources] + [str(out / "ir_cells.sv"), str(out / "ir_probe.sv")]
    with open(out / "build.log", "w") as log:
        if subprocess.run(build, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode:
            sys.exit(f"ir_activity: FAIL the probe build failed, see {out / 'build.log'}")
    run = [str(out / "obj/bench"), "+verilator+seed+1", *plusargs.split(), f"+period_ns={period_ns}",
           f"+ir_counts={out / 'counts.txt'}"]
    with open(out / "run.log", "w") as log:
        result = subprocess.run(run, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    text = (out / "run.log").read_text()
    if result.returncode or "BENCH PASS" not in text:
        sys.exit(f"ir_activity: FAIL the workload run did not pass, see {out / 'run.log'}")
    return found


def summarise(out, found, period_ns):
    rows = (out / "counts.txt").read_text().split("\n")
    header = rows[0].split()
    if header[0] != "cycles" or len(rows) < len(found) + 1:
        sys.exit(f"ir_activity: FAIL unreadable {out / 'counts.txt'}")
    cycles, lane_cycles = int(header[1]), int(header[2])
    if cycles == 0 or lane_cycles == 0:
        sys.exit(f"ir_activity: FAIL the run never turned the workload's lanes on ({cycles} cycles, {lane_cycles} with lanes)")
    table = []
    for index, (name, _, address_bits, data_bits) in enumerate(found):
        fields = [int(value) for value in rows[index + 1].split()]
        if fields[0] != index or len(fields) != 11:
            sys.exit(f"ir_activity: FAIL unreadable row {index + 1} of {out / 'counts.txt'}")
        counts = fields[1:]
        for offset, span in ((0, cycles), (5, lane_cycles)):
            access, write, address, wdata, rdata = counts[offset:offset + 5]
            table.append({
                "macro": name,
                "window": "run" if offset == 0 else "lanes",
                "cycles": span,
                "access_per_cycle": access / span,
                "write_per_cycle": write / span,
                "address_toggle": address / (span * address_bits),
                "wdata_toggle": wdata / (span * data_bits),
                "rdata_toggle": rdata / (span * data_bits),
            })
    with open(out / "macros.csv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(table[0]))
        writer.writeheader()
        for row in table:
            writer.writerow({key: (f"{value:.4f}" if isinstance(value, float) else value) for key, value in row.items()})
    print(f"ir_activity: {cycles} core cycles at {period_ns} ns, {lane_cycles} with the lanes on")
    print(f"{'macro':44} {'window':6} {'access':>7} {'write':>7} {'addr':>6} {'wdata':>6} {'rdata':>6}")
    idle = []
    for row in table:
        print(f"{row['macro']:44} {row['window']:6} {row['access_per_cycle']:7.4f} {row['write_per_cycle']:7.4f} "
              f"{row['address_toggle']:6.3f} {row['wdata_toggle']:6.3f} {row['rdata_toggle']:6.3f}")
        if row["access_per_cycle"] == 0 or row["address_toggle"] == 0:
            idle.append(f"{row['macro']} ({row['window']})")
    if idle:
        sys.exit("ir_activity: FAIL idle macros: " + ", ".join(idle))
    print(f"ir_activity: PASS every one of the {len(found)} macros is accessed and toggles")


def signoff_file(path, period_ns):
    """Toggles per cycle of each SRAM's enable and gated clock in a sign-off
    activity file, whose entries give transitions per second and the time high"""
    entry = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    rates = {}
    for line in open(path):
        match = entry.match(line)
        if match:
            rates[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not rates:
        sys.exit(f"ir_activity: FAIL no activity entries in {path}")
    groups = {}
    for name, (rate, high) in rates.items():
        match = re.match(r"(.*u_ram)\.(ce_in|we_in|clk)$", name) or re.match(r"(u_slice\d)\.(dsp_valid|cpl_valid|clk)$", name)
        if match:
            groups.setdefault(match.group(1), {})[match.group(2)] = (rate * period_ns * 1e-9, high)
    print(f"ir_activity: {path}, {len(rates)} entries, toggles per core cycle and time high")
    for name in sorted(groups):
        pins = groups[name]
        text = "  ".join(f"{pin} {rate:.4f}/{high:.3f}" for pin, (rate, high) in sorted(pins.items()))
        print(f"  {name:40} {text}")
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--plusargs", default="+test=workload")
    parser.add_argument("--period-ns", default="1.111")
    parser.add_argument("--signoff", nargs="*", default=[], help="activity.tcl files of sign-off runs")
    args = parser.parse_args()
    found = simulate(args.out, args.plusargs, args.period_ns)
    summarise(args.out, found, args.period_ns)
    for path in args.signoff:
        signoff_file(path, float(args.period_ns))


if __name__ == "__main__":
    main()
