"""Bad copies of the top with one slice output clamp changed, for the power-cycle bench."""

import re
import sys
from pathlib import Path

NAME = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"


def fail(message):
    print(f"clamp patch: {message}")
    sys.exit(1)


def statement(text, instance):
    """The instance statement from its name to its closing parenthesis."""
    found = re.search(r"(?<![\w/\\])" + re.escape(instance) + r"\s*\(", text)
    if not found:
        fail(f"no instance {instance}")
    end = re.compile(r"\)\s*;").search(text, found.end())
    return found.start(), end.end()


def connection(block, pin):
    found = re.search(r"\.\s*" + pin + r"\s*\(\s*(.*?)\s*\)\s*[,)]", block, flags=re.S)
    if not found:
        fail(f"no connection of {pin}")
    return found


def spaced(name):
    return name + " " if name.startswith("\\") else name


def items(concatenation):
    return [item.strip() for item in concatenation.strip().lstrip("{").rstrip("}").split(",")]


def bits(names):
    """Part selects written out bit by bit, as a netlist lists most of its buses."""
    expanded = []
    for name in names:
        found = re.fullmatch(r"([A-Za-z_][\w$]*)\[(\d+):(\d+)\]", name)
        if found:
            high, low = int(found.group(2)), int(found.group(3))
            step = -1 if high >= low else 1
            expanded += [f"{found.group(1)}[{index}]" for index in range(high, low + step, step)]
        else:
            expanded.append(name)
    return expanded


def hierarchical(text, slice_index, port, driver):
    """RTL or a netlist that keeps fre_iso: the clamp output is cut off the clamp instance and
    driven by the bad logic instead. lo_in and lo_out of each fre_iso line up item by item."""
    start, end = statement(text, f"u_slice{slice_index}")
    pin_net = connection(text[start:end], port).group(1)
    start, end = statement(text, f"u_iso{slice_index}")
    block = text[start:end]
    inputs = connection(block, "lo_in")
    outputs = connection(block, "lo_out")
    enable = connection(block, "iso_en").group(1)
    inputs_list = items(inputs.group(1))
    outputs_list = items(outputs.group(1))
    if len(inputs_list) != len(outputs_list):
        inputs_list = bits(inputs_list)
        outputs_list = bits(outputs_list)
    if len(inputs_list) != len(outputs_list) or inputs_list.count(pin_net.strip()) != 1:
        fail(f"u_iso{slice_index} lo_in and lo_out do not line up on {pin_net}")
    position = inputs_list.index(pin_net.strip())
    clamped = outputs_list[position]
    outputs_list[position] = "fault_open"
    new_outputs = "{" + ", ".join(spaced(item) for item in outputs_list) + "}"
    block = block[:outputs.start(1)] + new_outputs + block[outputs.end(1):]
    # Icarus wants every name declared before its use, so the open wire goes in front of the
    # clamp instance and the bad driver at the end of the module
    module_end = re.compile(r"^endmodule", flags=re.M).search(text, end).start()
    bad = "  " + driver(spaced(pin_net.strip()), spaced(enable), spaced(clamped)) + "\n"
    previous = text.rfind(";", 0, start) + 1
    text = (text[:previous] + "\n  wire fault_open;" + text[previous:start] + block + text[end:module_end]
            + bad + text[module_end:])
    return text, f"{clamped} cut from u_iso{slice_index}"


def instances(text):
    """Cell instances of a flat netlist as name, cell, span and pin connections."""
    found = []
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(" + NAME + r")\s*\((.*?)\)\s*;", text, flags=re.M | re.S):
        pins = dict(re.findall(r"\.(\w+)\(\s*(.*?)\s*\)", match.group(3), flags=re.S))
        found.append((match.group(2).strip(), match.group(1), match.span(), pins))
    return found


def find_clamp(cells, slice_index, port):
    """Follows a slice output through the placement buffers to its clamp."""
    slice_cell = next((cell for cell in cells if cell[0] == f"u_slice{slice_index}"), None)
    if slice_cell is None:
        fail(f"no instance u_slice{slice_index}")
    net = slice_cell[3].get(port)
    if net is None:
        fail(f"u_slice{slice_index} has no pin {port}")
    for _ in range(8):
        loads = [cell for cell in cells if cell is not slice_cell
                 and any(pin != "Y" and value == net for pin, value in cell[3].items())]
        if len(loads) != 1:
            fail(f"{net} drives {len(loads)} cells instead of one clamp")
        load = loads[0]
        if re.match(r"(BUF|HB)\w*_ASAP7", load[1]):
            net = load[3]["Y"]
            continue
        if not load[0].startswith(f"\\u_iso{slice_index}/") or not re.match(r"(AND2|OR2)x", load[1]):
            fail(f"{net} reaches {load[1]} {load[0]}, which is no clamp of u_iso{slice_index}")
        return load
    fail(f"{net} passes more than 8 buffers")


def flat(text, slice_index, port, patch):
    """Flat final netlist: the clamp cell itself is edited."""
    cells = instances(text)
    clamp = find_clamp(cells, slice_index, port)
    enable = find_clamp(cells, slice_index, "slice_idle")[3]["B"]
    start, end = clamp[2]
    block, message = patch(text[start:end], clamp, enable)
    return text[:start] + block + text[end:], message


def bypass(text, slice_index, port):
    if re.search(r"\bu_iso" + str(slice_index) + r"\s*\(", text):
        return hierarchical(text, slice_index, port, lambda source, enable, clamped: f"assign {clamped} = {source};")

    def tie(block, clamp, enable):
        if not clamp[1].startswith("AND2"):
            fail(f"{clamp[0]} is {clamp[1]}, not a low clamp")
        block = re.sub(r"\.B\(\s*" + re.escape(clamp[3]["B"]) + r"\s*\)", ".B(1'b1)", block)
        return block, f"{clamp[0]} ({clamp[1]}) with B tied high"
    return flat(text, slice_index, port, tie)


def clamp_high(text, slice_index, port):
    if re.search(r"\bu_iso" + str(slice_index) + r"\s*\(", text):
        return hierarchical(text, slice_index, port, lambda source, enable, clamped:
                            f"OR2x2_ASAP7_75t_L u_fault_clamp (.A({source}), .B({enable}), .Y({clamped}));")

    def swap(block, clamp, enable):
        if not clamp[1].startswith("AND2"):
            fail(f"{clamp[0]} is {clamp[1]}, not a low clamp")
        block = block.replace(clamp[1], "OR2x2_ASAP7_75t_L", 1)
        block = re.sub(r"\.B\(\s*" + re.escape(clamp[3]["B"]) + r"\s*\)", f".B({enable})", block)
        return block, f"{clamp[0]} made an OR2 on {enable.strip()}"
    return flat(text, slice_index, port, swap)


def main(patch, slice_index, port):
    if len(sys.argv) != 3:
        fail("takes INPUT OUTPUT")
    source = Path(sys.argv[1])
    text, message = patch(source.read_text(), slice_index, port)
    Path(sys.argv[2]).write_text(text)
    print(message)
