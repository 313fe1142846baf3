#!/usr/bin/env python3
"""Puts each tile's chain inputs of a top netlist back on the scan_in ports."""

import re
import sys

TILES = 8


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: eqcheck_scan.py NETLIST")
    path = sys.argv[1]
    text = open(path).read()

    # Tile k takes scan_in[2k] on its chain input 0 and scan_in[2k+1] on
    # input 2, and joins 1 and 3 to its own chain outputs, as the RTL does.
    # The layout puts the pclk segment in front of one of inputs 0 and 2,
    # which only the scan shift uses.
    pattern = re.compile(r"(sova_tile\s+\\g_tile\[(\d+)\]\.u_tile\s*\(.*?\.scan_in\(\{)([^}]*)(\}\))", re.S)
    seen = []

    def restore(match):
        tile = int(match.group(2))
        nets = [net.strip() for net in match.group(3).split(",")]
        if len(nets) != 4:
            sys.exit("eqcheck_scan: tile %d has %d scan inputs, not 4" % (tile, len(nets)))
        # Concatenations list the top bit first
        nets[3] = "scan_in[%d]" % (2 * tile)
        nets[1] = "scan_in[%d]" % (2 * tile + 1)
        seen.append(tile)
        return match.group(1) + ",\n    ".join(nets) + match.group(4)

    text = pattern.sub(restore, text)
    if sorted(seen) != list(range(TILES)):
        sys.exit("eqcheck_scan: expected tiles 0 to %d, found %s" % (TILES - 1, sorted(seen)))
    open(path, "w").write(text)


if __name__ == "__main__":
    main()
