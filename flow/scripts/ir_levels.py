#!/usr/bin/env python3
"""Static drop of both levels from sign-off's ir folders: worst points, the
slice's drop added to the top's at each slice, the macros' own drop, where
the macros' current enters the grid, and a drop map of each rail"""
import argparse
import collections
import csv
import math
import pathlib
import re
import struct
import sys
import zlib


def fail(message):
    sys.exit(f"ir_levels: FAIL {message}")


def run_volts(folder, net):
    """The rail voltage that sign-off gave the run, from the run's own script"""
    path = folder / "ir" / f"{net}.tcl"
    try:
        match = re.search(r'set ::so::volts "([^"]+)"', path.read_text())
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not match:
        fail(f"no rail voltage in {path}")
    return float(match.group(1))


def instance_watts(folder, net):
    path = folder / "ir" / f"{net}.tcl"
    match = re.search(r"set ::so::watts \[list (.*?)\]\n", path.read_text(), re.S)
    if not match:
        fail(f"no instance powers in {path}")
    tokens = re.findall(r'"((?:[^"\\]|\\.)*)"', match.group(1))
    return {name.replace("\\", ""): float(watts) for name, watts in zip(tokens[::2], tokens[1::2])}


def node_drops(folder, net):
    """Drop in volts at every instance terminal of a net's voltage file"""
    path = folder / "ir" / f"{net}.voltage.csv"
    volts = 0.0 if net == "VSS" else run_volts(folder, net)
    drops = {}
    try:
        with open(path) as handle:
            for row in csv.DictReader(handle):
                voltage = float(row["Voltage"])
                drop = voltage if net == "VSS" else volts - voltage
                key = (row["Instance"].replace("\\", ""), float(row["X location"]), float(row["Y location"]))
                drops[key] = drop
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if not drops:
        fail(f"no nodes in {path}")
    return drops


def worst(drops):
    key = max(drops, key=drops.get)
    return key, drops[key]


def lef_macros(paths):
    """Size and supply pin layers of each macro in the LEF files"""
    found = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            layers = set()
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", match.group(2), re.S):
                if re.search(r"USE (POWER|GROUND)", pin.group(2)):
                    layers |= set(re.findall(r"LAYER (\S+)", pin.group(2)))
            if size:
                found[match.group(1)] = (float(size.group(1)), float(size.group(2)), layers)
    return found


def placed_macros(folder, sizes):
    """Bounding box of each placed macro, from the database's DEF"""
    path = folder / "layout" / "final.def"
    text = path.read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    boxes = {}
    for match in re.finditer(r"^\s+- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M):
        name, master = match.group(1).replace("\\", ""), match.group(2)
        if master in sizes:
            width, height, _ = sizes[master]
            if match.group(5) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(match.group(3)) / units, int(match.group(4)) / units
            boxes[name] = (master, x, y, x + width, y + height)
    return boxes


def pin_currents(folder, net, boxes, sizes):
    """Current through the vias from each macro's supply pin layer up into the
    grid, with the vias' positions along x"""
    path = folder / "ir" / f"{net}.current.csv"
    totals = collections.defaultdict(float)
    columns = collections.defaultdict(lambda: collections.defaultdict(float))
    try:
        with open(path) as handle:
            for row in csv.DictReader(handle):
                lower, upper = row["Node0 Layer"], row["Node1 Layer"]
                if lower == upper:
                    continue
                x, y = float(row["Node0 X location"]), float(row["Node0 Y location"])
                for name, (master, x0, y0, x1, y1) in boxes.items():
                    if x0 <= x <= x1 and y0 <= y <= y1 and lower in sizes[master][2]:
                        current = float(row["Current"])
                        totals[name] += current
                        columns[name][round(x - x0, 2)] += current
                        break
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    return totals, columns


# PNG maps
def colour(fraction):
    """Blue through green and yellow to red"""
    stops = [(0.0, (40, 60, 200)), (0.35, (40, 180, 90)), (0.7, (240, 210, 40)), (1.0, (220, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(value for pixel in pixels[row] for value in pixel) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                     + chunk(b"IEND", b""))


def drop_map(path, die, points, filled, outlines, worst_point, full_scale, pixel_um=1.0):
    """Largest drop in each square of pixel_um, each filled box (a macro) in
    the colour of its terminal's drop, the outlines in grey and the worst
    point ringed in black; the colour scale runs from zero to full_scale"""
    width, height = int(math.ceil(die[0] / pixel_um)), int(math.ceil(die[1] / pixel_um))
    cells = {}
    for x0, y0, x1, y1, drop in filled:
        for column in range(int(x0 / pixel_um), min(int(x1 / pixel_um) + 1, width)):
            for row in range(int(y0 / pixel_um), min(int(y1 / pixel_um) + 1, height)):
                cells[(column, row)] = drop
    for x, y, drop in points:
        key = (min(int(x / pixel_um), width - 1), min(int(y / pixel_um), height - 1))
        cells[key] = max(cells.get(key, 0.0), drop)
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    for (column, row), drop in cells.items():
        pixels[height - 1 - row][column] = colour(drop / full_scale)
    for x0, y0, x1, y1 in outlines:
        for column in range(int(x0 / pixel_um), min(int(x1 / pixel_um) + 1, width)):
            for y in (y0, y1):
                pixels[height - 1 - min(int(y / pixel_um), height - 1)][column] = (110, 110, 110)
        for row in range(int(y0 / pixel_um), min(int(y1 / pixel_um) + 1, height)):
            for x in (x0, x1):
                pixels[height - 1 - row][min(int(x / pixel_um), width - 1)] = (110, 110, 110)
    centre_x, centre_y = worst_point[0] / pixel_um, worst_point[1] / pixel_um
    for step in range(360):
        for radius in (6, 7):
            column = int(centre_x + radius * math.cos(math.radians(step)))
            row = int(centre_y + radius * math.sin(math.radians(step)))
            if 0 <= column < width and 0 <= row < height:
                pixels[height - 1 - row][column] = (0, 0, 0)
    # Colour bar along the bottom edge, zero at the left
    for column in range(width):
        for row in range(height - 4, height):
            pixels[row][column] = colour(column / max(width - 1, 1))
    write_png(path, width, height, pixels)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, type=pathlib.Path, help="sign-off folder of the top at the scaled workload")
    parser.add_argument("--slice", required=True, type=pathlib.Path, help="sign-off folder of the slice at the scaled workload")
    parser.add_argument("--top-base", type=pathlib.Path, help="sign-off folder of the top at the workload")
    parser.add_argument("--slice-base", type=pathlib.Path, help="sign-off folder of the slice at the workload")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--png", type=pathlib.Path, help="folder for the maps")
    parser.add_argument("--table", type=pathlib.Path, help="CSV of the figures")
    args = parser.parse_args()

    sizes = lef_macros(args.lef)
    rows = []
    results = {}

    def record(level, net, figure, volts, where):
        rows.append({"level": level, "net": net, "figure": figure, "drop_mv": f"{volts * 1e3:.3f}",
                     "pct_of_supply": f"{100 * volts / args.supply:.3f}", "where": where})

    # Worst node of each rail and level, and the base run scaled for comparison
    levels = {"fre_slice": (args.slice, args.slice_base, ["VDD_SW", "VSS"]),
              "fre_top": (args.top, args.top_base, ["VDD", "VDD_SW", "VSS"])}
    for level, (folder, base, nets) in levels.items():
        for net in nets:
            drops = node_drops(folder, net)
            (name, x, y), drop = worst(drops)
            results[(level, net)] = drops
            record(level, net, "worst", drop, f"{name} ({x:.2f}, {y:.2f})")
            print(f"ir_levels: {level} {net} worst {drop * 1e3:.3f} mV, {100 * drop / args.supply:.3f}% of "
                  f"{args.supply} V at {name} ({x:.2f}, {y:.2f}), currents drawn at {run_volts(folder, net)} V")
            if base:
                base_drops = node_drops(base, net)
                shared = [key for key in drops if key in base_drops]
                if not shared:
                    fail(f"{level} {net}: no node in common with {base}")
                gap = max(abs(drops[key] - args.scale * base_drops[key]) for key in shared)
                _, base_worst = worst(base_drops)
                record(level, net, "worst at the workload", base_worst, str(base))
                print(f"ir_levels: {level} {net} at the workload {base_worst * 1e3:.3f} mV; over {len(shared)} nodes the "
                      f"scaled run differs from {args.scale} times it by at most {gap * 1e6:.2f} uV")

    # Slice drop added to the top's drop at each slice instance
    failures = 0
    for net in ("VDD_SW", "VSS"):
        slice_key, slice_drop = worst(results[("fre_slice", net)])
        top_drops = results[("fre_top", net)]
        instances = sorted({key for key in top_drops if re.fullmatch(r"u_slice\d", key[0])})
        if not instances:
            fail(f"no slice instance in the top's {net} voltage file")
        totals = []
        for key in instances:
            total = top_drops[key] + slice_drop
            totals.append((total, key))
            print(f"ir_levels: {net} {key[0]}: top {top_drops[key] * 1e3:.3f} mV + slice {slice_drop * 1e3:.3f} mV "
                  f"= {total * 1e3:.3f} mV, {100 * total / args.supply:.3f}%")
        total, key = max(totals)
        record("both", net, "top at the slice plus slice worst", total, f"{key[0]} and {slice_key[0]}")

        # The top's own cells on the rail can drop more than any slice path.
        own_key, own_drop = worst(top_drops)
        where = f"{key[0]} and {slice_key[0]}"
        if own_drop > total:
            total, where = own_drop, f"{own_key[0]} in the top"
        record("both", net, "bump to cell worst", total, where)
        verdict = "pass" if 100 * total / args.supply <= args.limit_pct else "FAIL"
        failures += verdict != "pass"
        print(f"ir_levels: {verdict} {net} bump to cell {total * 1e3:.3f} mV, {100 * total / args.supply:.3f}% "
              f"at {where}, against {args.limit_pct}%")
    _, top_drop = worst(results[("fre_top", "VDD")])
    verdict = "pass" if 100 * top_drop / args.supply <= args.limit_pct else "FAIL"
    failures += verdict != "pass"
    print(f"ir_levels: {verdict} VDD bump to cell {top_drop * 1e3:.3f} mV, {100 * top_drop / args.supply:.3f}% "
          f"against {args.limit_pct}%")

    # Macros: their own drop, and the current through the vias above their pins
    macro_drops = collections.defaultdict(dict)
    for level, (folder, _, nets) in levels.items():
        boxes = placed_macros(folder, sizes)
        if not boxes:
            fail(f"no macro placed in {folder / 'layout' / 'final.def'}")
        for net in nets:
            watts = instance_watts(folder, net)
            drops = results[(level, net)]
            volts = run_volts(folder, net)
            totals, columns = pin_currents(folder, net, {name: box for name, box in boxes.items() if name in watts}, sizes)
            for name in sorted(totals):
                own = [drop for key, drop in drops.items() if key[0] == name]
                expected = watts[name] / volts
                print(f"ir_levels: {level} {net} {name} ({boxes[name][0]}): {totals[name] * 1e3:.3f} mA through the vias "
                      f"over its {'/'.join(sorted(sizes[boxes[name][0]][2]))} pins, {expected * 1e3:.3f} mA drawn; "
                      f"terminal drop {max(own) * 1e3 if own else float('nan'):.3f} mV")
                if own:
                    macro_drops[(level, net)][name] = max(own)
                    record(level, net, f"macro {name}", max(own), boxes[name][0])
            first = sorted(totals)[0] if totals else None
            if first:
                profile = ", ".join(f"{x:.1f}: {current * 1e3:.2f}" for x, current in sorted(columns[first].items()))
                print(f"ir_levels: {level} {net} {first} via current by x from its west edge (um: mA): {profile}")

    # Bump to macro: the top's drop at the worst slice plus a bank macro's own
    for net in ("VDD_SW", "VSS"):
        top_drops = results[("fre_top", net)]
        at_slice = max(drop for key, drop in top_drops.items() if re.fullmatch(r"u_slice\d", key[0]))
        banks = macro_drops[("fre_slice", net)]
        if not banks:
            fail(f"no bank macro terminal in the slice's {net} voltage file")
        name = max(banks, key=banks.get)
        total = at_slice + banks[name]
        record("both", net, "bump to bank macro", total, name)
        print(f"ir_levels: {net} bump to bank macro {total * 1e3:.3f} mV, {100 * total / args.supply:.3f}% ({name})")
    for net in ("VDD", "VSS"):
        buffers = {name: drop for name, drop in macro_drops[("fre_top", net)].items() if not re.fullmatch(r"u_slice\d", name)}
        name = max(buffers, key=buffers.get)
        print(f"ir_levels: {net} bump to buffer macro {buffers[name] * 1e3:.3f} mV, "
              f"{100 * buffers[name] / args.supply:.3f}% ({name})")

    # Maps of each rail, the slice's nodes carried into each slice instance
    if args.png:
        args.png.mkdir(parents=True, exist_ok=True)
        top_boxes = placed_macros(args.top, sizes)
        die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", (args.top / "layout" / "final.def").read_text())
        die = (int(die.group(1)) / 1000.0, int(die.group(2)) / 1000.0)
        slice_boxes = placed_macros(args.slice, sizes)
        outlines = [box[1:] for box in top_boxes.values()]
        for master, x0, y0, _, _ in top_boxes.values():
            if master == "fre_slice":
                outlines += [(x0 + box[1], y0 + box[2], x0 + box[3], y0 + box[4]) for box in slice_boxes.values()]
        maps = {}
        for net in ("VDD", "VDD_SW", "VSS"):
            top_drops = results[("fre_top", net)]
            terminal = {key[0]: drop for key, drop in top_drops.items()}
            points = [(x, y, drop) for (name, x, y), drop in top_drops.items() if name not in top_boxes]
            filled = [(*box[1:], terminal[name]) for name, box in top_boxes.items()
                      if name in terminal and box[0] != "fre_slice"]
            if net != "VDD":
                slice_drops = results[("fre_slice", net)]
                slice_terminal = {key[0]: drop for key, drop in slice_drops.items()}
                for name, (master, x0, y0, _, _) in top_boxes.items():
                    if master != "fre_slice":
                        continue
                    points += [(x0 + x, y0 + y, terminal[name] + drop) for (inner, x, y), drop in slice_drops.items()
                               if inner not in slice_boxes]
                    for inner, box in slice_boxes.items():
                        filled.append((x0 + box[1], y0 + box[2], x0 + box[3], y0 + box[4],
                                       terminal[name] + slice_terminal[inner]))
            maps[net] = (points, filled)
        # One colour scale for the three maps, to the next whole mV
        full_scale = math.ceil(max(point[2] for points, _ in maps.values() for point in points) * 1e3) / 1e3
        for net, (points, filled) in maps.items():
            worst_point = max(points, key=lambda point: point[2])
            path = args.png / f"ir125_{net.lower()}.png"
            drop_map(path, die, points, filled, outlines, worst_point, full_scale)
            print(f"ir_levels: map {path}, worst {worst_point[2] * 1e3:.3f} mV at ({worst_point[0]:.2f}, "
                  f"{worst_point[1]:.2f}), colour scale 0 to {full_scale * 1e3:.1f} mV")

    if args.table:
        with open(args.table, "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
            writer.writeheader()
            writer.writerows(rows)
    print("ir_levels: FAIL" if failures else "ir_levels: PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
