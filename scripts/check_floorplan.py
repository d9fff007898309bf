#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""

import argparse
import json
import os
import re
import subprocess
import sys
import tomllib

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))

# Dump of the placed database, run inside openroad -python
DUMP = r'''
import json, sys, odb
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
def box(b):
    return [b.xMin(), b.yMin(), b.xMax(), b.yMax()]
def net_name(iterm):
    net = iterm.getNet()
    return net.getName() if net else None
insts = []
for inst in block.getInsts():
    master = inst.getMaster()
    record = {"name": inst.getName(), "master": master.getName(), "type": master.getType(),
              "box": box(inst.getBBox()), "orient": inst.getOrient(),
              "placed": inst.isPlaced(), "pins": {}}
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("SIGNAL", "CLOCK") and iterm.getNet():
            record["pins"][iterm.getMTerm().getName()] = [net_name(iterm), iterm.getIoType()]
    insts.append(record)
bterms = []
for bterm in block.getBTerms():
    shapes = []
    for bpin in bterm.getBPins():
        for shape in bpin.getBoxes():
            shapes.append(box(shape) + [shape.getTechLayer().getName()])
    bterms.append({"name": bterm.getName(), "net": bterm.getNet().getName() if bterm.getNet() else None,
                   "io": bterm.getIoType(), "type": bterm.getSigType(), "shapes": shapes})
json.dump({"die": box(block.getDieArea()), "core": box(block.getCoreArea()),
           "dbu": block.getDbUnitsPerMicron(), "insts": insts, "bterms": bterms}, open(sys.argv[2], "w"))
'''

failures = []


def check(name, problems):
    if problems:
        print(f"Check {name}: FAIL, {len(problems)} problems")
        for problem in problems[:20]:
            print(f"  {problem}")
        failures.append(name)
    else:
        print(f"Check {name}: ok")


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def bits(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["lnk_port", "lnk_top"])
    parser.add_argument("--config", help="flow settings (default flow/LEVEL/config.mk)")
    parser.add_argument("--db", help="placed database (default the flow's 3_place.odb)")
    args = parser.parse_args()

    level = args.level
    config_path = args.config or os.path.join(ROOT, "flow", level, "config.mk")
    results = os.path.join(ROOT, "build", "flow", level, "results", "asap7", level, "base")
    db_path = args.db or os.path.join(results, "3_place.odb")
    netlist_path = os.path.join(results, "1_2_yosys.v")
    limits_path = os.path.join(ROOT, "signoff", f"{level}.limits.toml")
    for path in (config_path, db_path, netlist_path, limits_path):
        if not os.path.exists(path):
            sys.exit(f"check_floorplan: missing {path}")

    config = read_config(config_path)
    limits = tomllib.load(open(limits_path, "rb"))
    print(f"Checking {level}: {db_path}")
    print(f"  settings {config_path}")

    # Read the database through openroad
    dump_path = os.path.join(results, "check_floorplan.json")
    script_path = os.path.join(results, "check_floorplan_dump.py")
    with open(script_path, "w") as script:
        script.write(DUMP)
    run = subprocess.run(["openroad", "-python", "-exit", "-no_splash", script_path, db_path, dump_path],
                         capture_output=True, text=True, timeout=600)
    if run.returncode != 0 or not os.path.exists(dump_path):
        print(run.stdout[-2000:], run.stderr[-2000:])
        sys.exit("check_floorplan: could not read the database")
    design = json.load(open(dump_path))
    os.remove(dump_path)
    dbu = design["dbu"]
    die = design["die"]
    core = design["core"]
    insts = design["insts"]
    by_name = {inst["name"]: inst for inst in insts}
    netlist = open(netlist_path).read()

    # Routing layers against the specification
    problems = []
    wanted = limits["routing"]["top_layer"]
    if config.get("MAX_ROUTING_LAYER") != wanted:
        problems.append(f"MAX_ROUTING_LAYER is {config.get('MAX_ROUTING_LAYER')}, the specification's top layer is {wanted}")
    if config.get("MIN_ROUTING_LAYER") != "M2":
        problems.append(f"MIN_ROUTING_LAYER is {config.get('MIN_ROUTING_LAYER')}, not M2")
    check(f"routing layers (top {wanted})", problems)

    # Outline against the settings
    problems = []
    die_setting = [round(float(v) * dbu) for v in config["DIE_AREA"].split()]
    core_setting = [round(float(v) * dbu) for v in config["CORE_AREA"].split()]
    if die_setting != die:
        problems.append(f"die {die} differs from DIE_AREA {die_setting}")
    if core_setting != core:
        problems.append(f"core {core} differs from CORE_AREA {core_setting}")
    check("outline matches the settings", problems)

    # Utilization by cells and SRAMs of the core outside the partitions
    def area(b):
        return (b[2] - b[0]) * (b[3] - b[1])
    macros = [inst for inst in insts if inst["type"] == "BLOCK"]
    cells = [inst for inst in insts if inst["type"] != "BLOCK"]
    partitions = [inst for inst in macros if not inst["master"].startswith("fakeram")]
    core_area = area(core) - sum(area(inst["box"]) for inst in partitions)
    used = sum(area(inst["box"]) for inst in insts if inst not in partitions)
    utilization = 100.0 * used / core_area
    low, high = (float(v) for v in config["PLACED_UTILIZATION"].split())
    print(f"  utilization {utilization:.1f}% ({used / dbu**2:.0f} of {core_area / dbu**2:.0f} um2), window {low:g} to {high:g}%")
    problems = [] if low <= utilization <= high else [f"utilization {utilization:.1f}% outside {low:g} to {high:g}%"]
    problems += [f"{inst['name']} is not placed" for inst in insts if not inst["placed"]]
    check("utilization within the window", problems)

    # Keep-outs around macros
    keep_x = round(float(config["MACRO_ROWS_HALO_X"]) * dbu)
    keep_y = round(float(config["MACRO_ROWS_HALO_Y"]) * dbu)
    problems = []
    for macro in macros:
        x1, y1, x2, y2 = macro["box"]
        x1, y1, x2, y2 = x1 - keep_x, y1 - keep_y, x2 + keep_x, y2 + keep_y
        for cell in cells:
            c = cell["box"]
            if c[0] < x2 and x1 < c[2] and c[1] < y2 and y1 < c[3]:
                problems.append(f"{cell['name']} lies in the keep-out of {macro['name']}")
    check(f"macro keep-outs of {config['MACRO_ROWS_HALO_X']} by {config['MACRO_ROWS_HALO_Y']} um", problems)

    # Pins by interface and edge, in port order
    width = die[2] - die[0]
    height = die[3] - die[1]
    tolerance = 2 * dbu
    pins = {}
    for bterm in design["bterms"]:
        if bterm["type"] in ("POWER", "GROUND"):
            continue
        if not bterm["shapes"]:
            pins[bterm["name"]] = None
            continue
        x1, y1, x2, y2, layer = bterm["shapes"][0]
        cx, cy = (x1 + x2) / 2, (y1 + y2) / 2
        if x1 <= die[0]:
            edge = "west"
        elif x2 >= die[2]:
            edge = "east"
        elif y1 <= die[1]:
            edge = "south"
        elif y2 >= die[3]:
            edge = "north"
        else:
            edge = "inside"
        pins[bterm["name"]] = (edge, cx, cy, layer)
    problems = [f"{name} is not placed" for name, pin in pins.items() if pin is None]

    def expect(group, edge, span=None, order="down"):
        """Pins of a group on one edge, inside a span along it, in declared order."""
        names = [name for name in group if name in pins and pins[name]]
        if len(names) != len(group):
            problems.append(f"missing pins in group starting {group[0]}")
        along = []
        for name in names:
            side, cx, cy, layer = pins[name]
            if side != edge:
                problems.append(f"{name} is on the {side} edge, wanted {edge}")
                continue
            position = cy if edge in ("west", "east") else cx
            if span and not (span[0] - tolerance <= position <= span[1] + tolerance):
                problems.append(f"{name} at {position / dbu:.2f} um lies outside {span[0] / dbu:.2f} to {span[1] / dbu:.2f}")
            along.append((name, position))
        steps = [b[1] - a[1] for a, b in zip(along, along[1:])]
        if order == "down" and any(step >= 0 for step in steps) or order == "up" and any(step <= 0 for step in steps):
            problems.append(f"group starting {group[0]} is not in port order ({order}ward along the {edge} edge)")

    declared = ports_in_order(os.path.join(ROOT, "rtl", "port" if level == "lnk_port" else "top", f"{level}.sv"))

    def group(*patterns):
        return [name for name in declared if any(re.fullmatch(p, bits(name)[0]) for p in patterns)]

    if level == "lnk_port":
        south = "south"
        expect(group("net_tx_valid", "net_tx_ready", "net_tx_data"), "west", (height / 2, height), "down")
        expect(group("net_rx_valid", "net_rx_ready", "net_rx_data"), "west", (0, height / 2), "down")
        expect(group("phy_tx_data"), "east", (height / 2, height), "down")
        expect(group("clk_rx", "rst_rx_n", "phy_rx_valid", "phy_rx_data"), "east", (0, height / 2), "down")
        expect(group(r"lkup_req_\w+", r"lkup_rsp_\w+", r"cpy_rd_\w+", r"cpy_wr_\w+"), south, (0, width / 2), "right")
        expect(group(r"reg_\w+"), south, (0, width / 2), "right")
        expect(["clk_link"], south, (width / 2 - tolerance, width / 2 + tolerance))
        expect(group("rst_link_n", "scan_en", "test_mode", "scan_in", "scan_out"), south, (width / 2, width), "right")
    else:
        for port in range(8):
            inst = by_name.get(f"u_port{port}")
            if inst is None:
                problems.append(f"u_port{port} is missing")
                continue
            span = (inst["box"][1], inst["box"][3])
            flow = "down" if port < 4 else "up"
            expect(group(f"net{port}_tx_valid", f"net{port}_tx_ready", f"net{port}_tx_data",
                         f"net{port}_rx_valid", f"net{port}_rx_ready", f"net{port}_rx_data"), "west", span, flow)
            expect(group(f"phy{port}_tx_data", f"clk_rx{port}", f"rst_rx{port}_n",
                         f"phy{port}_rx_valid", f"phy{port}_rx_data"), "east", span, flow)
        expect(["clk_link"], "east", (height / 2 - 10 * dbu, height / 2 + 10 * dbu))
        band = (by_name["u_port4"]["box"][3], by_name["u_port3"]["box"][1]) if "u_port3" in by_name and "u_port4" in by_name else None
        expect(group(r"pclk", r"presetn", r"apb_\w+", "rst_link_n", "scan_en", "test_mode", "scan_in", "scan_out"),
               "west", band, "down")
    check("pins by interface and edge, in port order", problems)

    # Macro orientation and place
    problems = []
    for macro in macros:
        name, master, orient = macro["name"], macro["master"], macro["orient"]
        if master.startswith("fakeram") and orient not in ("R0", "MY", "MX", "R180"):
            problems.append(f"{name} is rotated ({orient})")
    if level == "lnk_port":
        srams = [m for m in macros if m["master"] == "fakeram7_64x256"]
        if len(srams) != 2:
            problems.append(f"{len(srams)} replay SRAMs, wanted 2")
        for sram in srams:
            if sram["orient"] != "R0":
                problems.append(f"{sram['name']} is {sram['orient']}, wanted R0 with its pins facing west")
            if sram["box"][0] < die[0] + width / 2:
                problems.append(f"{sram['name']} is not at the east end")
        if len(srams) == 2:
            west, east = sorted(srams, key=lambda m: m["box"][0])
            gap = (east["box"][0] - west["box"][2]) / dbu
            print(f"  channel between the replay SRAMs {gap:.2f} um")
            if gap < float(config["SRAM_CHANNEL_UM"]) - 0.5:
                problems.append(f"channel between the replay SRAMs is {gap:.2f} um")
    else:
        for port in range(8):
            inst = by_name.get(f"u_port{port}")
            wanted = "R0" if port < 4 else "MX"
            if inst and inst["orient"] != wanted:
                problems.append(f"u_port{port} is {inst['orient']}, wanted {wanted}")
        banks = {int(re.search(r"u_bank(\d)", m["name"]).group(1)): m for m in macros if m["master"] == "fakeram7_64x256"}
        copies = {int(re.search(r"u_copy(\d)", m["name"]).group(1)): m for m in macros if m["master"] == "fakeram_256x64"}
        if len(banks) != 8 or len(copies) != 8:
            problems.append(f"{len(banks)} banks and {len(copies)} copies, wanted 8 of each")
        for row in (range(0, 4), range(4, 8)):
            ordered = sorted((banks[b] for b in row if b in banks), key=lambda m: m["box"][0])
            orients = [m["orient"] for m in ordered]
            if orients != ["MY", "R0", "MY", "R0"]:
                problems.append(f"banks {list(row)} run {orients} from west to east, wanted MY R0 MY R0")
        middle = (by_name["u_port4"]["box"][3] + by_name["u_port3"]["box"][1]) / 2 if band else height / 2
        for index, copy in copies.items():
            if copy["orient"] != "R0":
                problems.append(f"{copy['name']} is {copy['orient']}, wanted R0")
            above = copy["box"][1] > middle
            if above != (index < 4):
                problems.append(f"{copy['name']} is on the wrong side of the band")
    check("macro orientation and place", problems)

    # Scan flops, chains and clock gates
    exempt = [p.replace(".", "/") + "/" for p in re.findall(r"^module \\?lnk_reset_sync\$[^.]+\.(\S+)\s*\(", netlist, re.M)]
    gates = len(re.findall(r"^module \\?lnk_icg\$", netlist, re.M))
    problems = []
    flops = [inst for inst in insts if re.match(r"(DFF|SDF|DHL|DLL)", inst["master"])]
    scan = [inst for inst in flops if inst["master"].startswith("SDFH")]
    for inst in flops:
        if not inst["master"].startswith("SDFH") and not any(inst["name"].startswith(p) for p in exempt):
            problems.append(f"{inst['name']} ({inst['master']}) is not a scan flop")
    print(f"  {len(scan)} scan flops, {len(flops) - len(scan)} other flops in {len(exempt)} reset synchronizers")
    check("scan flops outside reset synchronizers", problems)

    problems = []
    drivers = {}
    loads = {}
    for inst in insts:
        for pin, (net, io) in inst["pins"].items():
            if io == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))
        inst["nets"] = {pin: net for pin, (net, io) in inst["pins"].items()}
    port_nets = {b["name"]: b["net"] for b in design["bterms"]}

    def source(net):
        """Follow a net back through buffers to its driver."""
        while net in drivers and re.match(r"(BUF|HB)", drivers[net][0]["master"]):
            net = drivers[net][0]["nets"].get("A")
        return net

    def sinks(net):
        """Loads of a net, through buffers."""
        found = []
        for inst, pin in loads.get(net, []):
            if re.match(r"(BUF|HB)", inst["master"]):
                found += sinks(inst["nets"].get("Y"))
            else:
                found.append((inst, pin))
        return found

    scan_en = port_nets.get("scan_en")
    for inst in scan:
        if source(inst["nets"].get("SE")) != scan_en:
            problems.append(f"{inst['name']}/SE is not on scan_en")
    icgs = [inst for inst in insts if inst["master"].startswith("ICG")]
    for inst in icgs:
        if source(inst["nets"].get("SE")) != scan_en:
            problems.append(f"{inst['name']}/SE is not on scan_en")
    print(f"  {len(icgs)} clock gates, {gates} lnk_icg instances in the netlist")
    if len(icgs) != gates or gates == 0:
        problems.append(f"{len(icgs)} clock gates placed, {gates} in the netlist")
    check("clock gates and scan enables", problems)

    problems = []
    words = re.findall(r"\{[^}]*\}|\S+", config["SCAN_CHAINS"])
    chains = [int(c) for listed in words[1::2] for c in listed.strip("{}").split()]
    chained = set()
    for chain in chains:
        net = port_nets.get(f"scan_in[{chain}]")
        length = 0
        out_net = source(port_nets.get(f"scan_out[{chain}]"))
        while True:
            following = [inst for inst, pin in sinks(net) if pin == "SI"]
            if len(following) != 1:
                problems.append(f"chain {chain} breaks after {length} flops ({len(following)} next flops)")
                break
            inst = following[0]
            if inst["name"] in chained:
                problems.append(f"chain {chain} meets {inst['name']} twice")
                break
            chained.add(inst["name"])
            length += 1
            net = inst["nets"].get("QN")
            if net == out_net:
                break
        print(f"  chain {chain}: {length} flops")
    unchained = [inst["name"] for inst in scan if inst["name"] not in chained]
    if unchained:
        problems.append(f"{len(unchained)} scan flops on no chain, such as {unchained[0]}")
    check(f"scan chains {chains}", problems)

    if failures:
        print(f"check_floorplan: {level} FAILED: {', '.join(failures)}")
        sys.exit(1)
    print(f"check_floorplan: {level} passed")


def ports_in_order(path):
    """Port bits of a module in declared order, most significant bit first."""
    names = []
    text = open(path).read()
    header = text[text.index("("):text.index(");")]
    for match in re.finditer(r"(input|output)\s+logic\s*(\[(\d+):(\d+)\])?\s*(\w+)", header):
        if match.group(2):
            high, low = int(match.group(3)), int(match.group(4))
            names += [f"{match.group(5)}[{i}]" for i in range(high, low - 1, -1)]
        else:
            names.append(match.group(5))
    return names


if __name__ == "__main__":
    main()
