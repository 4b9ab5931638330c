#!/usr/bin/env python3
"""Static drop at the worst top cell and at each slice, split by layer."""

import argparse
import bisect
import csv
import heapq
import math
import os
import re
import sys

from openroad_run import BUILD, CHECKS, REPO, CheckError, run_openroad, say

CHECK = "ir-breakdown"
SLICE_NAME = re.compile(r"^u_slice\d+$")
PARTS = [
    ("bump-M9", None),
    ("M9", {("M9", "M9")}),
    ("M9-M8", {("M8", "M9")}),
    ("M8", {("M8", "M8")}),
    ("M8-M5", {("M7", "M8"), ("M7", "M7"), ("M6", "M7"), ("M6", "M6"), ("M5", "M6")}),
    ("M5", {("M5", "M5")}),
    ("M5-M2", {("M4", "M5"), ("M4", "M4"), ("M3", "M4"), ("M3", "M3"), ("M2", "M3")}),
    ("M2/M1", {("M2", "M2"), ("M1", "M2"), ("M1", "M1")}),
]


def read_script(path):
    """Supply, layer ohms, sources and database from signoff's script of a rail."""
    if not os.path.isfile(path):
        raise CheckError(f"missing {path}")
    found = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"set ::so::(volts|ohms|sources|odb|net) (.*)$", line)
            if match:
                found[match.group(1)] = match.group(2)
    for key in ("volts", "ohms", "sources", "odb", "net"):
        if key not in found:
            raise CheckError(f"{os.path.basename(path)} sets no ::so::{key}")
    words = re.findall(r'"([^"]*)"', found["ohms"])
    ohms = {words[index]: float(words[index + 1]) for index in range(0, len(words) - 1, 2)}
    sources = [(layer, [int(value) for value in box]) for layer, *box in re.findall(
        r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', found["sources"])]
    if not sources:
        raise CheckError(f"{os.path.basename(path)} has no sources")
    return {"volts": float(found["volts"].strip('"')), "ohms": ohms, "order": words[0::2], "sources": sources,
            "odb": found["odb"].strip('"'), "net": found["net"].strip('"')}


def read_shapes(database, net, log):
    lines = run_openroad(os.path.join(CHECKS, "ir_shapes.tcl"), {"IR_DB": database, "IR_NET": net}, log)
    straps = {}
    plain = {}
    vias = {}
    ended = False
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        try:
            if fields[0] == "STRAP":
                layer, width, direction, count = fields[1], int(fields[2]), fields[3], int(fields[4])
                if layer not in straps or count > straps[layer][2]:
                    straps[layer] = (width, direction, count)
            elif fields[0] == "LAYER":
                plain[fields[1]] = (int(fields[2]), fields[3], 0)
            elif fields[0] == "VIA":
                vias.setdefault(fields[1], []).append([int(value) for value in fields[2:7]])
            elif fields[0] == "END":
                ended = True
        except (ValueError, IndexError):
            raise CheckError(f"unparsed line: {line}")
    if not ended:
        raise CheckError("the shape report is incomplete")

    # Pads inside via stacks take the layer's default width
    for layer, value in plain.items():
        straps.setdefault(layer, value)
    return straps, vias


def node_key(layer, x, y):
    return (layer, round(float(x) * 1000), round(float(y) * 1000))


def read_currents(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing {path}")
    edges = []
    with open(path) as handle:
        if not next(handle, "").startswith("Node0 Layer"):
            raise CheckError(f"{os.path.basename(path)} has an unknown header")
        for line in handle:
            fields = line.rstrip().split(",")
            try:
                edges.append((node_key(*fields[0:3]), node_key(*fields[3:6]), abs(float(fields[6]))))
            except (ValueError, TypeError, IndexError):
                raise CheckError(f"unparsed line in {os.path.basename(path)}: {line.strip()}")
    return edges


class Vias:
    """Via instances of one cut layer, found by position."""

    BIN = 2000

    def __init__(self, boxes):
        self.boxes = boxes
        self.bins = {}
        for index, (x1, y1, x2, y2, _) in enumerate(boxes):
            for column in range(x1 // self.BIN, x2 // self.BIN + 1):
                for row in range(y1 // self.BIN, y2 // self.BIN + 1):
                    self.bins.setdefault((column, row), []).append(index)

    def find(self, x, y, reach=500):
        best = None
        column, row = x // self.BIN, y // self.BIN
        for near in [(column + i, row + j) for i in (-1, 0, 1) for j in (-1, 0, 1)]:
            for index in self.bins.get(near, []):
                x1, y1, x2, y2, _ = self.boxes[index]
                distance = math.hypot(max(x1 - x, 0, x - x2), max(y1 - y, 0, y - y2))
                if distance <= reach and (best is None or distance < best[0]):
                    best = (distance, index)
        return None if best is None else best[1]


def edge_drops(edges, script, straps, vias):
    """The drop I*R of every segment.

    Wires follow the solver's rule: resistance along a strap is ohms per
    square times length over the strap's width, and a step across a strap
    counts as nothing. The solver splits a via array over the nodes near
    it. In a compact array (a strap crossing, a stack) each group of
    segments that share nodes is taken as one resistor with an equal share
    of the cuts, and its whole drop is given to each of its segments. Along
    a rail, a segment gets the cuts where the reaches of its two nodes
    overlap.
    """
    ohms = script["ohms"]
    order = script["order"]
    rank = {name: index for index, name in enumerate(order)}
    drops = [0.0] * len(edges)

    # segments along one layer
    for index, (a, b, current) in enumerate(edges):
        if a[0] != b[0]:
            continue
        if a[0] not in straps:
            raise CheckError(f"{script['net']} has no strap on {a[0]} to size its segments")
        width, direction, _ = straps[a[0]]
        along, across = abs(a[1] - b[1]), abs(a[2] - b[2])
        if direction == "V":
            along, across = across, along
        if along >= across:
            drops[index] = current * ohms[a[0]] * along / width

    # place each via segment on its via
    finders = {}
    placed = {}
    for index, (a, b, _) in enumerate(edges):
        if a[0] == b[0]:
            continue
        low, high = sorted((a[0], b[0]), key=lambda name: rank[name])
        if rank[high] - rank[low] != 2:
            raise CheckError(f"segment from {low} to {high} skips a layer")
        cut = order[rank[low] + 1]
        if cut not in finders:
            finders[cut] = Vias(vias.get(cut, []))
        x, y = (a[1] + b[1]) // 2, (a[2] + b[2]) // 2
        via = finders[cut].find(x, y)
        if via is None:
            raise CheckError(f"no {cut} via at ({x / 1000:.3f}, {y / 1000:.3f}) in the database")
        placed.setdefault((cut, via), []).append(index)

    for (cut, via), members in placed.items():
        x1, y1, x2, y2, count = finders[cut].boxes[via]
        long_side, short_side = max(x2 - x1, y2 - y1), min(x2 - x1, y2 - y1)

        # a compact array acts as one resistor for each group of segments that share nodes
        if long_side < 4 * short_side:
            parent = {}

            def root(node):
                while parent.setdefault(node, node) != node:
                    parent[node] = parent[parent[node]]
                    node = parent[node]
                return node

            for index in members:
                parent[root(edges[index][0])] = root(edges[index][1])
            groups = {}
            for index in members:
                groups.setdefault(root(edges[index][0]), []).append(index)
            for group in groups.values():
                drop = sum(edges[index][2] for index in group) * ohms[cut] * len(groups) / max(count, 1)
                for index in group:
                    drops[index] = drop
            continue

        # along a rail, each pair of nodes shares the cuts where their reaches overlap
        axis = 1 if x2 - x1 >= y2 - y1 else 2
        start, end = (x1, x2) if axis == 1 else (y1, y2)
        reaches = {}
        for side in (0, 1):
            positions = sorted({edges[index][side][axis] for index in members})
            bounds = [start] + [(left + right) / 2 for left, right in zip(positions, positions[1:])] + [end]
            for number, position in enumerate(positions):
                reaches[(side, position)] = (bounds[number], bounds[number + 1])
        for index in members:
            a, b, current = edges[index]
            first, second = reaches[(0, a[axis])], reaches[(1, b[axis])]
            overlap = max(0.0, min(first[1], second[1]) - max(first[0], second[0]))
            drops[index] = current * ohms[cut] / max(1.0, count * overlap / max(end - start, 1))
    return drops


def potentials(edges, drops, script):
    """Drop of every node: the least sum of segment drops from a source.

    Node voltages are rebuilt from the solver's segment currents and the
    resistances above, since its voltage file holds the instances alone. In
    a grid that only sinks current, a path that follows the current back to
    a source has the least such sum, and that sum is the node's drop.
    """
    neighbours = {}
    for index, (a, b, _) in enumerate(edges):
        neighbours.setdefault(a, []).append((b, index))
        neighbours.setdefault(b, []).append((a, index))
    sources = []
    for node in neighbours:
        for layer, (x1, y1, x2, y2) in script["sources"]:
            if node[0] == layer and x1 <= node[1] <= x2 and y1 <= node[2] <= y2:
                sources.append(node)
                break
    if not sources:
        raise CheckError("no node lies on a source")
    best = {node: 0.0 for node in sources}
    heap = [(0.0, node) for node in sources]
    heapq.heapify(heap)
    while heap:
        drop, node = heapq.heappop(heap)
        if drop > best[node]:
            continue
        for other, index in neighbours[node]:
            total = drop + drops[index]
            if total < best.get(other, math.inf):
                best[other] = total
                heapq.heappush(heap, (total, other))
    return best, neighbours, len(sources)


def climb(node, neighbours, edges, script):
    """The nodes met going straight up from a node to the source layer.

    On each layer the walk goes to the nearest node, by wire length, that has
    a via to the layer above, and takes that via's segment of largest current.
    """
    rank = {name: index for index, name in enumerate(script["order"])}
    top = script["sources"][0][0]
    steps = [node]
    while node[0] != top:
        above = script["order"][rank[node[0]] + 2] if rank[node[0]] + 2 < len(script["order"]) else None
        reached = {node: 0}
        heap = [(0, node)]
        found = None
        while heap:
            length, here = heapq.heappop(heap)
            if length > reached[here]:
                continue
            ups = [(edges[index][2], other) for other, index in neighbours[here] if other[0] == above]
            if ups:
                found = (here, max(ups)[1])
                break
            for other, index in neighbours[here]:
                if other[0] == here[0]:
                    total = length + abs(other[1] - here[1]) + abs(other[2] - here[2])
                    if total < reached.get(other, math.inf):
                        reached[other] = total
                        heapq.heappush(heap, (total, other))
        if found is None:
            raise CheckError(f"no via up from {node[0]} near ({node[1] / 1000:.3f}, {node[2] / 1000:.3f})")
        if found[0] != node:
            steps.append(found[0])
        steps.append(found[1])
        node = found[1]
    return steps


def targets(path, net, volts, nodes):
    """The worst top cell and each slice's node, as drops from the voltage file."""
    if not os.path.isfile(path):
        raise CheckError(f"missing {path}")
    by_row = {}
    for node in nodes:
        by_row.setdefault((node[0], node[2]), []).append(node[1])
    for row in by_row.values():
        row.sort()
    exact = set(nodes)

    def nearest(layer, x, y):
        for candidate in exact_layers:
            if (candidate, x, y) in exact:
                return (candidate, x, y)
        row = by_row.get((layer, y))
        if row:
            place = bisect.bisect_left(row, x)
            near = min(row[max(place - 1, 0):place + 1], key=lambda value: abs(value - x))
            if abs(near - x) <= 1000:
                return (layer, near, y)
        return min(nodes, key=lambda node: (node[1] - x) ** 2 + (node[2] - y) ** 2)

    exact_layers = sorted({node[0] for node in nodes})
    worst_cell = None
    slices = {}
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        next(rows, None)
        for row in rows:
            try:
                name, layer, x, y, voltage = row[0], row[2], row[3], row[4], float(row[5])
            except (ValueError, IndexError):
                raise CheckError(f"unparsed line in {os.path.basename(path)}: {','.join(row)}")
            drop = volts - voltage if net != "VSS" else voltage
            if SLICE_NAME.match(name):
                slices[name] = (name, drop, node_key(layer, x, y))
            elif worst_cell is None or drop > worst_cell[1]:
                worst_cell = (name, drop, node_key(layer, x, y))
    if worst_cell is None:
        raise CheckError(f"{os.path.basename(path)} names no top cell")
    chosen = [("top cell " + worst_cell[0], worst_cell)] + [(group, slices[group]) for group in sorted(slices)]
    return [(label, drop, nearest(*key)) for label, (name, drop, key) in chosen]


def split(steps, best, script):
    """Drop of each part from the node drops along the climb."""
    rank = {name: index for index, name in enumerate(script["order"])}
    parts = {part: 0.0 for part, _ in PARTS}
    parts["M9"] = best[steps[-1]]
    for low, high in zip(steps, steps[1:]):
        pair = tuple(sorted((low[0], high[0]), key=lambda name: rank[name]))
        for part, pairs in PARTS:
            if pairs and pair in pairs:
                parts[part] += best[low] - best[high]
                break
        else:
            raise CheckError(f"no part for a step from {low[0]} to {high[0]}")
    return parts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir", nargs="?", default=os.path.join(REPO, "build", "signoff", "baboon_adf", "ir"),
                        help="signoff's ir folder of the top")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--db", help="database (default: the one that signoff's script of the rail read)")
    parser.add_argument("--out", default=os.path.join(BUILD, "ir_breakdown"), help="folder for logs")
    arguments = parser.parse_args()

    folder = os.path.abspath(arguments.ir)
    failed = []
    for net in arguments.nets:
        try:
            script = read_script(os.path.join(folder, f"{net}.tcl"))
            database = os.path.abspath(arguments.db or script["odb"])
            if not os.path.isfile(database):
                raise CheckError(f"missing {database}")
            say(CHECK, f"{net}: reading {database}")
            straps, vias = read_shapes(database, net, os.path.join(os.path.abspath(arguments.out), f"{net}.log"))
            say(CHECK, f"{net}: straps " + ", ".join(f"{layer} {width / 1000:g} um {direction}"
                                                     for layer, (width, direction, _) in sorted(straps.items())))
            say(CHECK, f"{net}: reading {net}.current.csv")
            edges = read_currents(os.path.join(folder, f"{net}.current.csv"))
            drops = edge_drops(edges, script, straps, vias)
            best, neighbours, count = potentials(edges, drops, script)
            say(CHECK, f"{net}: {len(edges)} segments, {len(best)} nodes reached from {count} source nodes")
            rows = targets(os.path.join(folder, f"{net}.voltage.csv"), net, script["volts"], list(best))

            # table in mV
            # The sources are ideal points on the M9 straps, so bump-M9 reads zero
            # here. The sum is rebuilt from the segments and reads a little under
            # the solver's own figure, since split via arrays are lumped.
            names = [part for part, _ in PARTS]
            say(CHECK, f"{net}: drop in mV, going straight up from each node to {script['sources'][0][0]}; "
                       f"sum rebuilt from the segments, signoff from its voltage file")
            say(CHECK, f"{net}: {'where':<28}" + "".join(f"{name:>8}" for name in names)
                + f"{'sum':>8}{'signoff':>9}")
            for label, drop, node in rows:
                parts = split(climb(node, neighbours, edges, script), best, script)
                total = sum(parts.values())
                say(CHECK, f"{net}: {label:<28}" + "".join(f"{parts[name] * 1e3:8.2f}" for name in names)
                    + f"{total * 1e3:8.2f}{drop * 1e3:9.2f}")
        except CheckError as error:
            say(CHECK, f"{net}: {error}")
            failed.append(net)
    if failed:
        say(CHECK, f"FAIL ({', '.join(failed)})")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
