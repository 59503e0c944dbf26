#!/usr/bin/env python3
# ===========================================================================
# eco_cones.py : changed register cones between two top netlists
# ===========================================================================
"""Compare the released top's layout netlist with the patched top's synthesized netlist.

Every input pin of a register, clock gate or lane, and every output port, is a sink. A sink
changes when its function of the registers, lanes and input ports differs between the two
netlists under random values (registers are matched by instance name). The patch file lists
the new netlist's gates in the cones of the changed and new sinks, the new registers, and the
sinks to reconnect; the layout's ECO stage builds it from that list.
"""

import argparse
import gzip
import os
import random
import re
import shlex
import subprocess
import tempfile
import sys
from collections import defaultdict
from pathlib import Path

# ---------------------------------------------------------------------------
# Liberty functions
# ---------------------------------------------------------------------------


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                char = text[position]
                if char == "{":
                    depth += 1
                elif char == "}":
                    depth -= 1
                position += 1
            body = text[start:position]
            pins = {}
            sequential = bool(re.search(r"\n\s*(ff|latch|statetable)\s*\(", body))
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                pin_start = pin.end()
                pin_depth = 1
                pin_end = pin_start
                while pin_depth and pin_end < len(body):
                    if body[pin_end] == "{":
                        pin_depth += 1
                    elif body[pin_end] == "}":
                        pin_depth -= 1
                    pin_end += 1
                pin_body = body[pin_start:pin_end]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            cells[name] = {"pins": pins, "sequential": sequential}
    return cells


def compile_function(text):
    """Liberty function to a Python expression over pin names, on bit masks."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!()*&|+^']|\S", text)
    output = []
    previous = None
    for token in tokens:
        operand_end = previous is not None and (re.match(r"[A-Za-z_]", previous) or previous in (")", "'"))
        operand_start = re.match(r"[A-Za-z_]", token) or token in ("(", "!")
        if operand_end and operand_start:
            output.append("&")
        if token == "!":
            output.append("~")
        elif token in ("*", "&"):
            output.append("&")
        elif token in ("+", "|"):
            output.append("|")
        elif token == "^":
            output.append("^")
        elif token == "'":
            output[-1] = "(~" + output[-1] + ")"
        elif token in ("(", ")"):
            output.append(token)
        elif token in ("0", "1"):
            output.append("0" if token == "0" else "MASK")
        else:
            output.append("P[%r]" % token)
        previous = token
    if "^" in output:
        raise SystemExit("eco_cones: the function %r has an exclusive or, whose precedence this reader does not take" % text)
    return compile("(" + " ".join(output) + ") & MASK", text, "eval")


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------


class Netlist:
    def __init__(self, path, library):
        self.instances = {}
        self.ports = {}
        self.widths = {}
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for kind, width, names in re.findall(r"\b(input|output|wire)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", text):
            for name in names.split(","):
                name = name.strip()
                if not name:
                    continue
                if width:
                    high, low = (int(x) for x in re.findall(r"\d+", width))
                    self.widths[name] = (high, low)
                if kind != "wire":
                    self.ports[name] = kind
        if re.search(r"\bassign\b", text):
            raise SystemExit("eco_cones: %s has assign statements, which this reader does not take" % path)
        body = text[text.index(");") + 2:]
        for match in re.finditer(r"\n\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s*\((.*?)\);", body, re.S):
            master, name, connections = match.groups()
            if master in ("input", "output", "wire", "module", "endmodule"):
                continue
            name = name.lstrip("\\")
            pins = {}
            for pin, value in re.findall(r"\.([A-Za-z0-9_]+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", connections, re.S):
                bits = self.expand(value)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins["%s[%d]" % (pin, index)] = bit
            self.instances[name] = (master, pins)
        self.library = library
        self.port_bits = []
        for name, kind in self.ports.items():
            for bit in self.bits_of(name):
                self.port_bits.append((bit, kind))

    def bits_of(self, name):
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
        return [name]

    def expand(self, value):
        value = value.strip()
        if not value:
            return [None]
        if value.startswith("{"):
            parts = [part.strip() for part in value[1:-1].split(",")]
            bits = []
            for part in parts:
                bits.extend(self.expand(part))
            return bits
        constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-F_]+)", value)
        if constant:
            width = int(constant.group(1))
            number = int(constant.group(3).replace("_", ""), 2 if constant.group(2) == "b" else 16)
            return ["1'b%d" % ((number >> index) & 1) for index in reversed(range(width))]
        value = value.lstrip("\\")
        if re.search(r"\[\d+\]$", value) or value not in self.widths:
            return [value]
        return self.bits_of(value)

    def kind(self, name):
        master = self.instances[name][0]
        if master not in self.library:
            return "block"
        return "sequential" if self.library[master]["sequential"] else "gate"

    def pin_direction(self, name, pin):
        master = self.instances[name][0]
        if master in self.library:
            base = pin.split("[")[0]
            return self.library[master]["pins"].get(base, ("input", None))[0]
        return None


# ---------------------------------------------------------------------------
# Connectivity and evaluation
# ---------------------------------------------------------------------------


def lane_directions(netlists):
    """A lane pin is an output if it drives a net that no cell drives, in any netlist."""
    outputs = set()
    for netlist in netlists:
        driven = set()
        for name, (master, pins) in netlist.instances.items():
            if netlist.kind(name) == "block":
                continue
            for pin, net in pins.items():
                if netlist.pin_direction(name, pin) == "output":
                    driven.add(net)
        driven.update(bit for bit, kind in netlist.port_bits if kind == "input")
        for name, (master, pins) in netlist.instances.items():
            if netlist.kind(name) != "block":
                continue
            for pin, net in pins.items():
                if net is not None and not net.startswith("1'b") and net not in driven:
                    outputs.add((master, pin))
    return outputs


class Model:
    def __init__(self, netlist, block_outputs):
        self.netlist = netlist
        self.driver = {}
        self.loads = defaultdict(list)
        self.sources = {}
        for bit, kind in netlist.port_bits:
            if kind == "input":
                self.driver[bit] = ("port", bit)
                self.sources[("port", bit)] = bit
        for name, (master, pins) in netlist.instances.items():
            kind = netlist.kind(name)
            for pin, net in pins.items():
                if net is None:
                    continue
                if kind == "block":
                    output = (master, pin) in block_outputs
                else:
                    output = netlist.pin_direction(name, pin) == "output"
                if output:
                    self.driver[net] = (name, pin)
                    if kind != "gate":
                        self.sources[(name, pin)] = net
                else:
                    self.loads[net].append((name, pin))
        self.sinks = {}
        for name, (master, pins) in netlist.instances.items():
            kind = netlist.kind(name)
            if kind == "gate":
                continue
            for pin, net in pins.items():
                if net is None:
                    continue
                is_output = (master, pin) in block_outputs if kind == "block" else \
                    netlist.pin_direction(name, pin) == "output"
                if not is_output:
                    self.sinks[(name, pin)] = net
        for bit, kind in netlist.port_bits:
            if kind == "output":
                self.sinks[("port", bit)] = bit
        self.functions = {}
        for name, (master, pins) in netlist.instances.items():
            if netlist.kind(name) == "gate":
                for pin, (direction, function) in netlist.library[master]["pins"].items():
                    if direction == "output" and function:
                        self.functions[(master, pin)] = compile_function(function)
        self.order = self.topological()

    def topological(self):
        gates = [name for name in self.netlist.instances if self.netlist.kind(name) == "gate"]
        state = {}
        order = []
        for root in gates:
            if root in state:
                continue
            stack = [(root, False)]
            while stack:
                name, done = stack.pop()
                if done:
                    state[name] = 2
                    order.append(name)
                    continue
                if state.get(name) == 2:
                    continue
                if state.get(name) == 1:
                    raise SystemExit("eco_cones: combinational loop through %s" % name)
                state[name] = 1
                stack.append((name, True))
                master, pins = self.netlist.instances[name]
                for pin, net in pins.items():
                    if self.netlist.pin_direction(name, pin) == "output" or net is None:
                        continue
                    driver = self.driver.get(net)
                    if driver and driver[0] != "port" and self.netlist.kind(driver[0]) == "gate" \
                            and state.get(driver[0]) != 2:
                        stack.append((driver[0], False))
        return order

    def evaluate(self, source_values, mask):
        values = {"1'b0": 0, "1'b1": mask}
        for key, net in self.sources.items():
            values[net] = source_values(key)
        for name in self.order:
            master, pins = self.netlist.instances[name]
            inputs = {}
            for pin, net in pins.items():
                if self.netlist.pin_direction(name, pin) != "output":
                    if net not in values:
                        raise SystemExit("eco_cones: %s of %s is undriven" % (pin, name))
                    inputs[pin] = values[net]
            scope = {"P": inputs, "MASK": mask}
            for pin, net in pins.items():
                if self.netlist.pin_direction(name, pin) == "output" and net is not None:
                    values[net] = eval(self.functions[(master, pin)], scope)
        return values

    def support(self, gates, nets):
        """Sources that the given gates and nets read."""
        sources = set()
        for net in nets:
            driver = self.driver.get(net)
            if driver and (driver[0] == "port" or self.netlist.kind(driver[0]) != "gate"):
                sources.add(driver)
        for name in gates:
            for pin, net in self.netlist.instances[name][1].items():
                if self.netlist.pin_direction(name, pin) == "output" or net is None:
                    continue
                driver = self.driver.get(net)
                if driver and (driver[0] == "port" or self.netlist.kind(driver[0]) != "gate"):
                    sources.add(driver)
        return sources

    def evaluate_cone(self, gates, source_values, mask):
        members = set(gates)
        values = {"1'b0": 0, "1'b1": mask}
        for key, net in self.sources.items():
            values[net] = None
        for name in self.order:
            if name not in members:
                continue
            master, pins = self.netlist.instances[name]
            inputs = {}
            for pin, net in pins.items():
                if self.netlist.pin_direction(name, pin) == "output":
                    continue
                if values.get(net) is None:
                    driver = self.driver[net]
                    values[net] = source_values(driver)
                inputs[pin] = values[net]
            scope = {"P": inputs, "MASK": mask}
            for pin, net in pins.items():
                if self.netlist.pin_direction(name, pin) == "output" and net is not None:
                    values[net] = eval(self.functions[(master, pin)], scope)
        return values

    def cone(self, nets, stop=None):
        gates = []
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if stop and stop(net):
                continue
            driver = self.driver.get(net)
            if not driver or driver[0] == "port" or self.netlist.kind(driver[0]) != "gate":
                continue
            if driver[0] in seen:
                continue
            seen.add(driver[0])
            gates.append(driver[0])
            master, pins = self.netlist.instances[driver[0]]
            for pin, input_net in pins.items():
                if self.netlist.pin_direction(driver[0], pin) != "output" and input_net is not None:
                    stack.append(input_net)
        return gates


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------


def verilog_of(model, gates, output, sources, complement):
    """The cone of output over the given sources as a gate-level module, its output inverted if asked."""
    netlist = model.netlist
    inputs = {}
    for index, source in enumerate(sources):
        inputs[model.sources[source]] = "i%d" % index
    names = {}

    def name(net):
        if net in ("1'b0", "1'b1"):
            return net
        if net in inputs:
            return inputs[net]
        if net not in names:
            names[net] = "n%d" % len(names)
        return names[net]

    instances = []
    for index, gate in enumerate(gates):
        master, pins = netlist.instances[gate]
        connections = ", ".join(".%s(%s)" % (pin, name(net)) for pin, net in sorted(pins.items()) if net is not None)
        instances.append("  %s g%d (%s);" % (master, index, connections))
    top = name(output)
    ports = ["i%d" % index for index in range(len(sources))] + ["out"]
    lines = ["module cone (%s);" % ", ".join(ports)]
    lines += ["  input i%d;" % index for index in range(len(sources))]
    lines += ["  output out;"]
    lines += ["  wire %s;" % wire for wire in names.values()]
    lines += instances
    lines += ["  assign out = %s%s;" % ("~" if complement else "", top), "endmodule"]
    return "\n".join(lines) + "\n"


def equivalent(golden, candidate, libraries):
    """The equivalence checker on two cone modules: True or False, or None with the reason there is no verdict."""
    command = os.environ.get("CONE_EQUIV")
    if not command:
        return None, "no equivalence command is set (CONE_EQUIV)"
    with tempfile.TemporaryDirectory() as folder:
        golden_file = os.path.join(folder, "golden.v")
        candidate_file = os.path.join(folder, "candidate.v")
        Path(golden_file).write_text(golden)
        Path(candidate_file).write_text(candidate)
        arguments = shlex.split(command) + ["--golden", golden_file, "--candidate", candidate_file,
                                            "--work", os.path.join(folder, "run")]
        for library in libraries:
            arguments += ["--lib", library]
        try:
            result = subprocess.run(arguments, capture_output=True, text=True, timeout=300)
        except subprocess.TimeoutExpired:
            return None, "the check ran past 300 s"
    if result.returncode in (0, 1):
        return result.returncode == 0, None
    return None, (result.stdout + result.stderr)[-400:]


def scan_sink(key):
    """The layout's scan chains drive these, which the synthesized netlist ties to the scan ports."""
    name, pin = key
    if name == "port":
        return pin.startswith("scan_out")
    return pin.startswith("scan_in")


def exhaustive_pattern(index, width):
    """Values of source number index over all 2**n combinations, n sources in width = 2**n bits."""
    if index < 3:
        unit = (0xAA, 0xCC, 0xF0)[index]
        return int.from_bytes(bytes([unit]) * max(1, width // 8), "little")
    run = (1 << index) // 8
    return int.from_bytes((b"\x00" * run + b"\xff" * run) * (width // (2 * (1 << index))), "little")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--vectors", type=int, default=4096)
    parser.add_argument("--rounds", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--exhaustive", type=int, default=28)
    parser.add_argument("--layout-netlist", help="the released layout's netlist: only nets that it still holds are taken")
    args = parser.parse_args()

    library = read_liberty(args.lib)
    old = Netlist(args.old, library)
    new = Netlist(args.new, library)
    for netlist, path in ((old, args.old), (new, args.new)):
        unknown = {master for master, _ in netlist.instances.values() if master not in library} - {"vsu_lane"}
        if unknown:
            raise SystemExit("eco_cones: %s has cells without a Liberty view: %s" % (path, " ".join(sorted(unknown))))

    block_outputs = lane_directions([old, new])
    old_model = Model(old, block_outputs)
    new_model = Model(new, block_outputs)

    # Registers and blocks of both netlists, matched by name and master's function
    new_registers = sorted(name for name in new.instances if new.kind(name) != "gate" and name not in old.instances)
    lost_registers = sorted(name for name in old.instances if old.kind(name) != "gate" and name not in new.instances)
    if lost_registers:
        raise SystemExit("eco_cones: registers of the released netlist are gone: %s" % " ".join(lost_registers[:10]))

    rng = random.Random(args.seed)
    mask = (1 << args.vectors) - 1
    changed = set()
    old_signature = {}
    old_complement = {}
    new_signature = {}
    for round_number in range(args.rounds):
        table = {}

        # Rounds alternate even values with values biased towards 0 or 1 for every source, so that
        # decodes of wide fields (an address index, a size) are met often enough.
        bias = round_number % 3

        def source_values(key):
            if key not in table:
                value = rng.getrandbits(args.vectors)
                for _ in range(2 if bias else 0):
                    other = rng.getrandbits(args.vectors)
                    value = value & other if bias == 1 else value | other
                table[key] = value
            return table[key]

        old_values = old_model.evaluate(source_values, mask)
        new_values = new_model.evaluate(source_values, mask)
        for net, value in old_values.items():
            old_signature[net] = hash((old_signature.get(net), value))
            old_complement[net] = hash((old_complement.get(net), value ^ mask))
        for net, value in new_values.items():
            new_signature[net] = hash((new_signature.get(net), value))
        if round_number == 0:
            new_first = dict(new_values)
        for key, net in new_model.sinks.items():
            if key[0] in new_registers or scan_sink(key):
                continue
            if key not in old_model.sinks:
                changed.add(key)
                continue
            if new_values.get(net) != old_values.get(old_model.sinks[key]):
                changed.add(key)

    # Sinks that random values found equal are compared over every input combination where the two
    # cones read few enough sources.
    exhaustive = 0
    for key, net in sorted(new_model.sinks.items()):
        if key[0] in new_registers or key in changed or key not in old_model.sinks or scan_sink(key):
            continue
        old_net = old_model.sinks[key]
        new_gates = new_model.cone([net])
        old_gates = old_model.cone([old_net])
        sources = sorted(new_model.support(new_gates, [net]) | old_model.support(old_gates, [old_net]))
        if len(sources) > args.exhaustive or not (new_gates or old_gates):
            continue
        width = 1 << len(sources)
        mask = (1 << width) - 1
        patterns = {source: exhaustive_pattern(index, width) & mask for index, source in enumerate(sources)}

        def exhaustive_values(driver):
            return patterns[driver]

        new_value = new_model.evaluate_cone(new_gates, exhaustive_values, mask).get(net)
        old_value = old_model.evaluate_cone(old_gates, exhaustive_values, mask).get(old_net)
        if new_value is None:
            new_value = patterns.get(new_model.driver.get(net))
        if old_value is None:
            old_value = patterns.get(old_model.driver.get(old_net))
        exhaustive += 1
        if new_value != old_value:
            changed.add(key)
    print("eco_cones: %d sinks compared over every combination of up to %d sources" % (exhaustive, args.exhaustive))

    # Sinks of the patch and their cones in the new netlist
    sinks = sorted(changed) + sorted(key for key in new_model.sinks if key[0] in new_registers)
    clock_pins = {"CLK"}
    cone_roots = [new_model.sinks[key] for key in sinks if key[1] not in clock_pins]
    # A net of the patched logic that carries the same values as a net of the released netlist is
    # taken from the layout, which still holds that net, and its cone is not copied. Register and
    # port nets are sources already; constants stay in the patch.
    layout_nets = None
    if args.layout_netlist:
        layout_text = Path(args.layout_netlist).read_text()
        layout_nets = set(re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?\\?(\S+?)\s*;", layout_text, re.M))
        if not layout_nets:
            raise SystemExit("eco_cones: no nets read from %s" % args.layout_netlist)
    released = {}
    complemented = {}
    for net, signature in old_signature.items():
        driver = old_model.driver.get(net)
        if layout_nets is not None and net not in layout_nets:
            continue
        if driver and driver[0] != "port" and old.kind(driver[0]) == "gate":
            released.setdefault(signature, net)
            complemented.setdefault(old_complement[net], net)
    reused = {}
    inverted = {}
    rejected = set()

    # Random values match a rarely set net, a decode of a wide field say, with any other such net, so
    # a match is taken only where it is proved: over every input combination where the two cones read
    # few enough sources, else by the equivalence checker on the two cones. Matches by
    # random values alone let the staging register differ from the RTL in states that no test reaches.
    def same_function(net, match, complement):
        new_gates = new_model.cone([net])
        old_gates = old_model.cone([match])
        sources = sorted(new_model.support(new_gates, [net]) | old_model.support(old_gates, [match]))
        if len(sources) <= args.exhaustive:
            width = 1 << len(sources)
            full = (1 << width) - 1
            patterns = {source: exhaustive_pattern(index, width) & full for index, source in enumerate(sources)}
            new_value = new_model.evaluate_cone(new_gates, lambda driver: patterns[driver], full).get(net)
            old_value = old_model.evaluate_cone(old_gates, lambda driver: patterns[driver], full).get(match)
            return new_value == (old_value ^ full if complement else old_value)
        verdict, reason = equivalent(verilog_of(old_model, old_gates, match, sources, complement),
                                     verilog_of(new_model, new_gates, net, sources, False), args.lib)
        if verdict is None:
            raise SystemExit("eco_cones: the equivalence check of %s and %s ended without a verdict: %s" % (net, match, reason))
        return verdict

    def stop(net):
        if net in reused:
            return True
        driver = new_model.driver.get(net)
        if not driver or driver[0] == "port" or new.kind(driver[0]) != "gate":
            return False
        if not new.instances[driver[0]][1] or all(
                value in ("1'b0", "1'b1") for pin, value in new.instances[driver[0]][1].items()
                if new.pin_direction(driver[0], pin) != "output"):
            return False
        complement = False
        match = released.get(new_signature.get(net))
        if match is None:
            match = complemented.get(new_signature.get(net))
            complement = True
            if match is None:
                return False
        if not same_function(net, match, complement):
            rejected.add(net)
            return False
        if complement:
            inverted[net] = match
        reused[net] = match
        return True

    gates = new_model.cone(cone_roots, stop)
    for key in sinks:
        if key[1] in clock_pins and key[0] not in new_registers:
            raise SystemExit("eco_cones: the clock of %s changed, which the ECO does not carry" % key[0])

    gate_set = set(gates)
    internal_nets = set()
    for name in gates:
        for pin, net in new.instances[name][1].items():
            if new.pin_direction(name, pin) == "output":
                internal_nets.add(net)

    def reference(net):
        if net in ("1'b0", "1'b1"):
            raise SystemExit("eco_cones: a constant reaches a patched pin directly")
        if net in inverted:
            return "inverse " + reused[net]
        if net in reused:
            return "net " + reused[net]
        if net in internal_nets:
            return "new " + net
        driver = new_model.driver.get(net)
        if driver is None:
            raise SystemExit("eco_cones: net %s has no driver" % net)
        if driver[0] == "port":
            return "port " + driver[1]
        if driver[0] in new_registers:
            return "flop %s %s" % driver
        return "pin %s %s" % driver

    lines = ["# Generated by scripts/eco_cones.py from %s and %s" % (args.old, args.new)]
    lines.append("# register  NAME MASTER")
    lines.append("# gate      NAME MASTER")
    lines.append("# connect   INSTANCE PIN REFERENCE, a reference being new NET, net NET (of the released layout), port BIT, pin INSTANCE PIN, flop INSTANCE PIN or tie VALUE")
    lines.append("# sink      INSTANCE PIN REFERENCE, an existing pin to move to the patched logic")
    for name in new_registers:
        lines.append("register %s %s" % (name, new.instances[name][0]))
    for name in sorted(gates):
        lines.append("gate %s %s" % (name, new.instances[name][0]))
    for name in new_registers + sorted(gates):
        for pin, net in sorted(new.instances[name][1].items()):
            if net is None:
                continue
            if name in gate_set and new.pin_direction(name, pin) == "output":
                lines.append("connect %s %s new %s" % (name, pin, net))
            elif name in new_registers and new.pin_direction(name, pin) == "output":
                lines.append("connect %s %s new %s" % (name, pin, net))
                internal_nets.add(net)
            elif net in ("1'b0", "1'b1"):
                lines.append("connect %s %s tie %s" % (name, pin, net[-1]))
            else:
                lines.append("connect %s %s %s" % (name, pin, reference(net)))
    for key in sinks:
        if key[0] in new_registers:
            continue
        lines.append("sink %s %s %s" % (key[0], key[1], reference(new_model.sinks[key])))
    Path(args.patch).write_text("\n".join(lines) + "\n")

    # Figures of the change
    old_sinks_of = defaultdict(list)
    for key in changed:
        old_sinks_of[key[0]].append(key[1])
    old_cone = old_model.cone([old_model.sinks[key] for key in changed if key in old_model.sinks])
    # Gates of the old cone still used by an unchanged sink stay
    kept_roots = [net for key, net in old_model.sinks.items() if key not in changed] + sorted(set(reused.values()))
    kept = set(old_model.cone(kept_roots))
    dead = [name for name in old_cone if name not in kept]
    print("eco_cones: %d new registers, %d changed sinks on %d instances, %d gates in the new cones, "
          "%d nets taken from the released netlist (%d of them inverted, %d matches refused), %d gates of the released netlist dead"
          % (len(new_registers), len(changed), len(old_sinks_of), len(gates), len(set(reused.values())),
             len(set(inverted.values())), len(rejected), len(dead)))
    for name in sorted(old_sinks_of):
        print("eco_cones: changed %s %s" % (name, " ".join(sorted(old_sinks_of[name]))))
    for name in new_registers:
        print("eco_cones: new %s %s" % (name, new.instances[name][0]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
