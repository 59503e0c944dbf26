#!/usr/bin/env python3
# ===========================================================================
# scan_shift.py : scan chain tracing and shift bench set-up
# ===========================================================================

import argparse
import fnmatch
import os
import re
import sys

# ---------------------------------------------------------------------------
# Kit cell classes
# ---------------------------------------------------------------------------
SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_\w+$")
STATE_CELL = re.compile(r"^(DFF|SDF|DHL|DLL)\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(CK)?INV\w*_ASAP7_75t_\w+$")
# Spare flops join no chain; their instances carry this prefix.
SPARE_PREFIX = "spare_"
KIT_SUFFIXES = ("R", "L", "SL")


# ---------------------------------------------------------------------------
# Netlist reading
# ---------------------------------------------------------------------------
TOKEN = re.compile(
    r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)"
    r"|\\\S+"
    r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d+"
    r"|\S",
    re.S,
)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []


class Reader:
    def __init__(self, text, source):
        self.tokens = [
            token[1:] if token.startswith("\\") else token
            for token in TOKEN.findall(text)
            if not token.startswith(("//", "/*", "(*"))
        ]
        self.position = 0
        self.source = source

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise SystemExit(f"scan_shift: {self.source}: unexpected end of file")
        if expected is not None and token != expected:
            raise SystemExit(f"scan_shift: {self.source}: expected '{expected}', found '{token}'")
        self.position += 1
        return token

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return (msb, lsb)

    def expression(self):
        token = self.take()
        if token == "{":
            parts = []
            if self.peek() != "}":
                parts.append(self.expression())
                while self.peek() == ",":
                    self.take(",")
                    parts.append(self.expression())
            self.take("}")
            return ("concat", parts)
        if "'" in token:
            return ("const", token)
        if token.isdigit():
            return ("const", f"32'd{token}")
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            lsb = msb
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
            self.take("]")
            return ("select", token, msb, lsb)
        return ("name", token)

    def skip_statement(self):
        while self.take() != ";":
            pass

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            raise SystemExit(f"scan_shift: {self.source}: module parameters are not read")
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire", "supply0", "supply1"):
                if self.peek() in ("wire", "logic", "reg"):
                    self.take()
                bits = self.range()
                while True:
                    name = self.take()
                    if bits:
                        module.ranges[name] = bits
                    if token in ("input", "output", "inout"):
                        module.direction[name] = token
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right))
            elif token in ("reg", "parameter", "localparam", "specify"):
                raise SystemExit(f"scan_shift: {self.source}: '{token}' in module {module.name} is not structural")
            else:
                master = token
                if self.peek() == "#":
                    self.take("#")
                    depth = 0
                    while True:
                        part = self.take()
                        depth += part == "("
                        depth -= part == ")"
                        if depth == 0:
                            break
                name = self.take()
                pins = {}
                self.take("(")
                while self.peek() != ")":
                    if self.peek() == ",":
                        self.take(",")
                        continue
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.expression() if self.peek() != ")" else None
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances.append((master, name, pins))

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token == "module":
                module = self.module()
                found[module.name] = module
        return found


# ---------------------------------------------------------------------------
# Flattening
# ---------------------------------------------------------------------------
class Nets:
    def __init__(self):
        self.parent = {}

    def find(self, name):
        self.parent.setdefault(name, name)
        root = name
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[name] != root:
            self.parent[name], name = root, self.parent[name]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("1'b"):
                first, second = second, first
            self.parent[second] = first


def bits_of(expression, module, prefix):
    kind = expression[0]
    if kind == "concat":
        bits = []
        for part in expression[1]:
            bits.extend(bits_of(part, module, prefix))
        return bits
    if kind == "const":
        match = re.match(r"(\d*)'[sS]?([bBoOdDhH])(.*)", expression[1])
        width = int(match.group(1) or 32)
        base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
        digits = match.group(3).replace("_", "")
        if re.search(r"[xXzZ?]", digits):
            return ["1'bx"] * width
        value = int(digits, base)
        return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]
    name = expression[1]
    if kind == "select":
        step = 1 if expression[2] >= expression[3] else -1
        return [f"{prefix}{name}[{bit}]" for bit in range(expression[2], expression[3] - step, -step)]
    if name in module.ranges:
        msb, lsb = module.ranges[name]
        step = 1 if msb >= lsb else -1
        return [f"{prefix}{name}[{bit}]" for bit in range(msb, lsb - step, -step)]
    return [f"{prefix}{name}"]


def flatten(modules, name, prefix, nets, cells):
    module = modules[name]
    for left, right in module.assigns:
        for target, source in zip(bits_of(left, module, prefix), bits_of(right, module, prefix)):
            nets.join(source, target)
    for master, instance, pins in module.instances:
        path = f"{prefix}{instance}"
        if master in modules:
            child = modules[master]
            for pin, expression in pins.items():
                if expression is None:
                    continue
                outer = bits_of(expression, module, prefix)
                inner = bits_of(("name", pin), child, f"{path}/")
                if len(outer) != len(inner):
                    raise SystemExit(f"scan_shift: {path}.{pin}: {len(outer)} bits on a port of {len(inner)}")
                for first, second in zip(outer, inner):
                    nets.join(first, second)
            flatten(modules, master, f"{path}/", nets, cells)
        else:
            cells.append((path, master, {
                pin: bits_of(expression, module, prefix)
                for pin, expression in pins.items() if expression is not None
            }))


# ---------------------------------------------------------------------------
# Chain tracing
# ---------------------------------------------------------------------------
def port_bits(module, port):
    return bits_of(("name", port), module, "")


def trace(arguments):
    modules = {}
    for netlist in arguments.netlist:
        with open(netlist) as handle:
            modules.update(Reader(handle.read(), netlist).modules())
    if arguments.top not in modules:
        raise SystemExit(f"scan_shift: no module {arguments.top} in the netlists")
    top = modules[arguments.top]
    nets = Nets()
    cells = []
    flatten(modules, arguments.top, "", nets, cells)

    # Loads of every net
    loads = {}
    outputs = {}
    for path, master, pins in cells:
        for pin, bits in pins.items():
            for bit in bits:
                loads.setdefault(nets.find(bit), []).append((path, master, pin))
        outputs[path] = {pin: [nets.find(bit) for bit in bits] for pin, bits in pins.items()}

    # Each chain from its input bit to the scan output it reaches
    scan_inputs = port_bits(top, arguments.scan_in)
    scan_outputs = port_bits(top, arguments.scan_out)
    port_of_net = {}
    for bit in scan_outputs:
        port_of_net.setdefault(nets.find(bit), []).append(bit)
    if len(scan_inputs) != len(scan_outputs):
        raise SystemExit(f"scan_shift: {len(scan_inputs)} scan inputs against {len(scan_outputs)} scan outputs")
    chains = []
    errors = []
    in_chain = {}
    for chain, (start, end) in enumerate(zip(reversed(scan_inputs), reversed(scan_outputs))):
        net = nets.find(start)
        flops = []
        inverters = 0
        reached = None
        while reached is None:
            frontier = [(net, 0)]
            found = []
            seen = set()
            while frontier:
                current, passed = frontier.pop()
                if current in seen:
                    continue
                seen.add(current)
                for bit in port_of_net.get(current, []):
                    found.append(("port", bit, passed))
                for path, master, pin in loads.get(current, []):
                    if SCAN_FLOP.match(master) and pin == "SI":
                        found.append(("flop", path, passed))
                    elif BUFFER.match(master) and pin == "A":
                        frontier.append((outputs[path]["Y"][0], passed))
                    elif INVERTER.match(master) and pin == "A":
                        frontier.append((outputs[path]["Y"][0], passed + 1))
            if len(found) != 1:
                what = ", ".join(f"{kind} {name}" for kind, name, _ in found) or "nothing"
                errors.append(f"chain {chain}: after {len(flops)} flops the shift path reaches {what}")
                break
            kind, name, passed = found[0]
            inverters += passed
            if kind == "port":
                reached = name
            elif name in in_chain:
                errors.append(f"chain {chain}: {name} is already in chain {in_chain[name]}")
                break
            else:
                in_chain[name] = chain
                flops.append(name)
                if "QN" not in outputs[name]:
                    errors.append(f"chain {chain}: {name} has no QN output")
                    break
                net = outputs[name]["QN"][0]
        if reached is not None and reached != end:
            errors.append(f"chain {chain}: enters at {start} and leaves at {reached}, not {end}")
        # Every scan flop of the kit has QN only, so each one inverts
        inversions = len(flops) + inverters
        chains.append({"chain": chain, "in": start, "out": reached, "length": len(flops),
                       "inverters": inverters, "inversions": inversions})

    # State cells outside the chains
    outside = []
    spares = []
    for path, master, _ in cells:
        if STATE_CELL.match(master) and path not in in_chain and path.split("/")[-1].startswith(SPARE_PREFIX):
            spares.append(path)
            continue
        if STATE_CELL.match(master) and path not in in_chain:
            allowed = any(fnmatch.fnmatchcase(master, pattern) for pattern in arguments.allow_outside)
            outside.append((path, master, allowed))
            if not allowed:
                errors.append(f"{path} ({master}) is outside the chains")

    # Report
    os.makedirs(arguments.out, exist_ok=True)
    lines = []
    for entry in chains:
        lines.append(f"chain {entry['chain']:>2}  {entry['in']:<14} {str(entry['out']):<14} "
                     f"length {entry['length']:>5}  inverters {entry['inverters']:>2}  "
                     f"inversions {entry['inversions']:>5} ({'inverted' if entry['inversions'] % 2 else 'true'})")
    lines.append(f"flops in chains {len(in_chain)}")
    lines.append(f"flops outside the chains {len(outside)}")
    lines.append(f"spare flops exempt {len(spares)}")
    for path, master, allowed in outside:
        lines.append(f"  {path} ({master}){'' if allowed else ' not allowed'}")
    for error in errors:
        lines.append(f"error: {error}")
    with open(os.path.join(arguments.out, "chains.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines[:len(chains) + 3 + min(len(outside), 20)]:
        print(f"scan: {line}")
    if len(outside) > 20:
        print(f"scan:   and {len(outside) - 20} more, listed in chains.txt")
    for error in errors[:20]:
        print(f"scan: error: {error}")
    if len(errors) > 20:
        print(f"scan: error: and {len(errors) - 20} more, listed in chains.txt")
    if errors:
        return 1

    write_bench(arguments, top, chains)
    return 0


# ---------------------------------------------------------------------------
# Bench set-up
# ---------------------------------------------------------------------------
def write_bench(arguments, top, chains):
    count = len(chains)
    connections = []
    for port in top.ports:
        direction = top.direction.get(port)
        if port == arguments.scan_in:
            value = "chain_in"
        elif port == arguments.scan_out:
            value = "chain_out"
        elif direction == "output":
            value = ""
        elif port in arguments.clock:
            value = "scan_clock"
        elif port in arguments.high:
            value = "'1"
        else:
            value = "'0"
        connections.append(f"    .{port} ({value})")
    lengths = ", ".join(str(entry["length"]) for entry in chains)
    inverted = ", ".join(str(entry["inversions"] % 2) for entry in chains)
    text = [
        f"// {os.path.basename(__file__)} wrote this file from {', '.join(arguments.netlist)}",
        f"localparam int Chains       = {count};",
        f"localparam int Length [{count}]   = '{{{lengths}}};",
        f"localparam bit Inverted [{count}] = '{{{inverted}}};",
        f"localparam int Longest      = {max(entry['length'] for entry in chains)};",
        "",
        "logic               scan_clock;",
        f"logic [{count - 1}:0] chain_in;",
        f"wire  [{count - 1}:0] chain_out;",
        "",
        f"{arguments.top} dut (",
        ",\n".join(connections),
        ");",
        "",
    ]
    with open(os.path.join(arguments.out, "scan_dut.svh"), "w") as handle:
        handle.write("\n".join(text))


# ---------------------------------------------------------------------------
# Kit models for every threshold
# ---------------------------------------------------------------------------
def models(arguments):
    primitives = {}
    bodies = []
    names = sorted(os.listdir(arguments.kit))
    sources = [name for name in names if re.match(r"asap7sc7p5t_\w+_RVT_TT_\d+\.v$", name)] + ["empty.v"]
    for name in sources:
        with open(os.path.join(arguments.kit, name)) as handle:
            text = handle.read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+\w+.*?^endmodule", text, re.S | re.M):
            bodies.append(match.group(0))
    if not bodies:
        raise SystemExit(f"scan_shift: no cell models in {arguments.kit}")

    # The kit ships the regular threshold only; the others share its function.
    with open(arguments.out, "w") as handle:
        handle.write(f"// {os.path.basename(__file__)} wrote this file from {arguments.kit}\n")
        handle.write("`timescale 1ns/1ps\n\n")
        for body in primitives.values():
            handle.write(body + "\n\n")
        for suffix in KIT_SUFFIXES:
            for body in bodies:
                handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", body) + "\n\n")
    print(f"scan: {len(bodies)} cell models for {len(KIT_SUFFIXES)} thresholds in {arguments.out}")
    return 0


# ---------------------------------------------------------------------------
# Command line
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Scan chain tracing and shift bench set-up.")
    commands = parser.add_subparsers(dest="command", required=True)

    kit = commands.add_parser("models", help="cell models for every threshold")
    kit.add_argument("--kit", required=True, help="folder of the kit's cell models")
    kit.add_argument("--out", required=True)

    chains = commands.add_parser("trace", help="trace the chains and write the bench set-up")
    chains.add_argument("--top", required=True)
    chains.add_argument("--netlist", action="append", required=True)
    chains.add_argument("--out", required=True)
    chains.add_argument("--scan-in", default="scan_in")
    chains.add_argument("--scan-out", default="scan_out")
    chains.add_argument("--clock", action="append", default=[])
    chains.add_argument("--high", action="append", default=[], help="inputs held at 1 while shifting")
    chains.add_argument("--allow-outside", action="append", default=[], help="cells that may stay outside the chains")

    arguments = parser.parse_args()
    if arguments.command == "models":
        return models(arguments)
    return trace(arguments)


if __name__ == "__main__":
    sys.exit(main())
