#!/usr/bin/env python3
# ===========================================================================
# grid_estimate.py : worst lane node's drop by layer, and grid estimates
# ===========================================================================
import argparse
import collections
import csv
import math
import re
import sys
from pathlib import Path

CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
GRID_LAYERS = ("M6", "M7", "M8", "M9")
VIA_OF = {"M6": "V6", "M7": "V7", "M8": "V8"}
PATH_ROWS = ("M6", "V6", "M7", "V7", "M8", "V8", "M9")
ROW_TITLES = {
    "M6": "lane M6, node to strap",
    "V6": "V6 landing",
    "M7": "M7 strap",
    "V7": "V7",
    "M8": "M8",
    "V8": "V8",
    "M9": "M9",
}
LANE_ROW = re.compile(r"^u_lane\d+$")

# Currents carry four significant digits, so a node balances within this share of its total.
BALANCE = 1.5e-3
MOST_STEPS = 500

# Release 2.0's check enters a lane's current on each stripe at the lane's centre column, release 3.0's
# at the centre pair's strap of the rail (0.308 um off the column) or at the column with the landing
# drawn from there, so an entry node is looked for within this distance of the column.
ENTRY_REACH = 1.0


class Failure(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"{path} is missing")
    return path


def rail_files(values, kind):
    files = {}
    for value in values:
        name, sep, path = value.partition("=")
        if not sep or not name or not path:
            raise Failure(f"--{kind} {value}: expected RAIL=FILE")
        files[name] = need(path)
    return files


# ---------------------------------------------------------------------------
# Kit and project resistances
# ---------------------------------------------------------------------------
def read_rc(rc_path, settings_path, tech_lef_path):
    per_um = {}
    cut = {}
    for line in need(rc_path).read_text().splitlines():
        match = re.match(r"\s*set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)", line)
        if match:
            (per_um if match.group(1) == "layer" else cut)[match.group(2)] = float(match.group(3)) * 1e3
    block = re.search(r"set\s+upper_layer_rc\s*\{([^}]*)\}", need(settings_path).read_text())
    if not block:
        raise Failure(f"{settings_path} holds no upper_layer_rc")
    for layer, value in re.findall(r"(M\d+)\s+(\S+)", block.group(1)):
        per_um[layer] = float(value) * 1e3
    least_width = {}
    layer = None
    for line in need(tech_lef_path).read_text().splitlines():
        match = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"\s*WIDTH\s+([\d.]+)\s*;", line)
        if match and layer and layer not in least_width:
            least_width[layer] = float(match.group(1))
    sheet = {}
    for layer in GRID_LAYERS:
        if layer not in per_um or layer not in least_width:
            raise Failure(f"no resistance or least width for {layer}")
        sheet[layer] = per_um[layer] * least_width[layer]
    for via in VIA_OF.values():
        if via not in cut:
            raise Failure(f"{rc_path} gives no resistance for {via}")
    return sheet, cut


# ---------------------------------------------------------------------------
# Layout: via arrays, strap widths and M8 straps from the top DEF
# ---------------------------------------------------------------------------
class Layout:
    def __init__(self, def_path, rails):
        self.via_defs = {}
        self.vias = {rail: collections.defaultdict(list) for rail in rails}
        self.widths = {rail: collections.defaultdict(set) for rail in rails}
        self.m8_straps = {rail: [] for rail in rails}
        section = None
        net = None
        units = None
        with need(def_path).open() as handle:
            for line in handle:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("VIAS"):
                    section = "vias"
                elif line.startswith("SPECIALNETS"):
                    section = "nets"
                elif line.startswith("END "):
                    if section == "nets":
                        break
                    section = None
                elif section == "vias":
                    self.via_definition(line, units)
                elif section == "nets":
                    match = re.match(r"\s*- (\S+)", line)
                    if match:
                        net = match.group(1)
                    elif net in self.vias:
                        self.net_shape(net, line, units)
        if units is None or not self.via_defs:
            raise Failure(f"{def_path}: no units or via definitions")
        for rail in rails:
            if not self.vias[rail]:
                raise Failure(f"{def_path}: no vias on {rail}")
            self.m8_straps[rail].sort()

    def via_definition(self, line, units):
        words = line.split()
        if len(words) < 2 or words[0] != "-" or "CUTSIZE" not in words:
            return
        def numbers(key, count):
            at = words.index(key)
            return [int(word) for word in words[at + 1:at + 1 + count]]
        cut_x, cut_y = numbers("CUTSIZE", 2)
        space_x, space_y = numbers("CUTSPACING", 2)
        rows, columns = numbers("ROWCOL", 2) if "ROWCOL" in words else (1, 1)
        enclosure = max(numbers("ENCLOSURE", 4))
        self.via_defs[words[1]] = {
            "cuts": rows * columns,
            "rows": rows,
            "pitch_y": (cut_y + space_y) / units,
            "half_x": (columns * cut_x + (columns - 1) * space_x + 2 * enclosure) / units / 2,
            "half_y": (rows * cut_y + (rows - 1) * space_y + 2 * enclosure) / units / 2,
        }

    def net_shape(self, net, line, units):
        match = re.search(r"(M\d) 0 \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) (\S+)", line)
        if match:
            layer, x, y, name = match.groups()
            if layer in VIA_OF and name in self.via_defs:
                self.vias[net][layer].append((int(x) / units, int(y) / units, name))
            return
        match = re.search(r"(M\d) (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if match:
            layer, width, x1, y1, x2, y2 = match.groups()
            self.widths[net][layer].add(int(width) / units)
            if layer == "M8" and y1 == y2:
                self.m8_straps[net].append(int(y1) / units)

    def via_at(self, rail, layer, x, y):
        # The check spreads a via array over several segments whose nodes need not sit on its cuts,
        # so a segment takes the array whose outline holds it, else the nearest one within 3 um.
        best = None
        for via_x, via_y, name in self.vias[rail][layer]:
            if abs(via_x - x) > 3.0 or abs(via_y - y) > 3.0:
                continue
            shape = self.via_defs[name]
            inside = abs(via_x - x) <= shape["half_x"] + 1e-3 and abs(via_y - y) <= shape["half_y"] + 1e-3
            distance = abs(via_x - x) + abs(via_y - y)
            key = (not inside, distance)
            if best is None or key < best[0]:
                best = (key, name, via_x, via_y)
        if best is None:
            raise Failure(f"no {VIA_OF[layer]} array of {rail} near ({x:.3f}, {y:.3f})")
        return self.via_defs[best[1]], best[2], best[3]

    def strap_width(self, rail, layer):
        widths = self.widths[rail][layer] - {0.0}
        if len(widths) != 1:
            raise Failure(f"{rail} {layer} straps have widths {sorted(widths)}, expected one")
        return widths.pop()


# ---------------------------------------------------------------------------
# Lane M6 stripes from the lane abstract
# ---------------------------------------------------------------------------
def read_lane(lef_path, rails):
    text = need(lef_path).read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise Failure(f"{lef_path} holds no SIZE")
    stripes = {}
    for rail in rails:
        pin = re.search(rf"PIN {rail}\b(.*?)END {rail}\b", text, re.S)
        if not pin:
            raise Failure(f"{lef_path} has no pin {rail}")
        heights = set()
        for x1, y1, x2, y2 in re.findall(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", pin.group(1)):
            heights.add(round(float(y2) - float(y1), 4))
        if len(heights) != 1:
            raise Failure(f"{lef_path}: {rail} stripes of widths {sorted(heights)}")
        stripes[rail] = heights.pop()
    return float(size.group(2)), stripes


# ---------------------------------------------------------------------------
# Check outputs
# ---------------------------------------------------------------------------
def read_log(path):
    figures = {}
    for line in need(path).read_text().splitlines():
        match = re.match(r"\s*(Supply voltage|Worstcase IR drop|Percentage drop)\s*:\s*(\S+)", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    for key in ("Supply voltage", "Worstcase IR drop", "Percentage drop"):
        if key not in figures:
            raise Failure(f"{path} has no '{key}' line")
    return figures


def read_worst_lane(path, supply):
    worst = None
    with need(path).open(newline="") as handle:
        rows = csv.reader(handle)
        if next(rows, None) != VOLTAGE_HEADER:
            raise Failure(f"{path} has no voltage header")
        for number, row in enumerate(rows, start=2):
            try:
                instance, terminal, layer, x, y, volts = row
                x, y, volts = float(x), float(y), float(volts)
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line {','.join(row)}")
            if not LANE_ROW.match(instance):
                continue
            drop = abs(supply - volts)
            if worst is None or drop > worst["drop"]:
                worst = {"instance": instance, "x": x, "y": y, "volts": volts, "drop": drop}
    if worst is None:
        raise Failure(f"{path} holds no lane node (u_laneN row)")
    return worst


def read_segments(path):
    neighbours = collections.defaultdict(list)
    count = 0
    with need(path).open(newline="") as handle:
        rows = csv.reader(handle)
        if next(rows, None) != CURRENT_HEADER:
            raise Failure(f"{path} has no current header")
        for number, row in enumerate(rows, start=2):
            try:
                layer0, x0, y0, layer1, x1, y1, current = row
                first = (layer0, round(float(x0), 4), round(float(y0), 4))
                second = (layer1, round(float(x1), 4), round(float(y1), 4))
                current = float(current)
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line {','.join(row)}")
            count += 1
            if layer0 not in GRID_LAYERS or layer1 not in GRID_LAYERS or current <= 0:
                continue
            neighbours[first].append((second, current))
            neighbours[second].append((first, current))
    if not count:
        raise Failure(f"{path} holds no segments")
    return neighbours


# ---------------------------------------------------------------------------
# Path of largest current
# ---------------------------------------------------------------------------
def inflows(neighbours, node, arrival):
    # Each balanced split of the node's segments into inflow and outflow, with the arrival segment
    # on the outflow side. A node with none draws from or feeds the supply.
    edges = neighbours[node]
    total = sum(current for _, current in edges)
    splits = []
    for mask in range(1 << len(edges)):
        signs = [1 if mask >> k & 1 else -1 for k in range(len(edges))]
        if any(signs[k] == 1 for k, (other, _) in enumerate(edges) if other == arrival):
            continue
        balance = sum(sign * current for sign, (_, current) in zip(signs, edges))
        if abs(balance) <= BALANCE * total:
            splits.append({other for sign, (other, _) in zip(signs, edges) if sign == 1})
    return splits


def largest_current_path(neighbours, start):
    edges = sorted(neighbours[start], key=lambda edge: -edge[1])
    path = [(start, edges[0][0], edges[0][1])]
    seen = {start}
    previous, node = start, edges[0][0]
    unclear = 0
    while True:
        seen.add(node)
        if len(path) > MOST_STEPS:
            raise Failure(f"path from {start} exceeds {MOST_STEPS} segments")
        splits = inflows(neighbours, node, previous)
        if not splits:
            if node[0] != "M9":
                raise Failure(f"path from {start} ends at {node}, which is not an M9 source node")
            return path, node, unclear
        sure = set.intersection(*splits) - seen
        maybe = set.union(*splits) - seen
        choices = sure or maybe
        if not choices:
            raise Failure(f"path from {start} is stuck at {node}")
        if not sure:
            unclear += 1
        currents = dict(neighbours[node])
        step = max(choices, key=lambda other: currents[other])
        path.append((node, step, currents[step]))
        previous, node = node, step


def segment_resistance(layout, rail, sheet, cut, widths, first, second):
    if first[0] == second[0]:
        length = math.hypot(first[1] - second[1], first[2] - second[2])
        return first[0], sheet[first[0]] * length / widths[first[0]]
    lower, upper = sorted((first, second))
    shape, _, _ = layout.via_at(rail, lower[0], lower[1], lower[2])
    # The check joins the two layers of an array through several segments. Each takes the whole
    # array's resistance, which reproduced the check's node voltages where a share of it did not.
    return VIA_OF[lower[0]], cut[VIA_OF[lower[0]]] / shape["cuts"]


def stripe_landings(neighbours, start):
    # Walk the stripe both ways and collect its M6 nodes that carry a V6 landing.
    found = []
    todo = [start]
    seen = {start}
    while todo:
        node = todo.pop()
        for other, current in neighbours[node]:
            if other[0] == "M7" and other[1] == node[1] and other[2] == node[2]:
                found.append((node, current))
            elif other[0] == "M6" and other[2] == start[2] and other not in seen:
                seen.add(other)
                todo.append(other)
    return found


def entry_nodes(neighbours, worst, lane_height, rail):
    # A node where the lane's current enters has no balanced split of its segments.
    nodes = sorted(node for node in neighbours
                   if node[0] == "M6" and abs(node[1] - worst["x"]) <= ENTRY_REACH
                   and abs(node[2] - worst["y"]) < lane_height / 2
                   and not inflows(neighbours, node, None))
    if not nodes:
        raise Failure(f"{rail}: no M6 entry node of {worst['instance']} within {ENTRY_REACH} um of x {worst['x']}")
    heights = collections.Counter(node[2] for node in nodes)
    crowded = sorted(y for y, count in heights.items() if count > 1)
    if crowded:
        raise Failure(f"{rail}: {worst['instance']} has several entry nodes on the stripe at y {crowded[0]}")
    return nodes


def decompose(rail, files, layout, lane, sheet, cut, supply):
    figures = read_log(files["log"][rail])
    node_supply = figures["Supply voltage"]
    worst = read_worst_lane(files["voltage"][rail], node_supply)
    neighbours = read_segments(files["current"][rail])
    lane_height, stripe_width = lane
    stripes = entry_nodes(neighbours, worst, lane_height, rail)
    node_current = {node: sum(current for _, current in neighbours[node]) for node in stripes}
    start = max(stripes, key=lambda node: node_current[node])
    widths = {"M6": stripe_width[rail], "M7": layout.strap_width(rail, "M7"),
              "M8": layout.strap_width(rail, "M8"), "M9": layout.strap_width(rail, "M9")}
    path, end, unclear = largest_current_path(neighbours, start)
    rows = {key: {"segments": 0, "current": 0.0, "ohms": 0.0, "millivolts": 0.0} for key in PATH_ROWS}
    for first, second, current in path:
        key, ohms = segment_resistance(layout, rail, sheet, cut, widths, first, second)
        row = rows[key]
        if not row["segments"]:
            row["current"] = current
        row["segments"] += 1
        row["ohms"] += ohms
        row["millivolts"] += current * ohms * 1e3

    # Other stripes of the same lane, as a check of the resistances
    others = []
    for node in stripes:
        if node == start:
            continue
        other_path, _, _ = largest_current_path(neighbours, node)
        others.append(sum(current * segment_resistance(layout, rail, sheet, cut, widths, a, b)[1]
                          for a, b, current in other_path) * 1e3)
    if rows["V6"]["segments"] != 1:
        raise Failure(f"{rail}: path crosses {rows['V6']['segments']} V6 landings, expected one")
    return {
        "rail": rail, "worst": worst, "figures": figures, "supply": supply,
        "start": start, "stripes": len(stripes), "node_current": node_current[start],
        "lane_current": sum(node_current.values()), "path": path, "end": end, "unclear": unclear,
        "rows": rows, "others": others, "widths": widths, "neighbours": neighbours,
        "landing_cuts": round(cut["V6"] / rows["V6"]["ohms"]),
    }


def model_terms(result, layout, sheet):
    # The candidate grids are modelled from release 2.0's stripe, whose node reaches a landing of its
    # rail on each side through the lane's M6.
    rail = result["rail"]
    start = result["start"]
    rows = result["rows"]
    if rows["M6"]["segments"] == 0:
        raise Failure(f"{rail}: the lane node's path starts at its landing, not on release 2.0's M6 "
                      "node-to-strap segment, so the candidate grids cannot be estimated (run with --split-only)")
    landings = sorted(other[1] for other, _ in stripe_landings(result["neighbours"], start))
    west = [x for x in landings if x < start[1]]
    east = [x for x in landings if x > start[1]]
    if not west or not east:
        raise Failure(f"{rail}: no landing on both sides of {start}")
    m8 = layout.m8_straps[rail]
    below = [y for y in m8 if y < start[2]]
    above = [y for y in m8 if y > start[2]]
    if not below or not above:
        raise Failure(f"{rail}: no M8 strap on both sides of {start}")
    near_x = min(west[-1], east[0], key=lambda x: abs(x - start[1]))
    v7, _, _ = layout.via_at(rail, "M7", near_x, above[0])
    half_span = (v7["rows"] - 1) * v7["pitch_y"] / 2
    result["west"] = west[-1]
    result["east"] = east[0]
    result["m7_up"] = above[0] - half_span - start[2]
    result["m7_down"] = start[2] - (below[-1] + half_span)
    result["m7_ohms"] = parallel(sheet["M7"] / result["widths"]["M7"] * result["m7_up"],
                                 sheet["M7"] / result["widths"]["M7"] * result["m7_down"])
    upper = sum(rows[key]["millivolts"] for key in ("V7", "M8", "V8", "M9")) * 1e-3
    result["upper_ohms"] = upper / rows["V6"]["current"]
    print(f"  model terms: M7 runs {result['m7_up']:.3f} and {result['m7_down']:.3f} um to the V7 landings "
          f"({result['m7_ohms']:.4f} ohm in parallel), above M7 {result['upper_ohms']:.4f} ohm "
          f"({upper * 1e3:.3f} mV at the path's landing current)")


# ---------------------------------------------------------------------------
# Per-node model of a candidate grid
# ---------------------------------------------------------------------------
def parallel(first, second):
    return first * second / (first + second)


def branch(result, sheet, cut, stripe_width, distance, cuts, upper):
    m6 = sheet["M6"] / stripe_width * distance
    v6 = cut["V6"] / cuts
    return {"M6": m6, "V6": v6, "M7": result["m7_ohms"], "upper": upper, "total": m6 + v6 + result["m7_ohms"] + upper}


def estimate(result, grid, sheet, cut, lane_power, centre_offset, side):
    supply = result["supply"]
    stripe_width = grid["width"] or result["widths"]["M6"]
    stripes = result["stripes"] * grid["stripe_factor"]
    cuts = grid["cuts"] or result["landing_cuts"]
    node_current = lane_power / supply / stripes
    x = result["start"][1]
    if grid["centre"]:
        if side == "west":
            near, far = centre_offset, result["east"] - x
        else:
            near, far = centre_offset, x - result["west"]
    else:
        near, far = sorted((x - result["west"], result["east"] - x))
    upper = result["upper_ohms"]
    first = branch(result, sheet, cut, stripe_width, near, cuts, upper)
    second = branch(result, sheet, cut, stripe_width, far, cuts, upper)
    near_current = node_current * second["total"] / (first["total"] + second["total"])
    shares = {key: near_current * first[key] * 1e3 for key in ("M6", "V6", "M7", "upper")}
    drop = sum(shares.values())
    return {"node_current": node_current, "near_current": near_current, "near": near, "far": far,
            "shares": shares, "drop": drop, "stripes": stripes, "width": stripe_width, "cuts": cuts}


GRIDS = [
    {"name": "G0", "title": "release 2.0 as built", "width": None, "stripe_factor": 1, "cuts": None, "centre": False},
    {"name": "G1", "title": "centre pair, stripes 0.544 um, 12 cuts", "width": 0.544, "stripe_factor": 1, "cuts": 12, "centre": True},
    {"name": "G2", "title": "centre pair, twelve stripes, 21 cuts", "width": None, "stripe_factor": 2, "cuts": 21, "centre": True},
    {"name": "G3", "title": "centre pair, six stripes, 21 cuts", "width": None, "stripe_factor": 1, "cuts": 21, "centre": True},
]


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
def print_decomposition(result, supply_volts):
    rows = result["rows"]
    worst = result["worst"]
    total = sum(row["millivolts"] for row in rows.values())
    check = worst["drop"] * 1e3
    print(f"{result['rail']}: worst lane node {worst['instance']} at ({worst['x']:.3f}, {worst['y']:.3f}), "
          f"{worst['volts']:.6f} V, drop {check:.3f} mV ({check / supply_volts / 10:.4f} %)")
    print(f"  log: worst-case drop {result['figures']['Worstcase IR drop'] * 1e3:.2f} mV, "
          f"{result['figures']['Percentage drop']:.2f} %")
    print(f"  lane current {result['lane_current'] * 1e3:.2f} mA on {result['stripes']} stripes; path from "
          f"M6 ({result['start'][1]:.3f}, {result['start'][2]:.3f}), node current {result['node_current'] * 1e3:.3f} mA, "
          f"to M9 source node ({result['end'][1]:.3f}, {result['end'][2]:.3f}) in {len(result['path'])} segments"
          + (f", {result['unclear']} steps unclear" if result["unclear"] else ""))
    print(f"  {'Part':<24} {'Segments':>8} {'First mA':>9} {'Ohm':>8} {'mV':>8} {'Share %':>8}")
    for key in PATH_ROWS:
        row = rows[key]
        current = f"{row['current'] * 1e3:.3f}" if row["segments"] else "-"
        title = f"{ROW_TITLES[key]}, {result['landing_cuts']} cuts" if key == "V6" else ROW_TITLES[key]
        print(f"  {title:<24} {row['segments']:>8} {current:>9} {row['ohms']:>8.4f} "
              f"{row['millivolts']:>8.3f} {row['millivolts'] / check * 100:>8.1f}")
    print(f"  {'bump (ideal source)':<24} {0:>8} {'-':>9} {0:>8.4f} {0:>8.3f} {0:>8.1f}")
    print(f"  {'sum along path':<24} {'':>8} {'':>9} {'':>8} {total:>8.3f} {total / check * 100:>8.1f}")
    print(f"  {'check':<24} {'':>8} {'':>9} {'':>8} {check:>8.3f}")
    print(f"  {'residual, check - sum':<24} {'':>8} {'':>9} {'':>8} {check - total:>8.3f} "
          f"{(check - total) / check * 100:>8.1f}")
    others = result["others"]
    print(f"  other stripes of the lane: path sums {min(others):.3f} to {max(others):.3f} mV")


def print_estimates(results, sheet, cut, lane_power, centre_offset, supply_volts):
    print(f"Estimate: per-node model, {lane_power * 1e3:.1f} mW a lane at {supply_volts:.2f} V shared equally "
          f"among a rail's stripes")
    sides = {"A": {"VDD": "west", "VSS": "east"}, "B": {"VDD": "east", "VSS": "west"}}
    for grid in GRIDS:
        for label, side in sides.items():
            if not grid["centre"] and label == "B":
                continue
            worst = 0.0
            lines = []
            for result in results:
                value = estimate(result, grid, sheet, cut, lane_power, centre_offset, side.get(result["rail"], "west"))
                worst = max(worst, value["drop"])
                lines.append((result, value))
            grid.setdefault("runs", {})[label] = (worst, lines)
    for grid in GRIDS:
        print(f"  {grid['name']}: {grid['title']}")
    print(f"  {'Grid':<4} {'Pair':<4} {'Rail':<4} {'Stripes':>7} {'Width':>6} {'Cuts':>4} {'Node mA':>8} "
          f"{'Near um':>7} {'Far um':>7} {'Near mA':>8} {'M6':>6} {'V6':>6} {'M7':>6} {'Above':>6} "
          f"{'mV':>7} {'%':>6} {'Held %':>6}")
    held = {result["rail"]: grid_run(GRIDS[0], "A", result["rail"])["shares"]["upper"] for result in results}
    for grid in GRIDS:
        for label, (worst, lines) in grid["runs"].items():
            for result, value in lines:
                shares = value["shares"]
                pair = label if grid["centre"] else "-"
                print(f"  {grid['name']:<4} {pair:<4} {result['rail']:<4} {value['stripes']:>7} {value['width']:>6.3f} "
                      f"{value['cuts']:>4} {value['node_current'] * 1e3:>8.3f} {value['near']:>7.3f} "
                      f"{value['far']:>7.3f} {value['near_current'] * 1e3:>8.3f} {shares['M6']:>6.2f} "
                      f"{shares['V6']:>6.2f} {shares['M7']:>6.2f} {shares['upper']:>6.2f} {value['drop']:>7.2f} "
                      f"{value['drop'] / supply_volts / 10:>6.2f} "
                      f"{(value['drop'] - shares['upper'] + held[result['rail']]) / supply_volts / 10:>6.2f}")
    print("  Pair A puts the VDD strap of the centre pair west of the node and VSS east, pair B the reverse.")
    print("  Held: the share above M7 kept at G0's figure instead of scaled with the landing current.")
    for result in results:
        check = result["worst"]["drop"] * 1e3
        model = grid_run(GRIDS[0], "A", result["rail"])["drop"]
        print(f"  G0 {result['rail']}: model {model:.2f} mV against the check's {check:.2f} mV "
              f"({(model - check) / check * 100:+.1f} %)")


def grid_run(grid, label, rail):
    for result, value in grid["runs"][label][1]:
        if result["rail"] == rail:
            return value
    raise Failure(f"no estimate of {grid['name']} for {rail}")


def main():
    parser = argparse.ArgumentParser(description="Drop of the worst lane node by layer, and per-node estimates of candidate grids.")
    parser.add_argument("--current", action="append", required=True, help="RAIL=segment currents CSV of the drop check")
    parser.add_argument("--voltage", action="append", required=True, help="RAIL=terminal voltages CSV of the drop check")
    parser.add_argument("--log", action="append", required=True, help="RAIL=log of the drop check")
    parser.add_argument("--def", dest="def_file", required=True, help="top DEF with the supply grid")
    parser.add_argument("--lane-lef", required=True)
    parser.add_argument("--rc", required=True, help="the platform's setRC.tcl")
    parser.add_argument("--settings", required=True, help="top settings with upper_layer_rc")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lane-power", type=float, default=45.3, help="mW a lane")
    parser.add_argument("--centre-gap", type=float, default=0.072, help="um between the centre pair's straps")
    parser.add_argument("--split-only", action="store_true", help="split the worst nodes by layer, no grid estimates")
    args = parser.parse_args()
    try:
        files = {kind: rail_files(getattr(args, kind), kind) for kind in ("current", "voltage", "log")}
        rails = sorted(files["current"])
        for kind in ("voltage", "log"):
            if sorted(files[kind]) != rails:
                raise Failure(f"--{kind} names rails {sorted(files[kind])}, --current names {rails}")
        sheet, cut = read_rc(args.rc, args.settings, args.tech_lef)
        lane_height, stripe_width = read_lane(args.lane_lef, rails)
        layout = Layout(args.def_file, rails)
        supply_volts = max(read_log(files["log"][rail])["Supply voltage"] for rail in rails)
        if supply_volts <= 0:
            raise Failure("no rail has a positive supply voltage")
        results = []
        for rail in rails:
            result = decompose(rail, files, layout, (lane_height, stripe_width), sheet, cut, supply_volts)
            results.append(result)
            print_decomposition(result, supply_volts)
            if not args.split_only:
                model_terms(result, layout, sheet)
            print()
        if args.split_only:
            return 0
        centre_offset = (results[0]["widths"]["M7"] + args.centre_gap) / 2
        print_estimates(results, sheet, cut, args.lane_power * 1e-3, centre_offset, supply_volts)
    except Failure as failure:
        print(f"grid_estimate: FAIL {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
