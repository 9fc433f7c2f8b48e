#!/usr/bin/env python3
import argparse
import json
import re
import sys

FLOPS = {"$dff", "$adff", "$aldff", "$dffe", "$adffe", "$aldffe"}
STATE_CELLS = {"$dffsr", "$dffsre", "$sdff", "$sdffe", "$sdffce", "$ff", "$dlatch", "$adlatch", "$dlatchsr",
               "$sr", "$mem", "$mem_v2", "$memrd", "$memrd_v2", "$memwr", "$memwr_v2"}


def fail(message):
    print(f"FAIL enable model: {message}")
    sys.exit(1)


def number(value):
    return format(value, "032b")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--gate", required=True)
    parser.add_argument("--tie", action="append", default=[])
    parser.add_argument("--cut", action="append", default=[])
    parser.add_argument("--registers", required=True)
    args = parser.parse_args()

    design = json.load(open(args.netlist))
    if args.top not in design["modules"]:
        fail(f"no module {args.top} in {args.netlist}")
    top = design["modules"][args.top]
    ports = top["ports"]
    cells = top["cells"]
    next_bit = 1 + max([b for p in ports.values() for b in p["bits"] if isinstance(b, int)] +
                       [b for n in top["netnames"].values() for b in n["bits"] if isinstance(b, int)] +
                       [b for c in cells.values() for v in c["connections"].values() for b in v if isinstance(b, int)])

    def new_bits(width):
        nonlocal next_bit
        next_bit += width
        return list(range(next_bit - width, next_bit))

    def new_cell(kind, name, inputs, width=1):
        if f"$enable_model${name}" in cells:
            fail(f"a second cell {name}")
        output = new_bits(width)
        if kind == "$mux":
            parameters = {"WIDTH": number(width)}
        else:
            parameters = {"Y_WIDTH": number(width)}
            for port, bits in inputs.items():
                parameters[f"{port}_SIGNED"] = number(0)
                parameters[f"{port}_WIDTH"] = number(len(bits))
        cells[f"$enable_model${name}"] = {
            "hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
            "port_directions": {port: "input" for port in inputs} | {"Y": "output"},
            "connections": inputs | {"Y": output}}
        return output

    def both(name, first, second):
        if first is None or second is None:
            return second if first is None else first
        return new_cell("$and", name, {"A": [first], "B": [second]})[0]

    def inputs_of(cell):
        return [(pin, bits) for pin, bits in cell["connections"].items()
                if cell["port_directions"].get(pin) != "output"]

    port_names = {port["bits"][0]: name for name, port in ports.items() if len(port["bits"]) == 1}
    # a register bit is named by the signal that its process drives, else by its shallowest name
    bit_names = {}
    for name, net in sorted(top["netnames"].items(), key=lambda item: (item[0].count("."), item[0])):
        if net["hide_name"] == 0:
            for index, bit in enumerate(net["bits"]):
                bit_names.setdefault(bit, f"{name}[{index}]")

    # held inputs
    for tie in args.tie:
        port, value = tie.split("=")
        if port not in ports or value not in ("0", "1"):
            fail(f"cannot tie {tie}")
        held = set(ports[port]["bits"])
        for cell in cells.values():
            for pin, bits in inputs_of(cell):
                cell["connections"][pin] = [value if b in held else b for b in bits]

    gates = {name: cell for name, cell in cells.items() if cell["type"] == args.gate}
    driver = {}
    for name, cell in gates.items():
        if len(cell["connections"]["GCLK"]) != 1:
            fail(f"{name} has a GCLK of several bits")
        driver[cell["connections"]["GCLK"][0]] = name

    # gated clocks may be read only by clock pins of flops, gates and macros
    for name, cell in cells.items():
        for pin, bits in inputs_of(cell):
            if driver.keys() & set(bits) and pin not in ("CLK", "A_CLK", "A_BIST_CLK"):
                fail(f"{name}.{pin} ({cell['type']}) reads a gated clock")

    # a clock as its root and the AND of (GATE | SCE) of every gate on the way
    edges = {}

    def edge(bit, seen=()):
        if bit not in driver:
            return bit, None
        if bit not in edges:
            name = driver[bit]
            if name in seen:
                fail(f"clock gates in a loop at {name}")
            gate = cells[name]["connections"]
            root, outer = edge(gate["CLK"][0], seen + (name,))
            term = new_cell("$or", f"{name}.term", {"A": gate["GATE"], "B": gate["SCE"]})[0]
            edges[bit] = (root, both(f"{name}.enable", term, outer))
        return edges[bit]

    # every flop on its root clock, with the gate enables and its own enable
    moved = 0
    registers = []
    for name, cell in list(cells.items()):
        if cell["type"] in STATE_CELLS:
            fail(f"{name} is a {cell['type']}, which the model does not take")
        if cell["type"] not in FLOPS:
            continue
        connections = cell["connections"]
        parameters = cell["parameters"]
        if len(set(connections["CLK"])) != 1 or parameters["CLK_POLARITY"] != number(1):
            fail(f"{name} is not on the rising edge of one clock")
        root, enable = edge(connections["CLK"][0])
        if root not in port_names:
            fail(f"{name} has a clock that is not an input of the top")
        moved += enable is not None
        if "EN" in connections:
            own = connections["EN"]
            if parameters["EN_POLARITY"] != number(1):
                own = new_cell("$not", f"{name}.own", {"A": own})
            enable = both(f"{name}.enable", enable, own[0])

        # the flop is cut: its state is an input and its next state an output, both named by clock and bit
        width = len(connections["Q"])
        state = new_bits(width)
        follow = connections["D"] if enable is None else new_cell(
            "$mux", f"{name}.load", {"A": state, "B": connections["D"], "S": [enable]}, width)
        control = None
        if "ARST" in connections:
            control, polarity = connections["ARST"], parameters["ARST_POLARITY"]
            value = list(parameters["ARST_VALUE"][::-1])
        elif "ALOAD" in connections:
            control, polarity, value = connections["ALOAD"], parameters["ALOAD_POLARITY"], connections["AD"]
        if control is None:
            output = state
            following = follow
        else:
            if polarity != number(1):
                control = new_cell("$not", f"{name}.control", {"A": control})
            output = new_cell("$mux", f"{name}.held", {"A": state, "B": value, "S": control}, width)
            following = new_cell("$mux", f"{name}.next", {"A": follow, "B": value, "S": control}, width)
        driven = name.removeprefix("$driver$")
        if driven not in top["netnames"]:
            driven = re.sub(r"\[[0-9:]*\]$", "", driven)
        signal = top["netnames"].get(driven, {"bits": []})["bits"]
        for index, bit in enumerate(connections["Q"]):
            if bit in signal:
                label = f"{port_names[root]}:{driven}[{signal.index(bit)}]"
            elif bit in bit_names:
                label = f"{port_names[root]}:{bit_names[bit]}"
            else:
                fail(f"{name} drives a bit without a name")
            if f"state:{label}" in ports:
                fail(f"two register bits are named {label}")
            ports[f"state:{label}"] = {"direction": "input", "bits": [state[index]]}
            ports[f"next:{label}"] = {"direction": "output", "bits": [following[index]]}
            registers.append(label)
        cells[f"$enable_model${name}.output"] = {
            "hide_name": 1, "type": "$pos", "attributes": {},
            "parameters": {"A_SIGNED": number(0), "A_WIDTH": number(width), "Y_WIDTH": number(width)},
            "port_directions": {"A": "input", "Y": "output"},
            "connections": {"A": output, "Y": connections["Q"]}}
        del cells[name]

    # a macro is cut out: its outputs become inputs of the top, shared by both designs, and its inputs
    # become outputs, where a gated clock pin shows its root clock AND the gate enables
    cut = 0
    for name, cell in list(cells.items()):
        if cell["type"] not in args.cut:
            continue
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "output":
                ports[f"{name}.{pin}"] = {"direction": "input", "bits": bits}
            else:
                bits = [new_cell("$and", f"{name}.{pin}[{index}]", {"A": [edge(b)[0]], "B": [edge(b)[1]]})[0]
                        if b in driver else b for index, b in enumerate(bits)]
                ports[f"{name}.{pin}"] = {"direction": "output", "bits": bits}
        del cells[name]
        cut += 1

    for name in gates:
        del cells[name]

    # an undriven bit would become an input without a name, which no partner can match
    driven = {b for port in ports.values() if port["direction"] == "input" for b in port["bits"]}
    driven |= {b for cell in cells.values() for pin, bits in cell["connections"].items()
               if cell["port_directions"][pin] == "output" for b in bits}
    read = {b for cell in cells.values() for pin, bits in inputs_of(cell) for b in bits}
    read |= {b for port in ports.values() if port["direction"] == "output" for b in port["bits"]}
    undriven = {b for b in read - driven if isinstance(b, int)}
    if undriven:
        fail(f"{len(undriven)} bits are read but not driven, such as {sorted(bit_names.get(b, b) for b in undriven)[:3]}")

    # only the top goes on, so that the libraries of both designs can be read side by side
    boxes = {cell["type"] for cell in cells.values() if not cell["type"].startswith("$")}
    if boxes:
        fail(f"cells left that are neither cut nor Yosys cells: {', '.join(sorted(boxes))}")
    design["modules"] = {args.name: top}
    json.dump(design, open(args.output, "w"))
    with open(args.registers, "w") as listing:
        listing.write("".join(f"{label}\n" for label in sorted(registers)))
    print(f"{args.name}: {len(gates)} clock gates, {len(registers)} register bits, "
          f"{moved} flops moved from a gated clock, {cut} macros cut")


if __name__ == "__main__":
    main()
