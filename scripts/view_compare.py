#!/usr/bin/env python3
# ===========================================================================
# view_compare.py : lane timing views against flat timing
# ===========================================================================
import argparse
import csv
import sys
from pathlib import Path

COLUMNS = ["lane", "port", "interface", "direction", "clock_early_ps", "clock_late_ps", "clock_mean_ps",
           "arrival_max_ps", "arrival_min_ps", "required_max_ps", "required_min_ps", "slack_max_ps",
           "slack_min_ps"]
INTERFACES = ["ring", "control", "status", "scan", "operand", "result", "clock_reset"]
ARCS = ["clock_to_output_max", "clock_to_output_min", "setup", "hold"]
ARC_NAMES = {
    "clock_to_output_max": "Clock to output, late",
    "clock_to_output_min": "Clock to output, early",
    "setup": "Setup",
    "hold": "Hold",
}


def read_ports(path):
    if not Path(path).is_file():
        sys.exit(f"view_compare: {path} is missing")
    with open(path, newline="") as file:
        reader = csv.DictReader(file)
        if reader.fieldnames != COLUMNS:
            sys.exit(f"view_compare: {path} has columns {reader.fieldnames}, expected {COLUMNS}")
        ports = {(row["lane"], row["port"]): row for row in reader}
    if not ports:
        sys.exit(f"view_compare: {path} has no rows")
    return ports


def number(row, column):
    value = row[column]
    if value == "none":
        return None
    try:
        return float(value)
    except ValueError:
        sys.exit(f"view_compare: unreadable {column} '{value}' at {row['lane']}/{row['port']}")


# Each arc is measured from the clock at the lane's clock pin, on the edge that the check uses. The
# setup and hold values leave out the period and the uncertainty, which both sessions share, so only
# their differences are given.
def arcs(row):
    early = number(row, "clock_early_ps")
    late = number(row, "clock_late_ps")
    if row["direction"] == "output":
        arrival_max = number(row, "arrival_max_ps")
        arrival_min = number(row, "arrival_min_ps")
        return {
            "clock_to_output_max": None if arrival_max is None else arrival_max - late,
            "clock_to_output_min": None if arrival_min is None else arrival_min - early,
        }
    required_max = number(row, "required_max_ps")
    required_min = number(row, "required_min_ps")
    return {
        "setup": None if required_max is None else early - required_max,
        "hold": None if required_min is None else required_min - late,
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


def place(entry):
    return f"{entry['lane'].replace('u_lane', 'lane ')} ``{entry['port']}``"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--csv", required=True)
    parser.add_argument("--rst", required=True)
    parser.add_argument("pairs", nargs="+", metavar="CORNER:VIEW_CSV:FLAT_CSV")
    arguments = parser.parse_args()

    entries = []
    for pair in arguments.pairs:
        try:
            corner, view_path, flat_path = pair.split(":")
        except ValueError:
            sys.exit(f"view_compare: '{pair}' is not CORNER:VIEW_CSV:FLAT_CSV")
        view_ports = read_ports(view_path)
        flat_ports = read_ports(flat_path)
        if view_ports.keys() != flat_ports.keys():
            only = sorted(view_ports.keys() ^ flat_ports.keys())[:5]
            sys.exit(f"view_compare: {corner}: the view and flat runs list different lane pins, such as {only}")
        compared = 0
        for key, flat_row in flat_ports.items():
            view_arcs = arcs(view_ports[key])
            flat_arcs = arcs(flat_row)
            for arc, flat in flat_arcs.items():
                view = view_arcs[arc]
                if view is None or flat is None:
                    continue
                compared += 1
                entries.append({
                    "corner": corner, "lane": key[0], "port": key[1], "interface": flat_row["interface"],
                    "arc": arc, "view": view, "flat": flat, "difference": view - flat,
                    "optimism": optimism(arc, view, flat),
                })
        if compared == 0:
            sys.exit(f"view_compare: {corner}: no lane pin is timed in both runs")

    with open(arguments.csv, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["corner", "lane", "port", "interface", "arc", "view_ps", "flat_ps", "difference_ps",
                         "optimism_ps"])
        for entry in entries:
            writer.writerow([entry["corner"], entry["lane"], entry["port"], entry["interface"], entry["arc"],
                             f"{entry['view']:.1f}", f"{entry['flat']:.1f}", f"{entry['difference']:.1f}",
                             f"{entry['optimism']:.1f}"])

    corners = list(dict.fromkeys(entry["corner"] for entry in entries))
    largest = max(entries, key=lambda entry: abs(entry["difference"]))
    sources = ", ".join(Path(part).name for pair in arguments.pairs for part in pair.split(":")[1:])
    lines = [
        f".. Generated by scripts/view_compare.py from {sources}; do not edit.",
        "",
        "=====================================",
        "Lane timing views against flat timing",
        "=====================================",
        "",
        "The top's routed netlist and parasitics are timed twice at each corner in functional mode, once",
        "with every lane as its timing view and once flat, with the lane's routed netlist and parasitics",
        "under each instance. Each arc of a lane pin is measured from the clock at the lane's clock pin.",
        "Clock to output is the arrival at an output, and setup and hold follow from the required times",
        "at an input, whose period and uncertainty both runs share, so they are compared as differences.",
        "In the flat run an output is timed at its driver inside the lane and an input at the first cells",
        "that it feeds, so the lane's own short port wires count against the view. Optimism is the amount",
        "by which the view promises better timing than the layout gives.",
        "",
        f"The largest difference is {largest['difference']:+.1f} ps ({ARC_NAMES[largest['arc']].lower()}, "
        f"{largest['corner'].upper()}, {place(largest)}), which is "
        f"{'optimistic' if largest['optimism'] > 0 else 'pessimistic'}.",
        "",
    ]

    section = 1
    title = f"{section} Largest differences"
    lines += [title, "=" * len(title), "",
              "The following table gives, for each corner and arc, the largest optimism and pessimism of the "
              "view over all eight lanes.", ""]
    rows = []
    for corner in corners:
        for arc in ARCS:
            found = [entry for entry in entries if entry["corner"] == corner and entry["arc"] == arc]
            if not found:
                sys.exit(f"view_compare: {corner}: no {arc} arc compared")
            optimistic = max(found, key=lambda entry: entry["optimism"])
            pessimistic = min(found, key=lambda entry: entry["optimism"])
            count = sum(1 for entry in found if entry["optimism"] > 0.05)
            rows.append([corner.upper(), ARC_NAMES[arc], len(found), count,
                         f"{optimistic['optimism']:.1f}", place(optimistic),
                         f"{-pessimistic['optimism']:.1f}", place(pessimistic)])
    lines += grid(["Corner", "Arc", "Arcs", "Optimistic", "Optimism (ps)", "Where", "Pessimism (ps)", "Where"],
                  rows)
    lines.append("")

    for corner in corners:
        section += 1
        title = f"{section} Optimism by interface, {corner.upper()}"
        lines += [title, "=" * len(title), "",
                  f"The following table gives the largest optimism (ps) of each interface's arcs at "
                  f"{corner.upper()}, over all eight lanes. A negative value means the view is pessimistic on "
                  f"every pin of that interface.", ""]
        rows = []
        for interface in INTERFACES:
            row = [interface.replace("_", "/")]
            for arc in ARCS:
                found = [entry["optimism"] for entry in entries
                         if entry["corner"] == corner and entry["interface"] == interface and entry["arc"] == arc]
                row.append(f"{max(found):.1f}" if found else "")
            rows.append(row)
        lines += grid(["Interface"] + [ARC_NAMES[arc] for arc in ARCS], rows)
        lines.append("")

    Path(arguments.rst).write_text("\n".join(lines))
    worst = max(entries, key=lambda entry: entry["optimism"])
    print(f"view_compare: {len(entries)} arcs at {', '.join(corners)}; largest difference "
          f"{largest['difference']:+.1f} ps at {largest['corner']} {largest['arc']} {largest['lane']}/{largest['port']}; "
          f"largest optimism {worst['optimism']:.1f} ps at {worst['corner']} {worst['arc']} {worst['lane']}/{worst['port']}")


if __name__ == "__main__":
    main()
