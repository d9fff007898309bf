# Gate netlist reader and scan chain tracer

import os
import re
from collections import defaultdict

SEQUENTIAL_MODELS = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
CELL_MODELS = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v", SEQUENTIAL_MODELS,
               "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
CLOCK_GATE = re.compile(r"^ICG")
THRESHOLD = re.compile(r"_ASAP7_75t_(L|SL|R)$")


class NetlistError(Exception):
    pass


def model_dir():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")


def model_files():
    files = [os.path.join(model_dir(), name) for name in CELL_MODELS]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        raise NetlistError("cell model missing: " + ", ".join(missing))
    return files


def rvt_name(master):
    """Map an LVT or SLVT master to the RVT model of the same cell."""
    return THRESHOLD.sub("_ASAP7_75t_R", master)


def read_cell_outputs():
    """Output pins of every kit cell model, by RVT module name."""
    outputs = {}
    for path in model_files():
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", text, re.S | re.M):
            names = set()
            for declaration in re.finditer(r"^\s*output\s+(?:reg\s+)?([^;]+);", match.group(3), re.M):
                names.update(name.strip() for name in declaration.group(1).split(","))
            outputs[match.group(1)] = names
    return outputs


def net_key(tokens, position):
    """Read one net reference; return (key or None for a constant, next position)."""
    token = tokens[position]
    if token.startswith("\\"):
        return token, position + 1
    if re.match(r"\d+'", token):
        return None, position + 1
    if position + 3 < len(tokens) and tokens[position + 1] == "[" and tokens[position + 3] == "]":
        return "%s[%s]" % (token, tokens[position + 2]), position + 4
    return token, position + 1


def read_expression(tokens, position):
    """Read a connection; return (list of nets MSB first, next position)."""
    if tokens[position] == "{":
        nets = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            key, position = net_key(tokens, position)
            nets.append(key)
        return nets, position + 1
    if tokens[position] == ")":
        return [], position
    key, position = net_key(tokens, position)
    return [key], position


class Netlist:
    def __init__(self, path, top):
        if not os.path.isfile(path):
            raise NetlistError("netlist missing: %s" % path)
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        start = re.search(r"^module\s+%s\b" % re.escape(top), text, re.M)
        if not start:
            raise NetlistError("module %s not found in %s" % (top, path))
        end = text.find("endmodule", start.start())
        if end < 0:
            raise NetlistError("module %s has no endmodule" % top)
        self.top = top
        self.ports = {}
        self.port_order = []
        self.instances = {}
        self.assigns = []
        self.parse(TOKEN.findall(text[start.end():end]))
        self.index()

    def parse(self, tokens):
        statements = []
        current = []
        for token in tokens:
            if token == ";":
                statements.append(current)
                current = []
            else:
                current.append(token)
        if current:
            raise NetlistError("unterminated statement: %s" % " ".join(current[:8]))

        for statement in statements[1:]:
            head = statement[0]
            if head in ("input", "output", "inout"):
                width = 1
                names = statement[1:]
                if names[0] == "[":
                    width = abs(int(names[1]) - int(names[3])) + 1
                    names = names[5:]
                for name in names:
                    if name != ",":
                        self.ports[name] = (head, width)
                        self.port_order.append(name)
            elif head == "wire":
                continue
            elif head == "assign":
                left, position = read_expression(statement, 1)
                if statement[position] != "=":
                    raise NetlistError("unparsed assign: %s" % " ".join(statement))
                right, position = read_expression(statement, position + 1)
                for target, source in zip(left, right):
                    self.assigns.append((target, source))
            else:
                self.parse_instance(statement)

    def parse_instance(self, statement):
        master, name = statement[0], statement[1]
        if statement[2] != "(":
            raise NetlistError("unparsed statement: %s" % " ".join(statement[:8]))
        pins = {}
        position = 3
        while statement[position] != ")":
            if statement[position] == ",":
                position += 1
                continue
            if statement[position] != ".":
                raise NetlistError("unparsed connection in %s: %s" % (name, " ".join(statement[position:position + 6])))
            pin = statement[position + 1]
            nets, position = read_expression(statement, position + 3)
            if statement[position] != ")":
                raise NetlistError("unparsed connection %s.%s" % (name, pin))
            pins[pin] = nets
            position += 1
        self.instances[name] = (master, pins)

    def index(self):
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        self.outputs = read_cell_outputs()
        self.black_boxes = set()
        for name, (master, pins) in self.instances.items():
            model = rvt_name(master)
            if model not in self.outputs:
                if THRESHOLD.search(master):
                    raise NetlistError("no behavioural model for kit cell %s (%s)" % (master, name))
                self.black_boxes.add(master)
            for pin, nets in pins.items():
                for bit, net in enumerate(nets):
                    if net is None:
                        continue
                    entry = (name, pin, len(nets) - 1 - bit)
                    if model in self.outputs and pin in self.outputs[model]:
                        self.drivers[net].append(entry)
                    else:
                        self.loads[net].append(entry)
        for target, source in self.assigns:
            if source is not None:
                self.loads[source].append(("assign", target, 0))
                self.drivers[target].append(("assign", source, 0))

    def port_bits(self, name):
        direction, width = self.ports[name]
        if width == 1:
            return [name]
        return ["%s[%d]" % (name, bit) for bit in range(width)]

    def master(self, name):
        return self.instances[name][0]

    def pin_net(self, name, pin):
        nets = self.instances[name][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    def scan_flops(self):
        return sorted(name for name, (master, pins) in self.instances.items() if SCAN_FLOP.match(master))

    def walk_forward(self, net):
        """Scan inputs, output ports and black-box pins that a net reaches through buffers."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            if self.direction(current) == "output":
                found.append(("port", current, inversions))
            for name, pin, bit in self.loads.get(current, []):
                if name == "assign":
                    pending.append((pin, inversions))
                    continue
                master = self.master(name)
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", name, inversions))
                elif BUFFER.match(master) and pin == "A":
                    pending.append((self.pin_net(name, "Y"), inversions))
                elif INVERTER.match(master) and pin == "A":
                    pending.append((self.pin_net(name, "Y"), inversions + 1))
                elif master in self.black_boxes:
                    found.append(("block", "%s/%s[%d]" % (name, pin, bit), inversions))
        return found

    def walk_back(self, net):
        """Follow a net back through buffers and inverters to the cell or port that drives it."""
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            drivers = self.drivers.get(net, [])
            if not drivers:
                if self.direction(net) == "input":
                    return ("port", net)
                blocks = ["%s/%s[%d]" % entry for entry in self.loads.get(net, [])
                          if entry[0] != "assign" and self.master(entry[0]) in self.black_boxes]
                return ("block", blocks[0]) if len(blocks) == 1 else ("none", net)
            if len(drivers) > 1:
                return ("many", net)
            name, pin, bit = drivers[0]
            if name == "assign":
                net = pin
                continue
            master = self.master(name)
            if BUFFER.match(master) or INVERTER.match(master):
                net = self.pin_net(name, "A")
            elif CLOCK_GATE.match(master):
                net = self.pin_net(name, "CLK")
            else:
                return ("cell", name)
        return ("loop", net) if net is not None else ("none", "an unconnected pin")

    def direction(self, net):
        base = re.sub(r"\[\d+\]$", "", net)
        return self.ports[base][0] if base in self.ports else None

    def clock_path(self, flop):
        """Cells between the clock port and a flop's clock pin, nearest the flop first."""
        cells = []
        net = self.pin_net(flop, "CLK")
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                break
            name, pin, bit = drivers[0]
            if name == "assign":
                net = pin
                continue
            master = self.master(name)
            if BUFFER.match(master) or INVERTER.match(master):
                net = self.pin_net(name, "A")
            elif CLOCK_GATE.match(master):
                net = self.pin_net(name, "CLK")
            else:
                break
            cells.append((name, master))
        return cells

    def clock_of(self, flop):
        kind, where = self.walk_back(self.pin_net(flop, "CLK"))
        return where if kind == "port" else None


def trace_chains(netlist):
    """Follow every scan input of the level; return (chains, delegated, problems)."""
    chains = []
    delegated = []
    problems = []
    on_chain = {}

    scan_in = netlist.port_bits("scan_in") if "scan_in" in netlist.ports else []
    scan_out = netlist.port_bits("scan_out") if "scan_out" in netlist.ports else []
    if not scan_in:
        problems.append("no scan_in port")
    if len(scan_in) != len(scan_out):
        problems.append("scan_in has %d bits and scan_out %d" % (len(scan_in), len(scan_out)))

    for start in scan_in:
        index = int(re.search(r"\[(\d+)\]$", start).group(1)) if "[" in start else 0
        reached = netlist.walk_forward(start)
        blocks = [entry for entry in reached if entry[0] == "block"]
        steps = [entry for entry in reached if entry[0] != "block"]
        if blocks and not steps:
            delegated.append((index, [entry[1] for entry in blocks]))
            continue
        if len(steps) != 1 or steps[0][0] != "flop":
            problems.append("%s reaches %s, not one scan flop" % (start, [entry[1] for entry in reached] or "nothing"))
            continue

        flops = []
        parities = []
        inversions = steps[0][2]
        current = steps[0][1]
        end = None
        while True:
            if current in on_chain:
                problems.append("chain %d meets chain %d at %s" % (index, on_chain[current], current))
                break
            on_chain[current] = index
            flops.append(current)
            inversions += 1
            parities.append(inversions % 2)
            reached = netlist.walk_forward(netlist.pin_net(current, "QN"))
            steps = [entry for entry in reached if entry[0] in ("flop", "port") and
                     (entry[0] == "flop" or entry[1].startswith("scan_out"))]
            if len(steps) != 1:
                problems.append("chain %d cannot be traced past %s: its output reaches %s" %
                                (index, current, [entry[1] for entry in steps] or "no scan input"))
                break
            kind, target, extra = steps[0]
            inversions += extra
            if kind == "port":
                end = target
                break
            current = target
        if end is None:
            continue
        expected = "scan_out[%d]" % index if "[" in start else "scan_out"
        if end != expected:
            problems.append("chain %d from %s ends at %s" % (index, start, end))
            continue
        clocks = sorted(set(netlist.clock_of(flop) or "unknown" for flop in flops))
        if len(clocks) != 1 or clocks[0] == "unknown":
            problems.append("chain %d is clocked by %s" % (index, ", ".join(clocks)))
        chains.append({"index": index, "flops": flops, "parities": parities, "length": len(flops),
                       "inversions": inversions, "clock": ", ".join(clocks)})

    # every scan flop on a chain, every other flop an asynchronous-reset synchronizer flop
    left_out = [flop for flop in netlist.scan_flops() if flop not in on_chain]
    for flop in left_out[:10]:
        problems.append("scan flop %s is on no chain" % flop)
    if len(left_out) > 10:
        problems.append("%d more scan flops are on no chain" % (len(left_out) - 10))
    netlist.unscanned = []
    for name, (master, pins) in sorted(netlist.instances.items()):
        if re.match(r"^(DFF|DHL|DLL)", master):
            if master.startswith("DFFASRHQN"):
                netlist.unscanned.append(name)
            else:
                problems.append("flop %s (%s) has no scan input" % (name, master))

    # scan outputs of delegated chains come from the black box
    for index, entries in delegated:
        kind, where = netlist.walk_back("scan_out[%d]" % index)
        expected = [entry.replace("/scan_in[", "/scan_out[") for entry in entries]
        if kind != "block" or where not in expected:
            problems.append("scan_out[%d] comes from %s, not from %s" % (index, where, " or ".join(expected)))
    return chains, delegated, problems
