#!/usr/bin/env python3
# ===========================================================================
# drop_ports.py : turn netlist output ports into plain wires
# ===========================================================================
import re
import sys


# Usage: drop_ports.py IN.v OUT.v PORT..
def main():
    source, target, *ports = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    for port in ports:
        declaration = re.compile(rf"^(\s*)output(\s+\[\d+:\d+\])?\s+{re.escape(port)}\s*;", re.M)
        if len(declaration.findall(text)) != 1:
            sys.exit(f"drop_ports: no single output declaration of {port} in {source}")
        text = declaration.sub(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", text)
        header = re.compile(rf"(module\s+\w+\s*\([^;]*?)(\s*,\s*{re.escape(port)}\b|\b{re.escape(port)}\s*,\s*)", re.S)
        text, count = header.subn(r"\1", text, count=1)
        if count != 1:
            sys.exit(f"drop_ports: {port} is not in the port list of {source}")
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
