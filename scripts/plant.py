#!/usr/bin/env python3
"""Bad copies of the checks' inputs, each with one known fault, for the checks' own tests."""

import argparse
import re
import sys


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        sys.exit(f"plant: {error}")


def replace_once(text, pattern, replacement, what, flags=0):
    new, count = re.subn(pattern, replacement, text, count=1, flags=flags)
    if count != 1:
        sys.exit(f"plant: {what} not found")
    return new


def clock_chain(args):
    """Thirty buffers in front of the clock pin of tile 0, and the
    clock pin of tile 3's window SRAM tied low."""
    text = read(args.input)
    text = replace_once(text, r"(fakeram7_64x256 \\g_tile\[3\]\.u_sram_win\.u_ram\s+\((?:(?!\);).)*?\.clk\()[^()]*(\))",
                        r"\g<1>1'b0\2", "the clock pin of tile 3's window SRAM", re.DOTALL)
    stages = 30
    # Before the tree the tile's clk pin is on the port, after it on a leaf
    # net of the top's tree; the chain goes in front of whichever it is.
    tile_clock = re.search(r"sova_tile \\g_tile\[0\]\.u_tile\s+\((?:(?!\);).)*?\.clk\(([^()]*)\)", text, re.DOTALL)
    if not tile_clock or not tile_clock.group(1).strip():
        sys.exit("plant: the clk pin of tile 0 not found")
    source = tile_clock.group(1).strip()
    wires = "".join(f"  wire plant_clk_{stage};\n" for stage in range(1, stages + 1))
    cells = "".join(
        f"  BUFx2_ASAP7_75t_R plant_clk_buffer_{stage} (.A({source if stage == 1 else f'plant_clk_{stage - 1}'}),"
        f" .Y(plant_clk_{stage}));\n" for stage in range(1, stages + 1))
    text = replace_once(text, r"(sova_tile \\g_tile\[0\]\.u_tile\s+\((?:(?!\);).)*?\.clk\()[^()]*(\))",
                        rf"\g<1>plant_clk_{stages}\2", "the clk pin of tile 0", re.DOTALL)
    text = replace_once(text, r"(\n\s*endmodule)", "\n" + wires + cells + r"\1", "the end of the top module")
    open(args.output, "w").write(text)


def slvt(args):
    """Every RVT cell of a netlist turned into its SLVT twin."""
    text, count = re.subn(r"\b(\w+)_ASAP7_75t_R\b(?=\s)", r"\1_ASAP7_75t_SL", read(args.input))
    if count == 0:
        sys.exit("plant: no RVT cell found")
    open(args.output, "w").write(text)


def pin_shift(args):
    """One east bus pin moved 0.144 um along the edge."""
    text = read(args.input)
    text = replace_once(text, r"(- smp_out_data\[5\] .*?\+ (?:PLACED|FIXED) \( \d+ )(\d+)",
                        lambda match: f"{match.group(1)}{int(match.group(2)) + 144}", "smp_out_data[5]", re.DOTALL)
    open(args.output, "w").write(text)


def chain_break(args):
    """The scan input of one flop tied low, which cuts the chain through it."""
    text = read(args.input)
    flops = list(re.finditer(r"\bSDFH\w+ (\\\S+ |\S+)\s*\(", text))
    if not flops:
        sys.exit("plant: no scan flop found")
    flop = flops[len(flops) // 2]
    end = text.index(");", flop.end())
    body = text[flop.end():end]
    new_body, count = re.subn(r"\.SI\(([^()]*)\)", ".SI(1'b0)", body, count=1)
    if count != 1:
        sys.exit(f"plant: {flop.group(1).strip()} has no SI connection")
    open(args.output, "w").write(text[:flop.end()] + new_body + text[end:])
    print(f"plant: SI of {flop.group(1).strip()} tied low")


def pair_open(args):
    """The smp_in_valid pin of the east copy of a copy pair left unconnected."""
    text = replace_once(read(args.input), r"(\bcopy_east\s+\((?:(?!\);).)*?\.smp_in_valid\()[^()]*(\))",
                        r"\1\2", "smp_in_valid of copy_east", re.DOTALL)
    open(args.output, "w").write(text)


def reset_removed(args):
    """rel_out_valid left out of the core reset of the bus stage."""
    text = replace_once(read(args.input), r"\n\s*rel_out_valid <= 1'b0;", "", "the reset of rel_out_valid")
    open(args.output, "w").write(text)


def group_end(text, start):
    depth = 0
    for at in range(start, len(text)):
        if text[at] == "{":
            depth += 1
        elif text[at] == "}":
            depth -= 1
            if depth == 0:
                return at + 1
    sys.exit("plant: a group of the view is not closed")


def rewrite_table(values, change):
    return re.sub(r'"([^"]*)"',
                  lambda row: '"' + ",".join(f"{change(float(number)):.6g}" for number in row.group(1).split(",")) + '"',
                  values)


def rewrite_clock_arcs(args, change):
    """A copy of the view whose clock-to-output delay tables of one pin went through change; returns their number."""
    if not args.pin:
        sys.exit(f"plant: {args.fault} needs --pin")
    text = read(args.input)
    pin = re.search(rf'\bpin\s*\(\s*"?{re.escape(args.pin)}"?\s*\)\s*\{{', text)
    if not pin:
        sys.exit(f"plant: pin {args.pin} not found")
    end = group_end(text, pin.end() - 1)
    body = text[pin.end():end]

    changed = 0
    pieces = []
    at = 0
    for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
        timing_end = group_end(body, timing.end() - 1)
        group = body[timing.start():timing_end]
        if re.search(r"\btiming_type\s*:\s*(rising|falling)_edge\s*;", group):
            group, count = re.subn(r"(\bcell_(?:rise|fall)\s*\([^()]*\)\s*\{\s*values\s*\()([^()]*)(\))",
                                   lambda table: table.group(1) + rewrite_table(table.group(2), change) + table.group(3),
                                   group)
            changed += count
        pieces.append(body[at:timing.start()] + group)
        at = timing_end
    pieces.append(body[at:])
    if changed == 0:
        sys.exit(f"plant: {args.pin} has no clock-to-output table")
    open(args.output, "w").write(text[:pin.end()] + "".join(pieces) + text[end:])
    return changed


def liberty_scale(args):
    """The clock-to-output delay tables of one output pin of a Liberty view made 5% faster."""
    changed = rewrite_clock_arcs(args, lambda delay: delay * 0.95)
    print(f"plant: {changed} clock-to-output tables of {args.pin} scaled by 0.95")


def liberty_delay(args):
    """The clock-to-output delay tables of one output pin of a Liberty view made 400 ps slower, early and late."""
    changed = rewrite_clock_arcs(args, lambda delay: delay + 400)
    print(f"plant: 400 ps added to {changed} clock-to-output tables of {args.pin}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=["clock-chain", "slvt", "pin-shift", "chain-break", "reset-removed",
                                          "liberty-scale", "liberty-delay", "pair-open"])
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--pin", help="output pin whose arcs liberty-scale or liberty-delay changes")
    args = parser.parse_args()
    {"clock-chain": clock_chain, "slvt": slvt, "pin-shift": pin_shift, "chain-break": chain_break,
     "reset-removed": reset_removed, "liberty-scale": liberty_scale, "liberty-delay": liberty_delay,
     "pair-open": pair_open}[args.fault](args)


if __name__ == "__main__":
    main()
