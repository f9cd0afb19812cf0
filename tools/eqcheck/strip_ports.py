#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# strip_ports.py : drop output ports from a netlist's top module
# ----------------------------------------------------------------------------
"""Turns the named output ports of one module into plain wires.

Usage: strip_ports.py NETLIST MODULE PORT... > OUT
"""

import re
import sys


def strip(text, module, ports):
    head = re.search(r"\bmodule\s+" + re.escape(module) + r"\s*\((.*?)\);", text, re.S)
    if head is None:
        sys.exit(f"strip_ports: no module {module}")
    names = [name.strip() for name in head.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"strip_ports: {module} has no port {' '.join(missing)}")
    kept = [name for name in names if name not in ports]
    text = text[:head.start(1)] + ",\n    ".join(kept) + text[head.end(1):]

    body_start = head.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + port + ";", body, count=1)
        if count != 1:
            sys.exit(f"strip_ports: {port} is not an output of {module}")
    return text[:body_start] + body + text[body_end:]


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    netlist, module, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(netlist) as source:
        sys.stdout.write(strip(source.read(), module, ports))


if __name__ == "__main__":
    main()
