# Mojarra-DCE reset branch netlist

import argparse
import hashlib
import json
import sys

SEQUENTIAL = {
    "$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
    "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff", "$mem_v2",
}
DELAY_MODULE = "reset_branch_delay"


def fail(message):
    sys.exit(f"reset_branches: {message}")


def bits_of(connections):
    for port, bits in connections.items():
        for index, bit in enumerate(bits):
            if isinstance(bit, int):
                yield port, index, bit


def branch_name(module, cell_name, cell, names_by_bit):
    # Name a branch after the register it feeds
    if cell["type"] == "$mem_v2":
        return cell["parameters"]["MEMID"].lstrip("\\")
    outputs = [bit for port, _, bit in bits_of(cell["connections"]) if cell["port_directions"][port] == "output"]
    if cell["type"] in SEQUENTIAL:
        owned = set(outputs)
        candidates = [name for bit in outputs for name in names_by_bit.get(bit, []) if set(module["netnames"][name]["bits"]) <= owned]
        if candidates:
            return sorted(set(candidates), key=lambda name: (-len(module["netnames"][name]["bits"]), len(name), name))[0]
    return cell_name.lstrip("\\").replace("$flatten\\", "").replace("$driver$", "")


def netlist(arguments):
    design = json.load(open(arguments.flat))
    module = design["modules"][arguments.top]
    cells = module["cells"]

    # Find the synchronized reset nets
    # The Yosys script marks the synchronizer's output port before flattening,
    # and the mark stays on the port's name in the flat netlist.
    roots = {}
    for name, wire in module["netnames"].items():
        if "reset_branch_root" not in wire["attributes"]:
            continue
        if len(wire["bits"]) != 1 or not isinstance(wire["bits"][0], int):
            fail(f"{name} is not a one-bit net")
        roots[wire["bits"][0]] = name
    if len(roots) < 2:
        fail(f"found {len(roots)} synchronized reset nets, expected one per clock domain")

    # Map drivers, readers and names of every bit
    driver = {}
    readers = {}
    for cell_name, cell in cells.items():
        for port, index, bit in bits_of(cell["connections"]):
            if cell["port_directions"][port] == "output":
                driver[bit] = cell_name
            else:
                readers.setdefault(bit, []).append(cell_name)
    names_by_bit = {}
    for name, wire in module["netnames"].items():
        if wire.get("hide_name"):
            continue
        for bit in wire["bits"]:
            if isinstance(bit, int):
                names_by_bit.setdefault(bit, []).append(name)

    def combinational(cell):
        return cell["type"].startswith("$") and cell["type"] not in SEQUENTIAL

    # Mark the logic that a reset net reaches within its clock cycle
    dependent_bits = set(roots)
    dependent_cells = set()
    work = list(roots)
    while work:
        bit = work.pop()
        for cell_name in readers.get(bit, []):
            cell = cells[cell_name]
            if not combinational(cell) or cell_name in dependent_cells:
                continue
            dependent_cells.add(cell_name)
            for port, _, out_bit in bits_of(cell["connections"]):
                if cell["port_directions"][port] == "output" and out_bit not in dependent_bits:
                    dependent_bits.add(out_bit)
                    work.append(out_bit)

    # Collect the endpoints: registers, gates, macros and output ports
    endpoints = []
    for cell_name, cell in cells.items():
        if combinational(cell):
            continue
        inputs = [bit for port, _, bit in bits_of(cell["connections"])
                  if cell["port_directions"][port] == "input" and bit in dependent_bits]
        if not inputs:
            continue
        if cell["type"] == "$mem_v2":
            for port in ("RD_ADDR", "RD_EN", "RD_ARST", "RD_SRST"):
                if any(bit in dependent_bits for bit in cell["connections"].get(port, []) if isinstance(bit, int)):
                    fail(f"memory {cell_name} reads a reset-dependent {port}, which this netlist does not split")
        endpoints.append(("cell", cell_name, branch_name(module, cell_name, cell, names_by_bit)))
    for port_name, port in module["ports"].items():
        if port["direction"] == "output" and any(bit in dependent_bits for bit in port["bits"] if isinstance(bit, int)):
            endpoints.append(("port", port_name, f"port {port_name}"))
    if not endpoints:
        fail("no register reads a synchronized reset net")

    # Number the branches in a stable order
    counts = {}
    for endpoint in endpoints:
        counts[endpoint[2]] = counts.get(endpoint[2], 0) + 1
    endpoints = [(kind, target, name if counts[name] == 1 else f"{name} ({target.lstrip(chr(92))})") for kind, target, name in endpoints]
    endpoints.sort(key=lambda endpoint: (endpoint[2], endpoint[1]))
    next_bit = 1 + max(bit for wire in module["netnames"].values() for bit in wire["bits"] if isinstance(bit, int))
    next_bit = max(next_bit, 1 + max(bit for cell in cells.values() for _, _, bit in bits_of(cell["connections"])))
    new_cells = {}
    table = []

    def fresh():
        nonlocal next_bit
        next_bit += 1
        return next_bit - 1

    # Give every endpoint its own copy of its reset logic
    for index, (kind, target, name) in enumerate(endpoints):
        if kind == "cell":
            sources = [bit for port, _, bit in bits_of(cells[target]["connections"])
                       if cells[target]["port_directions"][port] == "input" and bit in dependent_bits]
        else:
            sources = [bit for bit in module["ports"][target]["bits"] if isinstance(bit, int) and bit in dependent_bits]

        # Find the cone back to the reset nets
        cone = set()
        reached = set()
        work = list(sources)
        while work:
            bit = work.pop()
            if bit in roots:
                reached.add(bit)
                continue
            cell_name = driver.get(bit)
            if cell_name is None or cell_name not in dependent_cells or cell_name in cone:
                continue
            cone.add(cell_name)
            for port, _, in_bit in bits_of(cells[cell_name]["connections"]):
                if cells[cell_name]["port_directions"][port] == "input" and in_bit in dependent_bits:
                    work.append(in_bit)

        # Delay each reset net for this branch
        remap = {}
        for root in sorted(reached):
            delayed = fresh()
            remap[root] = delayed
            new_cells[f"u_reset_branch_{index}_{len(remap)}"] = {
                "hide_name": 0,
                "type": DELAY_MODULE,
                "parameters": {"BRANCH": format(index, "032b")},
                "attributes": {},
                "port_directions": {"in": "input", "out": "output"},
                "connections": {"in": [root], "out": [delayed]},
            }
            table.append({"branch": index, "name": name, "domain": roots[root], "cone": len(cone)})
            module["netnames"][f"reset_branch_{index}_{len(remap)}"] = {"hide_name": 0, "bits": [delayed], "attributes": {}}

        # Copy the cone onto the delayed nets
        for cell_name in cone:
            for port, _, bit in bits_of(cells[cell_name]["connections"]):
                if cells[cell_name]["port_directions"][port] == "output":
                    remap[bit] = fresh()
        for cell_name in sorted(cone):
            copy = json.loads(json.dumps(cells[cell_name]))
            copy["hide_name"] = 1
            copy["connections"] = {port: [remap.get(bit, bit) for bit in bits] for port, bits in copy["connections"].items()}
            new_cells[f"$reset_branch_{index}${cell_name.lstrip(chr(92))}"] = copy

        # Connect the endpoint to its own copy
        if kind == "cell":
            cell = cells[target]
            cell["connections"] = {
                port: [remap.get(bit, bit) if cell["port_directions"][port] == "input" else bit for bit in bits]
                for port, bits in cell["connections"].items()
            }
        else:
            module["ports"][target]["bits"] = [remap.get(bit, bit) for bit in module["ports"][target]["bits"]]
            for wire_name, wire in module["netnames"].items():
                if wire_name == target:
                    wire["bits"] = list(module["ports"][target]["bits"])

    cells.update(new_cells)

    # Declare the delay cell
    design["modules"][DELAY_MODULE] = {
        "attributes": {"blackbox": format(1, "032b")},
        "parameter_default_values": {"BRANCH": format(0, "032b")},
        "ports": {"in": {"direction": "input", "bits": [2]}, "out": {"direction": "output", "bits": [3]}},
        "cells": {},
        "netnames": {"in": {"hide_name": 0, "bits": [2], "attributes": {}}, "out": {"hide_name": 0, "bits": [3], "attributes": {}}},
    }

    json.dump(design, open(arguments.out, "w"))
    with open(arguments.branches, "w") as out:
        for row in table:
            out.write(f"{row['branch']}\t{row['domain']}\t{row['name']}\t{row['cone']}\n")
    for root, path in roots.items():
        count = sum(1 for row in table if row["domain"] == path)
        print(f"reset_branches: {path} has {count} branches")
        if count == 0:
            fail(f"no register reads {path}")
    print(f"reset_branches: {len(table)} branches, {sum(row['cone'] for row in table)} copied cells")


def delays(arguments):
    # Choose each branch's delay from the seed and the branch name
    rows = [line.rstrip("\n").split("\t") for line in open(arguments.branches) if line.strip()]
    chosen = {}
    for row in rows:
        index = int(row[0])
        if arguments.common is not None:
            chosen[index] = arguments.common
        else:
            digest = hashlib.sha256(f"{arguments.seed}:{row[2]}".encode()).digest()
            chosen[index] = arguments.values[digest[0] % len(arguments.values)]
    with open(arguments.out, "w") as out:
        for index in sorted(chosen):
            out.write(f"+reset_branch_{index}={chosen[index]}\n")
    counts = {value: sum(1 for delay in chosen.values() if delay == value) for value in sorted(set(chosen.values()))}
    print("reset_branches: " + ", ".join(f"{count} branches at {value} ps" for value, count in counts.items()))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    build = commands.add_parser("netlist")
    build.add_argument("--flat", required=True)
    build.add_argument("--top", required=True)
    build.add_argument("--out", required=True)
    build.add_argument("--branches", required=True)
    choose = commands.add_parser("delays")
    choose.add_argument("--branches", required=True)
    choose.add_argument("--seed", type=int, default=0)
    choose.add_argument("--common", type=int)
    choose.add_argument("--values", type=int, nargs="+", default=[0, 200, 350])
    choose.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.command == "netlist":
        netlist(arguments)
    else:
        delays(arguments)


if __name__ == "__main__":
    main()
