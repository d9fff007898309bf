#!/usr/bin/env python3
# Broken copies of a scan netlist

import argparse
import re
import sys

import netlist as netlist_module

FAULTS = {
    "si-reconnect": "scan input of a mid-chain flop moved to its own data input",
    "flop-left-out": "a mid-chain flop bypassed, its scan input tied low",
    "scan-enable-low": "scan enable of a mid-chain flop tied low",
    "clock-inverted": "clock of a mid-chain flop taken through an added inverter",
}


def escaped(name):
    return name if not name.startswith("\\") else name + " "


def connection(net):
    return escaped(net) if net is not None else "1'b0"


def rewire(text, instance, pin, net):
    """Replace one pin connection of one instance in the netlist text."""
    start = text.find(" %s (" % escaped(instance))
    if start < 0:
        raise SystemExit("fault: instance %s not found" % instance)
    end = text.find(";", start)
    body = text[start:end]
    changed, count = re.subn(r"\.%s\((?:\\\S+ |[^()]*)\)" % pin, lambda match: ".%s(%s)" % (pin, net), body)
    if count != 1:
        raise SystemExit("fault: pin %s of %s not found" % (pin, instance))
    return text[:start] + changed + text[end:]


def add_cell(text, top, wire, cell):
    """Declare a new net just after the top module's header, ahead of any use,
    and add a cell at the end of the module, after every net it connects."""
    start = re.search(r"^module\s+%s\b" % re.escape(top), text, re.M)
    header_end = text.find(";", start.end()) if start else -1
    end = text.find("endmodule", header_end) if start else -1
    if header_end < 0 or end < 0:
        raise SystemExit("fault: module %s not found" % top)
    return text[:header_end + 1] + "\n wire %s;" % wire + text[header_end + 1:end] + cell + "\n" + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Write a netlist with one scan fault")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--fault", required=True, choices=sorted(FAULTS))
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    design = netlist_module.Netlist(args.netlist, args.top)
    chains, _, problems = netlist_module.trace_chains(design)
    if problems or not chains:
        raise SystemExit("fault: the clean netlist does not trace: %s" % problems)

    # Pick the flop in the middle of the longest chain
    chain = max(chains, key=lambda entry: entry["length"])
    position = chain["length"] // 2
    victim = chain["flops"][position]
    before = chain["flops"][position - 1]
    after = chain["flops"][position + 1]
    with open(args.netlist) as handle:
        text = handle.read()

    if args.fault == "si-reconnect":
        text = rewire(text, victim, "SI", connection(design.pin_net(victim, "D")))
    elif args.fault == "flop-left-out":
        text = rewire(text, after, "SI", connection(design.pin_net(victim, "SI")))
        text = rewire(text, victim, "SI", "1'b0")
    elif args.fault == "scan-enable-low":
        text = rewire(text, victim, "SE", "1'b0")
    else:
        # The trace follows clocks back through inverters, so only the simulation
        # can see that this flop now captures on the falling edge
        text = rewire(text, victim, "CLK", "scan_fault_clock")
        text = add_cell(text, args.top, "scan_fault_clock", " INVx1_ASAP7_75t_R scan_fault_inverter (.A(%s),\n"
                        "    .Y(scan_fault_clock));" % connection(design.pin_net(victim, "CLK")))

    with open(args.output, "w") as handle:
        handle.write(text)
    print("Fault %s: %s, flop %d of chain %d (%s, after %s)" %
          (args.fault, FAULTS[args.fault], position + 1, chain["index"], victim, before))
    return 0


if __name__ == "__main__":
    sys.exit(main())
