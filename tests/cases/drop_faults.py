#!/usr/bin/env python3
# ===========================================================================
# drop_faults.py : a routed top DEF without its M7 straps over one lane
# ===========================================================================
# Writes a copy of the routed top DEF in which every supply strap on M7 is cut
# where it crosses one lane, and the M6-M7 and M7-M8 vias over that lane are
# gone. The lane's grid is then fed from nowhere, and the flat drop analysis
# must stop on both rails.
import re
import sys

SHAPE = re.compile(r"^(\s*)(NEW|\+ ROUTED) (\S+) (\d+) \+ SHAPE (\S+) \( (-?\d+) (-?\d+) \)(.*?)( ;)?$")


def lane_size(lef):
    for line in open(lef):
        found = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+) ;", line)
        if found:
            return round(float(found.group(1)) * 1000), round(float(found.group(2)) * 1000)
    sys.exit("drop_faults: no SIZE in %s" % lef)


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: drop_faults.py TOP_DEF LANE_LEF INSTANCE FAULTY_DEF")
    source, lef, instance, target = sys.argv[1:]
    width, height = lane_size(lef)
    lines = open(source).read().split("\n")

    # Lane box and the vias that touch M7
    box = None
    m7_vias = set()
    section = None
    for line in lines:
        words = line.split()
        if words[:1] in (["VIAS"], ["SPECIALNETS"], ["COMPONENTS"]):
            section = words[0]
        if section == "VIAS" and words[:1] == ["-"] and ("M7" in words):
            m7_vias.add(words[1])
        if section == "COMPONENTS" and words[:2] == ["-", instance]:
            found = re.search(r"\( (-?\d+) (-?\d+) \) (\w+) ;", line)
            turned = found.group(3) in ("E", "W", "FE", "FW")
            size = (height, width) if turned else (width, height)
            box = (int(found.group(1)), int(found.group(2)),
                   int(found.group(1)) + size[0], int(found.group(2)) + size[1])
    if box is None:
        sys.exit("drop_faults: no instance %s in %s" % (instance, source))

    def over(x, y):
        return box[0] <= x <= box[2] and box[1] <= y <= box[3]

    # Supply wiring over the lane
    output = []
    section = None
    cut = removed = 0
    pending_start = False
    for line in lines:
        words = line.split()
        if words[:1] == ["SPECIALNETS"]:
            section = "SPECIALNETS"
        elif words[:2] == ["END", "SPECIALNETS"]:
            section = None
        found = SHAPE.match(line) if section == "SPECIALNETS" else None
        if not found:
            output.append(line)
            continue
        indent, start, layer, wire_width, kind, x1, y1, rest, end = found.groups()
        x1, y1 = int(x1), int(y1)
        rest_words = rest.split()
        replacement = [line]
        if rest_words and rest_words[-1] in m7_vias and len(rest_words) == 1 and over(x1, y1):
            replacement = []
            removed += 1
        elif layer == "M7" and rest_words[:1] == ["("] and len(rest_words) == 4:
            x2, y2 = int(rest_words[1]), int(rest_words[2])
            if x1 == x2 and box[0] <= x1 <= box[2]:
                low, high = min(y1, y2), max(y1, y2)
                if low < box[3] and high > box[1]:
                    replacement = []
                    for piece_low, piece_high in ((low, box[1]), (box[3], high)):
                        if piece_high > piece_low:
                            replacement.append("%sNEW M7 %s + SHAPE %s ( %d %d ) ( %d %d )"
                                               % (indent, wire_width, kind, x1, piece_low, x1, piece_high))
                    cut += 1
        if start == "+ ROUTED" or pending_start:
            if replacement:
                replacement[0] = re.sub(r"^(\s*)NEW ", r"\1+ ROUTED ", replacement[0])
                pending_start = False
            else:
                pending_start = True
        if end:
            if replacement:
                if not replacement[-1].endswith(" ;"):
                    replacement[-1] += " ;"
            else:
                output[-1] += " ;"
        output.extend(replacement)
    if cut == 0 or removed == 0:
        sys.exit("drop_faults: fault not planted (%d straps cut, %d vias removed)" % (cut, removed))
    open(target, "w").write("\n".join(output))
    print("drop_faults: %s written with %d M7 straps cut and %d vias removed over %s"
          % (target, cut, removed, instance))


main()
