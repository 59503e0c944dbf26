#!/usr/bin/env python3
# ===========================================================================
# ring_coupling_faults.py : coupling SPEFs made wrong for the hop estimate
# ===========================================================================
import csv
import sys


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: ring_coupling_faults.py SPEF CSV DRIVER_PIN COUPLING_FF OUT_DIR")
    source, table, driver, added, out_dir = sys.argv[1:]
    lines = open(source).read().split("\n")

    # Hop net driven by the named lane pin
    nets = [row["nets"].split()[0] for row in csv.DictReader(open(table)) if row["driver_pin"] == driver]
    if len(nets) != 1:
        sys.exit("ring_coupling_faults: %s drives %d hops in %s" % (driver, len(nets), table))
    ids = [line.split()[0] for line in lines if line.split()[1:] == [nets[0]]]
    if len(ids) != 1:
        sys.exit("ring_coupling_faults: net %s is named %d times in %s" % (nets[0], len(ids), source))

    # Its section, its first coupling and the end of its capacitances
    start = [i for i, line in enumerate(lines) if line.startswith("*D_NET %s " % ids[0])][0]
    end = lines.index("*RES", start)
    capacitances = [line.split() for line in lines[lines.index("*CAP", start) + 1:end]]
    couplings = [words for words in capacitances if len(words) == 4]
    if not couplings:
        sys.exit("ring_coupling_faults: net %s has no coupling in %s" % (nets[0], source))
    _, victim, aggressor, _ = couplings[0]
    index = max(int(words[0]) for words in capacitances) + 1

    # A large coupling to the same neighbour, which must cost the hop its margin
    coupled = lines[:end] + ["%d %s %s %g" % (index, victim, aggressor, float(added) / 1000.0)] + lines[end:]
    open("%s/coupled.spef" % out_dir, "w").write("\n".join(coupled))

    # The same coupling line cut short, which must stop the parse
    cut = lines[:end] + ["%d %s %s" % (index, victim, aggressor.split(":")[0] + ":")] + lines[end:]
    open("%s/unparsed.spef" % out_dir, "w").write("\n".join(cut))
    print("ring_coupling_faults: %s (%s) with %s fF more coupling, and a line cut short, in %s"
          % (driver, nets[0], added, out_dir))


if __name__ == "__main__":
    main()
