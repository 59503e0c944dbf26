#!/usr/bin/env python3
# ===========================================================================
# liberty_ports_diff.py : two timing views compared at the ports
# ===========================================================================
import argparse
import csv
import math
import re
import sys
from pathlib import Path

TABLES = ["cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint"]
TIME_UNITS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
CAPACITANCE_UNITS = {"ff": 1.0, "pf": 1e3}
TIME_VARIABLES = {"input_net_transition", "related_pin_transition", "constrained_pin_transition"}
CAPACITANCE_VARIABLES = {"total_output_net_capacitance"}

PIN_IGNORED = {
    "rise_capacitance", "fall_capacitance", "rise_capacitance_range", "fall_capacitance_range",
    "max_transition", "min_transition", "max_capacitance", "min_capacitance", "max_fanout", "fanout_load",
    "clock", "function", "three_state", "related_power_pin", "related_ground_pin", "bus_type",
}
PIN_GROUPS_IGNORED = {"internal_power"}
CELL_GROUPS_IGNORED = {"pg_pin", "leakage_power"}
TIMING_KEYS = {"related_pin", "timing_type", "timing_sense", "when", "sdf_cond"}

ROW_LIMIT = 40
COLUMNS = ["item", "pin", "related_pin", "timing_type", "timing_sense", "condition", "kind", "table", "before",
           "after", "difference", "unit"]


def fail(message):
    sys.exit(f"liberty_ports_diff: {message}")


# ---------------------------------------------------------------------------
# Liberty reader
# ---------------------------------------------------------------------------
TOKEN = re.compile(r'''
    (?P<space>(?:\s|\\\r?\n)+)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<string>"(?:[^"\\\n]|\\.|\\\r?\n)*")
  | (?P<punct>[{}():;,])
  | (?P<word>[^\s{}():;,"\\]+)
''', re.VERBOSE | re.DOTALL)


class Group:
    def __init__(self, name, args, line):
        self.name = name
        self.args = args
        self.line = line
        self.simple = []
        self.complex = []
        self.groups = []

    def attribute(self, name):
        values = [value for key, value, _ in self.simple if key == name]
        if len(values) > 1:
            raise LibertyError(f"{self.name} group at line {self.line} sets {name} {len(values)} times")
        return values[0] if values else None

    def complex_attribute(self, name):
        values = [args for key, args, _ in self.complex if key == name]
        if len(values) > 1:
            raise LibertyError(f"{self.name} group at line {self.line} sets {name} {len(values)} times")
        return values[0] if values else None


class LibertyError(Exception):
    pass


def tokenize(text):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text.startswith('"', position):
                raise LibertyError(f"line {line}: string is not closed")
            if text.startswith("/*", position):
                raise LibertyError(f"line {line}: comment is not closed")
            raise LibertyError(f"line {line}: cannot read '{text[position:position + 20].splitlines()[0]}'")
        kind = match.lastgroup
        value = match.group()
        if kind == "string":
            tokens.append(("word", re.sub(r"\\\r?\n", "", value[1:-1]), line))
        elif kind in ("punct", "word"):
            tokens.append((value if kind == "punct" else "word", value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


def parse(text):
    tokens = tokenize(text)
    top = Group("(file)", [], 1)
    stack = [top]
    index = 0
    count = len(tokens)

    def expect(kind, where):
        if index >= count:
            raise LibertyError(f"file ends inside {where}")
        if tokens[index][0] != kind:
            raise LibertyError(f"line {tokens[index][2]}: expected '{kind}' in {where}, found '{tokens[index][1]}'")

    while index < count:
        kind, value, line = tokens[index]

        # closing brace
        if kind == "}":
            if len(stack) == 1:
                raise LibertyError(f"line {line}: '}}' without an open group")
            stack.pop()
            index += 1
            if index < count and tokens[index][0] == ";":
                index += 1
            continue
        if kind != "word":
            raise LibertyError(f"line {line}: unexpected '{value}'")
        name = value
        index += 1
        expect_where = f"{name} at line {line}"
        if index >= count:
            raise LibertyError(f"file ends inside {expect_where}")

        # simple attribute
        if tokens[index][0] == ":":
            index += 1
            words = []
            while index < count and tokens[index][0] == "word":
                words.append(tokens[index][1])
                index += 1
            expect(";", expect_where)
            if not words:
                raise LibertyError(f"line {line}: {name} has no value")
            stack[-1].simple.append((name, " ".join(words), line))
            index += 1
            continue

        # argument list
        expect("(", expect_where)
        index += 1
        args = []
        current = []
        while True:
            if index >= count:
                raise LibertyError(f"file ends inside {expect_where}")
            token_kind, token_value, token_line = tokens[index]
            index += 1
            if token_kind == ")":
                break
            if token_kind == ",":
                args.append(" ".join(current))
                current = []
            elif token_kind == ":" and current and tokens[index][0] == "word":
                current[-1] += ":" + tokens[index][1]
                index += 1
            elif token_kind == "word":
                current.append(token_value)
            else:
                raise LibertyError(f"line {token_line}: unexpected '{token_value}' in {expect_where}")
        if current or args:
            args.append(" ".join(current))

        # group or complex attribute
        if index < count and tokens[index][0] == "{":
            group = Group(name, args, line)
            stack[-1].groups.append(group)
            stack.append(group)
            index += 1
        elif index < count and tokens[index][0] == ";":
            stack[-1].complex.append((name, args, line))
            index += 1
        else:
            raise LibertyError(f"line {line}: {name}(...) is followed by neither '{{' nor ';'")

    if len(stack) > 1:
        raise LibertyError(f"file ends inside {stack[-1].name} group opened at line {stack[-1].line}")
    return top


# ---------------------------------------------------------------------------
# Units and tables
# ---------------------------------------------------------------------------
def time_scale(library):
    value = library.attribute("time_unit")
    match = re.fullmatch(r"\s*([0-9.]+)\s*([a-zA-Z]+)\s*", value or "")
    if not match or match.group(2).lower() not in TIME_UNITS:
        raise LibertyError(f"time_unit '{value}' is not known")
    return float(match.group(1)) * TIME_UNITS[match.group(2).lower()]


def capacitance_scale(library):
    args = library.complex_attribute("capacitive_load_unit")
    if not args or len(args) != 2 or args[1].strip().lower() not in CAPACITANCE_UNITS:
        raise LibertyError(f"capacitive_load_unit {args} is not known")
    return float(args[0]) * CAPACITANCE_UNITS[args[1].strip().lower()]


def numbers(args, where):
    values = []
    for arg in args:
        for field in re.split(r"[,\s]+", arg.strip()):
            if field == "":
                continue
            try:
                values.append(float(field))
            except ValueError:
                raise LibertyError(f"{where}: '{field}' is not a number")
    return values


def read_templates(library):
    templates = {}
    for group in library.groups:
        if group.name != "lu_table_template":
            continue
        if len(group.args) != 1:
            raise LibertyError(f"line {group.line}: lu_table_template needs one name")
        axes = []
        for axis in (1, 2, 3):
            variable = group.attribute(f"variable_{axis}")
            index = group.complex_attribute(f"index_{axis}")
            if variable is None:
                break
            axes.append((variable, numbers(index, f"line {group.line}") if index is not None else None))
        templates[group.args[0]] = axes
    return templates


def read_table(group, templates, scales, where):
    template = group.args[0] if group.args else ""
    if template == "scalar":
        axes = []
    elif template in templates:
        axes = list(templates[template])
    else:
        raise LibertyError(f"{where}: template '{template}' is not defined")
    for key, args, line in group.complex:
        match = re.fullmatch(r"index_([123])", key)
        if match:
            axis = int(match.group(1)) - 1
            if axis >= len(axes):
                raise LibertyError(f"line {line}: {key} beyond the axes of template '{template}'")
            axes[axis] = (axes[axis][0], numbers(args, f"line {line}"))
        elif key != "values":
            raise LibertyError(f"line {line}: {key} in {group.name} is not read")
    for key, _, line in group.simple:
        raise LibertyError(f"line {line}: {key} in {group.name} is not read")
    if group.groups:
        raise LibertyError(f"line {group.groups[0].line}: {group.groups[0].name} in {group.name} is not read")

    # axes converted to ps and fF
    index = []
    for variable, values in axes:
        if values is None:
            raise LibertyError(f"{where}: {group.name} has no index for {variable}")
        if variable in TIME_VARIABLES:
            scale = scales["time"]
        elif variable in CAPACITANCE_VARIABLES:
            scale = scales["capacitance"]
        else:
            raise LibertyError(f"{where}: table variable {variable} is not known")
        index.append((variable, [value * scale for value in values]))

    values_args = group.complex_attribute("values")
    if values_args is None:
        raise LibertyError(f"{where}: {group.name} has no values")
    values = [value * scales["time"] for value in numbers(values_args, f"line {group.line}")]
    expected = math.prod(len(values) for _, values in index)
    if len(values) != expected:
        raise LibertyError(f"line {group.line}: {group.name} has {len(values)} values, its index wants {expected}")
    return {"index": index, "values": values}


# ---------------------------------------------------------------------------
# Pins and arcs
# ---------------------------------------------------------------------------
def expand_name(name):
    match = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    first, last = int(match.group(2)), int(match.group(3))
    step = 1 if last >= first else -1
    return [f"{match.group(1)}[{bit}]" for bit in range(first, last + step, step)]


def read_arc(group, pin, templates, scales):
    where = f"timing group at line {group.line} of pin {pin}"
    for key, _, line in group.simple:
        if key not in TIMING_KEYS:
            raise LibertyError(f"line {line}: {key} in the {where} is not read")
    for key, _, line in group.complex:
        raise LibertyError(f"line {line}: {key} in the {where} is not read")

    # The condition is part of the key because the early and late arcs of a pin share everything else.
    condition = []
    for key in ("when", "sdf_cond"):
        value = group.attribute(key)
        if value is not None:
            condition.append(f"{key}={value}")
    key = (pin, group.attribute("related_pin") or "-", group.attribute("timing_type") or "combinational",
           group.attribute("timing_sense") or "-", " ".join(condition) or "-")

    tables = {}
    for table in group.groups:
        if table.name not in TABLES:
            raise LibertyError(f"line {table.line}: {table.name} in the {where} is not read")
        if table.name in tables:
            raise LibertyError(f"line {table.line}: second {table.name} in the {where}")
        tables[table.name] = read_table(table, templates, scales, where)
    if not tables:
        raise LibertyError(f"the {where} holds no table")
    return key, tables


def read_pin(group, defaults, scales, bus=False):
    for key, _, line in group.simple:
        if key not in PIN_IGNORED and key not in ("direction", "capacitance"):
            raise LibertyError(f"line {line}: {key} in {group.name} {group.args} is not read")
    for key, _, line in group.complex:
        if key not in PIN_IGNORED:
            raise LibertyError(f"line {line}: {key} in {group.name} {group.args} is not read")
    allowed = {"timing", "pin"} if bus else {"timing"}
    for child in group.groups:
        if child.name not in allowed and child.name not in PIN_GROUPS_IGNORED:
            raise LibertyError(f"line {child.line}: {child.name} in {group.name} {group.args} is not read")

    direction = group.attribute("direction") or defaults.get("direction")
    capacitance = group.attribute("capacitance")
    if capacitance is not None:
        try:
            capacitance = float(capacitance) * scales["capacitance"]
        except ValueError:
            raise LibertyError(f"line {group.line}: capacitance '{capacitance}' is not a number")
    else:
        capacitance = defaults.get("capacitance")
    return direction, capacitance, [child for child in group.groups if child.name == "timing"]


def read_view(path):
    if not Path(path).is_file():
        fail(f"{path} is missing")
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"{path} cannot be read ({error})")
    try:
        return read_cell(parse(text))
    except LibertyError as error:
        fail(f"{path}: {error}")


def read_cell(top):
    libraries = [group for group in top.groups if group.name == "library"]
    if len(libraries) != 1 or len(top.groups) != 1 or top.simple or top.complex:
        raise LibertyError(f"the file should hold exactly one library group, it holds {len(top.groups)} groups")
    library = libraries[0]
    scales = {"time": time_scale(library), "capacitance": capacitance_scale(library)}
    templates = read_templates(library)
    cells = [group for group in library.groups if group.name == "cell"]
    if len(cells) != 1:
        raise LibertyError(f"the library holds {len(cells)} cells, expected exactly one")
    cell = cells[0]
    types = {group.args[0]: group for group in library.groups + cell.groups if group.name == "type" and group.args}

    pins = {}
    arcs = {}

    def add_pin(name, direction, capacitance, timings):
        if name in pins:
            raise LibertyError(f"pin {name} is defined twice")
        pins[name] = {"direction": direction, "capacitance": capacitance}
        for timing in timings:
            key, tables = read_arc(timing, name, templates, scales)
            if key in arcs:
                raise LibertyError(f"timing group at line {timing.line} repeats the arc {key}")
            arcs[key] = tables

    for group in cell.groups:
        if group.name in CELL_GROUPS_IGNORED:
            continue

        # single pins
        if group.name == "pin":
            direction, capacitance, timings = read_pin(group, {}, scales)
            for arg in group.args:
                for name in expand_name(arg.strip()):
                    add_pin(name, direction, capacitance, timings)
            continue
        if group.name != "bus":
            raise LibertyError(f"line {group.line}: {group.name} in the cell is not read")

        # buses, bit by bit
        direction, capacitance, timings = read_pin(group, {}, scales, bus=True)
        bits = [child for child in group.groups if child.name == "pin"]
        bus = group.args[0] if group.args else ""
        if bits and timings:
            raise LibertyError(f"line {group.line}: bus {bus} has timing groups of its own beside its bit pins")
        if bits:
            for bit in bits:
                bit_direction, bit_capacitance, bit_timings = read_pin(bit, {"direction": direction}, scales)
                for arg in bit.args:
                    name = arg.strip()
                    if re.fullmatch(r"\d+(:\d+)?", name):
                        name = f"{bus}[{name}]"
                    for expanded in expand_name(name):
                        add_pin(expanded, bit_direction, bit_capacitance, bit_timings)
        else:
            bus_type = types.get(group.attribute("bus_type") or "")
            if bus_type is None:
                raise LibertyError(f"line {group.line}: bus {bus} has no pins and no known bus_type")
            first, last = int(bus_type.attribute("bit_from")), int(bus_type.attribute("bit_to"))
            for name in expand_name(f"{bus}[{first}:{last}]"):
                add_pin(name, direction, capacitance, timings)

    if not arcs:
        raise LibertyError("no timing arcs were read")
    name = cell.args[0] if cell.args else ""
    return {"library": library.args[0] if library.args else "", "cell": name, "pins": pins, "arcs": arcs}


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------
def same_index(before, after):
    if [variable for variable, _ in before] != [variable for variable, _ in after]:
        return False
    for (_, first), (_, second) in zip(before, after):
        if len(first) != len(second):
            return False
        if any(abs(a - b) > 1e-6 * max(1.0, abs(a), abs(b)) for a, b in zip(first, second)):
            return False
    return True


def index_text(index):
    return " x ".join(f"{variable}({','.join(f'{value:g}' for value in values)})" for variable, values in index)


def compare(before, after, tolerance):
    differences = []
    items = []

    # pins
    for pin in sorted(set(before["pins"]) | set(after["pins"])):
        first, second = before["pins"].get(pin), after["pins"].get(pin)
        rows = []
        base = {"item": "pin", "pin": pin, "related_pin": "", "timing_type": "", "timing_sense": "",
                "condition": "", "table": ""}
        if first is None or second is None:
            rows.append(dict(base, kind="only_after" if first is None else "only_before", before="", after="",
                             difference="", unit=""))
        else:
            if first["direction"] != second["direction"]:
                rows.append(dict(base, kind="direction", before=first["direction"], after=second["direction"],
                                 difference="", unit=""))
            a, b = first["capacitance"], second["capacitance"]
            if (a is None) != (b is None) or (a is not None and abs(a - b) > 1e-9):
                difference = abs(a - b) if a is not None and b is not None else None
                rows.append(dict(base, kind="capacitance", before="" if a is None else f"{a:.6g}",
                                 after="" if b is None else f"{b:.6g}",
                                 difference="" if difference is None else f"{difference:.6g}", unit="fF"))
        if rows:
            differences.extend(rows)
            items.append(summarize(rows))

    # arcs
    largest = None
    for key in sorted(set(before["arcs"]) | set(after["arcs"])):
        first, second = before["arcs"].get(key), after["arcs"].get(key)
        base = dict(zip(["pin", "related_pin", "timing_type", "timing_sense", "condition"], key), item="arc")
        rows = []
        if first is None or second is None:
            rows.append(dict(base, kind="only_after" if first is None else "only_before", table="", before="",
                             after="", difference="", unit=""))
        else:
            for table in TABLES:
                a, b = first.get(table), second.get(table)
                if a is None and b is None:
                    continue
                if a is None or b is None:
                    rows.append(dict(base, kind="table_only_after" if a is None else "table_only_before",
                                     table=table, before="", after="", difference="", unit=""))
                    continue
                if not same_index(a["index"], b["index"]):
                    rows.append(dict(base, kind="index", table=table, before=index_text(a["index"]),
                                     after=index_text(b["index"]), difference="", unit=""))
                    continue
                position = max(range(len(a["values"])), key=lambda i: abs(a["values"][i] - b["values"][i]))
                difference = abs(a["values"][position] - b["values"][position])
                if largest is None or difference > largest[0]:
                    largest = (difference, key)
                if difference > tolerance:
                    rows.append(dict(base, kind="values", table=table, before=f"{a['values'][position]:.6g}",
                                     after=f"{b['values'][position]:.6g}", difference=f"{difference:.6g}",
                                     unit="ps"))
        if rows:
            differences.extend(rows)
            items.append(summarize(rows))
    return differences, items, largest


def summarize(rows):
    kinds = sorted({row["kind"] for row in rows})
    tables = sorted({row["table"] for row in rows if row["table"]})
    numeric = [float(row["difference"]) for row in rows if row["difference"] != ""]
    structural = any(row["kind"] not in ("values", "capacitance") for row in rows)
    unit = "ps" if any(row["unit"] == "ps" for row in rows) else rows[0]["unit"]
    magnitude = max(numeric) if numeric else 0.0

    # Changes of structure sort first, then table differences in ps, then capacitance in fF.
    rank = 0 if structural else (1 if unit == "ps" else 2)
    return {"rank": rank, "magnitude": magnitude, "row": rows[0], "kinds": ", ".join(kinds),
            "tables": ", ".join(tables), "largest": f"{magnitude:.3f} {unit}" if numeric else "",
            "structural": structural}


# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
def write_csv(path, differences, source):
    with open(path, "w", newline="") as file:
        file.write(f"# Generated by scripts/liberty_ports_diff.py from {source}; do not edit.\n")
        writer = csv.DictWriter(file, fieldnames=COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(differences)


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def write_rst(path, items, arguments, counts, source):
    items = sorted(items, key=lambda item: (item["rank"], -item["magnitude"]))
    shown = items[:ROW_LIMIT]
    before, after = arguments.label_before, arguments.label_after
    text = [f".. Generated by scripts/liberty_ports_diff.py from {source}; do not edit.", ""]
    if not items:
        text.append(f"The timing view labelled {after} matches the one labelled {before} at all "
                    f"{counts['pins']} ports and {counts['arcs']} arcs, within {arguments.tolerance_ps:g} ps.")
    else:
        text.append(f"The timing view labelled {after} is compared with the one labelled {before} at "
                    f"{counts['pins']} ports and {counts['arcs']} arcs, and {len(items)} of them differ. "
                    f"A difference is a pin, arc or table found in one view only, a changed direction, "
                    f"capacitance or table index, or a table value that moved by more than "
                    f"{arguments.tolerance_ps:g} ps. Changes of structure are listed first, then the largest "
                    f"differences in ps and in fF.")
        text.append("")
        header = ["Pin", "Related pin", "Timing type", "Sense", "Condition", "Change", "Tables", "Largest"]
        rows = []
        for item in shown:
            row = item["row"]
            rows.append([f"``{row['pin']}``", row["related_pin"] or "-", row["timing_type"] or "-",
                         row["timing_sense"] or "-", row["condition"] or "-", item["kinds"],
                         item["tables"] or "-", item["largest"] or "-"])
        text.extend(rst_table(header, rows))
        if len(items) > len(shown):
            text.append("")
            text.append(f"A further {len(items) - len(shown)} differing pins and arcs are listed in the CSV file "
                        f"only.")
    Path(path).write_text("\n".join(text) + "\n")


def corner(view):
    prefix = view["cell"] + "_"
    return view["library"][len(prefix):] if view["library"].startswith(prefix) else view["library"]


def main():
    parser = argparse.ArgumentParser(description="Compare two timing views at the ports.")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--tolerance-ps", type=float, default=1.0)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--rst", required=True)
    parser.add_argument("--label-before")
    parser.add_argument("--label-after")
    arguments = parser.parse_args()
    if arguments.tolerance_ps < 0:
        fail("the tolerance must not be negative")
    arguments.label_before = arguments.label_before or arguments.before
    arguments.label_after = arguments.label_after or arguments.after

    before = read_view(arguments.before)
    after = read_view(arguments.after)
    if before["cell"] != after["cell"]:
        fail(f"the cells differ ({before['cell']} in {arguments.before}, {after['cell']} in {arguments.after})")

    differences, items, largest = compare(before, after, arguments.tolerance_ps)
    counts = {"pins": len(set(before["pins"]) | set(after["pins"])),
              "arcs": len(set(before["arcs"]) | set(after["arcs"]))}
    source = f"{Path(arguments.before).name} ({arguments.label_before}) and " \
             f"{Path(arguments.after).name} ({arguments.label_after})"
    write_csv(arguments.csv, differences, source)
    write_rst(arguments.rst, items, arguments, counts, source)

    corners = [corner(before)] if corner(before) == corner(after) else [corner(before), corner(after)]
    if largest is None:
        where = "no common arc"
        size = "none"
    else:
        pin, related, timing_type = largest[1][:3]
        where = f"{pin} ({related}, {timing_type})"
        size = f"{largest[0]:.3f}"
    print(f"view diff {'/'.join(corners)}: {counts['pins']} pins, {counts['arcs']} arcs compared, "
          f"{len(items)} differ by more than {arguments.tolerance_ps:g} ps, largest {size} ps at {where}")


if __name__ == "__main__":
    main()
