#!/usr/bin/env python3
# ===========================================================================
# top_view_compare.py : the top's timing views against flat timing
# ===========================================================================
import argparse
import csv
import sys
from pathlib import Path

COLUMNS = ["port", "interface", "direction", "clock", "clock_early_ps", "clock_late_ps", "arrival_max_ps",
           "arrival_min_ps", "required_max_ps", "required_min_ps"]
INTERFACES = ["issue", "credit", "operand", "result", "ahb", "scan", "reset"]
INTERFACE_NAMES = {
    "issue": "issue", "credit": "credit return", "operand": "lane operand", "result": "lane result",
    "ahb": "AHB-Lite", "scan": "scan", "reset": "reset",
}
ARCS = ["clock_to_output_max", "clock_to_output_min", "setup", "hold"]
RESET_ARCS = ["recovery", "removal"]
RESET_PORTS = {"rst_n": "clk", "hresetn": "hclk"}
# Chip integration times the reset inputs on the views' recovery and removal arcs alone, so these must
# not promise more than the layout gives beyond rounding and the lanes' load on the top's clock tree.
RESET_OPTIMISM_PS = 1.0
ARC_NAMES = {
    "clock_to_output_max": "Clock to output, late",
    "clock_to_output_min": "Clock to output, early",
    "setup": "Setup",
    "hold": "Hold",
    "recovery": "Recovery",
    "removal": "Removal",
}


def fail(message):
    sys.exit(f"top_view_compare: {message}")


def read_ports(path):
    if not Path(path).is_file():
        fail(f"{path} is missing")
    with open(path, newline="") as file:
        lines = list(csv.reader(file))
    if not lines or lines[0] != COLUMNS:
        fail(f"{path} has columns {lines[0] if lines else None}, expected {COLUMNS}")
    ports = {}
    for line, fields in enumerate(lines[1:], start=2):
        if len(fields) != len(COLUMNS):
            fail(f"{path} line {line} has {len(fields)} fields, expected {len(COLUMNS)}: {','.join(fields)}")
        row = dict(zip(COLUMNS, fields))
        if row["interface"] not in INTERFACES or row["direction"] not in ("input", "output") \
                or row["clock"] not in ("clk", "hclk"):
            fail(f"{path} line {line} is not a port row: {','.join(fields)}")
        if row["port"] in ports:
            fail(f"{path} lists {row['port']} twice")
        ports[row["port"]] = row
    if not ports:
        fail(f"{path} has no rows")
    return ports


def number(row, column, path):
    value = row[column]
    if value == "none":
        return None
    try:
        return float(value)
    except ValueError:
        fail(f"unreadable {column} '{value}' at {row['port']} in {path}")


# Each arc is measured from the clock at its own port, on the edge that the check uses. The setup,
# hold, recovery and removal values leave out the period and the uncertainty, which both sessions share.
def arcs(row, path):
    early = number(row, "clock_early_ps", path)
    late = number(row, "clock_late_ps", path)
    if early is None or late is None:
        fail(f"no clock arrival at {row['port']} in {path}")
    if row["direction"] == "output":
        arrival_max = number(row, "arrival_max_ps", path)
        arrival_min = number(row, "arrival_min_ps", path)
        return {
            "clock_to_output_max": None if arrival_max is None else arrival_max - late,
            "clock_to_output_min": None if arrival_min is None else arrival_min - early,
        }
    required_max = number(row, "required_max_ps", path)
    required_min = number(row, "required_min_ps", path)
    late_arc, early_arc = RESET_ARCS if row["interface"] == "reset" else ("setup", "hold")
    return {
        late_arc: None if required_max is None else early - required_max,
        early_arc: None if required_min is None else required_min - late,
    }


# Positive where the view promises better timing than the layout gives.
def optimism(arc, view, flat):
    if arc == "clock_to_output_min":
        return view - flat
    return flat - view


def grid(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--csv", required=True)
    parser.add_argument("--rst", required=True)
    parser.add_argument("--run", help="name of the build that the runs timed, for the table's first line")
    parser.add_argument("pairs", nargs="+", metavar="CORNER:VIEW_CSV:FLAT_CSV:VIEW_RESETS:FLAT_RESETS")
    arguments = parser.parse_args()

    entries = []
    untimed = {}
    for pair in arguments.pairs:
        parts = pair.split(":")
        if len(parts) != 5:
            fail(f"'{pair}' is not CORNER:VIEW_CSV:FLAT_CSV:VIEW_RESETS:FLAT_RESETS")
        corner, view_path, flat_path, view_resets, flat_resets = parts
        view_ports = read_ports(view_path)
        flat_ports = read_ports(flat_path)
        if view_ports.keys() != flat_ports.keys():
            only = sorted(view_ports.keys() ^ flat_ports.keys())[:5]
            fail(f"{corner}: the view and flat runs list different ports, such as {only}")
        for path, ports in ((view_path, view_ports), (flat_path, flat_ports)):
            if any(row["interface"] == "reset" for row in ports.values()):
                fail(f"{path} times a reset input with the port times, not against its clock")

        # The reset inputs are timed against their clocks in files of their own.
        for path, ports in ((view_resets, view_ports), (flat_resets, flat_ports)):
            resets = read_ports(path)
            found = {port: row["clock"] for port, row in resets.items() if row["interface"] == "reset"}
            if found != RESET_PORTS or len(resets) != len(RESET_PORTS):
                fail(f"{path} lists {sorted(resets)}, expected the reset inputs {sorted(RESET_PORTS)} alone")
            ports.update(resets)

        # An arc that one run times and the other does not is a fault of the view, never a skip.
        one_sided = []
        untimed[corner] = 0
        for port, flat_row in flat_ports.items():
            view_row = view_ports[port]
            if (view_row["interface"], view_row["direction"], view_row["clock"]) != \
                    (flat_row["interface"], flat_row["direction"], flat_row["clock"]):
                fail(f"{corner}: {port} is classed differently in the view and flat runs")
            view_arcs = arcs(view_row, view_path)
            flat_arcs = arcs(flat_row, flat_path)
            for arc, flat in flat_arcs.items():
                view = view_arcs[arc]
                if view is None and flat is None:
                    untimed[corner] += 1
                    continue
                if view is None or flat is None:
                    one_sided.append(f"{port} {arc} ({'flat' if view is None else 'view'} only)")
                    continue
                entries.append({
                    "corner": corner, "port": port, "interface": flat_row["interface"], "arc": arc,
                    "view": view, "flat": flat, "difference": view - flat, "optimism": optimism(arc, view, flat),
                })
        if one_sided:
            fail(f"{corner}: {len(one_sided)} arcs are timed in one run alone, such as {', '.join(one_sided[:5])}")
        if not any(entry["corner"] == corner for entry in entries):
            fail(f"{corner}: no port is timed in both runs")

    with open(arguments.csv, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["corner", "port", "interface", "arc", "view_ps", "flat_ps", "difference_ps", "optimism_ps"])
        for entry in entries:
            writer.writerow([entry["corner"], entry["port"], entry["interface"], entry["arc"], f"{entry['view']:.1f}",
                             f"{entry['flat']:.1f}", f"{entry['difference']:.1f}", f"{entry['optimism']:.1f}"])

    corners = list(dict.fromkeys(entry["corner"] for entry in entries))
    others = [entry for entry in entries if entry["interface"] != "reset"]
    if not others:
        fail("no port outside the resets is compared")
    worst = max(others, key=lambda entry: entry["optimism"])
    best = min(others, key=lambda entry: entry["optimism"])
    sources = ", ".join(Path(part).name for pair in arguments.pairs for part in pair.split(":")[1:])
    lines = [
        f".. Generated by scripts/top_view_compare.py from {sources}"
        f"{f' of the {arguments.run}' if arguments.run else ''}; do not edit.",
        "",
        "====================================",
        "Top timing views against flat timing",
        "====================================",
        "",
        "At each corner the top's timing view is timed alone, as a cell in a wrapper whose ports join its",
        "pins, and the routed top is timed flat, with every lane's routed netlist and parasitics. Both",
        "sessions read the top's functional constraints. Each arc of a top port is measured from the clock",
        "at that clock's own port (``clk`` or ``hclk``). Clock to output is the arrival at an output, and",
        "setup and hold follow from the required times at an input, whose period and uncertainty both",
        "sessions share, so they are compared as differences. Optimism is the amount by which the view",
        "promises better timing than the layout gives. The reset inputs are timed against their clocks, with",
        "the bound and the hold exception of the constraints taken off and each input launched at its clock's",
        "edge, so that the view's recovery and removal arcs meet the synchronizers' own checks. They are",
        "listed apart.",
        "",
        f"Outside the resets the largest optimism is {worst['optimism']:.1f} ps "
        f"({ARC_NAMES[worst['arc']].lower()}, {worst['corner'].upper()}, ``{worst['port']}``) and the largest "
        f"pessimism is {-best['optimism']:.1f} ps ({ARC_NAMES[best['arc']].lower()}, {best['corner'].upper()}, "
        f"``{best['port']}``).",
        "",
    ]

    section = 1
    title = f"{section} Largest differences"
    lines += [title, "=" * len(title), "",
              "The following table gives, for each corner and arc, the largest optimism and pessimism of the view "
              "over the top's ports outside the resets.", ""]
    rows = []
    for corner in corners:
        for arc in ARCS:
            found = [entry for entry in others if entry["corner"] == corner and entry["arc"] == arc]
            if not found:
                fail(f"{corner}: no {arc} arc compared")
            optimistic = max(found, key=lambda entry: entry["optimism"])
            pessimistic = min(found, key=lambda entry: entry["optimism"])
            count = sum(1 for entry in found if entry["optimism"] > 0.05)
            rows.append([corner.upper(), ARC_NAMES[arc], len(found), count,
                         f"{optimistic['optimism']:.1f}", f"``{optimistic['port']}``",
                         f"{-pessimistic['optimism']:.1f}", f"``{pessimistic['port']}``"])
    lines += grid(["Corner", "Arc", "Arcs", "Optimistic", "Optimism (ps)", "Where", "Pessimism (ps)", "Where"], rows)
    lines.append("")

    section += 1
    title = f"{section} Optimism by interface"
    lines += [title, "=" * len(title), "",
              "The following table gives the largest optimism (ps) of each interface's arcs at each corner. A "
              "negative value means the view is pessimistic on every port of that interface, and an empty cell "
              "that the interface has no such arc.", ""]
    rows = []
    for corner in corners:
        for interface in INTERFACES[:-1]:
            row = [corner.upper(), INTERFACE_NAMES[interface]]
            for arc in ARCS:
                found = [entry["optimism"] for entry in others
                         if entry["corner"] == corner and entry["interface"] == interface and entry["arc"] == arc]
                row.append(f"{max(found):.1f}" if found else "")
            rows.append(row)
    lines += grid(["Corner", "Interface"] + [ARC_NAMES[arc] for arc in ARCS], rows)
    lines.append("")

    section += 1
    title = f"{section} Reset inputs"
    lines += [title, "=" * len(title), "",
              "The following table gives the recovery and removal arcs of each reset input in the view and in "
              "flat timing, both timed against the input's own clock.", ""]
    rows = []
    for corner in corners:
        for entry in entries:
            if entry["corner"] == corner and entry["interface"] == "reset":
                rows.append([corner.upper(), f"``{entry['port']}``", ARC_NAMES[entry["arc"]], f"{entry['view']:.1f}",
                             f"{entry['flat']:.1f}", f"{entry['optimism']:.1f}"])
    for corner in corners:
        for port in RESET_PORTS:
            for arc in RESET_ARCS:
                if not any(entry["corner"] == corner and entry["port"] == port and entry["arc"] == arc
                           for entry in entries):
                    fail(f"{corner}: no {arc} arc of {port} compared")
    lines += grid(["Corner", "Port", "Arc", "View (ps)", "Flat (ps)", "Optimism (ps)"], rows)
    lines.append("")

    counts = ", ".join(f"{untimed[corner]} at {corner.upper()}" for corner in corners)
    lines += [f"Arcs that neither session times (ports with no load) are left out: {counts}.", ""]

    Path(arguments.rst).write_text("\n".join(lines))
    resets = [entry for entry in entries if entry["interface"] == "reset"]
    reset_worst = max(resets, key=lambda entry: entry["optimism"])
    print(f"top_view_compare: {len(entries)} arcs at {', '.join(corners)}; outside the resets largest optimism "
          f"{worst['optimism']:.1f} ps at {worst['corner']} {worst['arc']} {worst['port']}, largest pessimism "
          f"{-best['optimism']:.1f} ps at {best['corner']} {best['arc']} {best['port']}; reset inputs' largest "
          f"optimism {reset_worst['optimism']:.1f} ps at {reset_worst['corner']} {reset_worst['arc']} "
          f"{reset_worst['port']}")
    if reset_worst["optimism"] > RESET_OPTIMISM_PS:
        fail(f"the view's {reset_worst['arc']} arc of {reset_worst['port']} at {reset_worst['corner'].upper()} is "
             f"{reset_worst['optimism']:.1f} ps optimistic, above {RESET_OPTIMISM_PS} ps")


if __name__ == "__main__":
    main()
