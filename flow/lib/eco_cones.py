#!/usr/bin/env python3
# Functional ECO: registers and cones that differ between two syntheses
#
# usage: eco_cones.py --old OLD.v --new NEW.v --layout FINAL.v --liberty LIB ... --out PATCH.tcl
#
# Both syntheses come from the same script, so register names match and gate names do not, and ABC maps unchanged
# logic differently in places. Each net is therefore compared by value: both netlists are simulated over the same
# 65,536 random patterns, drawn with several biases so that wide compares also fire, with ports and sequential cells
# as the named inputs. A register, clock gate or macro input whose input has another value in the new synthesis is
# changed. Its new cone is copied gate by gate, down to the first nets whose values the old synthesis has too, on a
# gate that the layout still holds, and only where both values occur often, since a rare value does not tell two
# functions apart. A match by simulation is not a proof: the equivalence check of sign-off proves the patched layout.

import argparse
import gzip
import hashlib
import re
import sys
import zlib

import numpy

sys.setrecursionlimit(200000)



# read pin directions and output functions of every cell from Liberty
def read_liberty(paths):
    directions = {}
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions[(cell, pin)] = match.group(1)
    return directions, functions


# turn a Liberty function into a Python expression over the input arrays
def python_function(text):
    text = re.sub(r"\b([A-Za-z_]\w*)\b", r"values['\1']", text)
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return text


# parse a flat gate-level netlist written by yosys or OpenROAD
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text):
        for name in names.split(","):
            name = name.strip()
            if not name:
                continue
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    body = text.split(");", 1)[1] if ");" in text else text
    pattern = re.compile(r"(\S+)\s+(\\\S+\s|[A-Za-z_][\w$\[\].]*)\s*\((\s*\..*?)\)\s*;", re.S)
    for cell, name, pins in pattern.findall(body):
        if cell in ("module", "input", "output", "wire", "assign", "endmodule"):
            continue
        name = name.strip()
        if name.startswith("\\"):
            name = name[1:]
        connections = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", pins):
            if nets.startswith("{"):
                bits = re.findall(r"\\\S+\s|[^\s,{}]+", nets)
                for index, net in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = net.strip().lstrip("\\")
            elif nets.strip():
                connections[pin] = nets.strip().lstrip("\\")
        instances[name] = (cell, connections)
    return ports, instances


# patterns: 1,024 words of 64, in groups of other biases
WORDS = 1024
BIASES = [(0, 1), (1, 1), (2, 0), (2, 1), (3, 0), (3, 1), (4, 0), (4, 1), (5, 0), (5, 1), (6, 0), (6, 1), (1, 1), (0, 1),
          (2, 0), (2, 1)]
ONES = numpy.uint64(0xFFFFFFFFFFFFFFFF)


# the same random words for a name in both netlists
def leaf_values(name):
    generator = numpy.random.Generator(numpy.random.PCG64(zlib.crc32(name.encode())))
    group = WORDS // len(BIASES)
    words = []
    for depth, high in BIASES:
        value = generator.integers(0, 2 ** 64, size=group, dtype=numpy.uint64)
        for _ in range(depth):
            more = generator.integers(0, 2 ** 64, size=group, dtype=numpy.uint64)
            value = (value | more) if high else (value & more)
        words.append(value)
    return numpy.concatenate(words)


def direction_of(directions, cell, pin):
    return directions[cell][re.sub(r"\[\d+\]$", "", pin)]


def is_sequential(cell):
    return bool(re.match(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC|fakeregfile)", cell))


class Design:
    def __init__(self, path, directions, functions):
        self.ports, self.instances = read_netlist(path)
        self.driver = {}
        self.directions = directions
        self.functions = functions
        for name, (cell, connections) in self.instances.items():
            pins = directions.get(cell)
            if pins is None:
                raise SystemExit(f"eco_cones: FAIL no Liberty cell {cell} for {name} in {path}")
            for pin, net in connections.items():
                direction = pins.get(re.sub(r"\[\d+\]$", "", pin))
                if direction is None:
                    raise SystemExit(f"eco_cones: FAIL cell {cell} has no pin {pin} ({name} in {path})")
                if direction == "output":
                    self.driver[net] = (name, pin)
        self.values = {}
        self.compiled = {}
        self.copies = {}

    # Registers with the same cell, clock and next state hold the same value, so each set of such copies is one
    # input, named by its first member. Synthesis may read either copy of a duplicated register, and does so
    # differently in the two netlists.
    def merge_copies(self):
        for _ in range(8):
            sets = {}
            for name, (cell, connections) in self.instances.items():
                if not cell.startswith("DFF"):
                    continue
                inputs = self.inputs_of(name)
                key = (cell, tuple(sorted((pin, net if pin == "CLK" else self.digest(net))
                                          for pin, net in inputs.items())))
                sets.setdefault(key, []).append(name)
            copies = {}
            for members in sets.values():
                first = min(members)
                for name in members:
                    if name != first:
                        copies[name] = first
            if copies == self.copies:
                return len(copies)
            self.copies = copies
            self.values = {}
        raise SystemExit("eco_cones: FAIL the sets of register copies do not settle")

    # value of a net over every pattern, as 1,024 words
    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            constant = re.match(r"^1'[hb]([01])$", current)
            if constant:
                self.values[current] = numpy.full(WORDS, ONES if constant.group(1) == "1" else 0, dtype=numpy.uint64)
                stack.pop()
                continue
            if current not in self.driver:
                if self.ports.get(current) != "input":
                    raise SystemExit(f"eco_cones: FAIL net {current} has no driver")
                self.values[current] = leaf_values("port " + current)
                stack.pop()
                continue
            name, pin = self.driver[current]
            cell, connections = self.instances[name]
            if is_sequential(cell):
                self.values[current] = leaf_values(f"cell {self.copies.get(name, name)} {pin}")
                stack.pop()
                continue
            inputs = {input_pin: input_net for input_pin, input_net in connections.items()
                      if direction_of(self.directions, cell, input_pin) != "output"}
            waiting = [input_net for input_net in inputs.values() if input_net not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            key = (cell, pin)
            if key not in self.compiled:
                if key not in self.functions:
                    raise SystemExit(f"eco_cones: FAIL no function for {cell} pin {pin}")
                self.compiled[key] = compile(python_function(self.functions[key]), cell, "eval")
            values = {input_pin: self.values[input_net] for input_pin, input_net in inputs.items()}
            result = eval(self.compiled[key], {}, {"values": values})
            if not isinstance(result, numpy.ndarray):
                result = numpy.full(WORDS, ONES if result else 0, dtype=numpy.uint64)
            self.values[current] = result
            stack.pop()
        return self.values[net]

    def digest(self, net):
        return hashlib.blake2b(self.value(net).tobytes(), digest_size=16).digest()

    # both values occur often enough to tell functions apart
    def balanced(self, net):
        ones = int(sum(bin(int(word)).count("1") for word in self.value(net)[::16]))
        return 16 <= ones <= WORDS * 4 - 16

    def inputs_of(self, name):
        cell, connections = self.instances[name]
        return {pin: net for pin, net in connections.items() if direction_of(self.directions, cell, pin) != "output"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print("eco_cones: reading Liberty pin directions and functions")
    directions, functions = read_liberty(args.liberty)
    print(f"eco_cones: reading {args.old} and {args.new}")
    old = Design(args.old, directions, functions)
    new = Design(args.new, directions, functions)
    for design, label in ((old, "old"), (new, "new")):
        print(f"eco_cones: {design.merge_copies()} registers of the {label} synthesis are copies of others")
    _, layout_instances = read_netlist(args.layout)
    print(f"eco_cones: {len(old.instances)} and {len(new.instances)} cells, {len(layout_instances)} in the layout")

    # compare the inputs of sequential cells and the output ports by value
    old_sequential = {name for name, (cell, _) in old.instances.items() if is_sequential(cell)}
    new_sequential = {name for name, (cell, _) in new.instances.items() if is_sequential(cell)}
    added = sorted(new_sequential - old_sequential)
    removed = sorted(old_sequential - new_sequential)
    if removed:
        raise SystemExit(f"eco_cones: FAIL registers removed: {' '.join(removed)}")
    missing = sorted(name for name in old_sequential if name not in layout_instances)
    if missing:
        raise SystemExit(f"eco_cones: FAIL {len(missing)} registers of the old synthesis are not in the layout, "
                         f"first {missing[0]}")
    changed = []
    for name in sorted(new_sequential & old_sequential):
        if old.instances[name][0] != new.instances[name][0]:
            raise SystemExit(f"eco_cones: FAIL {name} changes its cell, which this script does not patch")
        old_inputs = old.inputs_of(name)
        new_inputs = new.inputs_of(name)
        if set(old_inputs) != set(new_inputs):
            raise SystemExit(f"eco_cones: FAIL {name} has other pins connected")
        pins = sorted(pin for pin in new_inputs
                      if not numpy.array_equal(new.value(new_inputs[pin]), old.value(old_inputs[pin])))
        if pins:
            changed.append((name, pins))
    print(f"eco_cones: simulated {WORDS * 64} patterns over {len(new_sequential)} sequential cells")
    ports_changed = sorted(port for port, direction in new.ports.items()
                           if direction == "output" and not numpy.array_equal(new.value(port), old.value(port)))
    if ports_changed:
        raise SystemExit(f"eco_cones: FAIL output ports with new values: {' '.join(ports_changed)}")
    for name in added:
        print(f"eco_cones: added {new.instances[name][0]} {name}")
    for name, pins in changed:
        print(f"eco_cones: changed {name} at {' '.join(pins)}")

    # nets of the old synthesis by value, driven by a cell that the layout still holds
    reusable = {}
    for net, (name, pin) in old.driver.items():
        if name in layout_instances and old.balanced(net):
            reusable.setdefault(old.digest(net), (name, pin))

    # copy the cones gate by gate
    cells = []
    references = {}

    def reference(net):
        if net in references:
            return references[net]
        if re.match(r"^1'[hb]([01])$", net):
            result = ("tie", net[-1])
        elif new.ports.get(net) == "input":
            result = ("port", net)
        elif new.driver[net][0] in added:
            result = ("added",) + new.driver[net]
        elif new.driver[net][0] in old_sequential:
            result = ("layout",) + new.driver[net]
        elif new.balanced(net) and new.digest(net) in reusable:
            result = ("layout",) + reusable[new.digest(net)]
        else:
            name, pin = new.driver[net]
            cell, connections = new.instances[name]
            if cell.startswith("TIE"):
                result = ("tie", "1" if cell.startswith("TIEHI") else "0")
            elif cell.startswith("BUFx"):
                # a buffer of the synthesis is left to the repair of the layout
                result = reference(connections["A"])
            else:
                made_name = f"{args.prefix}{len(cells)}"
                entry = [made_name, cell, {}]
                cells.append(entry)
                result = ("made", made_name, pin)
                references[net] = result
                for input_pin, input_net in new.inputs_of(name).items():
                    entry[2][input_pin] = reference(input_net)
        references[net] = result
        return result

    endpoints = []
    for name in added:
        for pin, net in sorted(new.inputs_of(name).items()):
            endpoints.append((name, pin, reference(net)))
    for name, pins in changed:
        inputs = new.inputs_of(name)
        for pin in pins:
            endpoints.append((name, pin, reference(inputs[pin])))

    # write the patch as Tcl lists
    def tcl(item):
        if isinstance(item, tuple):
            return "{" + " ".join(tcl(part) for part in item) + "}"
        text = str(item)
        return "{" + text + "}" if re.search(r"[\s\[\]$\\{}\"]", text) else text

    with open(args.out, "w") as handle:
        handle.write("# Generated by flow/lib/eco_cones.py from the two syntheses; do not edit\n")
        handle.write("set eco(clocks) [list")
        for name in added:
            clock = new.inputs_of(name).get("CLK")
            source = ("port", clock) if new.ports.get(clock) == "input" else ("cell",) + new.driver[clock]
            handle.write(f" \\\n  {tcl((name, source))}")
        handle.write("]\n")
        handle.write("set eco(added) [list")
        for name in added:
            handle.write(f" \\\n  {tcl((name, new.instances[name][0]))}")
        handle.write("]\n")
        handle.write("set eco(changed) [list")
        for name, pins in changed:
            handle.write(f" \\\n  {tcl((name, tuple(pins)))}")
        handle.write("]\n")
        handle.write("set eco(cells) [list")
        for made_name, cell, pins in cells:
            handle.write(f" \\\n  {tcl((made_name, cell, tuple((pin, pins[pin]) for pin in sorted(pins))))}")
        handle.write("]\n")
        handle.write("set eco(endpoints) [list")
        for name, pin, ref in endpoints:
            handle.write(f" \\\n  {tcl((name, pin, ref))}")
        handle.write("]\n")
    print(f"eco_cones: {len(added)} registers added, {len(changed)} changed, {len(cells)} gates copied, "
          f"{len(endpoints)} inputs to connect; written to {args.out}")


if __name__ == "__main__":
    main()
