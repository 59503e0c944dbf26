#!/usr/bin/env python3
# ===========================================================================
# hop_table.py : ring hops and lane clock pins of a routed top
# ===========================================================================
import argparse
import csv
import re
import statistics
import sys
from pathlib import Path

LANES = [f"u_lane{index}" for index in range(8)]
LANE_MASTER = "vsu_lane"
RING_FIELDS = ["valid", "tag", "be", "data"]
BUFFER_MASTER = re.compile(r"^(BUF|INV|HB\d|CKINV)")

BUDGET_COLUMNS = ["mode", "corner", "lane", "interface", "check", "port", "direction", "budget_ps", "edge_ps",
                  "arrival_ps", "required_ps", "arrival_margin_ps", "required_margin_ps", "holds"]
RING_HOLD_COLUMNS = ["mode", "corner", "hop", "sender", "receiver", "guarantee_ps", "uncertainty_ps", "wire_ps",
                     "reference_spread_ps", "clock_spread_ps", "common_point", "crpr_ps", "skew_ps", "ocv_ps",
                     "allowed_ps", "minimum_ps", "spare_ps", "holds"]
CLOCK_COLUMNS = ["mode", "corner", "part", "pin_early_ps", "pin_late_ps", "registers", "late_mean_ps"]
COUPLING_COLUMNS = ["hop", "driver_pin", "nets", "coupling_ff", "total_ff", "setup_change_ps", "hold_change_ps",
                    "setup_slack_ss_ps", "setup_slack_ss_miller_ps", "hold_slack_ff_ps", "hold_slack_ff_quiet_ps",
                    "first_net_neighbour", "slew_ss_ps", "slew_ss_miller_ps", "slew_ss_miller_load"]


class InputError(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path} is missing")
    return path


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is no number")


def read_csv(path, columns):
    with open(need(path), newline="") as file:
        reader = csv.DictReader(file)
        if reader.fieldnames != columns:
            raise InputError(f"{path} has columns {reader.fieldnames}, expected {columns}")
        rows = list(reader)
    if not rows:
        raise InputError(f"{path} has no rows")
    for line, row in enumerate(rows, start=2):
        if None in row or None in row.values():
            raise InputError(f"{path}, line {line}: unparsed line")
    return rows


# ---------------------------------------------------------------------------
# Lane abstract
# ---------------------------------------------------------------------------
# A pin's point is the centre of its smallest shape, the stub on the lane's outline.
def read_lane_pins(path):
    text = need(path).read_text()
    size = re.search(rf"^\s*MACRO {LANE_MASTER}\b.*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.S | re.M)
    if not size:
        raise InputError(f"{path}: no size of {LANE_MASTER}")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for name, body in re.findall(r"^\s*PIN (ring_\S+)\n(.*?)^\s*END \1\s*$", text, re.S | re.M):
        rects = []
        for line in body.splitlines():
            words = line.split()
            if not words or words[0] in ("DIRECTION", "USE", "PORT", "END", "LAYER"):
                continue
            if words[0] != "RECT" or len(words) != 6 or words[5] != ";":
                raise InputError(f"{path}: pin {name}: unparsed line '{line.strip()}'")
            rects.append([number(word, f"{path}: pin {name}") for word in words[1:5]])
        if not rects:
            raise InputError(f"{path}: pin {name} has no shape")
        x_low, y_low, x_high, y_high = min(rects, key=lambda rect: (rect[2] - rect[0]) * (rect[3] - rect[1]))
        if min(abs(x_low), abs(x_high - width), abs(y_low), abs(y_high - height)) > 0.001:
            raise InputError(f"{path}: pin {name} has no shape on the outline")
        pins[name] = ((x_low + x_high) / 2, (y_low + y_high) / 2)
    widths = {}
    for direction in ("in", "out"):
        for field in RING_FIELDS:
            indices = [int(match.group(1)) for name in pins
                       for match in [re.fullmatch(rf"ring_{direction}_{field}\[(\d+)\]", name)] if match]
            if not indices or sorted(indices) != list(range(len(indices))):
                raise InputError(f"{path}: ring_{direction}_{field} is not a whole bus")
            widths[(direction, field)] = len(indices)
    for field in RING_FIELDS:
        if widths[("in", field)] != widths[("out", field)]:
            raise InputError(f"{path}: ring_in_{field} and ring_out_{field} differ in width")
    return width, pins, {field: widths[("out", field)] for field in RING_FIELDS}


def lane_point(point, placement, width):
    x, y, orient = placement
    if orient == "N":
        return x + point[0], y + point[1]
    if orient == "FN":
        return x + width - point[0], y + point[1]
    raise InputError(f"lane orientation {orient} is not N or FN")


# ---------------------------------------------------------------------------
# Top netlist
# ---------------------------------------------------------------------------
TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?)|(\d+'[bBhHdDoO][\w]+|\d+)|([().,;{}:\[\]]))")


def tokens_of(path):
    text = need(path).read_text()
    tokens = []
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            line = text.count("\n", 0, position) + 1
            raise InputError(f"{path}, line {line}: unparsed text '{text[position:position + 40].strip()}'")
        escaped, name, constant, mark = match.groups()
        if escaped:
            tokens.append(escaped[1:])
        elif name:
            tokens.append(re.sub(r"\s+", "", name))
        else:
            tokens.append(constant or mark)
        position = match.end()
    return tokens


def read_netlist(path):
    """Each instance's master and connections, a bus connection as its nets from the highest bit."""
    try:
        return instances_of(path, tokens_of(path))
    except IndexError:
        raise InputError(f"{path} ends inside a statement")


def instances_of(path, tokens):
    instances = {}
    index = 0

    def expect(mark):
        nonlocal index
        if index >= len(tokens) or tokens[index] != mark:
            found = tokens[index] if index < len(tokens) else "the end"
            raise InputError(f"{path}: unparsed statement, '{mark}' expected at '{found}' ({index})")
        index += 1

    while index < len(tokens):
        word = tokens[index]
        if word == "endmodule":
            index += 1
            continue
        if word in ("module", "input", "output", "inout", "wire"):
            while tokens[index] != ";":
                index += 1
            index += 1
            continue
        if word in ("assign", "supply0", "supply1", "reg"):
            raise InputError(f"{path}: unparsed statement '{word}'")
        master, name = word, tokens[index + 1]
        index += 2
        expect("(")
        pins = {}
        while tokens[index] != ")":
            expect(".")
            pin = tokens[index]
            index += 1
            expect("(")
            nets = []
            if tokens[index] == "{":
                index += 1
                while tokens[index] != "}":
                    nets.append(tokens[index])
                    index += 1
                    if tokens[index] == ",":
                        index += 1
                index += 1
            elif tokens[index] != ")":
                nets.append(tokens[index])
                index += 1
            expect(")")
            pins[pin] = nets
            if tokens[index] == ",":
                index += 1
        expect(")")
        expect(";")
        instances[name] = (master, pins)
    return instances


def trace_bits(instances, widths):
    """Per hop and bit, the nets and cells from the sender's ring output to the receiver's ring input."""
    connections = {}
    for name, (master, pins) in instances.items():
        for pin, nets in pins.items():
            for bit, net in enumerate(reversed(nets)):
                connections.setdefault(net, []).append((name, pin, bit if len(nets) > 1 else None))
    for lane in LANES:
        if lane not in instances or instances[lane][0] != LANE_MASTER:
            raise InputError(f"netlist has no {LANE_MASTER} instance {lane}")
    hops = {}
    for source in range(8):
        sender, receiver = LANES[source], LANES[(source + 1) % 8]
        bits = []
        for field in RING_FIELDS:
            outputs = instances[sender][1].get(f"ring_out_{field}", [])
            inputs = instances[receiver][1].get(f"ring_in_{field}", [])
            if len(outputs) != widths[field] or len(inputs) != widths[field]:
                raise InputError(f"netlist: {sender} ring_out_{field} or {receiver} ring_in_{field} "
                                 f"is not {widths[field]} bits")
            for bit, net in enumerate(reversed(outputs)):
                target = f"{receiver}/ring_in_{field}[{bit}]"
                nets, cells = [], []
                driver = (sender, f"ring_out_{field}")
                while True:
                    nets.append(net)
                    if len(nets) > 64:
                        raise InputError(f"netlist: {sender}/ring_out_{field}[{bit}] does not reach {target}")
                    others = [load for load in connections.get(net, []) if load[:2] != driver]
                    if len(others) != 1:
                        raise InputError(f"netlist: net {net} of {sender}/ring_out_{field}[{bit}] has "
                                         f"{len(others)} loads")
                    name, pin, index = others[0]
                    master = instances[name][0]
                    if name == receiver and pin == f"ring_in_{field}" and index == bit:
                        break
                    if not BUFFER_MASTER.match(master) or pin != "A":
                        raise InputError(f"netlist: net {net} of {sender}/ring_out_{field}[{bit}] "
                                         f"reaches {name}/{pin} ({master})")
                    cells.append(name)
                    output = instances[name][1].get("Y")
                    if not output or len(output) != 1:
                        raise InputError(f"netlist: {name} has no output Y")
                    driver = (name, "Y")
                    net = output[0]
                bits.append({"name": f"{field}[{bit}]", "nets": nets, "cells": cells})
        hops[source] = bits
    return hops


# ---------------------------------------------------------------------------
# Top DEF
# ---------------------------------------------------------------------------
def route_length(name, text, units):
    try:
        return wire_length(name, text.replace("(", " ( ").replace(")", " ) ").split(), units)
    except IndexError:
        raise InputError(f"DEF net {name} ends inside a route")


def wire_length(name, words, units):
    """Wire length of a net's routed wiring, vias and patches left out."""
    length = 0.0
    index = 0
    while index < len(words) and words[index] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
        index += 1
    if index == len(words):
        raise InputError(f"DEF net {name} has no routed wiring")
    while index < len(words) and words[index] != ";":
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            index += 2
            last = None
            continue
        if word == "(":
            point = words[index + 1:index + 5]
            close = point.index(")") if ")" in point else -1
            if close not in (2, 3):
                raise InputError(f"DEF net {name}: unparsed point {' '.join(words[index:index + 5])}")
            x, y = point[0], point[1]
            if last is None and "*" in (x, y):
                raise InputError(f"DEF net {name}: a route starts at {x} {y}")
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if last is not None:
                length += abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
            index += close + 2
            continue
        if word == "RECT":
            if words[index + 1] != "(" or words[index + 6] != ")":
                raise InputError(f"DEF net {name}: unparsed patch")
            index += 7
            continue
        if word == "VIRTUAL":
            last = None
            index += 1
            continue
        if word in ("TAPER", "MASK", "STYLE", "TAPERRULE"):
            index += 1 if word == "TAPER" else 2
            continue
        if word == "+":
            break
        if re.fullmatch(r"[A-Za-z_][\w\[\]$.]*", word):
            index += 1
            continue
        raise InputError(f"DEF net {name}: unparsed word '{word}'")
    return length / units


def read_def(path, wanted):
    units = None
    lanes = {}
    lengths = {}
    section = None
    statement = None
    with open(need(path)) as file:
        for number_of_line, line in enumerate(file, start=1):
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("NETS "):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components" and f" {LANE_MASTER} " in line:
                match = re.match(r"\s*- (\S+) \S+ \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", line)
                if not match:
                    raise InputError(f"{path}, line {number_of_line}: unparsed line '{line.strip()}'")
                lanes[match.group(1)] = (int(match.group(2)), int(match.group(3)), match.group(4))
            elif section == "nets":
                if line.lstrip().startswith("- "):
                    name = line.split()[1].replace("\\", "")
                    statement = [name, []] if name in wanted else None
                if statement is not None:
                    statement[1].append(line)
                    if line.rstrip().endswith(";"):
                        lengths[statement[0]] = "".join(statement[1])
                        statement = None
    if units is None:
        raise InputError(f"{path}: no distance units")
    for lane in LANES:
        if lane not in lanes:
            raise InputError(f"{path}: no placement of {lane}")
    missing = sorted(wanted - set(lengths))
    if missing:
        raise InputError(f"{path}: no routed net {missing[0]} ({len(missing)} missing)")
    placements = {lane: (x / units, y / units, orient) for lane, (x, y, orient) in lanes.items()}
    return placements, {name: route_length(name, text, units) for name, text in lengths.items()}


# ---------------------------------------------------------------------------
# Flat timing and coupling
# ---------------------------------------------------------------------------
def ring_setup(path):
    rows = read_csv(path, BUDGET_COLUMNS)
    found = {}
    for row in rows:
        if row["interface"] == "ring" and row["check"] == "setup":
            margins = [number(row[key], path) for key in ("arrival_margin_ps", "required_margin_ps")]
            outside = (margins[0] <= margins[1]) == (row["direction"] == "input")
            found[row["lane"]] = (min(margins), row["port"], "outside" if outside else "lane")
    for lane in LANES:
        if lane not in found:
            raise InputError(f"{path}: no ring setup row of {lane}")
    return found


def ring_hold(path, corner):
    rows = read_csv(path, RING_HOLD_COLUMNS)
    found = {}
    for row in rows:
        if (row["mode"], row["corner"]) != ("func", corner):
            raise InputError(f"{path} holds a {row['mode']} {row['corner']} row")
        found[int(number(row["hop"], path))] = {key: row[key] if key == "common_point" else number(row[key], path)
                                                for key in ("common_point", "allowed_ps", "spare_ps")}
    if len(rows) != 8 or sorted(found) != list(range(8)):
        raise InputError(f"{path} gives hops {[row['hop'] for row in rows]}, 0 to 7 expected")
    return found


def ring_slews(path, hops):
    worst = {}
    drivers = {}
    for row in read_csv(path, COUPLING_COLUMNS):
        slew = number(row["slew_ss_miller_ps"], path)
        if row["hop"] not in worst or slew > worst[row["hop"]][0]:
            worst[row["hop"]] = (slew, row["driver_pin"], row["slew_ss_miller_load"])
        drivers.setdefault(row["hop"], set()).add(row["driver_pin"])
    for source, bits in hops.items():
        key = f"{LANES[source]}-{LANES[(source + 1) % 8]}"
        expected = {f"{LANES[source]}/ring_out_{bit['name']}" for bit in bits}
        if drivers.get(key) != expected:
            raise InputError(f"{path} does not give every bit of {key}, and no other")
    return worst


def clock_arrivals(path, corner):
    found = {}
    for row in read_csv(path, CLOCK_COLUMNS):
        if (row["mode"], row["corner"]) != ("func", corner):
            raise InputError(f"{path} holds a {row['mode']} {row['corner']} row")
        found[row["part"]] = row
    for part in LANES + ["spine"]:
        if part not in found:
            raise InputError(f"{path}: no row of {part}")
    return found


def insertion(path):
    lines = [line for line in need(path).read_text().splitlines() if line.strip()]
    if len(lines) != 1:
        raise InputError(f"{path}: {len(lines)} lines, one expected")
    match = re.fullmatch(r"mean_late_insertion_ps (\d+(?:\.\d+)?)", lines[0].strip())
    if not match:
        raise InputError(f"{path}: unparsed line '{lines[0]}'")
    return float(match.group(1))


# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------
def grid(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def span(values, digits=1):
    low, high = min(values), max(values)
    if f"{low:.{digits}f}" == f"{high:.{digits}f}":
        return f"{low:.{digits}f}"
    return f"{low:.{digits}f} to {high:.{digits}f}"


def hop_tables(arguments):
    flat = Path(arguments.flat)
    lane_width, lane_pins, widths = read_lane_pins(arguments.lane_lef)
    hops = trace_bits(read_netlist(arguments.top_netlist), widths)
    wanted = {net for bits in hops.values() for bit in bits for net in bit["nets"]}
    placements, lengths = read_def(arguments.top_def, wanted)
    setup = ring_setup(flat / "flat_func_ss_budgets.csv")
    hold = {corner: ring_hold(flat / f"flat_func_{corner}_ring_hold.csv", corner) for corner in ("ss", "ff")}
    slews = ring_slews(arguments.coupling, hops)
    clocks = {corner: clock_arrivals(flat / f"flat_func_{corner}_clocks.csv", corner) for corner in ("ss", "ff")}
    lane_insertion = insertion(arguments.insertion)

    # Hops
    hop_rows = []
    for source, bits in hops.items():
        sender, receiver = LANES[source], LANES[(source + 1) % 8]
        distances, buffers, wires = [], [], []
        for bit in bits:
            start = lane_point(lane_pins[f"ring_out_{bit['name']}"], placements[sender], lane_width)
            end = lane_point(lane_pins[f"ring_in_{bit['name']}"], placements[receiver], lane_width)
            distances.append(abs(start[0] - end[0]) + abs(start[1] - end[1]))
            buffers.append(len(bit["cells"]))
            wires.append(sum(lengths[net] for net in bit["nets"]))
        slew, driver, load = slews[f"{sender}-{receiver}"]
        margin, port, side = setup[receiver]
        hop_rows.append([f"{source} to {(source + 1) % 8}", len(bits), span(distances), span(buffers, 0), span(wires),
                         f"{margin:.1f} (``{port}``, {side})",
                         f"{hold['ss'][source]['allowed_ps']:.1f} / {hold['ss'][source]['spare_ps']:.1f}",
                         f"{hold['ff'][source]['allowed_ps']:.1f} / {hold['ff'][source]['spare_ps']:.1f}",
                         f"{slew:.1f} (``{driver}`` to ``{load}``)"])
    common_rows = [[f"{source} to {(source + 1) % 8}", f"``{hold['ss'][source]['common_point']}``",
                    f"``{hold['ff'][source]['common_point']}``"] for source in range(8)]

    # Lane clock pins
    late = [number(clocks["ss"][lane]["pin_late_ps"], "SS clocks") for lane in LANES]
    early = [number(clocks["ff"][lane]["pin_early_ps"], "FF clocks") for lane in LANES]
    registers = [number(clocks["ss"][lane]["late_mean_ps"], "SS clocks") for lane in LANES]
    spine = number(clocks["ss"]["spine"]["late_mean_ps"], "SS clocks")
    clock_rows = [[lane.replace("u_lane", "Lane "), f"{pin_late:.1f}", f"{pin_early:.1f}", f"{mean:.1f}"]
                  for lane, pin_late, pin_early, mean in zip(LANES, late, early, registers)]
    lanes_mean = statistics.fmean(late) + lane_insertion
    summary_rows = [
        ["Lane pins' spread at SS late", f"{max(late) - min(late):.1f}"],
        ["Lane pins' spread at FF early", f"{max(early) - min(early):.1f}"],
        [f"Lanes' mean late insertion at SS (pins and the view's {lane_insertion:.1f})", f"{lanes_mean:.1f}"],
        ["Lanes' registers' mean late arrival at SS, timed flat", f"{statistics.fmean(registers):.1f}"],
        ["Spine registers' mean late arrival at SS", f"{spine:.1f}"],
        ["Lanes' mean insertion less the spine's at SS", f"{lanes_mean - spine:+.1f}"],
    ]

    sources = [arguments.top_def, arguments.top_netlist, arguments.lane_lef, arguments.insertion,
               arguments.coupling, flat / "flat_func_ss_budgets.csv"] + \
              [flat / f"flat_func_{corner}_{kind}.csv" for corner in ("ss", "ff") for kind in ("ring_hold", "clocks")]
    lines = [
        f".. Generated by scripts/hop_table.py from {', '.join(Path(path).name for path in sources)}; do not edit.",
        "",
        "=============================",
        "Ring hops and lane clock pins",
        "=============================",
        "",
        "1 Ring hops",
        "===========",
        "",
        "Each hop runs from the sending lane's ring outputs to the next lane's ring inputs. Distances are",
        "Manhattan, between the pins' stubs on the lane outlines. Buffers, inverters and wire are",
        "counted per bit along the routed top's nets. The setup margin is the ring row of the receiving",
        "lane in flat timing at SS, with its port and limiting side. The hold figures are the ring hold",
        "guarantee's allowed minimum and its spare over the lane's ring input minimum. The slew is the",
        "worst of the hop's connections with its coupling doubled, at SS.",
        "",
        *grid(["Hop", "Bits", "Pin to pin (um)", "Buffers or inverters a bit", "Routed wire (um)",
               "Setup margin at SS (ps)", "Hold allowed / spare at SS (ps)", "Hold allowed / spare at FF (ps)",
               "Worst slew, coupling doubled (ps)"], hop_rows),
        "",
        "The guarantee removes the clock pessimism of the tree that both lanes' clock pins share, down to",
        "the common points below.",
        "",
        *grid(["Hop", "Common point at SS", "Common point at FF"], common_rows),
        "",
        "2 Lane clock pins",
        "=================",
        "",
        "A lane's clock pin is read at its first clock cell, as in the ring hold guarantee. The last",
        "column is the mean late arrival at the lane's own registers in flat timing.",
        "",
        *grid(["Lane", "Pin at SS late (ps)", "Pin at FF early (ps)", "Registers at SS late (ps)"], clock_rows),
        "",
        "The lanes' mean late insertion adds the lane view's mean insertion to the pins' mean late arrival. Read",
        "at the first clock cells, the pins already carry the lane's wire from its clock port, which the view's",
        "insertion counts too, so this figure stands that wire's delay above the layout's own reading at the port.",
        "",
        *grid(["Figure", "Value (ps)"], summary_rows),
        "",
    ]
    summary = (f"{sum(len(bits) for bits in hops.values())} bits over 8 hops, least hold spare "
               f"{min(hold['ss'][hop]['spare_ps'] for hop in range(8)):.1f} ps at SS and "
               f"{min(hold['ff'][hop]['spare_ps'] for hop in range(8)):.1f} ps at FF, "
               f"pin spread {max(late) - min(late):.1f} ps at SS late and {max(early) - min(early):.1f} ps at FF early")
    return lines, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lane-lef", required=True)
    parser.add_argument("--insertion", required=True, help="the lane view's mean late insertion at SS")
    parser.add_argument("--flat", required=True, help="flat timing's report folder")
    parser.add_argument("--coupling", required=True, help="the ring coupling estimate's CSV")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        lines, summary = hop_tables(arguments)
    except (InputError, OSError) as error:
        sys.exit(f"hop_table: FAIL {error}")
    Path(arguments.out).write_text("\n".join(lines))
    print(f"hop_table: {arguments.out}, {summary}")


if __name__ == "__main__":
    main()
