#!/usr/bin/env python3
# usage: ungate.py CLOCK IN.json OUT.json, on a design flattened into its top
# the formal tools step every flop once a cycle and ignore its clock pin, so a flop behind a clock gate
# becomes an enable flop on the root clock with ENA | SE, which is what the gate's latch passes at the edge

import json
import sys

GATE = "ICGx1_ASAP7_75t_R"
FLOPS = {"$dff", "$dffe"}
CLOCKED = {"$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre", "$aldff", "$aldffe",
           "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$mem", "$mem_v2", "$memrd", "$memrd_v2",
           "$memwr", "$memwr_v2", "$fsm"}


def fail(message):
    print(f"ungate: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    if len(sys.argv) != 4:
        fail("usage: ungate.py CLOCK IN.json OUT.json")
    clock_name, source, target = sys.argv[1:]
    with open(source) as handle:
        design = json.load(handle)

    tops = [name for name, module in design["modules"].items()
            if module.get("attributes", {}).get("top") and not module.get("attributes", {}).get("blackbox")]
    if len(tops) != 1:
        fail(f"expected one top module, found {tops}")
    module = design["modules"][tops[0]]
    cells = module["cells"]

    if clock_name not in module["ports"] or module["ports"][clock_name]["direction"] != "input":
        fail(f"{clock_name} is not an input of {tops[0]}")
    root = module["ports"][clock_name]["bits"]
    if len(root) != 1:
        fail(f"{clock_name} is not one bit")
    root = root[0]

    next_bit = 2 + max([bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int)]
                       + [bit for cell in cells.values() for bits in cell["connections"].values()
                          for bit in bits if isinstance(bit, int)])

    def new_bit():
        nonlocal next_bit
        next_bit += 1
        return next_bit - 1

    added = []

    def add_cell(kind, a, b):
        out = new_bit()
        name = f"$ungate${len(added)}"
        added.append(name)
        cells[name] = {
            "hide_name": 1,
            "type": kind,
            "parameters": {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": "1", "B_WIDTH": "1", "Y_WIDTH": "1"},
            "attributes": {},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": [a], "B": [b], "Y": [out]},
        }
        return out

    # gates and their enables
    gated = {}
    for name, cell in list(cells.items()):
        if cell["type"] == GATE:
            connections = cell["connections"]
            if connections["CLK"] != [root]:
                fail(f"{name} is not on {clock_name}")
            gated[connections["GCLK"][0]] = add_cell("$or", connections["ENA"][0], connections["SE"][0])
            del cells[name]
        elif cell["type"] in CLOCKED:
            fail(f"{name} is a {cell['type']}, which this script does not handle")

    # flops
    converted = 0
    for name, cell in list(cells.items()):
        if cell["type"] not in FLOPS:
            continue
        if int(cell["parameters"]["CLK_POLARITY"], 2) != 1:
            fail(f"{name} is on a falling edge")
        clock = cell["connections"]["CLK"][0]
        if clock == root:
            continue
        if clock not in gated:
            fail(f"{name} is on a clock that is neither {clock_name} nor a gate output")
        enable = gated[clock]
        if cell["type"] == "$dffe":
            if int(cell["parameters"]["EN_POLARITY"], 2) != 1:
                fail(f"{name} has a low enable")
            enable = add_cell("$and", cell["connections"]["EN"][0], enable)
        cell["type"] = "$dffe"
        cell["parameters"]["EN_POLARITY"] = "1"
        cell["port_directions"]["EN"] = "input"
        cell["connections"]["EN"] = [enable]
        cell["connections"]["CLK"] = [root]
        converted += 1

    # a gated clock may reach nothing but flop clock pins
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input" and any(bit in gated for bit in bits):
                fail(f"gated clock reaches {name}.{port}")
    for name, port in module["ports"].items():
        if port["direction"] == "output" and any(bit in gated for bit in port["bits"]):
            fail(f"gated clock reaches port {name}")

    with open(target, "w") as handle:
        json.dump(design, handle)
    print(f"ungate: {len(gated)} gates, {converted} flops moved to enables")


main()
