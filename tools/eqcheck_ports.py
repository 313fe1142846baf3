#!/usr/bin/env python3
"""Copy of a flat netlist for eqcheck, some output ports made plain wires."""

import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: eqcheck_ports.py IN OUT PORT..")
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = open(source).read()

    modules = re.findall(r"^module\s+(\S+)\s*\(", text, re.M)
    if len(modules) != 1:
        sys.exit("eqcheck_ports: expected one flat module in %s, found %d" % (source, len(modules)))

    header = re.search(r"^module\s+\S+\s*\((.*?)\);", text, re.M | re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit("eqcheck_ports: %s is no port of %s" % (" ".join(missing), modules[0]))
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    for port in ports:
        pattern = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)%s;" % re.escape(port), re.M)
        text, count = pattern.subn(r"\1wire\2%s;" % port, text, count=1)
        if count != 1:
            sys.exit("eqcheck_ports: %s has no output declaration" % port)

    open(target, "w").write(text)


if __name__ == "__main__":
    main()
