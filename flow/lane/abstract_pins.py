#!/usr/bin/env python3
# ===========================================================================
# abstract_pins.py : give the lane abstract's pins their own wiring
# ===========================================================================
"""Moves the lane's own wires at each signal pin from the abstract's obstructions into the pin.

The abstract lists every wire near the lane's edge as an obstruction, the pin's own wire included. An
obstruction has no net, so the corners of a pin's own wire count against the end of the pin, and each top
wire that ends on the pin breaks the end-of-line keep-out rule on M4 and M6. Wires that overlap or touch a
pin on its layer are the pin's net, so they become shapes of the pin. A cluster that reaches the closed
inside of the abstract keeps its shape there as an obstruction.

The abstract also leaves out the cuts of the lane's vias, so a top via dropped onto a pin could stand too
close to a lane via beside it (V4.S in the layout). The cuts of the lane's signal vias within the edge band
are added as obstructions, from the lane's routed DEF and the via definitions of the technology LEF.

Usage: abstract_pins.py RAW_LEF LANE_DEF TECH_LEF BAND_UM OUT_LEF
"""

import sys

# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------
BLOCK_SIZE = 1.0  # an obstruction wider and taller than this is the closed inside, not a wire
EPSILON = 1e-6


def touches(a, b):
    return (a[0] <= b[2] + EPSILON and b[0] <= a[2] + EPSILON and
            a[1] <= b[3] + EPSILON and b[1] <= a[3] + EPSILON)


def is_block(rect):
    return rect[2] - rect[0] > BLOCK_SIZE and rect[3] - rect[1] > BLOCK_SIZE


def fmt(value):
    text = f"{value:.4f}".rstrip("0").rstrip(".")
    return text if text != "-0" else "0"


class Grid:
    """Buckets of rectangles for near-neighbour search."""

    def __init__(self, rects, step=0.5):
        self.step = step
        self.cells = {}
        for index, rect in enumerate(rects):
            for key in self.keys(rect):
                self.cells.setdefault(key, []).append(index)

    def keys(self, rect):
        x0, y0 = int(rect[0] // self.step), int(rect[1] // self.step)
        x1, y1 = int(rect[2] // self.step), int(rect[3] // self.step)
        return [(x, y) for x in range(x0, x1 + 1) for y in range(y0, y1 + 1)]

    def near(self, rect):
        found = set()
        for key in self.keys(rect):
            found.update(self.cells.get(key, ()))
        return found


# ---------------------------------------------------------------------------
# LEF reading
# ---------------------------------------------------------------------------
def parse(lines):
    """Returns pins {name: {'use', 'start', 'end', 'rects': [(layer, rect)]}} and the OBS line span."""
    pins = {}
    obs_start = obs_end = None
    current = None
    layer = None
    in_obs = False
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN" and len(words) == 2 and not in_obs:
            current = {"use": None, "start": number, "end": None, "rects": [], "port_end": None}
            pins[words[1]] = current
        elif current is not None and words[0] == "END" and len(words) == 2 and words[1] in pins:
            current["end"] = number
            current = None
        elif current is not None and words[0] == "USE":
            current["use"] = words[1].rstrip(";")
        elif current is not None and words[0] == "LAYER":
            layer = words[1].rstrip(";")
        elif current is not None and words[0] == "RECT":
            current["rects"].append((layer, tuple(float(w) for w in words[1:5])))
        elif current is not None and words == ["END"] and current["port_end"] is None:
            current["port_end"] = number
        elif words == ["OBS"]:
            in_obs = True
            obs_start = number
        elif in_obs and words == ["END"]:
            obs_end = number
            in_obs = False
    if obs_start is None or obs_end is None:
        raise SystemExit("abstract_pins: no OBS section")
    if not pins:
        raise SystemExit("abstract_pins: no PIN")
    for name, pin in pins.items():
        if pin["end"] is None or pin["port_end"] is None or not pin["rects"]:
            raise SystemExit(f"abstract_pins: pin {name} could not be read")
    return pins, obs_start, obs_end


def parse_obs(lines, start, end):
    shapes = []
    layer = None
    for line in lines[start + 1:end]:
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1].rstrip(";")
        elif words[0] == "RECT":
            shapes.append((layer, tuple(float(w) for w in words[1:5])))
        else:
            raise SystemExit(f"abstract_pins: unparsed OBS line '{line.strip()}'")
    return shapes


# ---------------------------------------------------------------------------
# Via cuts near the edges
# ---------------------------------------------------------------------------
def tech_via_cuts(path):
    """Cut rectangles of each fixed via in the technology LEF, in microns."""
    cuts = {}
    name = layer = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                name, layer = words[1], None
                cuts[name] = []
            elif name and words[:1] == ["END"] and len(words) == 2 and words[1] == name:
                name = None
            elif name and words[:1] == ["LAYER"]:
                layer = words[1].rstrip(";")
            elif name and words[:1] == ["RECT"] and layer and layer.startswith("V"):
                cuts[name].append((layer, tuple(float(w) for w in words[1:5])))
    return cuts


def def_via_cuts(lines, units):
    """Cut rectangles of the vias that the DEF defines by rectangles."""
    cuts = {}
    inside = False
    for line in lines:
        if line.startswith("VIAS "):
            inside = True
            continue
        if line.startswith("END VIAS"):
            break
        if not inside or not line.strip().startswith("-"):
            continue
        words = line.replace("(", " ").replace(")", " ").split()
        name = words[1]
        cuts[name] = []
        if "VIARULE" in words:
            # Generated array: CUTSIZE, CUTSPACING and ROWCOL about the origin, cuts on the middle layer
            cut_layer = words[words.index("LAYERS") + 2]
            width, height = (float(w) / units for w in words[words.index("CUTSIZE") + 1:][:2])
            space_x, space_y = (float(w) / units for w in words[words.index("CUTSPACING") + 1:][:2])
            rows, columns = (int(w) for w in words[words.index("ROWCOL") + 1:][:2])
            shift_x = shift_y = 0.0
            for key in ("ORIGIN", "OFFSET"):
                if key in words:
                    raise SystemExit(f"abstract_pins: via {name} has {key}, which is not handled")
            span_x = columns * width + (columns - 1) * space_x
            span_y = rows * height + (rows - 1) * space_y
            for row in range(rows):
                for column in range(columns):
                    x0 = -span_x / 2 + column * (width + space_x) + shift_x
                    y0 = -span_y / 2 + row * (height + space_y) + shift_y
                    cuts[name].append((cut_layer, (x0, y0, x0 + width, y0 + height)))
            continue
        for at, word in enumerate(words):
            if word == "RECT" and words[at + 1].startswith("V"):
                values = [float(w) / units for w in words[at + 2:at + 6]]
                cuts[name].append((words[at + 1], tuple(values)))
    return cuts


def edge_cuts(def_path, tech_path, band):
    with open(def_path) as source:
        lines = source.read().split("\n")
    units = die = None
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            words = line.replace("(", " ").replace(")", " ").split()
            die = [float(w) for w in words[1:5]]
            break
    if units is None or die is None:
        raise SystemExit("abstract_pins: DEF has no units or die area")
    die = [value / units for value in die]
    definitions = tech_via_cuts(tech_path)
    definitions.update(def_via_cuts(lines, units))

    cuts = []
    inside = False
    last = None
    for line in lines:
        if line.startswith(("NETS ", "SPECIALNETS ")):
            inside = True
            continue
        if line.startswith(("END NETS", "END SPECIALNETS")):
            inside = False
            continue
        if not inside:
            continue
        words = line.replace("(", " ( ").replace(")", " ) ").split()
        if "ROUTED" not in words and "NEW" not in words:
            continue
        at = 0
        while at < len(words):
            if words[at] == "(":
                x, y = words[at + 1], words[at + 2]
                last = (float(x) / units if x != "*" else last[0], float(y) / units if y != "*" else last[1])
                at = words.index(")", at) + 1
                continue
            if words[at] == "RECT":
                break
            word = words[at]
            if word.startswith(("VIA", "via")) and word not in ("VIAS",):
                if word not in definitions:
                    raise SystemExit(f"abstract_pins: via {word} has no definition")
                x, y = last
                for layer, rect in definitions[word]:
                    cut = (x + rect[0], y + rect[1], x + rect[2], y + rect[3])
                    if (cut[0] - die[0] < band or die[2] - cut[2] < band or
                            cut[1] - die[1] < band or die[3] - cut[3] < band):
                        cuts.append((layer, cut))
            at += 1
    return cuts


# ---------------------------------------------------------------------------
# Clusters
# ---------------------------------------------------------------------------
def main():
    if len(sys.argv) != 6:
        raise SystemExit(__doc__)
    raw_lef, lane_def, tech_lef, band, out_lef = sys.argv[1:]
    with open(raw_lef) as source:
        lines = source.read().split("\n")
    pins, obs_start, obs_end = parse(lines)
    shapes = parse_obs(lines, obs_start, obs_end)
    cuts = edge_cuts(lane_def, tech_lef, float(band))
    if not cuts:
        raise SystemExit("abstract_pins: no via cut found near the edges")

    by_layer = {}
    for index, (layer, rect) in enumerate(shapes):
        by_layer.setdefault(layer, []).append(index)
    grids = {layer: Grid([shapes[i][1] for i in members]) for layer, members in by_layer.items()}

    moved = {}
    taken = set()
    extended = kept = 0
    for name, pin in pins.items():
        if pin["use"] != "SIGNAL":
            continue
        for layer, pin_rect in pin["rects"]:
            members = by_layer.get(layer, [])
            grid = grids.get(layer)
            if grid is None:
                continue
            cluster = set()
            frontier = [pin_rect]
            reaches_block = False
            while frontier:
                rect = frontier.pop()
                for local in grid.near(rect):
                    index = members[local]
                    if index in cluster:
                        continue
                    other = shapes[index][1]
                    if not touches(rect, other):
                        continue
                    if is_block(other):
                        reaches_block = True
                        continue
                    cluster.add(index)
                    frontier.append(other)
            if not cluster:
                continue
            if reaches_block:
                kept += 1
                continue
            if cluster & taken:
                raise SystemExit(f"abstract_pins: wiring of pin {name} touches another pin's wiring")
            taken |= cluster
            moved.setdefault(name, []).extend(sorted(cluster))
            extended += 1

    # -----------------------------------------------------------------------
    # Writing
    # -----------------------------------------------------------------------
    inserts = {}
    for name, indices in moved.items():
        pin = pins[name]
        text = []
        for index in indices:
            layer, rect = shapes[index]
            text.append(f"      LAYER {layer} ;")
            text.append("        RECT  " + " ".join(fmt(v) for v in rect) + " ;")
        inserts[pin["port_end"]] = text

    out = []
    for number, line in enumerate(lines):
        if obs_start < number < obs_end:
            continue
        if number in inserts:
            out.extend(inserts[number])
        out.append(line)
        if number == obs_start:
            layer = None
            for index, (shape_layer, rect) in enumerate(shapes):
                if index in taken:
                    continue
                if shape_layer != layer:
                    out.append(f"    LAYER {shape_layer} ;")
                    layer = shape_layer
                out.append("     RECT  " + " ".join(fmt(v) for v in rect) + " ;")
            layer = None
            for cut_layer, rect in sorted(cuts):
                if cut_layer != layer:
                    out.append(f"    LAYER {cut_layer} ;")
                    layer = cut_layer
                out.append("     RECT  " + " ".join(fmt(v) for v in rect) + " ;")
    with open(out_lef, "w") as target:
        target.write("\n".join(out))
    print(f"abstract_pins: {extended} pin shapes take {len(taken)} wires of their own, "
          f"{kept} reach the closed inside and keep theirs as obstructions; {len(cuts)} via cuts near the edges")


if __name__ == "__main__":
    main()
