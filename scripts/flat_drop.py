#!/usr/bin/env python3
# ===========================================================================
# flat_drop.py : flat supply grid of the top and its lanes
# ===========================================================================

import argparse
import json
import os
import re
import sys
import tomllib

# ---------------------------------------------------------------------------
# Orientations as 2 x 2 matrices (x' = a x + b y, y' = c x + d y)
# ---------------------------------------------------------------------------
ORIENTS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0),
}
ORIENT_OF = {matrix: name for name, matrix in ORIENTS.items()}

NETS = ("VDD", "VSS")
FILLER = re.compile(r"^FILLER")
COMPONENT = re.compile(r"^- (\S+) (\S+)((?: \+ SOURCE \w+)?) \+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+) ;$")
PROBE_HALF = 16          # dbu, half the side of a probe's M6 pin


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def need(path):
    if not os.path.isfile(path):
        fail("%s is missing" % path)
    return path


def compose(outer, inner):
    a, b, c, d = outer
    e, f, g, h = inner
    return (a * e + b * g, a * f + b * h, c * e + d * g, c * f + d * h)


def apply(matrix, x, y):
    a, b, c, d = matrix
    return a * x + b * y, c * x + d * y


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# ---------------------------------------------------------------------------
# Placement of one hardened block in the top
# ---------------------------------------------------------------------------
class Placement:
    def __init__(self, origin, orient, width, height):
        if orient not in ORIENTS:
            fail("unknown orientation %s" % orient)
        self.orient = orient
        self.matrix = ORIENTS[orient]
        corners = [apply(self.matrix, x, y) for x in (0, width) for y in (0, height)]
        self.shift = (origin[0] - min(x for x, _ in corners), origin[1] - min(y for _, y in corners))
        self.box = (origin[0], origin[1],
                    origin[0] + max(x for x, _ in corners) - min(x for x, _ in corners),
                    origin[1] + max(y for _, y in corners) - min(y for _, y in corners))

    def point(self, x, y):
        u, v = apply(self.matrix, x, y)
        return u + self.shift[0], v + self.shift[1]

    def rect(self, x1, y1, x2, y2):
        u1, v1 = self.point(x1, y1)
        u2, v2 = self.point(x2, y2)
        return min(u1, u2), min(v1, v2), max(u1, u2), max(v1, v2)


# ---------------------------------------------------------------------------
# LEF sizes
# ---------------------------------------------------------------------------
def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(need(path)):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
    return sizes


# ---------------------------------------------------------------------------
# DEF reading
# ---------------------------------------------------------------------------
class Design:
    """The parts of a routed DEF that the flat grid needs."""

    def __init__(self, path):
        self.path = need(path)
        self.name = None
        self.units = None
        self.die = None
        self.vias = {}          # name -> tokens after the name
        self.components = []    # (name, master, source, status, x, y, orient)
        self.pin_rects = {}     # supply net -> [(layer, x1, y1, x2, y2)]
        self.wiring = {}        # supply net -> [shape]
        self.read()

    def read(self):
        section = None
        statement = []
        with open(self.path) as source:
            for number, raw in enumerate(source, 1):
                line = raw.strip()
                if not line or line.startswith("#"):
                    continue
                if section is None:
                    words = line.split()
                    if words[0] == "DESIGN":
                        self.name = words[1]
                    elif words[0] == "UNITS":
                        self.units = int(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                        if len(numbers) != 4:
                            fail("%s:%d: only a rectangular die is read" % (self.path, number))
                        self.die = tuple(numbers)
                    elif words[0] in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS"):
                        section = words[0]
                    elif words[0] in ("NETS", "BLOCKAGES", "REGIONS", "GROUPS", "NONDEFAULTRULES",
                                      "PROPERTYDEFINITIONS", "FILLS", "SCANCHAINS"):
                        section = "skip " + words[0]
                    continue
                if line == "END " + section.split()[-1]:
                    if statement:
                        fail("%s:%d: unfinished statement in %s" % (self.path, number, section))
                    section = None
                    continue
                if section.startswith("skip"):
                    continue
                if section == "COMPONENTS":
                    found = COMPONENT.match(line)
                    if not found:
                        fail("%s:%d: unparsed component: %s" % (self.path, number, line[:100]))
                    name, master, source_kind, status, x, y, orient = found.groups()
                    self.components.append((name, master, source_kind, status, int(x), int(y), orient))
                    continue
                statement.append(line)
                if not line.endswith(";"):
                    continue
                text = " ".join(statement)
                statement = []
                if section == "VIAS":
                    tokens = text.split()
                    self.vias[tokens[1]] = tokens[2:-1]
                elif section == "PINS":
                    self.read_pin(text, number)
                elif section == "SPECIALNETS":
                    self.read_special(text, number)
        if None in (self.name, self.units, self.die):
            fail("%s has no DESIGN, UNITS or DIEAREA" % self.path)
        if section is not None:
            fail("%s ends inside %s" % (self.path, section))

    def read_pin(self, text, number):
        tokens = text.split()
        if "+ SPECIAL" not in text or "+ NET" not in text:
            return
        net = tokens[tokens.index("NET") + 1]
        if net not in NETS:
            return
        rects, place, orient = [], None, None
        index = 0
        while index < len(tokens):
            if tokens[index] == "LAYER":
                layer = tokens[index + 1]
                values = [int(tokens[index + k]) for k in (3, 4, 7, 8)]
                rects.append((layer, *values))
                index += 10
            elif tokens[index] in ("FIXED", "PLACED"):
                place = (int(tokens[index + 2]), int(tokens[index + 3]))
                orient = tokens[index + 5]
                index += 6
            elif tokens[index] in ("POLYGON", "VIA"):
                fail("%s:%d: pin shape %s of %s is not read" % (self.path, number, tokens[index], net))
            else:
                index += 1
        if place is None or orient != "N":
            self.pin_rects[net] = None
            return
        self.pin_rects[net] = [(layer, place[0] + x1, place[1] + y1, place[0] + x2, place[1] + y2)
                               for layer, x1, y1, x2, y2 in rects]

    def read_special(self, text, number):
        tokens = text.split()
        net = tokens[1]
        if net not in NETS:
            fail("%s:%d: special net %s is not a supply of the grid" % (self.path, number, net))
        start = next((i for i, token in enumerate(tokens)
                      if token in ("ROUTED", "FIXED", "COVER") and tokens[i - 1] == "+"), None)
        if start is None:
            fail("%s:%d: special net %s has no wiring" % (self.path, number, net))
        shapes = []
        index = start + 1
        while True:
            shape, index = self.read_shape(tokens, index, number)
            shapes.append(shape)
            if tokens[index] == "NEW":
                index += 1
            elif tokens[index] == "+" and tokens[index + 1] in ("ROUTED", "FIXED", "COVER"):
                index += 2
            elif tokens[index] == ";":
                break
            elif tokens[index] == "+" and tokens[index + 1] == "USE":
                index += 3
                if tokens[index] == ";":
                    break
                fail("%s:%d: unparsed special wiring near '%s'" % (self.path, number, " ".join(tokens[index:index + 6])))
            else:
                fail("%s:%d: unparsed special wiring near '%s'" % (self.path, number, " ".join(tokens[index:index + 6])))
        self.wiring[net] = shapes

    def read_shape(self, tokens, index, number):
        layer, width = tokens[index], tokens[index + 1]
        if not re.fullmatch(r"\d+", width):
            fail("%s:%d: unparsed special wire width '%s'" % (self.path, number, width))
        index += 2
        kind = None
        while tokens[index] == "+" and tokens[index + 1] == "SHAPE":
            kind = tokens[index + 2]
            index += 3
        if tokens[index] == "+" and tokens[index + 1] not in ("ROUTED", "FIXED", "COVER", "USE"):
            fail("%s:%d: special wiring option %s is not read" % (self.path, number, tokens[index + 1]))
        points, via = [], None
        last = (None, None)
        while tokens[index] == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3):
                fail("%s:%d: unparsed point ( %s )" % (self.path, number, " ".join(values)))
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            points.append((x, y, values[2] if len(values) == 3 else None))
            last = (x, y)
            index = close + 1
        if tokens[index] not in ("NEW", ";", "+"):
            via = tokens[index]
            index += 1
            if via not in self.vias:
                fail("%s:%d: via %s has no definition" % (self.path, number, via))
            if tokens[index] not in ("NEW", ";", "+"):
                fail("%s:%d: via placement option '%s' is not read" % (self.path, number, tokens[index]))
        if not points:
            fail("%s:%d: special wire without points" % (self.path, number))
        return {"layer": layer, "width": int(width), "kind": kind, "points": points, "via": via}, index


def via_layers(tokens):
    if "LAYERS" in tokens:
        index = tokens.index("LAYERS")
        return set(tokens[index + 1:index + 4])
    return {tokens[i + 1] for i, token in enumerate(tokens) if token == "RECT"}


def transform_via(tokens, placement):
    """A via definition as it stands in a lane placed with the given orientation."""
    if placement.matrix == ORIENTS["N"]:
        return tokens
    if "VIARULE" in tokens:
        if any(word in tokens for word in ("ORIGIN", "OFFSET", "PATTERN")):
            fail("via rule with ORIGIN, OFFSET or PATTERN in a turned lane is not read")
        if placement.matrix not in (ORIENTS["FN"], ORIENTS["FS"], ORIENTS["S"]):
            fail("via rules in a lane turned %s are not read" % placement.orient)
        return tokens
    result = []
    index = 0
    while index < len(tokens):
        if tokens[index] == "RECT":
            layer = tokens[index + 1]
            x1, y1, x2, y2 = (int(tokens[index + k]) for k in (3, 4, 7, 8))
            u1, v1 = apply(placement.matrix, x1, y1)
            u2, v2 = apply(placement.matrix, x2, y2)
            result += ["RECT", layer, "(", str(min(u1, u2)), str(min(v1, v2)), ")",
                       "(", str(max(u1, u2)), str(max(v1, v2)), ")"]
            index += 10
        elif tokens[index] == "POLYGON":
            fail("via polygons in a turned lane are not read")
        else:
            result.append(tokens[index])
            index += 1
    return result


def shape_text(shape):
    words = [shape["layer"], str(shape["width"])]
    if shape["kind"]:
        words += ["+", "SHAPE", shape["kind"]]
    for x, y, extension in shape["points"]:
        words += ["(", str(x), str(y)] + ([extension] if extension else []) + [")"]
    if shape["via"]:
        words.append(shape["via"])
    return " ".join(words)


def inside(rect, x, y):
    return rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]


# ---------------------------------------------------------------------------
# Workload powers
# ---------------------------------------------------------------------------
def read_powers(path):
    powers = {}
    with open(need(path)) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            fail("%s: unexpected header %s" % (path, header))
        column = header.index("total_w")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail("%s:%d: unparsed line" % (path, number))
            try:
                powers[fields[0]] = float(fields[column])
            except ValueError:
                fail("%s:%d: unparsed power '%s'" % (path, number, fields[column]))
    if not powers:
        fail("%s holds no instance" % path)
    return powers


def read_report(path):
    figures = json.load(open(need(path))).get("figures", {})
    if "power_mw" not in figures:
        fail("%s has no power_mw figure" % path)
    return figures


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Writes the flat supply grid, cell powers and probes.")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--lane-master", default="vsu_lane")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the lane's cell and macro sizes")
    parser.add_argument("--top-power", required=True, help="instances.tsv of the top's power check")
    parser.add_argument("--lane-power", required=True, help="instances.tsv of the lane's power check")
    parser.add_argument("--lane-limits", required=True, help="limits file with the lane's [power] macro_mw")
    parser.add_argument("--sources", required=True, help="file with the [power] sources of the top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tolerance-pct", type=float, default=0.1)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    top = Design(args.top_def)
    lane = Design(args.lane_def)
    if top.units != lane.units:
        fail("the DEFs have different units (%d, %d)" % (top.units, lane.units))
    if lane.die[:2] != (0, 0):
        fail("the lane's die must start at (0, 0), not %s" % (lane.die[:2],))
    for design in (top, lane):
        for net in NETS:
            if net not in design.wiring:
                fail("%s has no special net %s" % (design.path, net))
    for net in NETS:
        if not lane.pin_rects.get(net) or not any(layer == "M6" for layer, *_ in lane.pin_rects[net]):
            fail("the lane has no M6 supply pin on %s placed with orientation N" % net)
    lane_width, lane_height = lane.die[2], lane.die[3]
    sizes = read_sizes(args.lef)

    # Macro power from the lane's limits
    limits = tomllib.load(open(need(args.lane_limits), "rb"))
    macro_mw = limits.get("power", {}).get("macro_mw", {})
    if not macro_mw:
        fail("%s has no [power] macro_mw" % args.lane_limits)

    # -----------------------------------------------------------------------
    # Lane instances and their placements
    # -----------------------------------------------------------------------
    placements = {}
    for name, master, _, _, x, y, orient in top.components:
        if master == args.lane_master:
            placements[name] = Placement((x, y), orient, lane_width, lane_height)
    if not placements:
        fail("the top has no instance of %s" % args.lane_master)
    lanes = sorted(placements)

    # -----------------------------------------------------------------------
    # Powers
    # -----------------------------------------------------------------------
    lane_powers = read_powers(args.lane_power)
    top_powers = read_powers(args.top_power)
    lane_report = read_report(os.path.join(os.path.dirname(os.path.dirname(args.lane_power)), "report.json"))
    top_report = read_report(os.path.join(os.path.dirname(os.path.dirname(args.top_power)), "report.json"))

    def power_of(design, table, name, master):
        key = unescape(name)
        if key not in table:
            fail("%s has no workload power for %s" % (design, key))
        watts = table[key]
        if FILLER.match(master):
            if watts != 0.0:
                fail("%s gives filler %s %g W" % (design, key, watts))
            return None
        return watts + macro_mw.get(master, 0.0) * 1e-3

    lane_cells = []
    lane_total = 0.0
    sram_count = 0
    for name, master, source_kind, status, x, y, orient in lane.components:
        watts = power_of("the lane's power table", lane_powers, name, master)
        if watts is None:
            continue
        if master not in sizes:
            fail("no LEF gives the size of %s" % master)
        sram_count += master in macro_mw
        lane_cells.append((name, master, source_kind, status, x, y, orient, watts))
        lane_total += watts
    if len(lane_powers) != len(lane.components):
        fail("the lane's power table has %d instances, the lane DEF %d" % (len(lane_powers), len(lane.components)))

    top_cells = []
    spine_total = 0.0
    for name, master, source_kind, status, x, y, orient in top.components:
        if master == args.lane_master:
            continue
        if "/" in name and name.split("/")[0] in placements:
            fail("top instance %s clashes with a lane's instance names" % name)
        watts = power_of("the top's power table", top_powers, name, master)
        if watts is None:
            continue
        top_cells.append((name, master, source_kind, status, x, y, orient, watts))
        spine_total += watts
    if len(top_powers) != len(top.components):
        fail("the top's power table has %d instances, the top DEF %d" % (len(top_powers), len(top.components)))

    # The sign-off's figures: the lane's total holds Liberty's power and macro_mw of each macro; the
    # top's holds each lane at its own run's total, which a run of its power check alone leaves at 0.
    lane_expected = lane_report["power_mw"]
    spine_expected = top_report["power_mw"] - top_report.get("macro_power_mw", 0.0)
    mismatches = []
    for label, injected, expected in (("lane", lane_total * 1e3, lane_expected),
                                      ("spine", spine_total * 1e3, spine_expected)):
        if abs(injected - expected) > args.tolerance_pct / 100 * max(expected, 1e-9):
            mismatches.append("%s %.4f mW against %.4f mW in the sign-off run" % (label, injected, expected))
    top_lanes_mw = top_report.get("macro_power_mw", 0.0)
    if top_lanes_mw > 0 and abs(top_lanes_mw - len(lanes) * lane_expected) > args.tolerance_pct / 100 * top_lanes_mw:
        mismatches.append("the top's run gives its lanes %.3f mW, %d lanes of the lane's run %.3f mW"
                          % (top_lanes_mw, len(lanes), len(lanes) * lane_expected))
    if mismatches:
        fail("total power mismatch: " + "; ".join(mismatches))
    if not lane_total > 0 or not spine_total > 0:
        fail("no power on the lane's or the top's cells")

    # -----------------------------------------------------------------------
    # Via definitions
    # -----------------------------------------------------------------------
    vias = dict(top.vias)
    via_names = {}
    for instance in lanes:
        placement = placements[instance]
        for name, tokens in lane.vias.items():
            suffix = "" if placement.orient == "N" else placement.orient + "_"
            renamed = "%s_%s%s" % (args.lane_master, suffix, name)
            if renamed in top.vias:
                fail("via name %s clashes with the top's" % renamed)
            vias.setdefault(renamed, transform_via(tokens, placement))
            via_names[(placement.orient, name)] = renamed

    # -----------------------------------------------------------------------
    # Sources
    # -----------------------------------------------------------------------
    sources = tomllib.load(open(need(args.sources), "rb")).get("power", {}).get("sources", {})
    m9_wires = {net: [] for net in NETS}
    for net in NETS:
        for shape in top.wiring[net]:
            if shape["layer"] == "M9" and not shape["via"] and len(shape["points"]) == 2:
                (x1, y1, _), (x2, y2, _) = shape["points"]
                half = shape["width"] / 2
                m9_wires[net].append((min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
    for net in NETS:
        points = sources.get(net)
        if not points:
            fail("%s gives no sources for %s" % (args.sources, net))
        with open(os.path.join(args.out, "sources_%s.txt" % net), "w") as listing:
            for entry in points:
                if len(entry) != 3 or entry[0] != "M9":
                    fail("source %s of %s is not an M9 point" % (entry, net))
                x, y = entry[1] * top.units, entry[2] * top.units
                if not any(inside(rect, x, y) for rect in m9_wires[net]):
                    fail("source (%.3f, %.3f) of %s is on no M9 wire of the net" % (entry[1], entry[2], net))
                listing.write("%.3f %.3f\n" % (entry[1], entry[2]))

    # -----------------------------------------------------------------------
    # Probes on the lanes' M6 supply pins
    # -----------------------------------------------------------------------
    # A probe is a block of no power whose pin is a small M6 square on a lane's supply pin, placed at
    # each landing via of the top's M7 straps and each via up from the lane's own M5 straps.
    probes = []
    landing_count = {}
    for net in NETS:
        landings = [shape["points"][-1][:2] for shape in top.wiring[net]
                    if shape["via"] and {"M6", "M7"} <= via_layers(vias[shape["via"]])]
        lane_taps = [shape["points"][-1][:2] for shape in lane.wiring[net]
                     if shape["via"] and {"M5", "M6"} <= via_layers(lane.vias[shape["via"]])]
        for instance in lanes:
            placement = placements[instance]
            stripes = [placement.rect(*rect[1:]) for rect in lane.pin_rects[net] if rect[0] == "M6"]
            points = {}
            for x, y in lane_taps:
                u, v = placement.point(x, y)
                if any(inside(stripe, u, v) for stripe in stripes):
                    points[(u, v)] = "strap"
            for x, y in landings:
                if any(inside(stripe, x, y) for stripe in stripes):
                    points[(x, y)] = "landing"
            landing_count[(instance, net)] = sum(kind == "landing" for kind in points.values())
            for index, (x, y) in enumerate(sorted(points)):
                probes.append(("drop_probe_%s_%s_%s_%d" % (net, instance, points[(x, y)], index),
                               "drop_probe_%s" % net, x - PROBE_HALF, y - PROBE_HALF))

    with open(os.path.join(args.out, "probes.lef"), "w") as lef:
        lef.write("VERSION 5.8 ;\nBUSBITCHARS \"[]\" ;\nDIVIDERCHAR \"/\" ;\n\n")
        side = 2 * PROBE_HALF / top.units
        for net in NETS:
            use = "POWER" if net == "VDD" else "GROUND"
            lef.write("MACRO drop_probe_%s\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE %.3f BY %.3f ;\n"
                      "  PIN %s\n    DIRECTION INOUT ;\n    USE %s ;\n    PORT\n      LAYER M6 ;\n"
                      "        RECT 0 0 %.3f %.3f ;\n    END\n  END %s\nEND drop_probe_%s\n\n"
                      % (net, side, side, net, use, side, side, net, net))
        lef.write("END LIBRARY\n")

    # -----------------------------------------------------------------------
    # Flat DEF and cell powers
    # -----------------------------------------------------------------------
    flat_path = os.path.join(args.out, "flat.def")
    power_path = os.path.join(args.out, "powers.tsv")
    component_count = len(top_cells) + len(lanes) * len(lane_cells) + len(probes)
    with open(flat_path, "w") as flat, open(power_path, "w") as powers:
        flat.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN %s ;\n" % top.name)
        flat.write("UNITS DISTANCE MICRONS %d ;\nDIEAREA ( %d %d ) ( %d %d ) ;\n\n" % (top.units, *top.die))

        flat.write("VIAS %d ;\n" % len(vias))
        for name, tokens in vias.items():
            flat.write("    - %s %s ;\n" % (name, " ".join(tokens)))
        flat.write("END VIAS\n\n")

        flat.write("COMPONENTS %d ;\n" % component_count)
        for name, master, source_kind, status, x, y, orient, watts in top_cells:
            flat.write("    - %s %s%s + %s ( %d %d ) %s ;\n" % (name, master, source_kind, status, x, y, orient))
            powers.write("%s\t%.6e\tspine\n" % (name, watts))
        for instance in lanes:
            placement = placements[instance]
            for name, master, source_kind, status, x, y, orient, watts in lane_cells:
                width, height = sizes[master]
                matrix = ORIENTS[orient]
                corners = [apply(matrix, u, v) for u in (0, width) for v in (0, height)]
                low_x = x - min(u for u, _ in corners)
                low_y = y - min(v for _, v in corners)
                box = [placement.point(low_x + u, low_y + v) for u, v in corners]
                new_orient = ORIENT_OF[compose(placement.matrix, matrix)]
                flat.write("    - %s/%s %s%s + %s ( %d %d ) %s ;\n"
                           % (instance, name, master, source_kind, status,
                              min(u for u, _ in box), min(v for _, v in box), new_orient))
                powers.write("%s/%s\t%.6e\t%s\n" % (instance, name, watts, instance))
        for name, master, x, y in probes:
            flat.write("    - %s %s + FIXED ( %d %d ) N ;\n" % (name, master, x, y))
            powers.write("%s\t0\tprobe\n" % name)
        flat.write("END COMPONENTS\n\n")

        flat.write("SPECIALNETS %d ;\n" % len(NETS))
        for net in NETS:
            use = "POWER" if net == "VDD" else "GROUND"
            flat.write("    - %s ( * %s ) + USE %s\n" % (net, net, use))
            shapes = [shape_text(shape) for shape in top.wiring[net]]
            for instance in lanes:
                placement = placements[instance]
                for shape in lane.wiring[net]:
                    moved = dict(shape)
                    moved["points"] = [placement.point(x, y) + (extension,) for x, y, extension in shape["points"]]
                    if shape["via"]:
                        moved["via"] = via_names[(placement.orient, shape["via"])]
                    shapes.append(shape_text(moved))
            flat.write("      + ROUTED " + "\n      NEW ".join(shapes) + " ;\n")
        flat.write("END SPECIALNETS\n\nEND DESIGN\n")

    # -----------------------------------------------------------------------
    # Summary
    # -----------------------------------------------------------------------
    for instance in lanes:
        for net in NETS:
            if landing_count[(instance, net)] == 0:
                print("flat drop: no landing via of the top on %s %s pins" % (instance, net))
    print("flat drop: %s written, %d components (%d spine cells, %d lanes of %d cells with %d SRAMs, %d probes)"
          % (flat_path, component_count, len(top_cells), len(lanes), len(lane_cells), sram_count, len(probes)))
    print("flat drop: power per lane %.3f mW (its sign-off run %.3f mW), spine %.3f mW (%.3f mW), total %.3f mW"
          % (lane_total * 1e3, lane_expected, spine_total * 1e3, spine_expected,
             (spine_total + len(lanes) * lane_total) * 1e3))


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print("flat drop: FAIL %s" % failure)
        sys.exit(1)
