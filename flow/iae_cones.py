#!/usr/bin/env python3
# Mojarra-DCE functional patch of the iae ECO

import argparse
import glob
import gzip
import hashlib
import re
import subprocess
import sys
from collections import defaultdict

WIDTH = 32768
MASK = (1 << WIDTH) - 1
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fake)")
FLOP = re.compile(r"^(DFF|SDF)")
SKIPPED = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TEXTS = {}


def read_functions(paths):
    """Read each cell's output functions from Liberty, as Python expressions."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")\s]+)", line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")\s]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    text = match.group(1).strip()
                    if not re.fullmatch(r"[A-Za-z0-9_()!*+ ]+", text):
                        sys.exit(f"iae-cones: FAIL function of {cell}/{pin} not understood: {text}")
                    if text == "1":
                        expression = "MASK"
                    elif text == "0":
                        expression = "0"
                    else:
                        expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = compile(f"({expression}) & MASK", f"{cell}/{pin}", "eval")
                    TEXTS.setdefault(cell, {})[pin] = text
    return functions


def read_listing(path):
    """Read a listing of ports and instances written by iae_netlist.tcl."""
    ports = {}
    insts = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port":
                ports[fields[1]] = (fields[2], fields[3])
            elif fields[0] == "inst":
                pins = {}
                for item in fields[3:]:
                    name, net = item[1:].split("=", 1)
                    pins[name] = (item[0], net)
                insts[fields[1]] = (fields[2], pins)
            else:
                sys.exit(f"iae-cones: FAIL unparsed line in {path}: {line.strip()}")
    return ports, insts


def leaf_value(name):
    """Give a leaf its fixed random word, the same in both netlists."""
    digest = b""
    counter = 0
    while len(digest) * 8 < WIDTH:
        digest += hashlib.sha256(f"{name}/{counter}".encode()).digest()
        counter += 1
    return int.from_bytes(digest[: WIDTH // 8], "little")


class Netlist:
    def __init__(self, label, ports, insts, functions):
        self.label = label
        self.ports = ports
        self.insts = insts
        self.functions = functions
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (direction, net) in ports.items():
            if direction == "INPUT":
                self.driver[net] = ("port", name)
            else:
                self.loads[net].append(("port", name))
        for name, (master, pins) in insts.items():
            for pin, (direction, net) in pins.items():
                if direction == "o":
                    if net in self.driver:
                        sys.exit(f"iae-cones: FAIL net {net} of {label} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.values = {}
        self.depth = {}
        self.alias = {}
        self.ports_by_net = {net for name, (direction, net) in ports.items()}

    def signature(self, inst, pins_wanted, own_value):
        """Simulate a cell's input pins with its own outputs held at one fixed word."""
        master, pins = self.insts[inst]
        local = {net: own_value for name, (direction, net) in pins.items() if direction == "o"}
        saved = (self.values, self.depth)
        self.values = dict(local)
        self.depth = {net: 0 for net in local}
        try:
            result = tuple(self.value(pins[pin][1]) for pin in pins_wanted)
        finally:
            self.values, self.depth = saved
        return result

    def is_leaf_cell(self, master):
        return bool(SEQUENTIAL.match(master)) or master not in self.functions

    def value(self, net):
        """Simulate a net from the leaves, without recursion."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                sys.exit(f"iae-cones: FAIL net {current} of {self.label} has no driver")
            inst, pin = driver
            if inst == "port":
                self.values[current] = leaf_value(f"port:{pin}")
                self.depth[current] = 0
                stack.pop()
                continue
            master, pins = self.insts[inst]
            if master.startswith("ICG"):
                # A clock gate and its copies give the same gated clock from the same inputs
                inputs = sorted((name, net_name) for name, (direction, net_name) in pins.items() if direction == "i")
                missing = [net_name for name, net_name in inputs if net_name not in self.values]
                if missing:
                    stack.extend(missing)
                    continue
                signature = ",".join(f"{name}:{self.values[net_name]:x}" for name, net_name in inputs)
                self.values[current] = leaf_value(f"clock_gate/{pin}/{signature}")
                self.depth[current] = 0
                stack.pop()
                continue
            if self.is_leaf_cell(master):
                self.values[current] = leaf_value(f"{self.alias.get(inst, inst)}/{pin}")
                self.depth[current] = 0
                stack.pop()
                continue
            inputs = {name: net_name for name, (direction, net_name) in pins.items() if direction == "i"}
            missing = [net_name for net_name in inputs.values() if net_name not in self.values]
            if missing:
                if len(stack) > 200000:
                    sys.exit(f"iae-cones: FAIL loop through {current} in {self.label}")
                stack.extend(missing)
                continue
            environment = {name: self.values[net_name] for name, net_name in inputs.items()}
            environment["MASK"] = MASK
            function = self.functions[master].get(pin)
            if function is None:
                sys.exit(f"iae-cones: FAIL no function for {master}/{pin}")
            self.values[current] = eval(function, {}, environment)
            self.depth[current] = 1 + max([self.depth[net_name] for net_name in inputs.values()], default=0)
            stack.pop()
        return self.values[net]


def write_side(netlist, prefix, outputs, leaves):
    """Write the logic that drives some nets as a module of assigns, leaves as inputs."""
    names = {}
    lines = []
    stack = [net for key, net in outputs]
    while stack:
        net = stack.pop()
        if net in names:
            continue
        driver = netlist.driver.get(net)
        if driver is None:
            sys.exit(f"iae-cones: FAIL net {net} of {netlist.label} has no driver")
        inst, pin = driver
        if inst == "port":
            names[net] = leaves.setdefault(f"port:{pin}", f"leaf_{len(leaves)}")
            continue
        master, pins = netlist.insts[inst]
        if master.startswith("ICG"):
            # A clock gate passes the clock while its enable or test enable is high
            inputs = {name: net_name for name, (direction, net_name) in pins.items() if direction == "i"}
            names[net] = f"{prefix}_{len(names)}"
            lines.append((names[net], ("CLK & (ENA | SE)", inputs)))
            stack.extend(inputs.values())
            continue
        if netlist.is_leaf_cell(master):
            names[net] = leaves.setdefault(f"{inst}/{pin}", f"leaf_{len(leaves)}")
            continue
        inputs = {name: net_name for name, (direction, net_name) in pins.items() if direction == "i"}
        names[net] = f"{prefix}_{len(names)}"
        lines.append((names[net], (TEXTS[master][pin], inputs)))
        stack.extend(inputs.values())
    body = []
    for wire, (text, inputs) in lines:
        if text == "1":
            expression = "1'b1"
        elif text == "0":
            expression = "1'b0"
        else:
            expression = re.sub(r"[A-Za-z_][A-Za-z0-9_]*", lambda match: names[inputs[match.group(0)]], text)
            expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
        body.append(f"  assign {wire} = {expression};")
    return names, body


def prove_equal(start, new, pairs, work, label):
    """Prove pairs of nets equal with Yosys, and return the keys it could not prove."""
    if not pairs:
        return set()
    leaves = {}
    start_names, start_body = write_side(start, "start", [(key, a) for key, a, b in pairs], leaves)
    new_names, new_body = write_side(new, "new", [(key, b) for key, a, b in pairs], leaves)
    path = f"{work}/{label}.v"
    with open(path, "w") as out:
        out.write(f"// Generated by flow/iae_cones.py: {label}; do not edit.\n")
        for module, names, body, side in (("start_side", start_names, start_body, 1), ("new_side", new_names, new_body, 2)):
            ports = [leaf for leaf in leaves.values()] + [f"pair_{index}" for index in range(len(pairs))]
            out.write(f"module {module} ({', '.join(ports)});\n")
            for leaf in leaves.values():
                out.write(f"  input {leaf};\n")
            for index in range(len(pairs)):
                out.write(f"  output pair_{index};\n")
            wires = sorted(set(names.values()) - set(leaves.values()))
            for wire in wires:
                out.write(f"  wire {wire};\n")
            out.write("\n".join(body) + "\n")
            for index, pair in enumerate(pairs):
                out.write(f"  assign pair_{index} = {names[pair[side]]};\n")
            out.write("endmodule\n")
    script = f"{work}/{label}.ys"
    with open(script, "w") as out:
        out.write(f"read_verilog {path}\nequiv_make start_side new_side equiv\nhierarchy -top equiv\n"
                  "equiv_simple\nequiv_status\n")
    result = subprocess.run(["yosys", "-q", "-l", f"{work}/{label}.log", "-s", script],
                            capture_output=True, text=True)
    with open(f"{work}/{label}.log") as handle:
        log = handle.read()
    match = re.search(r"Found (\d+) \$equiv cells", log)
    if not match:
        sys.exit(f"iae-cones: FAIL Yosys gave no equivalence status for {label} (see {work}/{label}.log)")
    unproven = set()
    for index in re.findall(r"Unproven \$equiv \S+: \\?pair_(\d+)_gold", log):
        unproven.add(pairs[int(index)][0])
    proven = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", log)
    if not proven:
        sys.exit(f"iae-cones: FAIL Yosys status of {label} not read (see {work}/{label}.log)")
    if int(proven.group(2)) != len(unproven):
        sys.exit(f"iae-cones: FAIL {proven.group(2)} unproven cells in {label}, {len(unproven)} read")
    print(f"iae-cones: {label}: {len(pairs)} pairs, {proven.group(1)} proven equal, {len(unproven)} not")
    return unproven


def match_registers(start, new):
    """Pair registers that resynthesis renamed, by the function of their inputs.

    Synthesis may give a register a name that another register had in the
    start database, so every register whose inputs differ from those of its
    namesake is paired again."""
    self_word = leaf_value("own output")
    start_flops = sorted(name for name, (master, pins) in start.insts.items() if FLOP.match(master))
    new_flops = sorted(name for name, (master, pins) in new.insts.items() if FLOP.match(master))
    renamed = {}
    while True:
        new.values = {}
        new.depth = {}
        new.alias = dict(renamed)
        start_name = {name: renamed.get(name, name) for name in new_flops}
        taken = set(start_name.values())

        # Keep the registers whose inputs equal those of their namesake
        settled = set()
        for name in new_flops:
            counterpart = start_name[name]
            if counterpart not in start.insts:
                continue
            start_pins = start.insts[counterpart][1]
            pins = new.insts[name][1]
            if all(start.value(start_pins[pin][1]) == new.value(pins[pin][1]) for pin in ("CLK", "D")):
                settled.add(name)
        settled_start = {start_name[name] for name in settled}
        open_start = [name for name in start_flops if name not in settled_start]
        open_new = [name for name in new_flops if name not in settled]

        # Pair the rest by their inputs, with each register's own output held at one word
        by_signature = defaultdict(list)
        for name in open_start:
            by_signature[start.signature(name, ("CLK", "D"), self_word)].append(name)
        candidates = defaultdict(list)
        for name in open_new:
            candidates[new.signature(name, ("CLK", "D"), self_word)].append(name)
        changed = False
        for key, new_names in candidates.items():
            start_names = by_signature.get(key, [])
            if not start_names or len(start_names) != len(new_names):
                continue
            # Registers with equal inputs are equal, so any pairing of them is correct
            for name, counterpart in zip(sorted(new_names), sorted(start_names)):
                if start_name[name] != counterpart:
                    renamed[name] = counterpart
                    changed = True
        if not changed:
            # Give a register whose cell type changed the start name with the same stem
            stems = defaultdict(list)
            for name in open_start:
                if name not in new.insts:
                    stems[name.split("$")[0]].append(name)
            for name in open_new:
                if name in start.insts or name in renamed:
                    continue
                matches = stems.get(name.split("$")[0], [])
                if len(matches) == 1 and matches[0] not in renamed.values():
                    renamed[name] = matches[0]
                    changed = True
        if not changed:
            print(f"iae-cones: {len(settled)} registers keep their inputs, {len(renamed)} renamed, "
                  f"{len(open_start)} of the start and {len(open_new)} of the new netlist left open")
            for name in open_start[:20]:
                print(f"iae-cones:   open in the start database {name}")
            for name in open_new[:20]:
                print(f"iae-cones:   open in the new netlist {name}")
            return renamed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="listing of the start database")
    parser.add_argument("--new", required=True, help="listing of the resynthesized netlist")
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty files, globs allowed")
    parser.add_argument("--skip-ports", default="scan_out*", help="outputs that the flow drives")
    parser.add_argument("--patch", required=True, help="patch for iae_eco.tcl")
    parser.add_argument("--work", required=True, help="folder for the proofs")
    parser.add_argument("--selftest", action="store_true", help="show that the proof fails on a wrong net")
    arguments = parser.parse_args()

    # Read cells and both netlists
    paths = sorted(path for pattern in arguments.liberty for path in glob.glob(pattern))
    if not paths:
        sys.exit("iae-cones: FAIL no Liberty file found")
    functions = read_functions(paths)
    print(f"iae-cones: functions of {len(functions)} cells from {len(paths)} Liberty files")
    start = Netlist("start", *read_listing(arguments.start), functions)
    new_ports, new_insts = read_listing(arguments.new)
    new = Netlist("new", new_ports, new_insts, functions)
    print(f"iae-cones: start {len(start.insts)} instances, new {len(new.insts)} instances")

    # Give registers that resynthesis renamed their names in the start database
    renamed = match_registers(start, new)
    if renamed:
        groups = defaultdict(int)
        for new_name, start_name in renamed.items():
            groups[(re.sub(r"\\?\[\d+\\?\]", "[*]", new_name), re.sub(r"\\?\[\d+\\?\]", "[*]", start_name))] += 1
        for (new_group, start_group), count in sorted(groups.items()):
            print(f"iae-cones: renamed {count} registers {new_group} -> {start_group}")
        new_insts = {renamed.get(name, name): cell for name, cell in new_insts.items()}
        if len(new_insts) != len(new.insts):
            sys.exit("iae-cones: FAIL two registers of the new netlist took one name")
        new = Netlist("new", new_ports, new_insts, functions)

    # Simulate every driven net of the start database, and index the nets by value
    by_value = {}
    for net in sorted(start.driver):
        value = start.value(net)
        best = by_value.get(value)
        if best is None or (start.depth[net], net) < (start.depth[best], best):
            by_value[value] = net

    # Pair every sink of the new netlist with the same sink of the start
    skipped = re.compile("^" + re.escape(arguments.skip_ports).replace(r"\*", ".*") + "$")
    pairs = []
    for name, (direction, net) in sorted(new.ports.items()):
        if direction != "OUTPUT" or skipped.match(name):
            continue
        pairs.append((("port", name), start.ports[name][1], net))
    new_flops = []
    for name, (master, pins) in sorted(new.insts.items()):
        if not new.is_leaf_cell(master):
            continue
        if name not in start.insts and master.startswith("ICG"):
            sys.exit(f"iae-cones: FAIL new clock gate {name}")
        if name not in start.insts:
            if not FLOP.match(master):
                sys.exit(f"iae-cones: FAIL new sequential cell {name} ({master}) is not a flip-flop")
            new_flops.append((name, master))
            continue
        start_pins = start.insts[name][1]
        for pin, (direction, net) in sorted(pins.items()):
            if direction != "i":
                continue
            if pin not in start_pins:
                sys.exit(f"iae-cones: FAIL pin {name}/{pin} has no counterpart in the start database")
            pairs.append((("pin", f"{name}/{pin}"), start_pins[pin][1], net))
    for name, (master, pins) in sorted(start.insts.items()):
        if FLOP.match(master) and name not in new.insts:
            sys.exit(f"iae-cones: FAIL register {name} of the start database is not in the new netlist")

    # Take a sink as changed where simulation tells the two apart or Yosys cannot prove them equal
    differ = {key for key, start_net, new_net in pairs if start.value(start_net) != new.value(new_net)}
    unproven = prove_equal(start, new, [pair for pair in pairs if pair[0] not in differ], arguments.work, "sinks")
    print(f"iae-cones: {len(pairs)} sinks compared, {len(differ)} differ in simulation, "
          f"{len(unproven)} more not proven equal")
    changed = differ | unproven
    renamed_names = set(renamed.values())
    for kind, sink in sorted(changed):
        if kind == "pin" and sink.rsplit("/", 1)[0] in renamed_names:
            print(f"iae-cones: renamed register input {sink} changed")
    with open(f"{arguments.work}/changed_sinks.txt", "w") as out:
        for key in sorted(changed):
            out.write(f"{'simulation' if key in differ else 'proof'} {key[0]} {key[1]}\n")
    sinks = [(kind, sink, new_net) for (kind, sink), start_net, new_net in pairs if (kind, sink) in changed]
    for name, master in new_flops:
        for pin, (direction, net) in sorted(new.insts[name][1].items()):
            if direction == "i":
                sinks.append(("pin", f"{name}/{pin}", net))

    # Copy each changed sink's cone down to nets that the start database already has
    # A net is taken from the start database only where Yosys proves it equal, so the copy is
    # made again, deeper, until every net taken is proven.
    refused = set()
    for attempt in range(10):
        cells = {}
        nets = {}
        reused = {}
        for name, master in new_flops:
            for pin, (direction, net) in sorted(new.insts[name][1].items()):
                if direction == "o" and new.loads.get(net):
                    nets[net] = f"iae_net_{len(nets)}"
        pending = [net for kind, sink, net in sinks]
        while pending:
            net = pending.pop()
            if net in nets or net in reused:
                continue
            driver = new.driver[net]
            match = None if net in refused else by_value.get(new.value(net))

            # Take a gated clock from the same clock gate, not from another gate with the same enable
            if driver[0] != "port" and new.insts[driver[0]][0].startswith("ICG") and driver[0] in start.insts:
                match = start.insts[driver[0]][1][driver[1]][1]
            if match is not None:
                reused[net] = match
                continue
            inst, pin = driver
            if inst == "port":
                sys.exit(f"iae-cones: FAIL input port {pin} has no net in the start database")
            master, pins = new.insts[inst]
            if new.is_leaf_cell(master):
                sys.exit(f"iae-cones: FAIL output {inst}/{pin} of {master} has no match in the start database")
            nets[net] = f"iae_net_{len(nets)}"
            cells[inst] = master
            for name, (direction, input_net) in pins.items():
                if direction == "i":
                    pending.append(input_net)
                elif input_net != net and input_net not in nets:
                    nets[input_net] = f"iae_net_{len(nets)}"
        taken = [(net, start_net, net) for net, start_net in sorted(reused.items())]
        wrong = prove_equal(start, new, taken, arguments.work, f"taken_{attempt}")
        if not wrong:
            break
        refused |= wrong
    else:
        sys.exit("iae-cones: FAIL nets taken from the start database still not proven after 10 attempts")

    def target(net):
        return nets[net] if net in nets else reused[net]

    # Give each net taken from the start database the net taken for another, and expect the proof to fail
    if arguments.selftest:
        ordered = sorted(reused.items())
        shifted = [(net, ordered[(index + 1) % len(ordered)][1], net) for index, (net, start_net) in enumerate(ordered)]
        wrong = prove_equal(start, new, shifted, arguments.work, "selftest")
        if len(wrong) < len(shifted) // 2:
            sys.exit(f"iae-cones: selftest FAIL only {len(wrong)} of {len(shifted)} wrong nets were refused")
        print(f"iae-cones: selftest PASS {len(wrong)} of {len(shifted)} wrong nets were refused")
        return

    # Count the start cells that the change leaves driving nothing
    loads = {net: len(items) for net, items in start.loads.items()}
    old_nets = []
    for (kind, sink), start_net, new_net in pairs:
        if (kind, sink) in changed:
            old_nets.append(start_net)
    dead = set()
    queue = list(old_nets)
    for net in old_nets:
        loads[net] -= 1
    while queue:
        net = queue.pop()
        if loads.get(net, 0) > 0 or net not in start.driver:
            continue
        inst, pin = start.driver[net]
        if inst == "port" or inst in dead:
            continue
        master, pins = start.insts[inst]
        if start.is_leaf_cell(master) and not master.startswith("TIE"):
            continue
        outputs = [net_name for name, (direction, net_name) in pins.items() if direction == "o"]
        if any(loads.get(net_name, 0) > 0 or net_name in start.ports_by_net for net_name in outputs):
            continue
        dead.add(inst)
        for name, (direction, net_name) in pins.items():
            if direction == "i":
                loads[net_name] -= 1
                queue.append(net_name)
    print(f"iae-cones: plan: {len(cells) + len(new_flops)} cells to add before port buffers and repair, "
          f"{len(dead)} start cells left dead, {len(nets) + len(reused)} nets to route or join")

    # Write the patch
    names = {}
    with open(arguments.patch, "w") as out:
        out.write("# Generated by flow/iae_cones.py from the start database and the resynthesized netlist; do not edit.\n")
        for net in sorted(nets, key=lambda item: int(nets[item].split("_")[-1])):
            out.write(f"net {nets[net]}\n")
        for index, (name, master) in enumerate(sorted(new_flops)):
            out.write(f"flop {name} {master}\n")
        for index, inst in enumerate(sorted(cells)):
            names[inst] = f"iae_cell_{index}"
            out.write(f"cell {names[inst]} {cells[inst]}\n")
        for inst in sorted(cells):
            for pin, (direction, net) in sorted(new.insts[inst][1].items()):
                out.write(f"connect {names[inst]} {pin} {target(net)}\n")
        for name, master in sorted(new_flops):
            for pin, (direction, net) in sorted(new.insts[name][1].items()):
                if direction == "o":
                    if new.loads.get(net):
                        out.write(f"connect {name} {pin} {target(net)}\n")
        for kind, sink, net in sinks:
            out.write(f"{'drive' if kind == 'port' else 'sink'} {sink} {target(net)}\n")

    # Report the plan
    by_master = defaultdict(int)
    for master in cells.values():
        by_master[master] += 1
    sink_groups = defaultdict(int)
    for kind, sink, net in sinks:
        group = re.sub(r"\\\[\d+\\\]", "[*]", sink.split("/")[0]) if kind == "pin" else re.sub(r"\[\d+\]", "[*]", sink)
        sink_groups[(kind, group, sink.split("/")[-1] if kind == "pin" else "")] += 1
    print(f"iae-cones: {len(sinks)} changed sinks, {len(new_flops)} new flip-flops, {len(cells)} new cells, "
          f"{len(nets)} new nets, {len(reused)} nets taken from the start database")
    for (kind, group, pin), count in sorted(sink_groups.items()):
        print(f"iae-cones:   sink {kind} {group} {pin}: {count}")
    for master, count in sorted(by_master.items()):
        print(f"iae-cones:   cell {master}: {count}")
    print(f"iae-cones: wrote {arguments.patch}")


if __name__ == "__main__":
    main()
