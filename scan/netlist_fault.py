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
    else:
        text = rewire(text, victim, "SE", "1'b0")

    with open(args.output, "w") as handle:
        handle.write(text)
    print("Fault %s: %s, flop %d of chain %d (%s, after %s)" %
          (args.fault, FAULTS[args.fault], position + 1, chain["index"], victim, before))
    return 0


if __name__ == "__main__":
    sys.exit(main())
