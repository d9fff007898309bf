#!/usr/bin/env python3
# Drop breakdown by grid segment

import argparse
import bisect
import csv
import heapq
import math
import os
import re
import subprocess
import sys
import time
from array import array
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
PARTITION = re.compile(r"u_port\d+$")
# Fill, taps and end caps draw no current, so they never lead the worst drop
PHYSICAL = re.compile(r"(FILLER|TAP|PHY_EDGE)_")
MISMATCH_SHARE = 0.10
GROUPS = [
    ("M9", {"M9"}),
    ("V8", {"V8"}),
    ("M8", {"M8"}),
    ("V7", {"V7"}),
    ("M7", {"M7"}),
    ("V6 and below, via stack", {"V6", "V5", "V4", "V3", "V2", "V1"}),
    ("M6 and M5", {"M6", "M5"}),
    ("M4 to M1, rails", {"M4", "M3", "M2", "M1"}),
]
SEARCH_UM = 5.0


class Failure(Exception):
    pass


def say(text=""):
    print(text, flush=True)


def opened(path):
    if not path.is_file():
        raise Failure(f"missing file {path}")
    return open(path, newline="")


def tcl_setting(lines, name, path):
    pattern = re.compile(r"set ::so::%s (.*)$" % name)
    for line in lines:
        match = pattern.match(line)
        if match:
            return match.group(1)
    raise Failure(f"{path} has no ::so::{name} (missing section)")


def read_script(path, net):
    with opened(path) as stream:
        lines = [line.rstrip("\n") for line in stream if line.startswith("set ::so::")]

    # Check the net and read the supply
    named = tcl_setting(lines, "net", path)
    if named != f'"{net}"':
        raise Failure(f"{path} is the script of {named}, not of {net}")
    text = tcl_setting(lines, "volts", path)
    try:
        volts = float(text.strip('"'))
    except ValueError:
        raise Failure(f"{path}: unparsed supply voltage {text}") from None

    # Read the resistances in layer order
    body = tcl_setting(lines, "ohms", path)
    if not re.fullmatch(r'\[list (?:"[^"]+" "[^"]+" ?)+\]', body):
        raise Failure(f"{path}: unparsed ::so::ohms")
    words = re.findall(r'"([^"]+)"', body)
    ohms = {}
    for name, value in zip(words[0::2], words[1::2]):
        try:
            ohms[name] = float(value)
        except ValueError:
            raise Failure(f"{path}: unparsed resistance {name} {value}") from None

    # Read the source boxes, in database units
    body = tcl_setting(lines, "sources", path)
    item = r'\[list "([^"]+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]'
    if not re.fullmatch(r"\[list (?:%s ?)*\]" % item, body):
        raise Failure(f"{path}: unparsed ::so::sources")
    sources = [(layer, *map(int, box)) for layer, *box in re.findall(item, body)]
    if not sources:
        raise Failure(f"{path}: ::so::sources is empty")
    return volts, ohms, sources


def read_survey(path):
    units = None
    widths, cuts, blocks, pins = {}, {}, {}, {}
    with opened(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            try:
                if fields[0] == "cut" and len(fields) == 5:
                    xs, ys, counts = cuts.setdefault(fields[1], (array("i"), array("i"), array("i")))
                    xs.append(int(fields[2]))
                    ys.append(int(fields[3]))
                    counts.append(int(fields[4]))
                elif fields[0] == "units" and len(fields) == 2:
                    units = int(fields[1])
                elif fields[0] == "width" and len(fields) == 6:
                    widths.setdefault(fields[1], []).append((int(fields[5]), int(fields[2]), fields[3]))
                elif fields[0] == "block" and len(fields) == 7:
                    blocks[fields[1]] = (fields[2], *map(int, fields[3:]))
                elif fields[0] == "pin" and len(fields) == 7:
                    pins.setdefault(fields[1], []).append((fields[2], *map(int, fields[3:])))
                else:
                    raise ValueError
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line: {line.strip()}") from None
    if units is None:
        raise Failure(f"{path} has no units line (missing section)")
    if not widths:
        raise Failure(f"{path} has no width lines (missing section)")
    return units, widths, cuts, blocks, pins


def survey(level, net, odb, work):
    if not odb.is_file():
        raise Failure(f"missing file {odb}")
    work.mkdir(parents=True, exist_ok=True)
    out = work / f"{level}.{net}.widths.tsv"
    if out.exists():
        out.unlink()
    say(f"Surveying the grid of {net} in {odb}")
    environment = dict(os.environ, IR_DB=str(odb), IR_NET=net, IR_OUT=str(out))
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
               str(ROOT / "scripts" / "ir_widths.tcl")]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=3600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Failure(f"the grid survey did not run: {error}") from None
    if result.returncode != 0 or not out.is_file():
        tail = "\n".join((result.stdout + result.stderr).strip().splitlines()[-5:])
        raise Failure(f"the grid survey failed (exit {result.returncode}):\n{tail}")
    return out


# Nodes by row for the nearest-node search
class Rows:
    def __init__(self, node_x, node_y, members):
        by_row = {}
        for node in sorted(members, key=lambda n: (node_y[n], node_x[n])):
            xs, row_nodes = by_row.setdefault(node_y[node], ([], []))
            xs.append(node_x[node])
            row_nodes.append(node)
        self.rows = by_row
        self.ys = sorted(by_row)

    def nearest(self, x, y):
        # Break ties towards the lower coordinate, as the solver merges its nodes
        best, best_key = None, None
        ys = self.ys
        above = bisect.bisect_left(ys, y)
        below = above - 1
        while True:
            candidates = []
            if above < len(ys):
                candidates.append(above)
            if below >= 0:
                candidates.append(below)
            if not candidates:
                break
            index = min(candidates, key=lambda i: abs(ys[i] - y))
            dy = ys[index] - y
            if best_key is not None and dy * dy > best_key[0]:
                break
            if index == above:
                above += 1
            else:
                below -= 1
            xs, row_nodes = self.rows[ys[index]]
            place = bisect.bisect_left(xs, x)
            for at in (place - 1, place):
                if 0 <= at < len(xs):
                    dx = xs[at] - x
                    key = (dx * dx + dy * dy, xs[at], ys[index])
                    if best_key is None or key < best_key:
                        best, best_key = row_nodes[at], key
        return best, (math.sqrt(best_key[0]) if best_key else math.inf)


def main():
    parser = argparse.ArgumentParser(description="Static drop of one supply net, by grid segment.")
    parser.add_argument("level", help="lnk_port or lnk_top")
    parser.add_argument("net", help="VDD or VSS")
    parser.add_argument("--ir", type=Path, help="folder of the sign-off drop files (build/signoff/LEVEL/ir)")
    parser.add_argument("--odb", type=Path, help="routed database (the level's 6_final.odb)")
    parser.add_argument("--widths", type=Path, help="grid survey of scripts/ir_widths.tcl, instead of running it")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "ir", help="folder for the grid survey")
    args = parser.parse_args()
    try:
        breakdown(args)
    except Failure as failure:
        say(f"ir_breakdown: FAIL: {failure}")
        return 1
    return 0


def breakdown(args):
    level, net = args.level, args.net
    folder = args.ir or ROOT / "build" / "signoff" / level / "ir"
    say(f"Drop breakdown of {net} on {level}")

    # Read the script of the drop analysis
    script = folder / f"{net}.tcl"
    volts, ohms, sources = read_script(script, net)
    order = list(ohms)
    position = {name: index for index, name in enumerate(order)}
    say(f"Read {script}: {volts:g} V, {len(sources)} source boxes on {', '.join(sorted({s[0] for s in sources}))}")

    # Read or make the grid survey
    survey_path = args.widths
    if survey_path is None:
        odb = args.odb or ROOT / "build" / "flow" / level / "results" / "asap7" / level / "base" / "6_final.odb"
        survey_path = survey(level, net, odb, args.work)
    units, width_table, cut_table, blocks, block_pins = read_survey(survey_path)
    say(f"Read {survey_path}: widths on {len(width_table)} layers, cuts on {len(cut_table)}, {len(blocks)} blocks")

    # Read the grid segments in one pass
    path = folder / f"{net}.current.csv"
    started = time.time()
    node_of = {}
    node_layer, node_x, node_y = array("b"), array("i"), array("i")
    end0, end1, kind = array("i"), array("i"), array("b")
    current, length = array("d"), array("i")
    offset = 1 << 24
    with opened(path) as stream:
        rows = csv.reader(stream)
        if next(rows, None) != CURRENT_HEADER:
            raise Failure(f"{path}:1: unparsed header")
        for number, row in enumerate(rows, 2):
            try:
                if len(row) != 7:
                    raise ValueError
                ends = []
                for layer_name, x_text, y_text in (row[0:3], row[3:6]):
                    layer = position[layer_name]
                    x = round(float(x_text) * units)
                    y = round(float(y_text) * units)
                    key = ((layer * (offset << 1) + x + offset) << 26) + y + offset
                    node = node_of.get(key)
                    if node is None:
                        node = node_of[key] = len(node_layer)
                        node_layer.append(layer)
                        node_x.append(x)
                        node_y.append(y)
                    ends.append((node, layer, x, y))
                amperes = float(row[6])
                if not amperes >= 0:
                    raise ValueError
            except (KeyError, ValueError, OverflowError):
                raise Failure(f"{path}:{number}: unparsed line: {','.join(row)}") from None
            (node0, layer0, x0, y0), (node1, layer1, x1, y1) = ends
            if layer0 == layer1:
                kind.append(layer0)
                # The solver measures a segment along its longer side
                length.append(max(abs(x1 - x0), abs(y1 - y0)))
            else:
                low, high = min(layer0, layer1), max(layer0, layer1)
                if high - low != 2:
                    raise Failure(f"{path}:{number}: a via joins {order[low]} and {order[high]}, which are not adjacent")
                kind.append(low + 1)
                length.append(0)
                if layer0 > layer1:
                    node0, node1 = node1, node0
            end0.append(node0)
            end1.append(node1)
            current.append(amperes)
    del node_of
    edges, nodes = len(end0), len(node_layer)
    if edges == 0:
        raise Failure(f"{path} holds no grid segment, so {net} is empty")
    say(f"Read {path}: {edges:,} segments, {nodes:,} nodes ({time.time() - started:.1f} s)")

    # Take each layer's width from the survey
    count_of = {}
    for layer in kind:
        count_of[layer] = count_of.get(layer, 0) + 1
    wire_layers = set(node_layer)
    width_of, notes = {}, []
    for layer in sorted(wire_layers & count_of.keys()):
        name = order[layer]
        if name not in width_table:
            raise Failure(f"{survey_path} gives no width of {name}, which has {count_of[layer]:,} segments")
        _, width, source = max(width_table[name])
        width_of[layer] = width
        others = sorted({w for _, w, _ in width_table[name]} - {width})
        extra = f", also {', '.join(f'{w / units:g}' for w in others)} um" if others else ""
        notes.append(f"{name} {width / units:g} um ({source}{extra})")
    say("Widths: " + "; ".join(notes))

    # Give each via segment the cuts nearest its two nodes
    started = time.time()
    cuts = array("d", bytes(8 * edges))
    notes = []
    for layer in sorted(count_of.keys() - wire_layers):
        name = order[layer]
        if name not in cut_table:
            raise Failure(f"{survey_path} gives no cuts of {name}, which has {count_of[layer]:,} segments")
        pairs = {}
        for edge in range(edges):
            if kind[edge] == layer:
                pairs[(end0[edge], end1[edge])] = edge
        lower = Rows(node_x, node_y, {low for low, _ in pairs})
        upper = Rows(node_x, node_y, {high for _, high in pairs})
        xs, ys, counts = cut_table[name]
        assigned = 0
        for x, y, count in zip(xs, ys, counts):
            edge = pairs.get((lower.nearest(x, y)[0], upper.nearest(x, y)[0]))
            if edge is not None:
                cuts[edge] += count
                assigned += count
        total = sum(counts)
        missing = [edge for edge in pairs.values() if cuts[edge] == 0]
        mean = total / count_of[layer]
        for edge in missing:
            cuts[edge] = mean
        notes.append(f"{name} {total / count_of[layer]:.2f} cuts a segment, {100 * assigned / total:.1f}% placed"
                     + (f", {len(missing):,} segments at the mean" if missing else ""))
    say(f"Cuts ({time.time() - started:.1f} s): " + "; ".join(notes))

    # Drop of each segment, I*R
    weight = array("d", bytes(8 * edges))
    for edge in range(edges):
        layer = kind[edge]
        if layer in width_of:
            weight[edge] = current[edge] * ohms[order[layer]] * length[edge] / width_of[layer]
        else:
            weight[edge] = current[edge] * ohms[order[layer]] / cuts[edge]

    # Link each node to its segments
    first = array("i", bytes(4 * (nodes + 1)))
    for edge in range(edges):
        first[end0[edge] + 1] += 1
        first[end1[edge] + 1] += 1
    for node in range(nodes):
        first[node + 1] += first[node]
    fill = array("i", first)
    link = array("i", bytes(4 * 2 * edges))
    for edge in range(edges):
        for node in (end0[edge], end1[edge]):
            link[fill[node]] = edge
            fill[node] += 1
    del fill

    # Find the source nodes under the source boxes
    cell = 10 * units
    boxes = {}
    for layer_name, x0, y0, x1, y1 in sources:
        if layer_name not in position:
            raise Failure(f"{script}: source on unknown layer {layer_name}")
        for bx in range(x0 // cell, x1 // cell + 1):
            for by in range(y0 // cell, y1 // cell + 1):
                boxes.setdefault((position[layer_name], bx, by), []).append((x0, y0, x1, y1))
    source_layers = {position[s[0]] for s in sources}
    is_source = bytearray(nodes)
    for node in range(nodes):
        if node_layer[node] in source_layers:
            x, y = node_x[node], node_y[node]
            for x0, y0, x1, y1 in boxes.get((node_layer[node], x // cell, y // cell), ()):
                if x0 <= x <= x1 and y0 <= y <= y1:
                    is_source[node] = 1
                    break
    source_nodes = [node for node in range(nodes) if is_source[node]]
    if not source_nodes:
        raise Failure(f"no node of {path} lies under the sources of {script}")

    # Accumulate I*R outwards from the sources, the least drop first
    started = time.time()
    drop = array("d", [math.inf]) * nodes
    towards = array("i", [-1]) * nodes
    heap = [(0.0, node) for node in source_nodes]
    for node in source_nodes:
        drop[node] = 0.0
    heapq.heapify(heap)
    while heap:
        value, node = heapq.heappop(heap)
        if value > drop[node]:
            continue
        for index in range(first[node], first[node + 1]):
            edge = link[index]
            other = end1[edge] if end0[edge] == node else end0[edge]
            reach = value + weight[edge]
            if reach < drop[other]:
                drop[other] = reach
                towards[other] = edge
                heapq.heappush(heap, (reach, other))
    unreached = sum(1 for value in drop if value == math.inf)
    say(f"Node drops from {len(source_nodes):,} source nodes ({time.time() - started:.1f} s)"
        + (f", {unreached:,} nodes not reached" if unreached else ""))

    # Feed of each node, the current that leaves the grid there
    feed = array("d", bytes(8 * nodes))
    for edge in range(edges):
        a, b = end0[edge], end1[edge]
        if drop[a] < drop[b]:
            feed[b] += current[edge]
            feed[a] -= current[edge]
        elif drop[b] < drop[a]:
            feed[a] += current[edge]
            feed[b] -= current[edge]
    supplied = -sum(feed[node] for node in source_nodes)

    # Read the terminal voltages
    path = folder / f"{net}.voltage.csv"
    terminals = []
    with opened(path) as stream:
        rows = csv.reader(stream)
        if next(rows, None) != VOLTAGE_HEADER:
            raise Failure(f"{path}:1: unparsed header")
        for number, row in enumerate(rows, 2):
            try:
                if len(row) != 6:
                    raise ValueError
                terminals.append((row[0].replace("\\", ""), row[1], position[row[2]],
                                  round(float(row[3]) * units), round(float(row[4]) * units), float(row[5])))
            except (KeyError, ValueError, OverflowError):
                raise Failure(f"{path}:{number}: unparsed line: {','.join(row)}") from None
    if not terminals:
        raise Failure(f"{path} holds no terminal, so {net} is empty")
    ground = sorted(t[5] for t in terminals)[len(terminals) // 2] < volts / 2
    say(f"Read {path}: {len(terminals):,} terminals, {'ground' if ground else 'power'} net")

    def file_drop(voltage):
        return voltage if ground else volts - voltage

    # Find each block's pin nodes, the node of most feed in each pin shape
    grid = {}
    for name, pins in block_pins.items():
        for layer_name, x0, y0, x1, y1 in pins:
            if layer_name not in position:
                continue
            for bx in range(x0 // cell, x1 // cell + 1):
                for by in range(y0 // cell, y1 // cell + 1):
                    grid.setdefault((position[layer_name], bx, by), []).append((name, x0, y0, x1, y1))
    found, block_current = {}, {name: 0.0 for name in block_pins}
    if grid:
        for node in range(nodes):
            for name, x0, y0, x1, y1 in grid.get((node_layer[node], node_x[node] // cell, node_y[node] // cell), ()):
                if x0 <= node_x[node] <= x1 and y0 <= node_y[node] <= y1:
                    shape = (name, node_layer[node], x0, y0, x1, y1)
                    block_current[name] += feed[node]
                    if shape not in found or feed[node] > feed[found[shape]]:
                        found[shape] = node
                    break
    pin_nodes = {}
    for shape, node in found.items():
        if drop[node] < math.inf:
            pin_nodes.setdefault(shape[0], []).append(node)

    # Compare node voltages with the terminal voltages
    members = {}
    for node in range(nodes):
        if drop[node] < math.inf:
            members.setdefault(node_layer[node], []).append(node)
    near = {layer: Rows(node_x, node_y, members.get(layer, [])) for layer in {t[2] for t in terminals}}
    worst_file = max(file_drop(t[5]) for t in terminals)
    mismatch, mismatch_at, node_of_terminal = 0.0, None, {}
    for name, term, layer, x, y, voltage in terminals:
        if pin_nodes.get(name):
            # A block's pins are tied through its terminal, so it sees their mean
            mine = sum(drop[node] for node in pin_nodes[name]) / len(pin_nodes[name])
            node = max(pin_nodes[name], key=drop.__getitem__)
        else:
            node, distance = near[layer].nearest(x, y)
            if distance > SEARCH_UM * units:
                raise Failure(f"{name}/{term} at ({x / units:g}, {y / units:g}) has no grid node within {SEARCH_UM:g} um")
            mine = drop[node]
        node_of_terminal[(name, term)] = node
        difference = abs(mine - file_drop(voltage))
        if difference > mismatch:
            mismatch, mismatch_at = difference, f"{name}/{term} ({x / units:g}, {y / units:g})"
    if worst_file <= 0:
        raise Failure(f"{path} shows no drop at all")
    share = mismatch / worst_file
    say(f"Node voltages against {path.name}: largest mismatch {1e3 * mismatch:.4f} mV"
        + (f" at {mismatch_at}" if mismatch_at else "") + f", {100 * share:.1f}% of the worst drop")
    if share > MISMATCH_SHARE:
        raise Failure(f"node voltages from the segment currents differ from {path.name} by {1e3 * mismatch:.4f} mV, "
                      f"more than {100 * MISMATCH_SHARE:.0f}% of the worst drop ({1e3 * worst_file:.4f} mV), "
                      f"so a breakdown would not add up")

    # Report the worst terminals
    def worst(selected):
        chosen = [t for t in selected if not PHYSICAL.match(t[0])] or list(selected)
        return max(chosen, key=lambda t: file_drop(t[5])) if chosen else None

    def drop_text(value):
        return f"{1e3 * value:.3f} mV, {100 * value / volts:.3f}%"

    top = worst(terminals)
    say(f"Worst terminal: {drop_text(file_drop(top[5]))} at {top[0]}/{top[1]} ({top[3] / units:g}, {top[4] / units:g})")
    macros = sorted(name for name in block_current if not PARTITION.match(name))
    if macros:
        say("Current into the macros: " + ", ".join(f"{name} {1e3 * block_current[name]:.2f} mA" for name in macros))
    partitions = sorted((t for t in terminals if PARTITION.match(t[0])), key=lambda t: (len(t[0]), t[0]))
    if partitions:
        band = worst([t for t in terminals if not PARTITION.match(t[0])])
        say()
        say("| Partition | Drop at its terminal | Worst pin, solved | Current in |")
        say("|---|---|---|---|")
        for name, term, _, _, _, voltage in partitions:
            pins = pin_nodes.get(name, [])
            pin_text = f"{1e3 * max(drop[node] for node in pins):.3f} mV" if pins else "no pins"
            current_text = f"{1e3 * block_current[name]:.2f} mA" if name in block_current else "no pins"
            say(f"| {name} | {drop_text(file_drop(voltage))} | {pin_text} | {current_text} |")
        if band:
            say(f"Worst of the band's own cells: {drop_text(file_drop(band[5]))} at {band[0]}/{band[1]}"
                f" ({band[3] / units:g}, {band[4] / units:g})")

    # Walk back to a source along the segment that feeds each node most
    start = node_of_terminal[(top[0], top[1])]
    by_layer = {}
    node, steps = start, 0
    while not is_source[node]:
        best = -1
        for index in range(first[node], first[node + 1]):
            edge = link[index]
            other = end1[edge] if end0[edge] == node else end0[edge]
            if drop[other] < drop[node] and (best < 0 or current[edge] > current[best]):
                best = edge
        if best < 0:
            best = towards[node]
        if best < 0 or steps > nodes:
            raise Failure(f"the walk from {top[0]} stopped at a node with no feeding segment")
        by_layer[order[kind[best]]] = by_layer.get(order[kind[best]], 0.0) + weight[best]
        node = end1[best] if end0[best] == node else end0[best]
        steps += 1
    walked = sum(by_layer.values())
    source_layer = order[node_layer[node]]
    say()
    expected = file_drop(top[5])
    say(f"Path from {top[0]} to a source on {source_layer}: {steps} segments, {1e3 * walked:.3f} mV, against "
        f"{1e3 * expected:.3f} mV in {path.name} and {1e3 * drop[start]:.3f} mV solved at its node")
    if abs(walked - expected) > MISMATCH_SHARE * expected:
        raise Failure(f"the path sums to {1e3 * walked:.3f} mV, more than {100 * MISMATCH_SHARE:.0f}% off the "
                      f"{1e3 * expected:.3f} mV at {top[0]}, so its breakdown would not add up")
    say()
    say("| Segment | Drop | Share of the path |")
    say("|---|---|---|")
    say(f"| source to {source_layer} | 0.000 mV | 0.0% |")
    present = {order[layer] for layer in count_of}
    for label, layers in GROUPS:
        if layers & present:
            value = sum(by_layer.get(layer, 0.0) for layer in layers)
            say(f"| {label} | {1e3 * value:.3f} mV | {100 * value / walked if walked else 0:.1f}% |")
    say(f"| total | {1e3 * walked:.3f} mV | 100.0% |")
    say("By layer: " + ", ".join(f"{layer} {1e3 * value:.3f}" for layer, value in
                                 sorted(by_layer.items(), key=lambda item: -position[item[0]])) + " mV")

    # Sum the current through each via layer
    through = {}
    for edge in range(edges):
        if kind[edge] not in width_of:
            through[kind[edge]] = through.get(kind[edge], 0.0) + current[edge]
    say()
    say("| Via layer | Segments | Current |")
    say("|---|---|---|")
    for name in order:
        if re.fullmatch(r"V[1-9]", name):
            layer = position[name]
            say(f"| {name} | {count_of.get(layer, 0):,} | {1e3 * through.get(layer, 0.0):.2f} mA |")
    say(f"Current from the sources: {1e3 * supplied:.2f} mA ({1e3 * supplied * volts:.2f} mW at {volts:g} V)")


if __name__ == "__main__":
    sys.exit(main())
