#!/usr/bin/env python3
# ===========================================================================
# pin_tables.py : pin placement tables from pin tables and DEFs
# ===========================================================================
import argparse
import csv
import fnmatch
import re
import sys
from pathlib import Path

COLUMNS = ["interface", "ports", "edge", "layers", "from_um", "to_um", "pitch_tracks", "order"]
ORDERS = {"free", "upward", "downward", "fixed", "facing"}
LANE_MASTER = "vsu_lane"
RING_FIELDS = ["valid", "tag", "be", "data"]

# A fixed pin is moved onto the nearest track of its layer.
TRACK_TOLERANCE = 0.05

# A port that faces a lane pin sits at the centre of that pin's abstract shape.
FACING_TOLERANCE = 0.002

BLOCK = re.compile(r"^\.\. BEGIN generated (\w+) .*?^\.\. END generated \1\n", re.S | re.M)


class TableError(Exception):
    pass


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
def read_table(path):
    with open(path, newline="") as file:
        reader = csv.DictReader(file)
        if reader.fieldnames != COLUMNS:
            raise TableError(f"{path} has columns {reader.fieldnames}, expected {COLUMNS}")
        rows = list(reader)
    if not rows:
        raise TableError(f"{path} has no rows")
    for row in rows:
        if None in row or None in row.values():
            raise TableError(f"{path}: cannot read the row of {row.get('interface')}")
        if row["order"] not in ORDERS:
            raise TableError(f"{path}: {row['interface']} has order '{row['order']}'")
        try:
            row["from"] = float(row["from_um"])
            row["to"] = float(row["to_um"])
        except ValueError:
            raise TableError(f"{path}: {row['interface']} has the stretch '{row['from_um']}-{row['to_um']}'")
        row["patterns"] = row["ports"].split()
        row["layer_list"] = row["layers"].split()
    return rows


def read_def(path):
    """Die, signal pins and lane instances of a DEF, read up to the end of its pins."""
    units = None
    die = None
    pins = {}
    lanes = {}
    section = None
    current = None
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("PINS"):
                section = "pins"
            elif line.startswith("END PINS"):
                break
            elif line.startswith("END "):
                section = None
            elif section == "components" and f" {LANE_MASTER} " in line:
                match = re.match(r"\s*- (\S+) \S+ \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if not match:
                    raise TableError(f"{path}: cannot read the lane instance '{line.strip()}'")
                lanes[match.group(1)] = (int(match.group(2)), int(match.group(3)), match.group(4))
            elif section == "pins":
                match = re.match(r"\s*- (\S+) \+ NET \S+", line)
                if match:
                    current = {"name": match.group(1), "special": "+ SPECIAL" in line}
                    pins[current["name"]] = current
                    continue
                match = re.search(r"\+ LAYER (\S+)", line)
                if match and current and "layer" not in current:
                    current["layer"] = match.group(1)
                match = re.search(r"\+ (?:FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", line)
                if match and current:
                    current["x"] = int(match.group(1))
                    current["y"] = int(match.group(2))
    if units is None or die is None or not pins:
        raise TableError(f"{path}: no units, die area or pins")
    signals = {}
    for name, pin in pins.items():
        if pin["special"]:
            continue
        if "x" not in pin or "layer" not in pin:
            raise TableError(f"{path}: pin {name} is not placed")
        signals[name] = {"layer": pin["layer"], "x": pin["x"] / units, "y": pin["y"] / units}
    die = tuple(value / units for value in die)
    return {"path": path, "die": die, "pins": signals,
            "lanes": {name: (x / units, y / units, orient) for name, (x, y, orient) in lanes.items()}}


# ---------------------------------------------------------------------------
# Placement against the table
# ---------------------------------------------------------------------------
def bit_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def edge_of(pin, die):
    x_low, y_low, x_high, y_high = die
    gaps = {"west": pin["x"] - x_low, "east": x_high - pin["x"], "south": pin["y"] - y_low, "north": y_high - pin["y"]}
    return min(gaps, key=gaps.get)


def offset_of(pin, edge):
    return pin["y"] if edge in ("west", "east") else pin["x"]


def assign(rows, layout):
    """Each row's pins, in table order within each pattern, sorted by bit."""
    owners = {}
    for row in rows:
        row["names"] = []
        for pattern in row["patterns"]:
            names = sorted((name for name in layout["pins"] if fnmatch.fnmatchcase(name, pattern)), key=bit_key)
            row["names"].extend(names)
        if not row["names"]:
            raise TableError(f"{layout['path']}: no pin matches {row['interface']} ({row['ports']})")
        for name in row["names"]:
            if name in owners:
                raise TableError(f"{layout['path']}: {name} is in both {owners[name]} and {row['interface']}")
            owners[name] = row["interface"]
    unlisted = sorted(set(layout["pins"]) - set(owners), key=bit_key)
    if unlisted:
        raise TableError(f"{layout['path']}: pins in no row of the table: {' '.join(unlisted[:10])}")


def check_rows(rows, layout):
    faults = []
    for row in rows:
        offsets = []
        for name in row["names"]:
            pin = layout["pins"][name]
            edge = edge_of(pin, layout["die"])
            offset = offset_of(pin, edge)
            offsets.append(offset)
            if edge != row["edge"]:
                faults.append(f"{name} is on the {edge} edge, its row {row['interface']} on the {row['edge']} edge")
            if pin["layer"] not in row["layer_list"]:
                faults.append(f"{name} is on {pin['layer']}, its row {row['interface']} on {row['layers']}")
            if row["order"] == "fixed":
                if abs(offset - row["from"]) > TRACK_TOLERANCE:
                    faults.append(f"{name} is at {offset:.3f} um, its row {row['interface']} at {row['from']:.3f} um")
            elif not row["from"] <= offset <= row["to"]:
                faults.append(f"{name} is at {offset:.3f} um, outside {row['interface']} "
                              f"{row['from']:.3f}-{row['to']:.3f} um")
        if row["order"] in ("upward", "downward"):
            steps = [round(after - before, 3) for before, after in zip(offsets, offsets[1:])]
            if row["order"] == "downward":
                steps = [-step for step in steps]
            row["step"] = steps[0] if steps and min(steps) == max(steps) else None
            if not steps:
                faults.append(f"{row['interface']} is ordered but has a single pin")
            elif min(steps) <= 0:
                faults.append(f"{row['interface']} is not in {row['order']} order")
            elif row["step"] is None:
                faults.append(f"{row['interface']} has uneven steps from {min(steps):.3f} to {max(steps):.3f} um")
        row["offsets"] = offsets
    return faults


def lane_pin_in_die(pin, lane, lane_width):
    x, y, orient = lane
    if orient == "N":
        return x + pin["x"], y + pin["y"]
    if orient == "FN":
        return x + lane_width - pin["x"], y + pin["y"]
    raise TableError(f"lane orientation {orient} is not R0 or MY")


def check_facing(rows, top, lane):
    """Each facing port sits at the height of the lane pin that it joins."""
    faults = []
    lane_width = lane["die"][2] - lane["die"][0]
    for row in rows:
        if row["order"] != "facing":
            continue
        for name in row["names"]:
            match = re.match(r"lane(\d)_(.*)$", name)
            instance = f"u_lane{match.group(1)}" if match else None
            if instance not in top["lanes"] or match.group(2) not in lane["pins"]:
                faults.append(f"{name} joins no lane pin")
                continue
            _, lane_y = lane_pin_in_die(lane["pins"][match.group(2)], top["lanes"][instance], lane_width)
            port_y = top["pins"][name]["y"]
            if abs(port_y - lane_y) > FACING_TOLERANCE:
                faults.append(f"{name} is at {port_y:.3f} um, its lane pin at {lane_y:.3f} um")
    return faults


# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------
def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def span(values):
    return f"{min(values):.3f} to {max(values):.3f}"


def layer_counts(row, layout):
    counts = {}
    for name in row["names"]:
        layer = layout["pins"][name]["layer"]
        counts[layer] = counts.get(layer, 0) + 1
    return ", ".join(f"{layer} ({count})" if len(counts) > 1 else layer for layer, count in sorted(counts.items()))


def pitch_text(row):
    if row["order"] in ("upward", "downward"):
        return f"{row['step']:.3f} um"
    if row["pitch_tracks"]:
        tracks = int(row["pitch_tracks"])
        return f"{tracks} track{'s' if tracks > 1 else ''} or more"
    if row["order"] == "free":
        return "placer default"
    return "as lane pin" if row["order"] == "facing" else "single pin"


def order_text(row):
    fields = " ".join(pattern.rstrip("*").split("_")[-1] for pattern in row["patterns"])
    return {"upward": f"{fields}, south to north",
            "downward": f"{fields}, north to south",
            "free": "free",
            "fixed": "fixed",
            "facing": "as lane pins"}[row["order"]]


def ports_text(row):
    return " ".join(f"``{pattern}``" for pattern in row["patterns"])


def pins_table(rows, layout, edges):
    body = []
    for row in rows:
        if row["edge"] not in edges:
            continue
        body.append([row["interface"], ports_text(row), str(len(row["names"])), row["edge"],
                     layer_counts(row, layout), f"{row['from']:.3f} to {row['to']:.3f}", span(row["offsets"]),
                     pitch_text(row), order_text(row)])
    return rst_table(["Interface", "Ports", "Pins", "Edge", "Layers", "Stretch (um)", "Placed (um)",
                      "Pitch", "Order"], body)


def ring_order_table(lane):
    body = []
    for field in RING_FIELDS:
        spans = []
        for side in ("in", "out"):
            names = sorted((name for name in lane["pins"] if name.startswith(f"ring_{side}_{field}")), key=bit_key)
            heights = [lane["pins"][name]["y"] for name in names]
            spans.append(f"{heights[0]:.3f} to {heights[-1]:.3f}")
        body.append([f"``{field}``", str(len(names)), f"0 to {len(names) - 1}", *spans])
    return rst_table(["Field", "Bits", "Bit range", "Ring input, first to last bit (um)",
                      "Ring output, first to last bit (um)"], body)


def lane_instances_table(top, lane):
    lane_width = lane["die"][2] - lane["die"][0]
    ring_in = [lane["pins"][name] for name in lane["pins"] if name.startswith("ring_in_")]
    ring_out = [lane["pins"][name] for name in lane["pins"] if name.startswith("ring_out_")]
    body = []
    for instance in sorted(top["lanes"], key=bit_key):
        x, y, orient = top["lanes"][instance]
        column = "left" if orient == "N" else "right"
        inner = x + lane_width if orient == "N" else x
        inputs = [lane_pin_in_die(pin, top["lanes"][instance], lane_width)[1] for pin in ring_in]
        outputs = [lane_pin_in_die(pin, top["lanes"][instance], lane_width)[1] for pin in ring_out]
        body.append([f"``{instance}``", column, "R0" if orient == "N" else "MY", f"{x:.3f}, {y:.3f}",
                     f"{inner:.3f}", span(inputs), span(outputs)])
    return rst_table(["Instance", "Column", "Orientation", "Origin (um)", "Inner edge x (um)",
                      "Ring input y (um)", "Ring output y (um)"], body)


def hop_table(top, lane):
    lane_width = lane["die"][2] - lane["die"][0]
    body = []
    for source in range(8):
        target = (source + 1) % 8
        lengths = []
        for name in lane["pins"]:
            if not name.startswith("ring_out_"):
                continue
            partner = "ring_in_" + name[len("ring_out_"):]
            start = lane_pin_in_die(lane["pins"][name], top["lanes"][f"u_lane{source}"], lane_width)
            end = lane_pin_in_die(lane["pins"][partner], top["lanes"][f"u_lane{target}"], lane_width)
            lengths.append(abs(start[0] - end[0]) + abs(start[1] - end[1]))
        body.append([f"{source} to {target}", f"{min(lengths):.1f}", f"{max(lengths):.1f}"])
    return rst_table(["Hop", "Shortest (um)", "Longest (um)"], body)


def generate(lane_rows, top_rows, lane, top):
    return {
        "lane_pins": pins_table(lane_rows, lane, {"west", "east"}),
        "ring_order": ring_order_table(lane),
        "lane_instances": lane_instances_table(top, lane),
        "ring_hops": hop_table(top, lane),
        "top_north": pins_table(top_rows, top, {"north", "south"}),
        "top_outer": pins_table(top_rows, top, {"west", "east"}),
    }


# ---------------------------------------------------------------------------
# Document
# ---------------------------------------------------------------------------
def fill(text, tables):
    found = set()

    def replace(match):
        name = match.group(1)
        if name not in tables:
            raise TableError(f"the document has a generated block '{name}' that this script does not make")
        found.add(name)
        first = match.group(0).split("\n", 1)[0]
        return f"{first}\n\n{tables[name]}\n.. END generated {name}\n"

    result = BLOCK.sub(replace, text)
    missing = sorted(set(tables) - found)
    if missing:
        raise TableError(f"the document lacks the generated blocks {' '.join(missing)}")
    return result


def main():
    parser = argparse.ArgumentParser(description="Writes or checks the generated pin tables of a document.")
    parser.add_argument("--lane-table", required=True)
    parser.add_argument("--top-table", required=True)
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--doc", required=True)
    parser.add_argument("--write", action="store_true", help="rewrite the generated blocks instead of checking them")
    args = parser.parse_args()

    try:
        lane_rows = read_table(args.lane_table)
        top_rows = read_table(args.top_table)
        lane = read_def(args.lane_def)
        top = read_def(args.top_def)
        assign(lane_rows, lane)
        assign(top_rows, top)
        if len(top["lanes"]) != 8:
            raise TableError(f"{args.top_def} has {len(top['lanes'])} instances of {LANE_MASTER}, 8 expected")
        faults = check_rows(lane_rows, lane) + check_rows(top_rows, top) + check_facing(top_rows, top, lane)
        if faults:
            for fault in faults[:20]:
                print(f"pin_tables: FAIL {fault}")
            raise TableError(f"{len(faults)} placement faults against the tables")
        tables = generate(lane_rows, top_rows, lane, top)
        text = Path(args.doc).read_text()
        updated = fill(text, tables)
    except (TableError, OSError) as error:
        sys.exit(f"pin_tables: FAIL {error}")

    pins = sum(len(row["names"]) for row in lane_rows + top_rows)
    if args.write:
        if updated != text:
            Path(args.doc).write_text(updated)
        print(f"pin_tables: {pins} pins agree with their tables; {len(tables)} tables written to {args.doc}")
        return
    if updated != text:
        sys.exit(f"pin_tables: FAIL the tables in {args.doc} differ from the pin tables and DEFs; "
                 f"run with --write and review the change")
    print(f"pin_tables: PASS {pins} pins agree with their tables and the {len(tables)} tables of {args.doc}")


if __name__ == "__main__":
    main()
