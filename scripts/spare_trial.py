#!/usr/bin/env python3
# ===========================================================================
# spare_trial.py : metal-only change mapped onto spare cells
# ===========================================================================
"""Map a change that stops a register at all ones onto the base layout's spare cells."""

import argparse
import json
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_cones import (Model, Netlist, equivalent, exhaustive_pattern, lane_directions, read_liberty,  # noqa: E402
                       scan_sink, verilog_of)

SPARE_NAME = re.compile(r"^spare_(\w+?)_(inv|buf|nand2|nor2|nand4|nor4|aoi22|oai22|ao22|xor2|flop)_?(\d+)$")
REGISTER_BIT = re.compile(r"^(.*)\[(\d+)\]([^\[\]]*)$")
MAX_TABLE_INPUTS = 12


def fail(message):
    raise SystemExit("spare_trial: FAIL " + message)


# ---------------------------------------------------------------------------
# Random values shared by all netlists
# ---------------------------------------------------------------------------


class Rounds:
    """Source values of each round, the same for every netlist that reads the same source."""

    def __init__(self, rounds, vectors, seed):
        self.rng = random.Random(seed)
        self.vectors = vectors
        self.mask = (1 << vectors) - 1
        self.tables = [{} for _ in range(rounds)]

    def values(self, number):
        table = self.tables[number]
        # Every third round leans each source to 1, so that wide all-ones states are met, and every
        # third to 0.
        bias = number % 3

        def value_of(key):
            if key not in table:
                value = self.rng.getrandbits(self.vectors)
                for _ in range(3 if bias else 0):
                    other = self.rng.getrandbits(self.vectors)
                    value = value | other if bias == 1 else value & other
                table[key] = value
            return table[key]
        return value_of


def load(paths, library, exclude=None):
    netlists = []
    for path in paths:
        netlist = Netlist(path, library)
        if exclude:
            for name in [name for name in netlist.instances if exclude.match(name)]:
                del netlist.instances[name]
        unknown = {master for master, _ in netlist.instances.values() if master not in library} - {"vsu_lane"}
        if unknown:
            fail("%s has cells without a Liberty view: %s" % (path, " ".join(sorted(unknown))))
        netlists.append(netlist)
    return netlists


def changed_sinks(base_model, patched_model, rounds):
    changed = set()
    for number in range(len(rounds.tables)):
        value_of = rounds.values(number)
        base_values = base_model.evaluate(value_of, rounds.mask)
        patched_values = patched_model.evaluate(value_of, rounds.mask)
        for key, net in patched_model.sinks.items():
            if scan_sink(key) or key not in base_model.sinks:
                continue
            if patched_values.get(net) != base_values.get(base_model.sinks[key]):
                changed.add(key)
    return changed


# ---------------------------------------------------------------------------
# Logic step
# ---------------------------------------------------------------------------


def register_bits(netlist, model, sinks):
    """Changed register sinks grouped by register name, with each bit's source key and polarity."""
    groups = defaultdict(dict)
    for name, pin in sinks:
        match = REGISTER_BIT.match(name)
        if name == "port" or not match or netlist.kind(name) != "sequential":
            fail("changed sink %s %s is not a bit of a register, which this trial does not map" % (name, pin))
        groups[match.group(1)][int(match.group(2))] = name
    result = {}
    for group, bits in groups.items():
        width = max(bits) + 1
        if sorted(bits) != list(range(width)):
            fail("register %s changes on bits %s only" % (group, sorted(bits)))
        sources = []
        for index in range(width):
            name = bits[index]
            pins = netlist.instances[name][1]
            if "QN" in pins and pins["QN"] is not None:
                sources.append(((name, "QN"), True))
            elif "Q" in pins and pins["Q"] is not None:
                sources.append(((name, "Q"), False))
            else:
                fail("register %s has no output net" % name)
        result[group] = sources
    return result


def whole_registers(netlist, patched_model, base_model, sinks):
    """Every bit of a register that changes on some bits, since random values can miss the rest.

    A register that loads data changes a bit only where the data differs from its all-ones state, which
    random values rarely meet on every bit. The enable found later is then held to the patched next state
    on every bit, over the same random values."""
    registers = defaultdict(list)
    for name in netlist.instances:
        match = REGISTER_BIT.match(name)
        if match and netlist.kind(name) == "sequential":
            registers[(match.group(1), match.group(3))].append(name)
    seen = defaultdict(set)
    for name, pin in sinks:
        match = REGISTER_BIT.match(name)
        if name != "port" and match and netlist.kind(name) == "sequential":
            seen[(match.group(1), match.group(3), pin)].add(name)
    whole = set(sinks)
    for (group, suffix, pin), names in sorted(seen.items()):
        keys = [(name, pin) for name in registers[(group, suffix)]
                if (name, pin) in base_model.sinks and (name, pin) in patched_model.sinks]
        whole.update(keys)
        if len(keys) > len(names):
            print("spare_trial: %s changed on %d of its %d bits in random values, taken whole" % (
                group, len(names), len(keys)))
    return whole


def all_ones(bits, value_of, mask):
    full = mask
    for key, inverted in bits:
        value = value_of(key)
        full &= (value ^ mask) if inverted else value
    return full


def carry_net(model, bits, rounds, base_values_of, libraries, limit=None):
    """The released net that equals the AND of the most low bits of the register, or its complement."""
    signature = defaultdict(int)
    targets = {}
    for number in range(len(rounds.tables)):
        value_of = rounds.values(number)
        values = base_values_of(number)
        for net, value in values.items():
            signature[net] = hash((signature[net], value))
        running = rounds.mask
        for index, (key, inverted) in enumerate(bits[:-1]):
            value = value_of(key)
            running &= (value ^ rounds.mask) if inverted else value
            targets[index] = (hash((targets.get(index, (0, 0))[0], running)),
                              hash((targets.get(index, (0, 0))[1], running ^ rounds.mask)))
    by_signature = {}
    for net, value in signature.items():
        driver = model.driver.get(net)
        if driver and driver[0] != "port" and model.netlist.kind(driver[0]) == "gate":
            by_signature.setdefault(value, net)
    for index in sorted(targets, reverse=True):
        if index < 1:
            break
        if limit is not None and index > limit:
            continue
        for complement, target in ((False, targets[index][0]), (True, targets[index][1])):
            net = by_signature.get(target)
            if net and proved_and(model, net, bits[:index + 1], complement, libraries):
                return net, index, complement
    return None


def proved_and(model, net, bits, complement, libraries):
    """The equivalence checker's proof that the cone of net is the AND of the given bits, or its complement."""
    gates = model.cone([net])
    support = model.support(gates, [net])
    keys = [key for key, _ in bits]
    if support != set(keys):
        return False
    terms = " & ".join(("~i%d" if inverted else "i%d") % index for index, (_, inverted) in enumerate(bits))
    ports = ["i%d" % index for index in range(len(keys))] + ["out"]
    reference = ["module cone (%s);" % ", ".join(ports)]
    reference += ["  input i%d;" % index for index in range(len(keys))]
    reference += ["  output out;", "  assign out = %s(%s);" % ("~" if complement else "", terms), "endmodule"]
    verdict, reason = equivalent("\n".join(reference) + "\n", verilog_of(model, gates, net, keys, False), libraries)
    if verdict is None:
        fail("the proof of carry net %s ended without a verdict: %s" % (net, reason))
    return verdict


def net_support(model, net):
    return model.support(model.cone([net]), [net])


def exchange_ties(netlist, pairs):
    """A revision bit's metal fix: the two tie cells of a pair trade their output nets."""
    for first, second in pairs or []:
        for name in (first, second):
            if name not in netlist.instances or not netlist.instances[name][0].startswith("TIE"):
                fail("tie cell %s is not in the base" % name)
        first_pins = netlist.instances[first][1]
        second_pins = netlist.instances[second][1]
        first_pin = next(iter(first_pins))
        second_pin = next(iter(second_pins))
        first_pins[first_pin], second_pins[second_pin] = second_pins[second_pin], first_pins[first_pin]
        print("spare_trial: tie cells %s and %s exchange their nets" % (first, second))


def logic_step(args):
    library = read_liberty(args.lib)
    spares = re.compile(r"^spare_")
    base, patched = load([args.base, args.patched], library, exclude=None)
    for name in [name for name in base.instances if spares.match(name)]:
        del base.instances[name]
    exchange_ties(base, args.exchange)
    outputs = lane_directions([base, patched])
    base_model = Model(base, outputs)
    patched_model = Model(patched, outputs)
    rounds = Rounds(args.rounds, args.vectors, args.seed)

    changed = changed_sinks(base_model, patched_model, rounds)
    if not changed:
        fail("the patched synthesis has no changed sink against %s" % args.base)
    changed = whole_registers(base, patched_model, base_model, changed)
    groups = register_bits(base, base_model, changed)
    print("spare_trial: %d changed sinks in %d registers: %s" % (
        len(changed), len(groups), " ".join("%s[%d]" % (group, len(bits)) for group, bits in sorted(groups.items()))))

    cache = {}
    patched_cache = {}

    def base_values_of(number):
        if number not in cache:
            cache[number] = base_model.evaluate(rounds.values(number), rounds.mask)
        return cache[number]

    # Gates that serve only the changed registers; their inputs are where new logic can enter.
    group_sinks = {group: [key for key in changed if REGISTER_BIT.match(key[0]).group(1) == group] for group in groups}
    other_nets = [net for key, net in base_model.sinks.items() if key not in changed]
    shared = set(base_model.cone(other_nets))

    inputs = {}
    outputs_plan = []
    module_lines = []
    plan_groups = []

    def port_for(net):
        if net not in inputs:
            inputs[net] = "in_%d" % len(inputs)
        return inputs[net]

    for group, bits in sorted(groups.items()):
        sink_nets = [base_model.sinks[key] for key in group_sinks[group]]
        cone = base_model.cone(sink_nets)
        exclusive = set(cone) - shared
        bit_keys = {key for key, _ in bits}
        candidates = sorted(base_model.support(cone, sink_nets) - bit_keys, key=str)

        # The enable: a source that, gated by the all-ones detect, gives the patched next state.
        found = []
        for key in candidates:
            for operation in ("and", "or"):
                agree = True
                full_seen = 0
                for number in range(len(rounds.tables)):
                    value_of = rounds.values(number)
                    full = all_ones(bits, value_of, rounds.mask)
                    full_seen |= full

                    def gated(source, value_of=value_of, full=full):
                        value = value_of(source)
                        if source != key:
                            return value
                        return value & ~full & rounds.mask if operation == "and" else value | full
                    values = base_model.evaluate_cone(cone, gated, rounds.mask)
                    if number not in patched_cache:
                        patched_cache[number] = patched_model.evaluate(value_of, rounds.mask)
                    patched_values = patched_cache[number]
                    for sink in group_sinks[group]:
                        net = base_model.sinks[sink]
                        value = values.get(net)
                        if value is None:
                            value = gated(base_model.driver[net]) if base_model.driver[net] in base_model.sources \
                                else None
                        if value != patched_values[patched_model.sinks[sink]]:
                            agree = False
                            break
                    if not agree:
                        break
                if agree:
                    if not full_seen:
                        fail("no random value set %s to all ones, so its enable is not shown" % group)
                    found.append((key, operation))
        if not found:
            fail("no source of %s's next state, gated by its all-ones detect, gives the patched next state" % group)
        # Where several sources feed one enable (a valid bit and its reset gate), the least loaded one
        # is taken, which is the enable's own flop rather than a reset.
        enable_key, operation = min(found, key=lambda item: (len(base_model.loads[base_model.sources[item[0]]]), str(item)))
        enable_net = base_model.sources[enable_key]
        print("spare_trial: %s: enable %s %s (%s the all-ones detect)" % (
            group, enable_key[0], enable_key[1], "and-not" if operation == "and" else "or"))

        # The all-ones detect, from the incrementer's carry where the base holds it
        carry = carry_net(base_model, bits, rounds, base_values_of, args.lib, args.carry_limit) if not args.no_carry else None
        prefix = re.sub(r"\W", "_", group.split(".")[-1])
        terms = []
        first_bit = 0
        if carry:
            net, index, complement = carry
            terms.append(("~" if complement else "") + port_for(net))
            first_bit = index + 1
            print("spare_trial: %s: carry net %s holds the AND of bits 0 to %d%s" % (
                group, net, index, " (complemented)" if complement else ""))
        else:
            print("spare_trial: %s: no carry net, the detect reads every bit" % group)
        for key, inverted in bits[first_bit:]:
            terms.append(("~" if inverted else "") + port_for(base_model.sources[key]))
        module_lines.append("  assign %s_full = %s;" % (prefix, " & ".join(terms)))
        enable_port = port_for(enable_net)
        gated_expression = "%s & ~%s_full" % (enable_port, prefix) if operation == "and" \
            else "%s | %s_full" % (enable_port, prefix)
        module_lines.append("  assign %s_enable = %s;" % (prefix, gated_expression))
        module_lines.append("")

        # Cut points: inputs of exclusive gates, and changed sinks, whose net reads the enable and is
        # not itself made in the exclusive logic
        cut = defaultdict(list)
        for name in sorted(exclusive):
            for pin, net in base.instances[name][1].items():
                if net is None or base.pin_direction(name, pin) == "output":
                    continue
                driver = base_model.driver.get(net)
                if driver and driver[0] in exclusive:
                    continue
                if enable_key in net_support(base_model, net) or net == enable_net:
                    cut[net].append([name, pin])
        for sink in group_sinks[group]:
            net = base_model.sinks[sink]
            driver = base_model.driver.get(net)
            if driver and driver[0] not in exclusive and enable_key in net_support(base_model, net):
                cut[net].append(list(sink))
        if not cut:
            fail("%s's enable enters no logic that serves it alone" % group)

        for net, loads in sorted(cut.items()):
            output = "out_%d" % len(outputs_plan)
            if net == enable_net:
                module_lines.append("  assign %s = %s_enable;" % (output, prefix))
            else:
                support = sorted(net_support(base_model, net), key=str)
                if len(support) > MAX_TABLE_INPUTS:
                    fail("net %s reads %d sources, more than this trial tabulates" % (net, len(support)))
                width = 1 << len(support)
                full_mask = (1 << width) - 1
                patterns = {source: exhaustive_pattern(index, width) & full_mask for index, source in enumerate(support)}
                value = base_model.evaluate_cone(base_model.cone([net]), lambda driver: patterns[driver], full_mask).get(net)
                if value is None:
                    fail("net %s could not be tabulated" % net)
                # With the register full the gated enable is a constant. Where the net is then a
                # constant too, the released net itself is gated, which keeps the new logic beside it.
                stopped = 0 if operation == "and" else full_mask
                at_full = dict(patterns)
                at_full[enable_key] = stopped
                value_full = base_model.evaluate_cone(base_model.cone([net]), lambda driver: at_full[driver],
                                                      full_mask).get(net)
                if value_full in (0, full_mask):
                    module_lines.append("  assign %s = %s %s %s_full;" % (
                        output, port_for(net), "|" if value_full else "& ~", prefix))
                    outputs_plan.append({"port": output, "replaces": net, "loads": loads})
                    print("spare_trial: %s: net %s is replaced at %d loads" % (group, net, len(loads)))
                    continue
                table = "%d'b%s" % (width, format(value, "0%db" % width))
                select = ", ".join("%s_enable" % prefix if source == enable_key else port_for(base_model.sources[source])
                                   for source in reversed(support))
                module_lines.append("  localparam logic [%d:0] %s_TABLE = %s;" % (width - 1, output.upper(), table))
                module_lines.append("  assign %s = %s_TABLE[{%s}];" % (output, output.upper(), select))
            outputs_plan.append({"port": output, "replaces": net, "loads": loads})
            print("spare_trial: %s: net %s is replaced at %d loads" % (group, net, len(loads)))
        plan_groups.append({"register": group, "enable": enable_net, "operation": operation,
                            "carry": list(carry) if carry else None, "bits": len(bits)})

    ports = ["  input  logic %s," % port for port in inputs.values()]
    ports += ["  output logic %s," % item["port"] for item in outputs_plan]
    ports[-1] = ports[-1].rstrip(",")
    wires = ["  logic %s_full;\n  logic %s_enable;" % ((re.sub(r"\W", "_", item["register"].split(".")[-1]),) * 2)
             for item in plan_groups]
    text = ["// Generated by scripts/spare_trial.py from %s and %s" % (args.base, args.patched),
            "module spare_patch (", *ports, ");", "", *wires, "", *module_lines, "endmodule", ""]
    Path(args.module).write_text("\n".join(text))
    plan = {"base": args.base, "patched": args.patched, "inputs": {port: net for net, port in inputs.items()},
            "outputs": outputs_plan, "groups": plan_groups}
    Path(args.plan).write_text(json.dumps(plan, indent=1) + "\n")
    print("spare_trial: %d inputs, %d outputs written to %s" % (len(inputs), len(outputs_plan), args.module))
    return 0


# ---------------------------------------------------------------------------
# Bind step
# ---------------------------------------------------------------------------


def read_places(path):
    cells = {}
    ports = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:5] != ["kind", "name", "master", "x_um", "y_um"]:
            fail("%s has no places header" % path)
        for line in handle:
            kind, name, master, x, y, state = line.rstrip("\n").split("\t")
            # The database escapes brackets that are not bus indices; the netlist does not.
            name = name.replace("\\[", "[").replace("\\]", "]")
            target = cells if kind == "cell" else ports
            target[name] = (master, float(x), float(y), state)
    if not cells:
        fail("%s holds no cells" % path)
    return cells, ports


# Two-input gates and the four-input spares that serve for them, with the inputs left on the tie
WIDER = {"NOR2x1_ASAP7_75t_L": ("NOR4xp75_ASAP7_75t_L", "1'b0"),
         "NAND2x1_ASAP7_75t_L": ("NAND4xp75_ASAP7_75t_L", "1'b1")}


def widen(gates, places, north_band):
    """Two-input gates beyond what keeps half of their type free in the north band take four-input spares."""
    cells, _ = read_places(places)
    north = float(Path(north_band).read_text().split()[0])
    total = defaultdict(int)
    free = defaultdict(int)
    for name, (master, _, y, state) in cells.items():
        if SPARE_NAME.match(name) and y > north:
            total[master] += 1
            free[master] += state == "free"
    used = defaultdict(int)
    for name in sorted(gates):
        master, pins = gates[name]
        if master in WIDER and used[master] >= free[master] - (total[master] + 1) // 2:
            wide, tie = WIDER[master]
            gates[name] = (wide, dict(pins, C=tie, D=tie))
            used[wide] += 1
            print("spare_trial: %s, a %s, takes a %s with inputs C and D tied" % (name, master, wide))
        else:
            used[master] += 1


def bind_step(args):
    library = read_liberty(args.lib)
    plan = json.loads(Path(args.plan).read_text())
    mix = args.mix.split()
    base, patched = load([args.base, args.patched], library)
    spare_names = [name for name in base.instances if name.startswith("spare_")]
    for name in spare_names:
        del base.instances[name]
    exchange_ties(base, args.exchange)
    mapped_text = Path(args.mapped).read_text()
    if re.search(r"\bassign\b", mapped_text):
        fail("%s joins ports directly, which no spare can carry" % args.mapped)
    mapped = Netlist(args.mapped, library)
    gates = {}
    for name, (master, pins) in mapped.instances.items():
        if master not in mix:
            fail("mapped gate %s is a %s, which is not in the spare mix" % (name, master))
        gates["spare_trial_" + name.strip("_")] = (master, pins)
    widen(gates, args.places, args.north_band)

    # Mapped nets as base nets (inputs), new nets that replace base nets (outputs), or internal
    replaced = {item["port"]: item for item in plan["outputs"]}

    def base_net(net):
        if net in ("1'b0", "1'b1"):
            return net
        if net in plan["inputs"]:
            return plan["inputs"][net]
        if net in replaced:
            return "spare_trial_" + net
        return "spare_trial_" + net.strip("_")

    # Base netlist with the mapped logic, for the check against the patched synthesis
    for name, (master, pins) in gates.items():
        base.instances[name] = (master, {pin: base_net(net) for pin, net in pins.items()})
    for port, item in replaced.items():
        driven = any(mapped.pin_direction(name, pin) == "output" and net == port
                     for name, (_, pins) in mapped.instances.items() for pin, net in pins.items())
        if not driven:
            fail("mapped output %s has no driver" % port)
        for instance, pin in item["loads"]:
            if base.instances[instance][1].get(pin) != item["replaces"]:
                fail("%s %s is not on %s in the base" % (instance, pin, item["replaces"]))
            base.instances[instance][1][pin] = "spare_trial_" + port
    outputs = lane_directions([base, patched])
    base_model = Model(base, outputs)
    patched_model = Model(patched, outputs)
    rounds = Rounds(args.rounds, args.vectors, args.seed)
    differ = changed_sinks(base_model, patched_model, rounds)
    if differ:
        fail("the base with the mapped logic differs from the patched synthesis at %d sinks, such as %s"
             % (len(differ), " ".join("%s/%s" % key for key in sorted(differ)[:4])))
    print("spare_trial: the base with %d mapped gates equals the patched synthesis at all %d sinks over %d vectors"
          % (len(gates), len(patched_model.sinks), args.rounds * args.vectors))

    # Places
    cells, ports = read_places(args.places)
    north = float(Path(args.north_band).read_text().split()[0])
    spares = {}
    for name, (master, x, y, state) in cells.items():
        match = SPARE_NAME.match(name)
        if match:
            spares[name] = {"master": master, "x": x, "y": y, "free": state == "free",
                            "cluster": match.group(1), "kind": match.group(2), "north": y > north}
    if not spares:
        fail("%s holds no spare cells" % args.places)
    lost = [name for name in spare_names if name not in cells]
    if lost:
        fail("spares of the netlist have no place: %s" % " ".join(lost[:4]))

    def place_of_driver(net):
        driver = base_model.driver.get(net)
        if driver is None:
            fail("base net %s has no driver" % net)
        if driver[0] == "port":
            port = re.sub(r"\[(\d+)\]$", r"[\1]", driver[1])
            if port not in ports:
                fail("port %s has no place" % port)
            return driver[1], ports[port][1], ports[port][2]
        return driver[0], cells[driver[0]][1], cells[driver[0]][2]

    moved = {(instance, pin) for item in replaced.values() for instance, pin in item["loads"]}

    def nearest(kind_places, x, y):
        kind, places = kind_places[0], kind_places[1:]
        if kind == "driver":
            places = places[0]
        else:
            places = [places]
        return min(((abs(px - x) + abs(py - y), label) for label, px, py in places), key=lambda item: item[0])

    fixed = {}
    links = defaultdict(set)
    for name, (master, pins) in base.instances.items():
        if name not in gates:
            continue
        points = []
        for pin, net in pins.items():
            if net in ("1'b0", "1'b1"):
                continue
            if base.pin_direction(name, pin) == "output":
                for reader, _ in base_model.loads.get(net, []):
                    if reader in gates:
                        links[name].add(reader)
                    else:
                        points.append(("load", reader, cells[reader][1], cells[reader][2]))
            else:
                driver = base_model.driver.get(net)
                if driver and driver[0] in gates:
                    links[name].add(driver[0])
                else:
                    # A fix on the metal layers taps a net where its wire already runs, so a read net
                    # reaches the spare from the nearest of its driver and its loads that stay on it.
                    places = [place_of_driver(net)]
                    for reader, reader_pin in base_model.loads.get(net, []):
                        if reader in gates or reader not in cells or (reader, reader_pin) in moved:
                            continue
                        places.append((reader, cells[reader][1], cells[reader][2]))
                    points.append(("driver", places))
        fixed[name] = points
    for name in list(links):
        for other in links[name]:
            links[other].add(name)

    # Each gate to the free spare of its type whose farthest driver or load is nearest, gates with
    # fewest choices first, then each in turn again with its neighbours' spares known, until none moves
    def cost(name, spare, binding):
        x, y = spares[spare]["x"], spares[spare]["y"]
        worst = 0.0
        for point in fixed[name]:
            worst = max(worst, nearest(point, x, y)[0])
        for other in links[name]:
            if other in binding:
                worst = max(worst, abs(spares[binding[other]]["x"] - x) + abs(spares[binding[other]]["y"] - y))
        return worst

    binding = {}
    free = {name for name, spare in spares.items() if spare["free"]}
    for name in sorted(gates, key=lambda gate: (sum(1 for spare in free if spares[spare]["master"] == gates[gate][0]), gate)):
        choices = [spare for spare in free if spares[spare]["master"] == gates[name][0]]
        if not choices:
            fail("no free spare %s is left for %s" % (gates[name][0], name))
        best = min(choices, key=lambda spare: (cost(name, spare, binding), spare))
        binding[name] = best
        free.discard(best)
    for _ in range(20):
        moved = 0
        for name in sorted(gates):
            free.add(binding[name])
            choices = [spare for spare in free if spares[spare]["master"] == gates[name][0]]
            best = min(choices, key=lambda spare: (cost(name, spare, binding), spare))
            if best != binding[name] and cost(name, best, binding) < cost(name, binding[name], binding):
                binding[name] = best
                moved += 1
            free.discard(binding[name])
        if not moved:
            break

    # Binding lines for the slew step, and the figures of each gate
    lines = ["# Generated by scripts/spare_trial.py bind from %s" % args.plan]
    records = []
    for name in sorted(gates):
        spare = binding[name]
        master, pins = base.instances[name]
        cluster = spares[spare]["cluster"]
        reads = []
        for pin, net in sorted(pins.items()):
            if base.pin_direction(name, pin) == "output":
                lines.append("output\t%s\t%s\t%s" % (spare, pin, net))
            elif net in ("1'b0", "1'b1"):
                lines.append("connect\t%s\t%s\tspare_%s_%s" % (spare, pin, cluster, "high" if net == "1'b1" else "low"))
            elif net.startswith("spare_trial_"):
                lines.append("connect\t%s\t%s\tnew:%s" % (spare, pin, net))
            else:
                lines.append("connect\t%s\t%s\t%s" % (spare, pin, net))
                reads.append(net)
        x, y = spares[spare]["x"], spares[spare]["y"]
        distances = {"driver": (0.0, ""), "load": (0.0, "")}
        for point in fixed[name]:
            distance, label = nearest(point, x, y)
            if distance >= distances[point[0]][0]:
                distances[point[0]] = (distance, label)
        for other in links[name]:
            distance = abs(spares[binding[other]]["x"] - x) + abs(spares[binding[other]]["y"] - y)
            own_outputs = {net for pin, net in pins.items() if base.pin_direction(name, pin) == "output"}
            kind = "load" if own_outputs & set(base.instances[other][1].values()) else "driver"
            if distance >= distances[kind][0]:
                distances[kind] = (distance, binding[other])
        records.append({"gate": name, "master": master, "spare": spare, "x": x, "y": y,
                        "points": [["driver", label, px, py] for point in fixed[name] if point[0] == "driver"
                                   for label, px, py in point[1]] +
                                  [list(point) for point in fixed[name] if point[0] == "load"],
                        "north": spares[spare]["north"], "reads": reads,
                        "driver_um": round(distances["driver"][0], 2), "driver": distances["driver"][1],
                        "load_um": round(distances["load"][0], 2), "load": distances["load"][1],
                        "output": [net for pin, net in pins.items() if base.pin_direction(name, pin) == "output"][0]})
    for port, item in replaced.items():
        for instance, pin in item["loads"]:
            lines.append("move\t%s\t%s\tnew:spare_trial_%s" % (instance, pin, port))
    Path(args.binding).write_text("\n".join(lines) + "\n")

    counts = {}
    for name, spare in spares.items():
        if not spare["north"]:
            continue
        entry = counts.setdefault(spare["master"], {"kind": spare["kind"], "north": 0, "free_before": 0, "free_after": 0})
        entry["north"] += 1
        if spare["free"]:
            entry["free_before"] += 1
            if name not in binding.values():
                entry["free_after"] += 1
    result = {"database": args.database, "reach_um": args.reach, "north_band_y_um": north,
              "exchanged": args.exchange or [],
              "gates": records, "north": counts, "groups": plan["groups"]}
    Path(args.result).write_text(json.dumps(result, indent=1) + "\n")
    for record in records:
        print("spare_trial: %s %s -> %s, farthest read net %.1f um (at %s), farthest load %.1f um" % (
            record["gate"], record["master"], record["spare"], record["driver_um"], record["driver"], record["load_um"]))
    return 0


# ---------------------------------------------------------------------------
# Report step
# ---------------------------------------------------------------------------


def report_step(args):
    result = json.loads(Path(args.result).read_text())
    slews = {}
    with open(args.slews) as handle:
        handle.readline()
        for line in handle:
            spare, net, slew, wire, loads = line.rstrip("\n").split("\t")
            slews[spare] = (float(slew), float(wire), int(loads))
    added = {}
    with open(args.read_nets) as handle:
        handle.readline()
        for line in handle:
            net, before, after = line.rstrip("\n").split("\t")
            added[net] = float(after) - float(before)

    failures = []
    rows = []
    for record in result["gates"]:
        if record["spare"] not in slews:
            failures.append("%s has no slew" % record["gate"])
            continue
        slew, wire, loads = slews[record["spare"]]
        input_wire = max([added.get(net, 0.0) for net in record["reads"]] + [0.0])
        reach = max(record["driver_um"], record["load_um"])
        if reach > result["reach_um"]:
            failures.append("%s on %s reaches %.1f um, over %.1f" % (record["gate"], record["spare"], reach, result["reach_um"]))
        if slew > args.slew_limit:
            failures.append("%s on %s slews %.1f ps, over %.1f" % (record["gate"], record["spare"], slew, args.slew_limit))
        rows.append((record["gate"], record["master"].split("_")[0], record["spare"], "%.1f" % record["driver_um"],
                     "%.1f" % input_wire, "%.1f" % record["load_um"], "%.1f" % wire, str(loads), "%.1f" % slew))
    for master, entry in sorted(result["north"].items()):
        if entry["free_after"] * 2 < entry["north"]:
            failures.append("%d of %d %s spares stay free in the north band, under half" % (
                entry["free_after"], entry["north"], master))
    kinds_used = {record["master"] for record in result["gates"]}
    for master in kinds_used:
        if master not in result["north"]:
            failures.append("the north band holds no %s spare" % master)

    header = ("Gate", "Cell", "Spare", "Read net (um)", "Input wire (um)", "Load (um)", "Output wire (um)",
              "Loads", "Slew (ps)")
    widths = [max(len(header[column]), *(len(row[column]) for row in rows)) for column in range(len(header))] \
        if rows else [len(item) for item in header]
    rule = "  ".join("=" * width for width in widths)
    table = [rule, "  ".join(item.ljust(width) for item, width in zip(header, widths)), rule]
    table += ["  ".join(item.ljust(width) for item, width in zip(row, widths)) for row in rows]
    table.append(rule)
    north = [("Cell", "North band", "Free before", "Free after")]
    north += [(master.split("_")[0], str(entry["north"]), str(entry["free_before"]), str(entry["free_after"]))
              for master, entry in sorted(result["north"].items())]
    north_widths = [max(len(row[column]) for row in north) for column in range(4)]
    north_rule = "  ".join("=" * width for width in north_widths)
    north_table = [north_rule, "  ".join(item.ljust(width) for item, width in zip(north[0], north_widths)), north_rule]
    north_table += ["  ".join(item.ljust(width) for item, width in zip(row, north_widths)) for row in north[1:]]
    north_table.append(north_rule)
    text = ["Spare mapping of database %s" % result["database"], "",
            "Distances are Manhattan from the spare's centre to the nearest pin (driver or load) of each net "
            "it reads, the farthest of them, and to the farthest load it drives. Wires are the placement estimate at SS after the spares were connected in memory.",
            "", *table, "", *north_table, ""]
    Path(args.out).write_text("\n".join(text))
    print("\n".join(text))
    if failures:
        for failure in failures:
            print("spare_trial: FAIL " + failure)
        return 1
    print("spare_trial: PASS %d gates bound within %.1f um, slews at most %.1f ps, half of each spare type free "
          "in the north band" % (len(rows), result["reach_um"], args.slew_limit))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    steps = parser.add_subparsers(dest="step", required=True)
    logic = steps.add_parser("logic")
    bind = steps.add_parser("bind")
    for step in (logic, bind):
        step.add_argument("--base", required=True)
        step.add_argument("--patched", required=True)
        step.add_argument("--lib", action="append", required=True)
        step.add_argument("--plan", required=True)
        step.add_argument("--rounds", type=int, default=12)
        step.add_argument("--vectors", type=int, default=4096)
        step.add_argument("--seed", type=int, default=1)
        step.add_argument("--exchange", nargs=2, action="append", metavar=("TIE", "TIE"))
    logic.add_argument("--module", required=True)
    logic.add_argument("--no-carry", action="store_true")
    logic.add_argument("--carry-limit", type=int, help="highest register bit that a reused carry may cover")
    bind.add_argument("--mapped", required=True)
    bind.add_argument("--mix", required=True)
    bind.add_argument("--places", required=True)
    bind.add_argument("--north-band", required=True)
    bind.add_argument("--reach", type=float, required=True)
    bind.add_argument("--database", required=True)
    bind.add_argument("--binding", required=True)
    bind.add_argument("--result", required=True)
    report = steps.add_parser("report")
    report.add_argument("--result", required=True)
    report.add_argument("--slews", required=True)
    report.add_argument("--read-nets", required=True)
    report.add_argument("--slew-limit", type=float, required=True)
    report.add_argument("--out", required=True)
    args = parser.parse_args()
    for name in ("base", "patched", "plan", "mapped", "places", "north_band", "result", "slews", "read_nets"):
        path = getattr(args, name, None)
        if path and not (args.step == "logic" and name == "plan") and not (args.step == "bind" and name == "result") \
                and not Path(path).is_file():
            fail("input %s is missing" % path)
    return {"logic": logic_step, "bind": bind_step, "report": report_step}[args.step](args)


if __name__ == "__main__":
    sys.exit(main())
