#!/usr/bin/env python3
# ===========================================================================
# eco_wires.py : wires of a metal-only change in DEF
# ===========================================================================
"""Prune the old wires of changed nets, and splice their new routes into the patched DEF."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

ENTRY = re.compile(r"^\s*-\s+(\S+)")
ROUTING = re.compile(r"\+\s+(ROUTED|FIXED|COVER)\s")
VIA_NAME = re.compile(r"^VIA(\d)(\d)$")


def fail(message):
    raise SystemExit("eco_wires: FAIL " + message)


# ---------------------------------------------------------------------------
# DEF sections
# ---------------------------------------------------------------------------


class Def:
    """A DEF file split around its NETS section, with each net's entry kept as written."""

    def __init__(self, path):
        self.path = path
        text = Path(path).read_text()
        start = re.search(r"^NETS\s+(\d+)\s*;\s*$", text, re.M)
        end = re.search(r"^END NETS\s*$", text, re.M)
        if not start or not end:
            fail("%s has no NETS section" % path)
        self.head = text[:start.start()]
        self.tail = text[end.start():]
        self.entries = {}
        self.order = []
        body = text[start.end():end.start()]
        for chunk in body.split(";"):
            if not chunk.strip():
                continue
            match = ENTRY.match(chunk)
            if not match:
                fail("%s holds an unparsed NETS entry: %s" % (path, chunk.strip()[:80]))
            self.entries[match.group(1)] = chunk
            self.order.append(match.group(1))
        if len(self.order) != int(start.group(1)):
            fail("%s counts %s nets and holds %d" % (path, start.group(1), len(self.order)))

    def write(self, path):
        body = "".join(self.entries[name] + ";" for name in self.order)
        Path(path).write_text(self.head + "NETS %d ;" % len(self.order) + body + "\n" + self.tail)

    def components(self):
        match = re.search(r"^COMPONENTS\s+\d+\s*;\s*$(.*?)^END COMPONENTS", self.head, re.M | re.S)
        if not match:
            fail("%s has no COMPONENTS section" % self.path)
        return match.group(1)


def split_entry(text):
    """Connections and attributes, and the routing elements of one net entry."""
    match = ROUTING.search(text)
    if not match:
        return text.rstrip(), []
    routing = text[match.end():]
    if re.search(r"\+\s+[A-Z]", routing):
        fail("a net's routing is followed by further attributes, which this script does not keep: %s"
             % text.strip()[:80])
    elements = [element.strip() for element in re.split(r"\bNEW\b", routing)]
    if any(not element for element in elements):
        fail("a net's routing holds an empty element: %s" % text.strip()[:80])
    return text[:match.start()].rstrip(), elements


def join_entry(header, elements):
    if not elements:
        return header + "\n"
    lines = [header, "      + ROUTED " + elements[0]]
    lines += ["      NEW " + element for element in elements[1:]]
    return "\n".join(lines) + " \n"


def pins_of(header):
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header))


def element_layers(element):
    """The metal and cut layers that an element draws on."""
    layer = element.split()[0]
    via = re.search(r"\)\s+(VIA\d\d)\b", element)
    if via:
        bottom, top = VIA_NAME.match(via.group(1)).groups()
        return {"M" + bottom, "V" + bottom, "M" + top}
    return {layer}


# ---------------------------------------------------------------------------
# Geometry read from the database
# ---------------------------------------------------------------------------


def read_table(path):
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        rows = [dict(zip(header, line.rstrip("\n").split("\t"))) for line in handle if line.strip()]
    return rows


def touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def box_of(text):
    values = [int(value) for value in text.split()]
    if len(values) != 4:
        fail("box '%s' is not four numbers" % text)
    return values


class Shape:
    def __init__(self, row):
        self.index = int(row["index"])
        self.kind = row["kind"]
        self.box = box_of(row["box"])
        if self.kind == "via":
            self.name = row["layer"]
            self.layers = [row["bottom"], row["top"]]
        else:
            self.name = row["layer"]
            self.layers = [row["layer"]]

    def meets(self, layer, box):
        return layer in self.layers and touches(self.box, box)

    def neighbours(self, other):
        """Layers on which two shapes of one net join."""
        return {layer for layer in self.layers if layer in other.layers and touches(self.box, other.box)}


def prune(shapes, terminals, obstacles):
    """Indices of the shapes kept: those on paths between the net's pins, off every pin it left."""
    keep = {shape.index for shape in shapes if not any(shape.meets(layer, box) for layer, box in obstacles)}
    if len({pin for pin, _, _ in terminals}) < 2:
        return set()
    by_index = {shape.index: shape for shape in shapes}

    def on_terminal(shape):
        return any(shape.meets(layer, box) for _, layer, box in terminals)

    def links(index):
        shape = by_index[index]
        return {other: shape.neighbours(by_index[other]) for other in keep if other != index
                and shape.neighbours(by_index[other])}

    changed = True
    while changed:
        changed = False
        for index in sorted(keep):
            shape = by_index[index]
            if on_terminal(shape):
                continue
            joined = links(index)
            if len(joined) <= 1:
                keep.discard(index)
                changed = True
                continue
            # A via joined on one of its layers only carries nothing, as long as its neighbours stay joined
            # without it.
            if shape.kind == "via" and len(set().union(*joined.values())) == 1:
                rest = keep - {index}
                start = next(iter(joined))
                seen = {start}
                queue = [start]
                while queue:
                    current = queue.pop()
                    for other in rest:
                        if other not in seen and by_index[current].neighbours(by_index[other]):
                            seen.add(other)
                            queue.append(other)
                if set(joined) <= seen:
                    keep.discard(index)
                    changed = True
    return keep


# ---------------------------------------------------------------------------
# Prune step
# ---------------------------------------------------------------------------


def prune_step(args):
    design = Def(args.connect)
    changes = read_table(args.changed)
    if not changes:
        fail("%s lists no changed net" % args.changed)
    shapes = defaultdict(list)
    for row in read_table(args.shapes):
        shapes[row["net"]].append(Shape(row))
    terminals = defaultdict(list)
    obstacles = defaultdict(list)
    for row in read_table(args.pins):
        if row["pin"].startswith("!"):
            obstacles[row["net"]].append((row["layer"], box_of(row["box"])))
        else:
            terminals[row["net"]].append((row["pin"], row["layer"], box_of(row["box"])))

    lines = ["net\tpins\telements_before\telements_kept\tlayers_removed"]
    for change in changes:
        name = change["net"]
        entry_name = name.replace("[", "\\[").replace("]", "\\]") if name not in design.entries else name
        if entry_name not in design.entries:
            fail("changed net %s is not in %s" % (name, args.connect))
        header, elements = split_entry(design.entries[entry_name])
        net_shapes = sorted(shapes.get(name, []), key=lambda shape: shape.index)
        if len(net_shapes) != len(elements):
            fail("net %s has %d routing elements in the DEF and %d shapes in the database"
                 % (name, len(elements), len(net_shapes)))
        for shape, element in zip(net_shapes, elements):
            layers = element_layers(element)
            if shape.kind == "via" and shape.name not in element or shape.kind == "wire" and shape.name not in layers:
                fail("net %s element '%s' does not match shape %d on %s" % (name, element, shape.index, shape.name))
        kept = prune(net_shapes, terminals.get(name, []), obstacles.get(name, []))
        removed_layers = set()
        for shape, element in zip(net_shapes, elements):
            if shape.index not in kept:
                removed_layers |= element_layers(element)
        design.entries[entry_name] = join_entry(header, [element for shape, element in zip(net_shapes, elements)
                                                         if shape.index in kept])
        lines.append("%s\t%d\t%d\t%d\t%s" % (name, len(pins_of(header)), len(elements), len(kept),
                                              " ".join(sorted(removed_layers))))
    design.write(args.out)
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("eco_wires: %d changed nets pruned into %s" % (len(changes), args.out))
    return 0


# ---------------------------------------------------------------------------
# Splice step
# ---------------------------------------------------------------------------


def splice_step(args):
    base = Def(args.base)
    patched = Def(args.pruned)
    routed = Def(args.routed)
    changed = [row["net"] for row in read_table(args.changed)]
    frozen = set(args.frozen.split())
    failures = []

    if base.components() != patched.components():
        failures.append("the patched DEF's components differ from the base's")
    lines = ["net\tpins\telements\tlayers\tlength_um"]
    for name in changed:
        entry_name = name if name in patched.entries else name.replace("[", "\\[").replace("]", "\\]")
        if entry_name not in routed.entries:
            failures.append("changed net %s is not in the routed DEF's NETS" % name)
            continue
        old_header, _ = split_entry(patched.entries[entry_name])
        new_header, elements = split_entry(routed.entries[entry_name])
        if pins_of(old_header) != pins_of(new_header):
            failures.append("net %s has other pins after routing" % name)
        patched.entries[entry_name] = routed.entries[entry_name]

        before = set()
        if entry_name in base.entries:
            before = {element for element in split_entry(base.entries[entry_name])[1]
                      if element_layers(element) & frozen}
        after = {element for element in elements if element_layers(element) & frozen}
        if before != after:
            failures.append("net %s changed its wires on held layers: %d elements gone, %d new"
                            % (name, len(before - after), len(after - before)))
        length = 0
        layers = set()
        for element in elements:
            layers |= element_layers(element)
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", element)
            if len(points) == 2 and "RECT" not in element:
                (x1, y1), (x2, y2) = points
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                length += abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))
        lines.append("%s\t%d\t%d\t%s\t%.2f" % (name, len(pins_of(new_header)), len(elements),
                                              " ".join(sorted(layers, key=lambda item: (item[0], int(item[1:])))),
                                              length / args.units))

    for name in base.order:
        if name in patched.entries and name not in changed and \
                name.replace("\\[", "[").replace("\\]", "]") not in changed and \
                base.entries[name] != patched.entries[name]:
            failures.append("unchanged net %s differs from the base" % name)
    patched.write(args.out)
    Path(args.report).write_text("\n".join(lines) + "\n")
    if failures:
        for failure in failures:
            print("eco_wires: FAIL " + failure)
        return 1
    print("eco_wires: %d changed nets spliced into %s, every other net and every held layer as in %s"
          % (len(changed), args.out, args.base))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    steps = parser.add_subparsers(dest="step", required=True)
    pruning = steps.add_parser("prune")
    pruning.add_argument("--connect", required=True)
    pruning.add_argument("--changed", required=True)
    pruning.add_argument("--shapes", required=True)
    pruning.add_argument("--pins", required=True)
    pruning.add_argument("--out", required=True)
    pruning.add_argument("--report", required=True)
    splicing = steps.add_parser("splice")
    splicing.add_argument("--base", required=True)
    splicing.add_argument("--pruned", required=True)
    splicing.add_argument("--routed", required=True)
    splicing.add_argument("--changed", required=True)
    splicing.add_argument("--frozen", required=True)
    splicing.add_argument("--units", type=float, default=1000.0)
    splicing.add_argument("--out", required=True)
    splicing.add_argument("--report", required=True)
    args = parser.parse_args()
    for name in ("connect", "changed", "shapes", "pins", "base", "pruned", "routed"):
        path = getattr(args, name, None)
        if path and not Path(path).is_file():
            fail("input %s is missing" % path)
    return {"prune": prune_step, "splice": splice_step}[args.step](args)


if __name__ == "__main__":
    sys.exit(main())
