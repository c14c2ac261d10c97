#!/usr/bin/env python3
import argparse
import glob
import gzip
import itertools
import json
import os
import random
import re
import subprocess
import sys
import threading

SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)")
MACRO = re.compile(r"^fake")
TIE = re.compile(r"^TIE(HI|LO)")
SUFFIX = re.compile(r"\$_[A-Z0-9]+_$")
DRIVE = re.compile(r"x(p?[0-9]+)f?_ASAP7_75t_(R|L|SL|SRAM)$")


WIDTH = 4096
MASK = (1 << WIDTH) - 1


def cell_functions(folder):
    """each function's output pins as Python expressions over its input pins"""
    functions = {}
    for path in sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_LVT_SS_*.lib.gz"))):
        cell = pin = None
        with gzip.open(path, "rt") as stream:
            for line in stream:
                found = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)", line)
                if found:
                    cell = DRIVE.sub("", found.group(1))
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if found and cell:
                    text = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = text
    return functions


def register_key(name):
    return SUFFIX.sub("", name)


def bit_pins(cell):
    """(pin label, bit, direction) of every connected bit of a cell"""
    for pin, bits in cell["connections"].items():
        direction = cell["port_directions"].get(pin)
        for index, bit in enumerate(bits):
            yield (pin if len(bits) == 1 else f"{pin}[{index}]"), bit, direction


class Netlist:
    def __init__(self, path, numbers):
        with open(path) as stream:
            top = json.load(stream)["modules"]["gim_proxy"]
        self.numbers = numbers
        self.cells = top["cells"]
        self.driver = {}
        self.outputs = {}
        for name, port in top["ports"].items():
            bits = port["bits"]
            offset = port.get("offset", 0)
            for index, bit in enumerate(bits):
                label = name if len(bits) == 1 else f"{name}[{index + offset}]"
                if port["direction"] == "input":
                    self.driver[bit] = ("port", label)
                else:
                    self.outputs[label] = bit
        self.inputs = {}
        for name, cell in self.cells.items():
            self.inputs[name] = {}
            for label, bit, direction in bit_pins(cell):
                if direction == "output":
                    self.driver[bit] = ("cell", name, label)
                elif direction == "input":
                    self.inputs[name][label] = bit
                else:
                    sys.exit(f"cones: pin {label} of {name} ({cell['type']}) has no direction")

        # registers, clock gates and macros by key
        self.sinks = {}
        for name, cell in self.cells.items():
            if SEQUENTIAL.match(cell["type"]) or MACRO.match(cell["type"]):
                key = register_key(name)
                if key in self.sinks:
                    sys.exit(f"cones: two registers named {key} in {path}")
                self.sinks[key] = name
        self.memo = {}
        self.values = {}

    def leaf(self, bit):
        """a cone's leaf, or None for a gate output"""
        if isinstance(bit, str):
            return ("const", "1" if bit == "1" else "0")
        source = self.driver.get(bit)
        if source is None:
            return ("const", "0")
        if source[0] == "port":
            return ("port", source[1])
        name, pin = source[1], source[2]
        kind = self.cells[name]["type"]
        if TIE.match(kind):
            return ("const", "1" if kind.startswith("TIEHI") else "0")
        if SEQUENTIAL.match(kind) or MACRO.match(kind):
            return ("reg", register_key(name), pin)
        return None

    def number(self, bit):
        """structural number of a signal, shared by both netlists"""
        found = self.leaf(bit)
        if found is not None:
            return self.numbers.setdefault(found, len(self.numbers))
        if bit in self.memo:
            return self.memo[bit]
        _, name, pin = self.driver[bit]
        inputs = self.inputs[name]
        # a cone is numbered by function: sizes, threshold voltages and
        # buffers left out
        function = DRIVE.sub("", self.cells[name]["type"])
        if function == "BUF":
            value = self.number(inputs["A"])
        else:
            signature = (function, pin) + tuple(
                (label, self.number(inputs[label])) for label in sorted(inputs))
            value = self.numbers.setdefault(signature, len(self.numbers))
        self.memo[bit] = value
        return value

    def value(self, bit, functions):
        """the signal over WIDTH random patterns of the leaves"""
        found = self.leaf(bit)
        if found is not None:
            if found[0] == "const":
                return MASK if found[1] == "1" else 0
            return random.Random(repr(found)).getrandbits(WIDTH)
        if bit in self.values:
            return self.values[bit]
        _, name, pin = self.driver[bit]
        function = DRIVE.sub("", self.cells[name]["type"])
        if function not in functions or pin not in functions[function]:
            sys.exit(f"cones: no function for pin {pin} of {self.cells[name]['type']}")
        inputs = {label: self.value(other, functions) for label, other in self.inputs[name].items()}
        result = eval(functions[function][pin], {}, inputs) & MASK
        self.values[bit] = result
        return result

    def gates(self, bits):
        """gates of the cones of the given bits, inputs first"""
        order = []
        seen = set()

        def visit(bit):
            if self.leaf(bit) is not None or bit in seen:
                return
            seen.add(bit)
            _, name, pin = self.driver[bit]
            for other in self.inputs[name].values():
                visit(other)
            order.append(bit)

        for bit in bits:
            visit(bit)
        return order

    def pins(self, key):
        name = self.sinks[key]
        return {label: self.number(bit) for label, bit in self.inputs[name].items()}


def signal_name(netlist, bit):
    found = netlist.leaf(bit)
    if found is None:
        return f"n{bit}"
    if found[0] == "const":
        return f"const{found[1]}"
    return "l_" + re.sub(r"[^A-Za-z0-9_]", "_", "_".join(found[1:])) + f"_{abs(hash(found[1:])) % 1000000}"


def write_blif(path, netlist, outputs, leaves, functions):
    """the cones of the outputs as a combinational BLIF over the given leaves"""
    lines = [".model cones", ".inputs " + " ".join(sorted(leaves)), ".outputs " + " ".join(name for name, _ in outputs)]
    lines += [".names const0", ".names const1", "1"]
    for bit in netlist.gates([bit for _, bit in outputs]):
        _, name, pin = netlist.driver[bit]
        inputs = sorted(netlist.inputs[name])
        expression = functions[DRIVE.sub("", netlist.cells[name]["type"])][pin]
        lines.append(".names " + " ".join(signal_name(netlist, netlist.inputs[name][label]) for label in inputs)
                     + f" n{bit}")
        for row in itertools.product((0, 1), repeat=len(inputs)):
            if eval(expression, {}, dict(zip(inputs, row))) & 1:
                lines.append("".join(map(str, row)) + " 1")
    for name, bit in outputs:
        lines.append(f".names {signal_name(netlist, bit)} {name}")
        lines.append("1 1")
    lines.append(".end")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def prove(old, new, pairs, functions, folder):
    """pins of the pairs whose functions differ, by ABC's equivalence check"""
    left = dict(pairs)
    differ = []
    while left:
        names = {f"p{index}": key for index, key in enumerate(left)}
        leaves = set()
        for netlist, side in ((old, 0), (new, 1)):
            for bit in netlist.gates([left[key][side] for key in left]):
                _, name, _ = netlist.driver[bit]
                for other in netlist.inputs[name].values():
                    if netlist.leaf(other) is not None and netlist.leaf(other)[0] != "const":
                        leaves.add(signal_name(netlist, other))
            for key in left:
                if netlist.leaf(left[key][side]) is not None and netlist.leaf(left[key][side])[0] != "const":
                    leaves.add(signal_name(netlist, left[key][side]))
        for netlist, side, stem in ((old, 0, "old"), (new, 1, "new")):
            write_blif(os.path.join(folder, f"{stem}.blif"), netlist,
                       [(name, left[key][side]) for name, key in names.items()], leaves, functions)
        result = subprocess.run(["yosys-abc", "-c", f"cec {folder}/old.blif {folder}/new.blif"],
                                capture_output=True, text=True)
        if "are equivalent" in result.stdout:
            break
        failed = re.findall(r'[Oo]utput\s+"?(p[0-9]+)"?', result.stdout)
        if not failed:
            sys.exit("cones: ABC's equivalence check gave no verdict:\n" + result.stdout[-2000:])
        for name in set(failed):
            differ.append(names[name])
            del left[names[name]]
    return differ


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--registers", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    numbers = {}
    old = Netlist(args.old, numbers)
    new = Netlist(args.new, numbers)
    functions = cell_functions(args.liberty)

    # Synthesis numbers its cells and nets over the whole design, so a change
    # in one unit reorders the technology mapping of the others, and equal
    # functions come out as different gates. A cone whose gates differ is
    # simulated on random patterns, and one that the patterns cannot tell
    # apart is proved by ABC.
    added = sorted(set(new.sinks) - set(old.sinks))
    removed = sorted(set(old.sinks) - set(new.sinks))
    changed = {}
    unproved = {}
    structural = 0
    for key in sorted(set(old.sinks) & set(new.sinks)):
        before, after = old.pins(key), new.pins(key)
        for pin in sorted(after):
            if before.get(pin) == after[pin]:
                continue
            structural += 1
            old_bit = old.inputs[old.sinks[key]][pin]
            new_bit = new.inputs[new.sinks[key]][pin]
            if old.value(old_bit, functions) != new.value(new_bit, functions):
                changed.setdefault(key, []).append(pin)
            else:
                unproved[(key, pin)] = (old_bit, new_bit)
    os.makedirs(args.work, exist_ok=True)
    for key, pin in prove(old, new, unproved, functions, args.work):
        changed.setdefault(key, []).append(pin)
    print(f"cones: {structural} register pins with other gates, {len(unproved)} of them proved by ABC")
    outputs = sorted(name for name in new.outputs
                     if old.number(old.outputs.get(name, "x")) != new.number(new.outputs[name]))
    for key in added + removed:
        kind = (new if key in new.sinks else old).cells[(new if key in new.sinks else old).sinks[key]]["type"]
        if not re.match(r"^DFFHQN", kind):
            sys.exit(f"cones: {key} ({kind}) is added or removed, and only plain flops can be")
    for key, pins in changed.items():
        kind = new.cells[new.sinks[key]]["type"]
        if not re.match(r"^DFFHQN", kind) or pins != ["D"]:
            sys.exit(f"cones: {key} ({kind}) changes on {' '.join(pins)}, and only a flop's D can")
    if outputs:
        sys.exit(f"cones: output ports change: {' '.join(outputs)}")

    # gates of the old netlist by structural number, for reuse in the database
    old_gates = {}
    for bit, value in old.memo.items():
        source = old.driver.get(bit)
        if source and source[0] == "cell":
            old_gates.setdefault(value, []).append((source[1], source[2], old.cells[source[1]]["type"]))

    # gates of the old netlist by their value on the random patterns, for
    # the parts of the new cones that synthesis mapped otherwise; a match is
    # used only once ABC has proved it
    by_value = {}
    for bit, source in old.driver.items():
        if source[0] == "cell" and old.leaf(bit) is None:
            value = old.value(bit, functions)
            if value not in (0, MASK):
                by_value.setdefault(value, []).append((bit, source[1], source[2], old.cells[source[1]]["type"]))

    # the plan: nodes of the new cones down to their leaves
    nodes = {}
    matches = {}

    def reference(bit):
        found = new.leaf(bit)
        if found is not None:
            if found[0] == "const":
                return f"const|{found[1]}"
            if found[0] == "port":
                return f"port|{found[1]}"
            key, pin = found[1], found[2]
            if key in old.sinks:
                return f"cell|{old.sinks[key]}|{pin}"
            return f"new|{new.sinks[key]}|{pin}"
        _, name, pin = new.driver[bit]
        if DRIVE.sub("", new.cells[name]["type"]) == "BUF":
            return reference(new.inputs[name]["A"])
        value = new.number(bit)
        if value not in nodes:
            nodes[value] = None
            cell = new.cells[name]
            inputs = new.inputs[name]
            terms = [f"{label}={reference(inputs[label])}" for label in sorted(inputs)]
            reuse = [f"reuse={gate}|{gate_pin}|{kind}" for gate, gate_pin, kind in old_gates.get(value, [])[:4]]
            if not reuse:
                for index, (old_bit, gate, gate_pin, kind) in enumerate(by_value.get(new.value(bit, functions), [])[:2]):
                    matches[(value, index)] = (old_bit, bit, f"reuse={gate}|{gate_pin}|{kind}")
            nodes[value] = (cell["type"], pin, reuse, terms)
        return f"node|{value}"

    plan = []
    for key, pins in changed.items():
        for pin in pins:
            plan.append(f"connect {old.sinks[key]} {pin} {reference(new.inputs[new.sinks[key]][pin])}")
    for key in added:
        cell = new.cells[new.sinks[key]]
        clock = new.number(new.inputs[new.sinks[key]]["CLK"])
        peers = [old.sinks[other] for other, name in new.sinks.items()
                 if other in old.sinks and new.cells[name]["type"].startswith("DFFHQN")
                 and new.number(new.inputs[name]["CLK"]) == clock]
        if not peers:
            sys.exit(f"cones: no register of the release shares the clock of {key}")
        plan.append(f"flop {new.sinks[key]} {cell['type']} {reference(new.inputs[new.sinks[key]]['D'])}")
        plan.append(f"peers {new.sinks[key]} " + " ".join(peers))
    for key in removed:
        plan.append(f"remove {old.sinks[key]}")

    differ = set(prove(old, new, {key: pair[:2] for key, pair in matches.items()}, functions, args.work))
    proved = 0
    for key, pair in matches.items():
        if key not in differ:
            nodes[key[0]][2].append(pair[2])
            proved += 1
    lines = [" ".join([f"node {value}", kind, pin] + reuse + terms) for value, (kind, pin, reuse, terms) in nodes.items()]
    print(f"cones: {proved} of {len(matches)} gates matched by value proved equal")

    with open(args.plan, "w") as stream:
        stream.write("\n".join(lines + plan) + "\n")
    with open(args.registers, "w") as stream:
        for key in added:
            stream.write(f"added {key}\n")
        for key in removed:
            stream.write(f"removed {key}\n")
        for key, pins in changed.items():
            stream.write(f"changed {key} {' '.join(pins)}\n")
    print(f"cones: {len(old.sinks)} registers before, {len(new.sinks)} after: "
          f"{len(added)} added, {len(removed)} removed, {len(changed)} changed, "
          f"{len(nodes)} gates in the new cones")


if __name__ == "__main__":
    # cones are numbered depth first, so the stack must hold the deepest path
    sys.setrecursionlimit(1000000)
    threading.stack_size(1 << 29)
    outcome = []

    def run():
        try:
            main()
        except SystemExit as stop:
            outcome.append(stop.code)

    worker = threading.Thread(target=run)
    worker.start()
    worker.join()
    sys.exit(outcome[0] if outcome else 0)
