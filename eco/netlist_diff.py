#!/usr/bin/env python3
"""Logic of a resynthesized netlist that the netlist of a routed layout lacks.

Synthesis of changed RTL renames every gate and net and restructures logic
far from the change, so the two netlists are compared by function. Both are
simulated from the same random values on their registers, macros and input
ports, which keep their names, and a register, macro or output whose input
differs in any pattern has changed logic. Its cone is taken from the new
netlist, and every net of it whose patterns a net of the layout already
has is taken from the layout instead. The cells of the layout that feed
nothing once the changed inputs are reconnected are removed. The result
rests on random patterns only; the equivalence proof of the patched layout
against the new netlist settles it.
"""

import argparse
import glob
import gzip
import random
import re
import sys
from collections import defaultdict

KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PATTERNS = 1 << 16
MASK = (1 << PATTERNS) - 1


def fail(message):
    print(f"FAIL netlist difference: {message}")
    sys.exit(1)


def read_liberty(paths):
    """Output pins and their functions for every cell, and bus pins."""
    outputs = defaultdict(dict)
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            direction = None
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    outputs[cell]
                    pin = None
                    continue
                found = re.match(r"\s*(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if found:
                    pin = found.group(2)
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].setdefault(pin.split("[")[0], None)
                    continue
                if cell and re.match(r"\s*(ff|latch|statetable)\s*\(|\s*clock_gating_integrated_cell\s*:", line):
                    sequential.add(cell)
                    continue
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if cell and pin and found:
                    outputs[cell][pin.split("[")[0]] = found.group(1)
    return outputs, sequential


def python_function(text):
    """A Liberty function as a Python expression on ints."""
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s&|^~()]", expression):
        fail(f"function not read: {text}")
    return expression


def split_nets(text):
    text = " ".join(text.split())
    if text.startswith("{"):
        if not text.endswith("}"):
            fail(f"concatenation not read: {text[:60]}")
        return [part.strip() for part in text[1:-1].split(",")]
    return [text]


class Netlist:
    def __init__(self, path, liberty, sequential):
        self.path = path
        self.liberty = liberty
        self.sequential = sequential
        text = open(path).read()
        found = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
        if not found:
            fail(f"{path}: no module")
        body = found.group(3)
        if re.search(r"^\s*assign\b", body, re.M):
            fail(f"{path}: assign statements are not read")
        self.ports = {}
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s*)?([^;]+);", body, re.M):
            for name in names.split(","):
                name = name.strip()
                if width:
                    high, low = [int(x) for x in re.findall(r"\d+", width)]
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = kind
                else:
                    self.ports[name] = kind
        self.instances = {}
        for cell, name, pins in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\S*)\s*\((.*?)\);",
                                           body, re.S | re.M):
            if cell in ("wire", "input", "output", "reg"):
                continue
            name = name.lstrip("\\")
            if cell not in liberty:
                fail(f"{path}: cell {cell} of {name} has no Liberty")
            connections = {}
            for pin, nets in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", pins, re.S):
                bits = split_nets(nets)
                if len(bits) == 1 and not nets.strip().startswith("{"):
                    connections[pin] = bits[0]
                else:
                    for position, net in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - position}]"] = net
            self.instances[name] = (cell, connections)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, connections) in self.instances.items():
            for pin, net in connections.items():
                if net == "":
                    continue
                if self.is_output(cell, pin):
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, kind in self.ports.items():
            if kind == "output":
                self.loads[port].append(("port", port))

    def is_output(self, cell, pin):
        return pin.split("[")[0] in self.liberty[cell]

    def combinational(self, name):
        cell = self.instances[name][0]
        if not KIT_CELL.search(cell) or cell in self.sequential:
            return False
        functions = self.liberty[cell]
        return bool(functions) and all(function for function in functions.values())

    def input_pins(self, name):
        cell, connections = self.instances[name]
        return sorted((pin, net) for pin, net in connections.items() if not self.is_output(cell, pin) and net)

    def sinks(self, skip):
        """Inputs of registers, latches, clock gates and macros, and output ports."""
        found = {}
        for name, (cell, connections) in self.instances.items():
            if self.combinational(name):
                continue
            for pin, net in self.input_pins(name):
                if not skip.fullmatch(f"{name}/{pin}"):
                    found[f"{name}/{pin}"] = net
        for port, kind in self.ports.items():
            if kind == "output" and not skip.fullmatch(f"port/{port}"):
                found[f"port/{port}"] = port
        return found

    def order(self):
        """Combinational instances, each after the gates that drive it."""
        state = {}
        result = []
        for start in self.instances:
            if not self.combinational(start) or start in state:
                continue
            stack = [(start, False)]
            while stack:
                name, done = stack.pop()
                if done:
                    state[name] = 2
                    result.append(name)
                    continue
                if state.get(name) == 2:
                    continue
                if state.get(name) == 1:
                    fail(f"{self.path}: combinational loop through {name}")
                state[name] = 1
                stack.append((name, True))
                for pin, net in self.input_pins(name):
                    if net in self.driver:
                        driver = self.driver[net][0]
                        if self.combinational(driver) and state.get(driver) != 2:
                            stack.append((driver, False))
        return result


class Simulation:
    """Bit-parallel patterns for every net, from random leaf values shared by name."""

    def __init__(self, seed):
        self.random = random.Random(seed)
        self.leaves = {}

    def leaf(self, key):
        if key not in self.leaves:
            # A quarter of the patterns each at 1/16, 1/2, 15/16 and fully random bias per leaf
            words = []
            quarter = PATTERNS // 4
            for bias in (1, 2, 3, 0):
                a = self.random.getrandbits(quarter)
                b = self.random.getrandbits(quarter)
                c = self.random.getrandbits(quarter)
                d = self.random.getrandbits(quarter)
                if bias == 1:
                    value = a & b & c & d
                elif bias == 3:
                    value = a | b | c | d
                else:
                    value = a
                words.append(value)
            value = 0
            for word in reversed(words):
                value = (value << quarter) | word
            self.leaves[key] = value
        return self.leaves[key]

    def run(self, netlist):
        values = {}

        def value_of(net):
            if net in values:
                return values[net]
            if re.fullmatch(r"1'b0", net):
                return 0
            if re.fullmatch(r"1'b1", net):
                return MASK
            if net in netlist.driver:
                name, pin = netlist.driver[net]
                if netlist.combinational(name):
                    fail(f"{netlist.path}: {net} read before {name} was evaluated")
                key = ("cell", name, pin)
            elif netlist.ports.get(net) == "input":
                key = ("port", net)
            else:
                fail(f"{netlist.path}: net {net} has no driver")
            values[net] = self.leaf(key)
            return values[net]

        compiled = {}
        for name in netlist.order():
            cell, connections = netlist.instances[name]
            inputs = {pin: value_of(net) for pin, net in netlist.input_pins(name)}
            for pin, function in netlist.liberty[cell].items():
                if pin not in connections or not connections[pin]:
                    continue
                code = compiled.get((cell, pin))
                if code is None:
                    code = compile(python_function(function), f"{cell}/{pin}", "eval")
                    compiled[(cell, pin)] = code
                values[connections[pin]] = eval(code, {}, inputs) & MASK
        for net in list(netlist.loads):
            value_of(net)
        return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty of the kit cells and macros")
    parser.add_argument("--skip", default="", help="sinks that only the layout has, such as scan inputs")
    parser.add_argument("--sinks", required=True, help="pattern that every changed sink must match")
    parser.add_argument("--prefix", default="eco", help="prefix of new instance and net names")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--report", required=True)
    parser.add_argument("--patch", required=True, help="Tcl lists of the patch, for the layout script")
    arguments = parser.parse_args()

    paths = []
    for pattern in arguments.lib:
        found = glob.glob(pattern)
        if not found:
            fail(f"no Liberty matches {pattern}")
        paths.extend(found)
    liberty, sequential = read_liberty(paths)
    layout = Netlist(arguments.layout, liberty, sequential)
    new = Netlist(arguments.new, liberty, sequential)
    skip = re.compile(arguments.skip) if arguments.skip else re.compile(r"(?!)")

    simulation = Simulation(arguments.seed)
    layout_values = simulation.run(layout)
    new_values = simulation.run(new)

    # Sinks whose input differs in some pattern
    layout_sinks = layout.sinks(skip)
    new_sinks = new.sinks(skip)
    only_layout = sorted(set(layout_sinks) - set(new_sinks))
    only_new = sorted(set(new_sinks) - set(layout_sinks))
    if only_layout or only_new:
        fail(f"sinks in one netlist only: layout {only_layout[:6]}, new {only_new[:6]}")
    changed = [sink for sink in sorted(new_sinks)
               if layout_values[layout_sinks[sink]] != new_values[new_sinks[sink]]]
    if not changed:
        fail("no sink changed")
    pattern = re.compile(arguments.sinks)
    strays = [sink for sink in changed if not pattern.fullmatch(sink)]
    if strays:
        fail(f"{len(strays)} changed sinks outside the expected ones: {strays[:8]}")

    # Layout nets that stay, whatever the patch reuses: all that feed an
    # unchanged register, macro, clock gate or output
    changed_set = set(changed)

    def live_from(stack):
        live = set()
        while stack:
            net = stack.pop()
            if net in live:
                continue
            live.add(net)
            if net in layout.driver:
                name, pin = layout.driver[net]
                if layout.combinational(name):
                    stack.extend(input_net for input_pin, input_net in layout.input_pins(name))
        return live

    stack = []
    for name, (cell, connections) in layout.instances.items():
        if not layout.combinational(name):
            stack.extend(net for pin, net in layout.input_pins(name) if f"{name}/{pin}" not in changed_set)
    stack.extend(port for port, kind in layout.ports.items() if kind == "output")
    live = live_from(stack)

    # Those nets by their patterns, driven by a cell or an input port. A
    # constant pattern is never taken, since a rare value could hide there.
    # Where buffering has split a signal into several nets, each is a
    # candidate, and the layout script takes the one nearest to the cells
    # that read it, since a branch elsewhere on the die would add a long wire.
    old_cone = set()
    stack = [layout_sinks[sink] for sink in changed]
    while stack:
        net = stack.pop()
        if net in old_cone:
            continue
        old_cone.add(net)
        if net in layout.driver and layout.combinational(layout.driver[net][0]):
            stack.extend(input_net for pin, input_net in layout.input_pins(layout.driver[net][0]))
    layout_by_value = defaultdict(list)
    for net, value in layout_values.items():
        if value in (0, MASK) or (net not in live and net not in old_cone):
            continue
        if net in layout.driver or layout.ports.get(net) == "input":
            layout_by_value[value].append(net)

    # A net of the old logic of the changed registers that nothing else
    # needs is taken alone, since it lies among them and keeps the old cells
    # that compute it. A net that stays anyway competes with the others.
    for value, nets in layout_by_value.items():
        own = [net for net in nets if net in old_cone and net not in live]
        if own:
            layout_by_value[value] = own[:1]
        else:
            layout_by_value[value] = [net for net in nets if net in live]

    # Cones of the changed sinks
    added = {}
    new_nets = {}
    sources = {}
    source_names = {}
    stack = [new_sinks[sink] for sink in changed]
    while stack:
        net = stack.pop()
        if net in sources or net in new_nets:
            continue
        value = new_values[net]
        if value in layout_by_value:
            if value not in source_names:
                source_names[value] = f"{arguments.prefix}_source_{len(source_names)}"
            sources[net] = value
            continue
        if net not in new.driver:
            fail(f"new net {net} has no driver and no match in the layout")
        name, pin = new.driver[net]
        if not new.combinational(name):
            fail(f"new net {net} comes from {name}/{pin}, whose output the layout lacks")
        if name not in added:
            added[name] = f"{arguments.prefix}_cell_{len(added)}"
            cell, connections = new.instances[name]
            for output_pin, output_net in connections.items():
                if new.is_output(cell, output_pin) and output_net:
                    new_nets[output_net] = f"{arguments.prefix}_net_{len(new_nets)}"
            for input_pin, input_net in new.input_pins(name):
                stack.append(input_net)

    # Layout cells left without a load once the changed sinks are reconnected
    live = live_from(list(live) + [layout_by_value[value][0] for value in source_names
                                   if layout_by_value[value][0] in old_cone])
    removed = []
    for name, (cell, connections) in layout.instances.items():
        if not layout.combinational(name):
            continue
        outputs = [net for pin, net in connections.items() if layout.is_output(cell, pin) and net]
        if not any(net in live for net in outputs):
            removed.append(name)
    removed.sort()
    removed_set = set(removed)

    # Nets whose pins change: new nets, layout nets that gain a load, lose
    # one to a reconnected sink or a removed cell, or lose their driver
    touched = set(layout_by_value[value][0] for value in source_names)
    for sink in changed:
        touched.add(layout_sinks[sink])
    for name in removed:
        cell, connections = layout.instances[name]
        touched.update(net for pin, net in connections.items() if net)
    def keeps_a_load(net):
        for name, pin in layout.loads[net]:
            if name not in removed_set and f"{name}/{pin}" not in changed_set:
                return True
        return False

    kept_touched = sorted(net for net in touched if net in live or keeps_a_load(net))
    dead_nets = sorted(touched - set(kept_touched))

    # Report
    def counts(names, netlist):
        by_cell = defaultdict(int)
        for name in names:
            by_cell[netlist.instances[name][0]] += 1
        return by_cell

    with open(arguments.report, "w") as report:
        report.write(f"layout netlist        {arguments.layout}\n")
        report.write(f"new netlist           {arguments.new}\n")
        report.write(f"patterns              {PATTERNS}, seed {arguments.seed}\n")
        report.write(f"changed sinks         {len(changed)}\n")
        report.write(f"cells added           {len(added)}\n")
        report.write(f"cells removed         {len(removed)}\n")
        report.write(f"nets added            {len(new_nets)}\n")
        report.write(f"nets removed          {len(dead_nets)}\n")
        report.write(f"layout nets touched   {len(kept_touched)}\n")
        report.write(f"layout nets reused    {len(source_names)}\n")
        report.write(f"candidate nets        {sum(len(layout_by_value[value]) for value in source_names)}\n")
        for title, table in (("added", counts(added, new)), ("removed", counts(removed, layout))):
            report.write(f"\n{title} by cell\n")
            for cell in sorted(table):
                report.write(f"  {table[cell]:5d} {cell}\n")
        report.write("\nchanged sinks\n")
        report.writelines(f"  {sink}\n" for sink in changed)
        report.write("\nremoved cells\n")
        report.writelines(f"  {name} {layout.instances[name][0]}\n" for name in removed)
        report.write("\nlayout nets touched\n")
        report.writelines(f"  {net}\n" for net in kept_touched)

    # Patch: new cells with each pin's net, reconnected sinks, removed cells
    def reference(net):
        if net in new_nets:
            return new_nets[net]
        return source_names[sources[net]]

    def braced(word):
        return "{" + word + "}"

    with open(arguments.patch, "w") as patch:
        patch.write(f"# Generated by eco/netlist_diff.py from {arguments.layout} and {arguments.new}\n")
        patch.write("set eco_cells {\n")
        for name, new_name in added.items():
            cell, connections = new.instances[name]
            pins = []
            for pin, net in sorted(connections.items()):
                if not net:
                    continue
                pins.append("{" + " ".join([pin, braced(reference(net))]) + "}")
            patch.write(f"  {{{new_name} {cell} {{{' '.join(pins)}}}}}\n")
        patch.write("}\n")
        patch.write("set eco_sinks {\n")
        for sink in changed:
            name, pin = sink.rsplit("/", 1)
            patch.write(f"  {{{braced(name)} {pin} {braced(reference(new_sinks[sink]))}}}\n")
        patch.write("}\n")
        patch.write("set eco_sources {\n")
        for value, name in source_names.items():
            nets = layout_by_value[value]
            own = [net for net in nets if net in old_cone]
            patch.write(f"  {{{name} {{{' '.join(braced(net) for net in nets)}}} {braced(own[0] if own else '')}}}\n")
        patch.write("}\n")
        patch.write("set eco_removed {\n")
        patch.writelines(f"  {braced(name)}\n" for name in removed)
        patch.write("}\n")
        patch.write("set eco_nets_touched {\n")
        patch.writelines(f"  {braced(net)}\n" for net in kept_touched)
        patch.write("}\n")
    print(f"PASS netlist difference: {len(changed)} sinks changed, {len(added)} cells added, "
          f"{len(removed)} removed, {len(kept_touched)} layout nets touched, {len(new_nets)} nets added")


if __name__ == "__main__":
    main()
