#!/usr/bin/env python3
"""Flat netlist and SPEF of two abutted copies of the macro, from its final netlist and one SPEF of it."""

import argparse
import os
import re
import sys

from pin_check import BUS_PIN

COPIES = {"west": "w_", "east": "e_"}
CLOCKS = {"west": "clk_west", "east": "clk_east"}
SHARED = "scan_en"
LINK_OHM = 0.001

# Node numbers of a joined net. The east tree's nodes are moved up by
# EAST_NODES so that they cannot meet the west tree's, and each former port
# becomes one node above both.
EAST_NODES = 1_000_000
PORT_NODE = {"west": 2_000_001, "east": 2_000_002}


def fail(message):
    print(f"FAIL copy netlists: {message}")
    sys.exit(1)


def bus_net(pin):
    """Net of one connection, named after the receiving pin as copy_pair.py names it."""
    return "bus_" + re.sub(r"[\[\]]", "_", pin).rstrip("_")


# Netlist

TOKEN = re.compile(
    r"\s*(?:(?P<escaped>\\\S+)(?=\s)|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)|(?P<range>\[\s*\d+\s*(?::\s*\d+\s*)?\])"
    r"|(?P<constant>\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(?P<mark>[(){},.;]))"
)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)


def tokens(text):
    text = COMMENT.sub(" ", text)
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            fail(f"netlist text not understood near: {text[position:position + 60].strip()!r}")
        position = match.end()
        kind = match.lastgroup
        yield kind, match.group(kind)


def bare(kind, value):
    return value[1:] if kind == "escaped" else value


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def read_netlist(path):
    """Ports with their directions and ranges, wires, and instances as (cell, name, [(pin, [terms])])."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    stream = list(tokens(text))
    ports = {}
    wires = set()
    instances = []
    module = None
    position = 0

    def take(expected_kind=None, expected=None):
        nonlocal position
        if position >= len(stream):
            fail(f"{path} ends early")
        kind, value = stream[position]
        if (expected_kind and kind != expected_kind) or (expected and value != expected):
            fail(f"{path}: {expected or expected_kind} expected, {value!r} found (token {position})")
        position += 1
        return kind, value

    def names_until_semicolon():
        found = []
        while True:
            kind, value = take()
            if value == ";":
                return found
            if value == ",":
                continue
            if kind not in ("name", "escaped"):
                fail(f"{path}: name expected in a declaration, {value!r} found")
            found.append(bare(kind, value))

    take("name", "module")
    module = bare(*take())
    take("mark", "(")
    while take()[1] != ")":
        pass
    take("mark", ";")
    while True:
        kind, value = take()
        if kind == "name" and value == "endmodule":
            break
        if kind == "name" and value in ("input", "output", "inout"):
            bounds = None
            if stream[position][0] == "range":
                bounds = tuple(int(number) for number in re.findall(r"\d+", take()[1]))
                if len(bounds) != 2:
                    fail(f"{path}: port range {bounds} is not msb:lsb")
            for name in names_until_semicolon():
                ports[name] = (value, bounds)
            continue
        if kind == "name" and value == "wire":
            if stream[position][0] == "range":
                fail(f"{path}: vector wires are not handled ({stream[position + 1][1]})")
            wires.update(names_until_semicolon())
            continue
        if kind not in ("name", "escaped"):
            fail(f"{path}: statement starts with {value!r}")
        cell = value
        instance = bare(*take())
        take("mark", "(")
        connections = []
        while True:
            kind, value = take()
            if value == ")":
                break
            if value == ",":
                continue
            if value != ".":
                fail(f"{path}: named connection expected in {instance}, {value!r} found")
            pin = bare(*take())
            take("mark", "(")
            terms = []
            depth = 0
            while True:
                kind, value = take()
                if value == "(":
                    fail(f"{path}: nested parentheses in {instance}/{pin}")
                if value == ")" and depth == 0:
                    break
                if value == "{":
                    depth += 1
                elif value == "}":
                    depth -= 1
                if kind == "range":
                    if not terms or terms[-1][0] not in ("name", "escaped"):
                        fail(f"{path}: bit select without a name in {instance}/{pin}")
                    terms[-1] = (terms[-1][0], terms[-1][1], value)
                else:
                    terms.append((kind, value, None))
            connections.append((pin, terms))
        take("mark", ";")
        instances.append((cell, instance, connections))
    if position != len(stream):
        fail(f"{path}: text after endmodule")
    return module, ports, wires, instances


def port_bits(ports):
    bits = {}
    for name, (direction, bounds) in ports.items():
        if bounds is None:
            bits[name] = direction
        else:
            first, last = bounds
            step = -1 if first > last else 1
            for bit in range(first, last + step, step):
                bits[f"{name}[{bit}]"] = direction
    return bits


def pair_pins(bits):
    """Bus output and input pin pairs, as the pin check makes them."""
    pairs = []
    for name, direction in sorted(bits.items()):
        match = BUS_PIN.match(name)
        if not match:
            continue
        if match.group(2) == "out":
            partner = name.replace("_out_", "_in_")
            if direction != "output" or bits.get(partner) != "input":
                fail(f"{name} ({direction}) has no input partner {partner}")
            pairs.append((name, partner))
        elif bits.get(name.replace("_in_", "_out_")) is None:
            fail(f"{name} has no east partner")
    if not pairs:
        fail("no bus pins found")
    return pairs


def port_nets(bits, pairs):
    """Net of each port bit of each copy in the pair."""
    nets = {copy: {} for copy in COPIES}
    for copy, prefix in COPIES.items():
        for bit in bits:
            nets[copy][bit] = prefix + bit
        nets[copy]["clk"] = CLOCKS[copy]
        nets[copy][SHARED] = SHARED
    for output, partner in pairs:
        nets["west"][output] = bus_net(partner)
        nets["east"][partner] = bus_net(partner)
    return nets


def write_netlist(path, source, module, ports, wires, instances, nets):
    bits = port_bits(ports)
    outside = set(CLOCKS.values()) | {SHARED}
    used = set()
    with open(path + ".part", "w") as out:
        out.write(f"// Generated by scripts/copy_netlists.py from {source}\n")
        out.write(f"module {module} ({', '.join(CLOCKS.values())}, {SHARED});\n")
        for name in list(CLOCKS.values()) + [SHARED]:
            out.write(f"  input {name};\n")
        # Former ports of each copy, as vectors where they were buses
        for copy, prefix in COPIES.items():
            for name, (direction, bounds) in sorted(ports.items()):
                if bounds is None:
                    if nets[copy][name] == prefix + name:
                        out.write(f"  wire {prefix}{name};\n")
                else:
                    out.write(f"  wire [{bounds[0]}:{bounds[1]}] {prefix}{name};\n")
        joined = sorted({net for copy in COPIES for net in nets[copy].values()} - outside
                        - {prefix + bit for copy, prefix in COPIES.items() for bit in bits})
        for net in joined:
            out.write(f"  wire {net};\n")
        for copy, prefix in COPIES.items():
            for wire in sorted(wires):
                out.write(f"  wire {verilog_name(prefix + wire)};\n")
        for copy, prefix in COPIES.items():
            for cell, instance, connections in instances:
                lines = []
                for pin, terms in connections:
                    text = []
                    for kind, value, select in terms:
                        if kind == "mark":
                            text.append(value)
                            continue
                        if kind == "constant":
                            text.append(value)
                            continue
                        name = bare(kind, value)
                        if name in ports:
                            bit = name + (select.replace(" ", "") if select else "")
                            if bit not in bits:
                                fail(f"{instance}/{pin} takes all of the bus {name}")
                            net = nets[copy][bit]
                            text.append(net if "[" in net else verilog_name(net))
                            used.add(bit)
                        elif name in wires:
                            if select:
                                fail(f"{instance}/{pin} selects a bit of the wire {name}")
                            text.append(verilog_name(prefix + name))
                        else:
                            fail(f"{instance}/{pin} is on {name}, which is neither a port nor a wire")
                    lines.append(f"    .{pin}({''.join(text).strip()})")
                out.write(f"  {cell} {verilog_name(prefix + instance)} (\n" + ",\n".join(lines) + "\n  );\n")
        out.write("endmodule\n")
    os.replace(path + ".part", path)
    return used


# Parasitics

def spef_sections(path):
    """Header lines, name map, ports and the lines of each D_NET."""
    try:
        source = open(path)
    except OSError as error:
        fail(str(error))
    header = []
    names = {}
    ports = {}
    section = "header"
    net = None
    with source:
        for number, line in enumerate(source, 1):
            stripped = line.strip()
            if section == "header":
                if stripped == "*NAME_MAP":
                    section = "names"
                elif stripped == "*PORTS":
                    section = "ports"
                elif stripped.startswith("*D_NET"):
                    section = "nets"
                else:
                    header.append(line.rstrip("\n"))
                    continue
            if section == "names":
                if stripped == "*NAME_MAP" or not stripped:
                    continue
                if stripped == "*PORTS":
                    section = "ports"
                    continue
                fields = stripped.split()
                if len(fields) != 2 or not fields[0].startswith("*"):
                    fail(f"{path}:{number}: name map line not understood: {stripped}")
                names[fields[0]] = fields[1]
                continue
            if section == "ports":
                if stripped == "*PORTS" or not stripped:
                    continue
                if stripped.startswith("*D_NET"):
                    section = "nets"
                else:
                    fields = stripped.split()
                    if len(fields) < 2 or fields[1] not in ("I", "O", "B"):
                        fail(f"{path}:{number}: port line not understood: {stripped}")
                    ports[fields[0]] = fields[1]
                    continue
            if section == "nets":
                if not stripped:
                    continue
                if stripped.startswith("*D_NET"):
                    if net is not None:
                        fail(f"{path}:{number}: D_NET inside a D_NET")
                    net = [stripped]
                elif stripped == "*END":
                    if net is None:
                        fail(f"{path}:{number}: *END outside a D_NET")
                    yield header, names, ports, net
                    net = None
                elif net is None:
                    fail(f"{path}:{number}: line outside a D_NET: {stripped}")
                else:
                    net.append(stripped)
    if net is not None:
        fail(f"{path} ends inside a D_NET")


def parse_net(lines):
    """Net name, total capacitance, connections, capacitors and resistors of one D_NET."""
    fields = lines[0].split()
    if len(fields) != 3:
        fail(f"D_NET line not understood: {lines[0]}")
    net, total = fields[1], float(fields[2])
    connections, capacitors, resistors = [], [], []
    section = None
    for line in lines[1:]:
        if line in ("*CONN", "*CAP", "*RES"):
            section = line
            continue
        fields = line.split()
        if section == "*CONN" and fields[0] in ("*P", "*I") and len(fields) >= 3:
            connections.append(fields)
        elif section == "*CAP" and len(fields) in (3, 4):
            capacitors.append(fields[1:])
        elif section == "*RES" and len(fields) == 4:
            resistors.append(fields[1:])
        else:
            fail(f"line of D_NET {net} not understood: {line}")
    return net, total, connections, capacitors, resistors


class Mapper:
    """Names of one copy's nodes in the pair."""

    def __init__(self, copy, names, ports, nets, offset):
        self.copy = copy
        self.prefix = COPIES[copy]
        self.names = names
        self.ports = ports
        self.nets = nets[copy]
        self.offset = offset

    def resolve(self, token):
        return self.names.get(token, token) if token.startswith("*") else token

    def port_net(self, port):
        """Pair net, node number offset and former port node of one port net."""
        net = self.nets[port]
        if net == CLOCKS[self.copy] or (net == SHARED and self.copy == "west"):
            return net, 0, None
        if self.copy == "east" and (net == SHARED or net.startswith("bus_")):
            return net, EAST_NODES, PORT_NODE["east"]
        if net.startswith("bus_"):
            return net, 0, PORT_NODE["west"]
        return net, 0, PORT_NODE[self.copy]

    def name(self, token):
        """An instance or net reference of this copy."""
        if token.startswith("*"):
            if token not in self.names:
                fail(f"{token} is not in the name map")
            return f"*{int(token[1:]) + self.offset}"
        return self.prefix + token

    def node(self, token):
        if ":" in token:
            owner, _, tail = token.rpartition(":")
            resolved = self.resolve(owner)
            if resolved in self.ports:
                net, shift, _ = self.port_net(resolved)
                if not tail.isdigit():
                    fail(f"node {token} of a port net is not numbered")
                index = int(tail)
                if index >= EAST_NODES:
                    fail(f"node {token} is numbered beyond {EAST_NODES}")
                return f"{net}:{index + shift}"
            return f"{self.name(owner)}:{tail}"
        resolved = self.resolve(token)
        if resolved not in self.ports:
            fail(f"node {token} is neither a port nor a numbered or pin node")
        net, _, port_node = self.port_net(resolved)
        return net if port_node is None else f"{net}:{port_node}"


def write_net(out, name, total, connections, capacitors, resistors):
    out.write(f"\n*D_NET {name} {total:.9g}\n*CONN\n")
    for fields in connections:
        out.write(" ".join(fields) + "\n")
    out.write("*CAP\n")
    for number, fields in enumerate(capacitors, 1):
        out.write(f"{number} {' '.join(fields)}\n")
    out.write("*RES\n")
    for number, fields in enumerate(resistors, 1):
        out.write(f"{number} {' '.join(fields)}\n")
    out.write("*END\n")


def write_spef(path, source, module, bits, nets):
    counts = {"nets": 0, "joined": 0, "capacitors": 0, "resistors": 0}
    halves = {}
    mappers = None
    out = open(path + ".part", "w")
    started = False
    names = ports = None
    for header, names, ports, lines in spef_sections(source):
        if not started:
            missing = sorted(set(bits) - set(ports))
            extra = sorted(set(ports) - set(bits))
            if missing or extra:
                fail(f"SPEF ports differ from the netlist's: {len(missing)} missing such as {missing[:1]},"
                     f" {len(extra)} extra such as {extra[:1]}")
            numbers = [int(key[1:]) for key in names]
            offset = 10 ** len(str(max(numbers)))
            mappers = {copy: Mapper(copy, names, ports, nets, 0 if copy == "west" else offset) for copy in COPIES}
            for line in header:
                if line.startswith("*DESIGN "):
                    line = f'*DESIGN "{module}"'
                out.write(line + "\n")
            out.write("*NAME_MAP\n")
            for copy, prefix in COPIES.items():
                shift = mappers[copy].offset
                for key, name in names.items():
                    if name not in ports:
                        out.write(f"*{int(key[1:]) + shift} {prefix}{name}\n")
            out.write("\n*PORTS\n")
            for name in list(CLOCKS.values()) + [SHARED]:
                out.write(f"{name} I\n")
            started = True

        net, total, connections, capacitors, resistors = parse_net(lines)
        port = mappers["west"].resolve(net)
        for copy, mapper in mappers.items():
            if port in ports:
                new_net, _, port_node = mapper.port_net(port)
            else:
                new_net, port_node = mapper.name(net), None
            new_connections = []
            for fields in connections:
                if fields[0] == "*P":
                    if mapper.resolve(fields[1]) != port:
                        fail(f"D_NET {net} has the foreign port {fields[1]}")
                    if port_node is None:
                        new_connections.append(["*P", new_net] + fields[2:])
                    continue
                new_connections.append(["*I", mapper.node(fields[1])] + fields[2:])
            new_capacitors = [[mapper.node(node) for node in fields[:-1]] + [fields[-1]] for fields in capacitors]
            new_resistors = [[mapper.node(fields[0]), mapper.node(fields[1]), fields[2]] for fields in resistors]
            if new_net == SHARED or new_net.startswith("bus_"):
                halves.setdefault(new_net, {})[copy] = (total, new_connections, new_capacitors, new_resistors)
            else:
                write_net(out, new_net, total, new_connections, new_capacitors, new_resistors)
                counts["nets"] += 1
                counts["capacitors"] += len(new_capacitors)
                counts["resistors"] += len(new_resistors)
    if not started:
        fail(f"{source} has no D_NET")

    # Joined nets: both trees in one D_NET, the former ports linked
    expected = {net for copy in COPIES for net in nets[copy].values() if net == SHARED or net.startswith("bus_")}
    if set(halves) != expected:
        fail(f"{len(expected - set(halves))} joined nets have no parasitics, such as {sorted(expected - set(halves))[:1]}")
    for net, parts in sorted(halves.items()):
        if set(parts) != set(COPIES):
            fail(f"joined net {net} has parasitics of the {' and '.join(parts)} copy only")
        west, east = parts["west"], parts["east"]
        west_node = net if net == SHARED else f"{net}:{PORT_NODE['west']}"
        link = [west_node, f"{net}:{PORT_NODE['east']}", f"{LINK_OHM}"]
        write_net(out, net, west[0] + east[0], west[1] + east[1], west[2] + east[2], west[3] + east[3] + [link])
        counts["joined"] += 1
        counts["nets"] += 1
        counts["capacitors"] += len(west[2]) + len(east[2])
        counts["resistors"] += len(west[3]) + len(east[3]) + 1
    out.close()
    os.replace(path + ".part", path)
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="final netlist of the macro")
    parser.add_argument("--pair-netlist", help="pair netlist to write")
    parser.add_argument("--spef", help="parasitics of the netlist")
    parser.add_argument("--pair-spef", help="pair parasitics to write")
    parser.add_argument("--module", default="nereid_sova_pair")
    parser.add_argument("--connections", type=int, help="bus connections expected")
    args = parser.parse_args()
    if bool(args.spef) != bool(args.pair_spef) or not (args.pair_netlist or args.pair_spef):
        fail("give --pair-netlist, or --spef with --pair-spef, or both")

    source_module, ports, wires, instances = read_netlist(args.netlist)
    for name in ["clk", SHARED]:
        if ports.get(name, ("",))[0] != "input":
            fail(f"{args.netlist} has no input {name}")
    bits = port_bits(ports)
    pairs = pair_pins(bits)
    if args.connections is not None and len(pairs) != args.connections:
        fail(f"{len(pairs)} bus connections, {args.connections} expected")
    nets = port_nets(bits, pairs)
    print(f"copy netlists: {source_module} has {len(instances)} instances, {len(wires)} wires and"
          f" {len(pairs)} bus connections")

    if args.pair_netlist:
        used = write_netlist(args.pair_netlist, args.netlist, args.module, ports, wires, instances, nets)
        unused = [output for output, partner in pairs if output not in used or partner not in used]
        if unused:
            fail(f"{len(unused)} bus connections have a side that no cell reaches, such as {unused[0]}")
        print(f"copy netlists: two copies, {2 * len(instances)} instances, written to {args.pair_netlist}")

    if args.pair_spef:
        counts = write_spef(args.pair_spef, args.spef, args.module, bits, nets)
        print(f"copy netlists: {counts['nets']} nets with parasitics, {counts['joined']} of them joined"
              f" ({len(pairs)} bus connections and {SHARED}), {counts['capacitors']} capacitors and"
              f" {counts['resistors']} resistors, written to {args.pair_spef}")


if __name__ == "__main__":
    main()
