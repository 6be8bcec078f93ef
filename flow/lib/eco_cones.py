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

    def rename(self, names):
        self.instances = {names.get(name, name): entry for name, entry in self.instances.items()}
        self.driver = {net: (names.get(name, name), pin) for net, (name, pin) in self.driver.items()}

    # Registers with the same cell, clock and next state hold the same value, so each set of such copies is one
    # input, named by its first member. Synthesis may read either copy of a duplicated register, and does so
    # differently in the two netlists.
    def merge_copies(self):
        for _ in range(8):
            sets = {}
            for name, (cell, connections) in self.instances.items():
                if not cell.startswith(("DFF", "SDF")):
                    continue
                inputs = self.function_inputs(name)
                key = (cell, tuple(sorted((pin, self.digest(net)) for pin, net in inputs.items())))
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

    # A layout's scan flop acts as the plain flop of the synthesis in function mode, so its scan pins are left out.
    def function_inputs(self, name):
        inputs = self.inputs_of(name)
        if self.instances[name][0].startswith("SDF"):
            inputs = {pin: net for pin, net in inputs.items() if pin not in ("SI", "SE")}
        return inputs

    def loads(self):
        if not hasattr(self, "load_map"):
            self.load_map = {}
            for name in self.instances:
                for pin, net in self.inputs_of(name).items():
                    self.load_map.setdefault(net, []).append((name, pin))
        return self.load_map

    # the register inputs and output ports that a net reaches through gates, and the nets on the way
    def fanout(self, net):
        nets = {net}
        endpoints = set()
        work = [net]
        while work:
            current = work.pop()
            if self.ports.get(current) == "output":
                endpoints.add(("port", current))
            for name, pin in self.loads().get(current, []):
                cell, connections = self.instances[name]
                if is_sequential(cell):
                    endpoints.add((name, pin))
                    continue
                for out_pin, out_net in connections.items():
                    if direction_of(self.directions, cell, out_pin) == "output" and out_net not in nets:
                        nets.add(out_net)
                        work.append(out_net)
        return nets, endpoints

    # value of a net with one net of its cone forced, recomputing only the nets inside that net's fanout
    def value_forced(self, net, forced, forced_value, fanout_nets, cache):
        if net == forced:
            return forced_value
        if net not in fanout_nets:
            return self.value(net)
        if net in cache:
            return cache[net]
        name, pin = self.driver[net]
        cell, connections = self.instances[name]
        values = {input_pin: self.value_forced(input_net, forced, forced_value, fanout_nets, cache)
                  for input_pin, input_net in self.inputs_of(name).items()}
        key = (cell, pin)
        if key not in self.compiled:
            self.compiled[key] = compile(python_function(self.functions[key]), cell, "eval")
        result = eval(self.compiled[key], {}, {"values": values})
        if not isinstance(result, numpy.ndarray):
            result = numpy.full(WORDS, ONES if result else 0, dtype=numpy.uint64)
        cache[net] = result
        return result

    # nets in the gate fan-in of a net, to a depth, with their depth
    def fanin(self, net, depth):
        found = {}
        work = [(net, 0)]
        while work:
            current, level = work.pop()
            if current in found and found[current] <= level:
                continue
            found[current] = level
            if level == depth or current not in self.driver:
                continue
            name, _ = self.driver[current]
            if is_sequential(self.instances[name][0]):
                continue
            for input_net in self.inputs_of(name).values():
                if not re.match(r"^1'[hb]", input_net):
                    work.append((input_net, level + 1))
        return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--scan-out", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print("eco_cones: reading Liberty pin directions and functions")
    directions, functions = read_liberty(args.liberty)
    print(f"eco_cones: reading {args.old} and {args.new}")
    old = Design(args.old, directions, functions)
    new = Design(args.new, directions, functions)

    # Synthesis names a register after the kind of flop it infers, so one whose next state changes may come back as
    # u_apb.record_drop$_SDFFCE_PP0P_ where it was u_apb.record_drop$_DFFE_PP_. Such a register keeps its old name
    # when the name before the suffix, the cell and the clock are the same and the match is one to one.
    def sequential_names(design):
        return {name for name, (cell, _) in design.instances.items() if is_sequential(cell)}

    def stem(name):
        return re.sub(r"\$_[A-Z0-9_]+_$", "", name)

    # the clock by value, since a layout's clock reaches the flop through the tree's buffers
    def clock_source(design, name):
        return design.digest(design.instances[name][1]["CLK"])

    # a layout may size a sequential cell or change its threshold voltage, and holds scan flops for plain ones
    def same_kind(old_cell, new_cell):
        def family(cell):
            return re.sub(r"x[0-9p]+[a-z]*_ASAP7_75t_[A-Z]+$", "", cell)
        return family(old_cell) == family(new_cell) or (old_cell.startswith("SDF") and new_cell.startswith("DFF"))

    old_only = sequential_names(old) - sequential_names(new)
    new_only = sequential_names(new) - sequential_names(old)
    renamed = {}
    for name in sorted(old_only):
        cell = old.instances[name][0]
        matches = [other for other in new_only if stem(other) == stem(name) and same_kind(cell, new.instances[other][0])
                   and clock_source(new, other) == clock_source(old, name)]
        if len(matches) == 1 and sum(stem(other) == stem(name) for other in old_only) == 1:
            renamed[matches[0]] = name
            print(f"eco_cones: {matches[0]} is the old {name}, renamed by synthesis")
    new.rename(renamed)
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
        old_cell, new_cell = old.instances[name][0], new.instances[name][0]
        if not same_kind(old_cell, new_cell):
            raise SystemExit(f"eco_cones: FAIL {name} changes its cell, which this script does not patch")
        old_inputs = old.function_inputs(name)
        new_inputs = new.function_inputs(name)
        if set(old_inputs) != set(new_inputs):
            raise SystemExit(f"eco_cones: FAIL {name} has other pins connected")
        pins = sorted(pin for pin in new_inputs
                      if not numpy.array_equal(new.value(new_inputs[pin]), old.value(old_inputs[pin])))
        if pins:
            changed.append((name, pins))
    print(f"eco_cones: simulated {WORDS * 64} patterns over {len(new_sequential)} sequential cells")
    # the scan outputs of a layout come from its chains, which the synthesis does not hold
    scan_outputs = {port for port in new.ports if args.scan_out and re.sub(r"\[\d+\]$", "", port) == args.scan_out}
    if scan_outputs and any(old.instances[name][0].startswith("SDF") for name in old_sequential):
        print(f"eco_cones: {len(scan_outputs)} scan outputs left out of the comparison, as the layout's chains "
              "drive them")
    else:
        scan_outputs = set()
    ports_changed = sorted(port for port, direction in new.ports.items()
                           if direction == "output" and port not in scan_outputs
                           and not numpy.array_equal(new.value(port), old.value(port)))
    if ports_changed:
        raise SystemExit(f"eco_cones: FAIL output ports with new values: {' '.join(ports_changed)}")
    for name in added:
        print(f"eco_cones: added {new.instances[name][0]} {name}")
    for name, pins in changed:
        print(f"eco_cones: changed {name} at {' '.join(pins)}")

    # A change of the load enable of many registers shows at the input of every one of them. Where forcing one old
    # net to a new function makes every register input and output port that the net reaches equal to the new
    # synthesis, that net is driven anew and the gates behind it stay, instead of a copy of each register's input
    # cone.
    changed_pins = {(name, pin) for name, pins in changed for pin in pins}

    def endpoint_nets(endpoint):
        name, pin = endpoint
        if name == "port":
            return pin, pin
        return old.inputs_of(name)[pin], new.inputs_of(name)[pin]

    fanouts = {}
    redriven = []
    covered = set()
    for endpoint in sorted(changed_pins):
        if endpoint in covered:
            continue
        old_input, new_input = endpoint_nets(endpoint)
        target = new.value(new_input)
        candidates = []
        for net, level in old.fanin(old_input, 6).items():
            driver = old.driver.get(net, ("",))[0]
            if level == 0 or driver not in layout_instances or is_sequential(old.instances[driver][0]):
                continue
            if net not in fanouts:
                fanouts[net] = old.fanout(net)
            hits = fanouts[net][1] & changed_pins
            if len(hits) >= 2:
                candidates.append((-len(hits), level, net))
        sources = sorted(new.fanin(new_input, 6).items(), key=lambda item: (item[1], item[0]))
        found = None
        for _, _, net in sorted(candidates):
            fanout_nets, reached = fanouts[net]
            reached = {(name, pin) for name, pin in reached if pin not in ("SI", "SE")}
            for source, _ in sources:
                for inverted in (False, True):
                    forced_value = new.value(source) ^ ONES if inverted else new.value(source)
                    cache = {}
                    if not numpy.array_equal(old.value_forced(old_input, net, forced_value, fanout_nets, cache), target):
                        continue
                    if all(numpy.array_equal(old.value_forced(endpoint_nets(other)[0], net, forced_value, fanout_nets,
                                                              cache), new.value(endpoint_nets(other)[1]))
                           for other in reached):
                        found = (net, source, inverted, reached & changed_pins)
                        break
                if found:
                    break
            if found:
                break
        if found:
            net, source, inverted, hits = found
            redriven.append((old.driver[net], source, inverted, net))
            covered |= hits
            print(f"eco_cones: {net} driven anew from {'not ' if inverted else ''}{source} of the new synthesis, "
                  f"which sets {len(hits)} changed register inputs")
    changed = [(name, [pin for pin in pins if (name, pin) not in covered]) for name, pins in changed]
    changed = [(name, pins) for name, pins in changed if pins]
    print(f"eco_cones: {len(changed)} registers left to connect to a copy of their input cone")

    # nets whose value changes with a net driven anew are not reused
    forced_fanout = set()
    for _, _, _, net in redriven:
        forced_fanout |= fanouts[net][0]

    # nets of the old synthesis by value, driven by a cell that the layout still holds
    reusable = {}
    for net, (name, pin) in old.driver.items():
        if name in layout_instances and net not in forced_fanout and old.balanced(net):
            reusable.setdefault(old.digest(net), (name, pin))

    # A layout buffers its input ports, so a copied gate reads the port past its buffers, as the old gates do.
    def port_reference(port):
        current = port
        while True:
            loads = old.loads().get(current, [])
            if len(loads) != 1 or not re.match(r"^(BUF|HB)", old.instances[loads[0][0]][0]):
                break
            name = loads[0][0]
            current = next(net for pin, net in old.instances[name][1].items()
                           if direction_of(old.directions, old.instances[name][0], pin) == "output")
        return ("port", port) if current == port else ("layout",) + old.driver[current]

    # copy the cones gate by gate
    cells = []
    references = {}

    def reference(net):
        if net in references:
            return references[net]
        if re.match(r"^1'[hb]([01])$", net):
            result = ("tie", net[-1])
        elif new.ports.get(net) == "input":
            result = port_reference(net)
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

    redrives = []
    for driver, source, inverted, _ in redriven:
        result = reference(source)
        if inverted:
            made_name = f"{args.prefix}{len(cells)}"
            cells.append([made_name, "INVx1_ASAP7_75t_L", {"A": result}])
            result = ("made", made_name, "Y")
        redrives.append((("layout",) + driver, result))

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
        handle.write("set eco(redrive) [list")
        for driver, ref in redrives:
            handle.write(f" \\\n  {tcl((driver, ref))}")
        handle.write("]\n")
        handle.write("set eco(endpoints) [list")
        for name, pin, ref in endpoints:
            handle.write(f" \\\n  {tcl((name, pin, ref))}")
        handle.write("]\n")
    print(f"eco_cones: {len(added)} registers added, {len(changed)} changed, {len(redrives)} nets driven anew, "
          f"{len(cells)} gates copied, {len(endpoints)} inputs to connect; written to {args.out}")


if __name__ == "__main__":
    main()
