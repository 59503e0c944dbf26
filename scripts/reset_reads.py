#!/usr/bin/env python3
# ===========================================================================
# reset_reads.py : registers that read a reset as data
# ===========================================================================
"""Follow asynchronously asserted resets through logic to the registers they reach.

Each source register's output may reach only asynchronous reset and set pins,
and the D pin of a synchronizer's first stage. Any other register pin reached
reads the asynchronously asserted reset as data, and the check fails, unless
the register is named as a known read. A known read pattern that matches no
register fails the check as well.
"""

import argparse
import fnmatch
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
REGISTER_CELLS = ("DFF*", "SDF*", "ICG*", "DHL*", "DLL*")
ASYNC_PINS = {"RESETN", "SETN"}

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)


def clean(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    aliases = {}
    for left, right in ASSIGN.findall(text):
        aliases.setdefault(clean(right), []).append(clean(left))
    instances = {}
    loads = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: clean(net) for pin, net in CONNECTION.findall(body) if net}
        instances[clean(name)] = (cell, pins)
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((clean(name), pin))
    return instances, loads, aliases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--source", required=True, action="append",
                        help="register whose output is an asynchronously asserted reset (repeatable)")
    parser.add_argument("--first-stage", required=True, help="pattern of synchronizers' first stages")
    parser.add_argument("--named", action="append", default=[],
                        help="pattern of registers whose reads are named in the specification (repeatable)")
    args = parser.parse_args()

    instances, loads, aliases = read_netlist(args.netlist)
    if not instances:
        sys.exit(f"reset_reads: FAIL, no instance read from {args.netlist}")
    bad = 0
    total = 0
    named = 0
    used = set()
    for source in args.source:
        bad_here, reached, named_here = follow(source, instances, loads, aliases, args.first_stage, args.named, used)
        bad += bad_here
        total += reached
        named += named_here
    unused = [pattern for pattern in args.named if pattern not in used]
    if unused:
        print(f"reset_reads: named reads that match no register reached: {' '.join(unused)}")
    if bad:
        print(f"reset_reads: FAIL, {bad} register pins read an asynchronously asserted reset as data")
        sys.exit(1)
    if unused:
        print(f"reset_reads: FAIL, {len(unused)} named reads match no register reached")
        sys.exit(1)
    print(f"reset_reads: PASS, {total} register pins reached from {len(args.source)} sources, "
          f"each as a reset, a synchronizer's input or one of {named} named reads")


def follow(source, instances, loads, aliases, first_stage, named_patterns, used):
    if source not in instances:
        sys.exit(f"reset_reads: FAIL, no instance {source}")
    cell, pins = instances[source]
    outputs = [net for pin, net in pins.items() if pin in OUTPUT_PINS]
    if not outputs:
        sys.exit(f"reset_reads: FAIL, {source} ({cell}) drives no net")

    # Through combinational cells to register pins
    seen = set()
    front = list(outputs)
    reached = []
    while front:
        net = front.pop()
        if net in seen:
            continue
        seen.add(net)
        front.extend(aliases.get(net, []))
        for name, pin in loads.get(net, []):
            cell, cell_pins = instances[name]
            if any(fnmatch.fnmatch(cell, pattern) for pattern in REGISTER_CELLS):
                reached.append((name, pin, cell))
            elif cell.endswith(("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL")):
                front.extend(net for out, net in cell_pins.items() if out in OUTPUT_PINS)
            else:
                reached.append((name, pin, cell))

    if not reached:
        sys.exit(f"reset_reads: FAIL, the output of {source} reaches no register")
    bad = 0
    named = 0
    for name, pin, cell in sorted(reached):
        matches = [pattern for pattern in named_patterns if fnmatch.fnmatch(name, pattern)]
        if pin in ASYNC_PINS:
            kind = "reset"
        elif pin == "D" and fnmatch.fnmatch(name, first_stage):
            kind = "synchronizer"
        elif matches:
            kind = "named"
            named += 1
            used.update(matches)
        else:
            kind = "data"
            bad += 1
        print(f"reset_reads: {source} to {name}/{pin} ({cell}) {kind}")
    return bad, len(reached), named


if __name__ == "__main__":
    main()
