#!/usr/bin/env python3
# ===========================================================================
# hop_buffers.py : ring hop bits with more buffers than a reference
# ===========================================================================
import argparse
import re
import sys
from collections import Counter

from hop_table import LANES, RING_FIELDS, InputError, read_netlist, trace_bits

HOLD_CELL = re.compile(r"^hold\d+$")
STATION = re.compile(r"^station_")


def ring_widths(instances, path):
    if LANES[0] not in instances:
        raise InputError(f"{path}: no instance {LANES[0]}")
    pins = instances[LANES[0]][1]
    widths = {}
    for field in RING_FIELDS:
        width = len(pins.get(f"ring_out_{field}", []))
        if not width:
            raise InputError(f"{path}: {LANES[0]} has no ring_out_{field}")
        widths[field] = width
    return widths


def hop_bits(path):
    instances = read_netlist(path)
    hops = trace_bits(instances, ring_widths(instances, path))
    return instances, {(hop, bit["name"]): bit["cells"] for hop, bits in hops.items() for bit in bits}


def hop_name(hop):
    return f"{hop} to {(hop + 1) % 8}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="the reference top's final netlist")
    parser.add_argument("--candidate", required=True, help="the candidate top's final netlist")
    arguments = parser.parse_args()

    try:
        _, reference = hop_bits(arguments.reference)
        instances, candidate = hop_bits(arguments.candidate)
    except (InputError, OSError) as error:
        sys.exit(f"hop_buffers: FAIL {error}")
    if set(reference) != set(candidate):
        sys.exit("hop_buffers: FAIL the two netlists' hop bits differ")

    # Per-hop counts
    more = []
    print(f"{'Hop':8}{'Bits':>6}{'Reference':>12}{'Candidate':>12}{'More':>6}{'Equal':>7}{'Fewer':>7}  Cells")
    for hop in range(8):
        keys = [key for key in candidate if key[0] == hop]
        reference_counts = [len(reference[key]) for key in keys]
        candidate_counts = [len(candidate[key]) for key in keys]
        above = [key for key in keys if len(candidate[key]) > len(reference[key])]
        equal = sum(len(candidate[key]) == len(reference[key]) for key in keys)
        kinds = Counter()
        for key in keys:
            for cell in candidate[key]:
                kind = "hold" if HOLD_CELL.match(cell) else "station" if STATION.match(cell) else "other"
                kinds[f"{kind} {instances[cell][0]}"] += 1
        cells = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())) or "none"
        print(f"{hop_name(hop):8}{len(keys):>6}"
              f"{min(reference_counts):>6} to {max(reference_counts):<2}{min(candidate_counts):>6} to {max(candidate_counts):<2}"
              f"{len(above):>6}{equal:>7}{len(keys) - len(above) - equal:>7}  {cells}")
        more.extend(above)

    # Bits over the reference
    for hop, name in more:
        print(f"hop_buffers: hop {hop_name(hop)} {name}: {len(candidate[(hop, name)])} cells against "
              f"{len(reference[(hop, name)])} in the reference ({', '.join(candidate[(hop, name)])})")
    if more:
        sys.exit(f"hop_buffers: FAIL {len(more)} of {len(candidate)} bits carry more buffers or inverters "
                 f"than the reference")
    print(f"hop_buffers: PASS no bit of {len(candidate)} carries more buffers or inverters than the reference")


if __name__ == "__main__":
    main()
