#!/usr/bin/env python3
"""Scan chains of a stitched netlist, traced from each scan_in to its scan_out.

Writes the length and polarity of every chain for the shift simulation,
which must find the pattern it shifts in at exactly that length.
"""

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]x\d_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(CK)?INV\w*_ASAP7_75t_(R|L|SL)$")
LATCH = re.compile(r"^D[HL]Lx\d_ASAP7_75t_(R|L|SL)$")
TILE = "sova_tile"
MAX_PASS_DEPTH = 16


def fail(message):
    print(f"FAIL inputs: {message}")
    sys.exit(1)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    if re.fullmatch(r"\d+'[bh][01]", text):
        return "constant " + text
    return re.sub(r"\s+", "", text)


def bits(expression):
    """Nets of a connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        return [net_name(part) for part in expression[1:-1].split(",")]
    return [net_name(expression)]


class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}
        self.instances = []
        self.parent = {}

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net


def read_netlist(path, modules):
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.DOTALL)
    for name, body in re.findall(r"\bmodule\s+(\S+?)\s*[(;#](.*?)\bendmodule\b", text, re.DOTALL):
        module = Module(name)
        for statement in body.split(";")[1:]:
            statement = statement.strip()
            if not statement:
                continue
            declared = re.match(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.DOTALL)
            if declared:
                width = int(declared.group(3)) + 1 if declared.group(2) else 1
                if declared.group(1) != "wire":
                    for port in declared.group(5).split(","):
                        module.widths[net_name(port)] = width
                continue
            alias = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement, re.DOTALL)
            if alias:
                left, right = bits(alias.group(1)), bits(alias.group(2))
                if len(left) != len(right):
                    fail(f"assign of unequal widths in {name}: {statement[:60]}")
                for one, other in zip(left, right):
                    module.parent[module.find(one)] = module.find(other)
                continue
            instance = re.match(r"^(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)$", statement, re.DOTALL)
            if not instance:
                fail(f"statement of {name} not understood: {statement.splitlines()[0][:60]}")
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", instance.group(3)):
                if expression.strip():
                    pins[pin] = bits(expression)
            module.instances.append((net_name(instance.group(1)), net_name(instance.group(2)), pins))
        modules[name] = module


def loads(module):
    """{net: [(instance index, pin, bit)]} of the input pins that the tracer follows."""
    found = {}
    for index, (cell, _, pins) in enumerate(module.instances):
        if SCAN_FLOP.match(cell):
            followed = ["SI"]
        elif BUFFER.match(cell) or INVERTER.match(cell):
            followed = ["A"]
        elif LATCH.match(cell):
            followed = ["D"]
        elif cell == TILE:
            followed = ["scan_in"]
        else:
            continue
        for pin in followed:
            for bit, net in enumerate(reversed(pins.get(pin, []))):
                found.setdefault(module.find(net), []).append((index, pin, bit))
    return found


def output_net(module, index, pin, bit=0):
    nets = module.instances[index][2].get(pin)
    if not nets:
        return None
    return module.find(list(reversed(nets))[bit])


def steps(module, fanout, net, ports, depth=0):
    """Scan elements reached from a net through buffers, inverters and latches:
    (kind, instance index, bit, inversions, latches, next net)."""
    reached = []
    if net in ports:
        reached.append(("port", None, ports[net], 0, 0, None))
    for index, pin, bit in fanout.get(net, []):
        cell = module.instances[index][0]
        if pin == "SI":
            reached.append(("flop", index, 0, 1, 0, output_net(module, index, "QN")))
        elif cell == TILE:
            reached.append(("tile", index, bit, 0, 0, output_net(module, index, "scan_out", bit)))
        elif depth < MAX_PASS_DEPTH:
            out = output_net(module, index, "Q" if pin == "D" else "Y")
            for kind, inner, inner_bit, inversions, latches, after in steps(module, fanout, out, ports, depth + 1):
                reached.append((kind, inner, inner_bit, inversions + bool(INVERTER.match(cell)),
                                latches + (pin == "D"), after))
    return reached


def trace(module, tile_chains):
    """{chain: (flops, inversions mod 2, detail)}, the flops of every chain, and the problems."""
    fanout = loads(module)
    chains = module.widths.get("scan_in", 0)
    if chains == 0 or module.widths.get("scan_out") != chains:
        fail(f"{module.name} has no matching scan_in and scan_out buses")
    ports = {module.find(f"scan_out[{chain}]"): chain for chain in range(chains)}
    results = {}
    visited = set()
    problems = []
    for chain in range(chains):
        net = module.find(f"scan_in[{chain}]")
        flops = inversions = latches = 0
        while True:
            reached = steps(module, fanout, net, ports)
            if len(reached) != 1:
                what = "ends" if not reached else f"forks into {len(reached)} branches"
                problems.append(f"chain {chain} {what} after {flops} flops, at net {net}")
                break
            kind, index, bit, inverted, passed, after = reached[0]
            inversions += inverted
            latches += passed
            if kind == "port":
                if bit != chain:
                    problems.append(f"chain {chain} comes out at scan_out[{bit}]")
                else:
                    results[chain] = (flops, inversions % 2, f"{latches} lockup latches")
                break
            if (index, bit) in visited:
                problems.append(f"chain {chain} passes {module.instances[index][1]} a second time")
                break
            visited.add((index, bit))
            if kind == "flop":
                flops += 1
            else:
                if bit not in tile_chains:
                    problems.append(f"chain {chain} enters {module.instances[index][1]} at its broken chain {bit}")
                    break
                flops += tile_chains[bit][0]
                inversions += tile_chains[bit][1]
            if after is None:
                problems.append(f"chain {chain} stops at {module.instances[index][1]}, whose output is open")
                break
            net = after
    on_chain = sum(1 for index, _ in visited if SCAN_FLOP.match(module.instances[index][0]))
    total = sum(1 for cell, _, _ in module.instances if SCAN_FLOP.match(cell))
    return results, on_chain, total, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tile", required=True, help="stitched netlist of sova_tile")
    parser.add_argument("--top", help="stitched netlist of nereid_sova; without it the tile's own chains are traced")
    parser.add_argument("--expect", required=True, help="file of lengths for the shift simulation")
    args = parser.parse_args()

    modules = {}
    read_netlist(args.tile, modules)
    if TILE not in modules:
        fail(f"no module {TILE} in {args.tile}")
    levels = [TILE]
    if args.top:
        read_netlist(args.top, modules)
        if "nereid_sova" not in modules:
            fail(f"no module nereid_sova in {args.top}")
        levels.append("nereid_sova")

    failures = 0
    tile_chains = {}
    for level in levels:
        results, on_chain, total, problems = trace(modules[level], tile_chains)
        for chain in range(modules[level].widths["scan_in"]):
            if chain in results:
                flops, polarity, detail = results[chain]
                print(f"PASS {level} chain {chain}: {flops} flops from scan_in[{chain}] to scan_out[{chain}], "
                      f"{'inverting' if polarity else 'not inverting'}, {detail}")
        for problem in problems:
            print(f"FAIL {level} {problem}")
        ok = not problems and total > 0 and on_chain == total
        print(f"{'PASS' if ok else 'FAIL'} {level} coverage: {on_chain} of its own {total} scan flops on a chain")
        failures += not ok
        if level == TILE:
            tile_chains = {chain: result[:2] for chain, result in results.items()}

    # One line a chain of the level simulated: polarity in bit 31, length below, 0 for a broken chain
    level = levels[-1]
    with open(args.expect, "w") as handle:
        for chain in range(modules[level].widths["scan_in"]):
            flops, polarity, _ = results.get(chain, (0, 0, ""))
            handle.write(f"{(polarity << 31) | flops:08x}\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
