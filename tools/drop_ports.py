#!/usr/bin/env python3
"""Copy a netlist with some ports of one module turned into internal wires."""

import re
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: drop_ports.py MODULE PORT... < NETLIST > COPY")
    module, ports = sys.argv[1], sys.argv[2:]
    text = sys.stdin.read()

    header = re.search(r"\bmodule\s+" + re.escape(module) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"drop_ports.py: no module {module}")
    end = text.find("endmodule", header.end())
    names = [name.strip() for name in header.group(1).split(",")]
    body = text[header.end():end]

    for port in ports:
        if port not in names:
            sys.exit(f"drop_ports.py: {module} has no port {port}")
        names.remove(port)

        # The declaration keeps its range and becomes a wire.
        declaration = re.compile(r"\boutput\s+((?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;")
        body, found = declaration.subn(lambda match: "wire " + match.group(1).replace("wire", "").strip() + " " + port + ";", body)
        if found != 1:
            sys.exit(f"drop_ports.py: no single output declaration of {port}")

    sys.stdout.write(text[:header.start()])
    sys.stdout.write(f"module {module}({', '.join(names)});")
    sys.stdout.write(body)
    sys.stdout.write(text[end:])


if __name__ == "__main__":
    main()
