#!/usr/bin/env python3
# ===========================================================================
# slew_correlation.py : layout timer's slews against the sign-off's
# ===========================================================================
import argparse
import csv
import statistics
import sys
from pathlib import Path

NET_CLASSES = ("signal", "spare_tie")


def read_nets(path):
    if not path.is_file():
        sys.exit(f"slew_correlation: {path} is missing")
    nets = {}
    with path.open() as table:
        rows = csv.DictReader(table, delimiter="\t")
        if rows.fieldnames != ["net", "pin", "role", "fanout", "slew_ps", "class"]:
            sys.exit(f"slew_correlation: {path} has no pin table header")
        for row in rows:
            try:
                slew = float(row["slew_ps"])
                fanout = int(row["fanout"])
            except (TypeError, ValueError):
                sys.exit(f"slew_correlation: {path}: unparsed line {row}")
            if row["class"] not in NET_CLASSES:
                sys.exit(f"slew_correlation: {path}: unparsed line {row}")
            net = nets.setdefault(row["net"], {"fanout": fanout, "slew": 0.0, "far": "", "class": row["class"]})
            if slew >= net["slew"]:
                net["slew"] = slew
                net["far"] = row["pin"]
    if not nets:
        sys.exit(f"slew_correlation: {path} holds no pins")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--reference", required=True, type=Path, help="pin table on the sign-off's parasitics")
    parser.add_argument("--column", action="append", required=True, help="NAME=TABLE, in table order")
    parser.add_argument("--worst", type=int, default=50)
    parser.add_argument("--loaded", type=int, default=32, help="fanout from which a net counts as heavily loaded")
    parser.add_argument("--tolerance", type=float, default=5.0, help="percent")
    parser.add_argument("--judge", help="column held to the tolerance on every listed net")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    reference = read_nets(args.reference)
    columns = []
    for item in args.column:
        name, _, path = item.partition("=")
        if not path:
            sys.exit(f"slew_correlation: column '{item}' is not NAME=TABLE")
        columns.append((name, read_nets(Path(path))))
    if args.judge and args.judge not in [name for name, _ in columns]:
        sys.exit(f"slew_correlation: no column {args.judge} to judge")

    # Spare tie nets are left out. Their tie cell drives only the inputs of spare cells whose outputs
    # drive nothing, so no timed path runs through them, and their slew is the bare wire's ramp.
    ranked = sorted(reference, key=lambda net: -reference[net]["slew"])
    worst = set(ranked[: args.worst])
    left_out = [net for net in ranked if reference[net]["class"] == "spare_tie"
                and (net in worst or reference[net]["fanout"] >= args.loaded)]
    ranked = [net for net in ranked if reference[net]["class"] != "spare_tie"]

    # Nets compared: the worst by the sign-off, and every heavily loaded one
    chosen = ranked[: args.worst]
    loaded = [net for net in ranked if reference[net]["fanout"] >= args.loaded and net not in chosen]
    listed = chosen + loaded

    lines = []
    header = ["net", "set", "fanout", "far pin"] + [f"{name} (ps)" for name, _ in columns] + ["sign-off (ps)"]
    header += [f"{name} / sign-off" for name, _ in columns]
    lines.append("\t".join(header))
    misses = []
    for net in listed:
        row = [net, "worst" if net in chosen else "loaded", str(reference[net]["fanout"]), reference[net]["far"]]
        signoff = reference[net]["slew"]
        ratios = []
        for name, table in columns:
            if net not in table:
                sys.exit(f"slew_correlation: net {net} is missing from column {name}")
            value = table[net]["slew"]
            row.append(f"{value:.1f}")
            ratios.append(value / signoff if signoff > 0 else float("nan"))
        row.append(f"{signoff:.1f}")
        row += [f"{ratio:.3f}" for ratio in ratios]
        lines.append("\t".join(row))
        if args.judge:
            ratio = ratios[[name for name, _ in columns].index(args.judge)]
            if not abs(ratio - 1.0) * 100 <= args.tolerance:
                misses.append((net, ratio))
    args.out.write_text("\n".join(lines) + "\n")

    print(f"slew_correlation: {args.level}, {len(chosen)} worst nets and {len(loaded)} nets of fanout {args.loaded} or more, "
          f"{len(left_out)} spare tie nets left out")
    for index, (name, table) in enumerate(columns):
        for label, group in (("worst", chosen), ("loaded", loaded)):
            ratios = [table[net]["slew"] / reference[net]["slew"] for net in group if reference[net]["slew"] > 0]
            if not ratios:
                continue
            print(f"slew_correlation: {args.level} {name:14s} {label:6s} ratio to sign-off "
                  f"min {min(ratios):.3f} median {statistics.median(ratios):.3f} max {max(ratios):.3f}")
    if args.judge:
        if misses:
            for net, ratio in misses:
                print(f"slew_correlation: {args.level} {net} {args.judge} at {ratio:.3f} of the sign-off's slew")
            print(f"FAIL slew_correlation {args.level}: {len(misses)} of {len(listed)} nets beyond {args.tolerance}%, "
                  f"{len(left_out)} spare tie nets left out")
            return 1
        print(f"PASS slew_correlation {args.level}: {len(listed)} nets within {args.tolerance}% in {args.judge}, "
              f"{len(left_out)} spare tie nets left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
