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
    """Thirty buffers between the clk port and the clock pin of tile 0, and the
    clock pin of tile 3's window SRAM tied low."""
    text = read(args.input)
    text = replace_once(text, r"(fakeram7_64x256 \\g_tile\[3\]\.u_sram_win\.u_ram\s+\((?:(?!\);).)*?\.clk\()[^()]*(\))",
                        r"\g<1>1'b0\2", "the clock pin of tile 3's window SRAM", re.DOTALL)
    stages = 30
    wires = "".join(f"  wire plant_clk_{stage};\n" for stage in range(1, stages + 1))
    cells = "".join(
        f"  BUFx2_ASAP7_75t_R plant_clk_buffer_{stage} (.A({'clk' if stage == 1 else f'plant_clk_{stage - 1}'}),"
        f" .Y(plant_clk_{stage}));\n" for stage in range(1, stages + 1))
    text = replace_once(text, r"(sova_tile \\g_tile\[0\]\.u_tile\s+\((?:(?!\);).)*?\.clk\()clk(\))",
                        rf"\1plant_clk_{stages}\2", "the clk pin of tile 0", re.DOTALL)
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


def reset_removed(args):
    """rel_out_valid left out of the core reset of the bus stage."""
    text = replace_once(read(args.input), r"\n\s*rel_out_valid <= 1'b0;", "", "the reset of rel_out_valid")
    open(args.output, "w").write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=["clock-chain", "slvt", "pin-shift", "chain-break", "reset-removed"])
    parser.add_argument("input")
    parser.add_argument("output")
    args = parser.parse_args()
    {"clock-chain": clock_chain, "slvt": slvt, "pin-shift": pin_shift, "chain-break": chain_break,
     "reset-removed": reset_removed}[args.fault](args)


if __name__ == "__main__":
    main()
