"""Broken copies of the partition's hand-off views"""

import pathlib
import re
import shutil
import sys

LEVEL = "lnk_port"
DROPPED_PIN = "net_tx_valid"


def main():
    good, bad = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
    bad.mkdir(parents=True, exist_ok=True)

    # Copy the views that stay intact
    for name in [f"{LEVEL}.v", f"{LEVEL}_SS.lib", f"{LEVEL}_TT.lib", f"{LEVEL}_FF.lib", f"{LEVEL}_FF.spef",
                 f"{LEVEL}_func_SS.sdc", f"{LEVEL}_func_TT.sdc"]:
        shutil.copy(good / name, bad / name)
        print(f"break_views: copied {name}")

    # Drop one pin from the abstract
    lef = (good / f"{LEVEL}.lef").read_text()
    pin = re.compile(rf"^\s*PIN {re.escape(DROPPED_PIN)}\n.*?^\s*END {re.escape(DROPPED_PIN)}\n", re.M | re.S)
    lef, count = pin.subn("", lef)
    if count != 1:
        print(f"break_views: {LEVEL}.lef has {count} pins named {DROPPED_PIN}, not 1")
        return 1
    (bad / f"{LEVEL}.lef").write_text(lef)
    print(f"break_views: {LEVEL}.lef without pin {DROPPED_PIN}")

    # Drop the input delays of the same pin from the FF constraints
    sdc = (good / f"{LEVEL}_func_FF.sdc").read_text().splitlines(keepends=True)
    kept = [line for line in sdc if not (line.startswith("set_input_delay") and f"[get_ports {{{DROPPED_PIN}}}]" in line)]
    if len(sdc) - len(kept) != 2:
        print(f"break_views: {LEVEL}_func_FF.sdc has {len(sdc) - len(kept)} input delays on {DROPPED_PIN}, not 2")
        return 1
    (bad / f"{LEVEL}_func_FF.sdc").write_text("".join(kept))
    print(f"break_views: {LEVEL}_func_FF.sdc without the input delays of {DROPPED_PIN}")

    # Cut the SS parasitics at the net halfway through, and the TT parasitics
    # in the middle of a net
    for corner, inside in (("SS", False), ("TT", True)):
        text = (good / f"{LEVEL}_{corner}.spef").read_text()
        nets = [found.start() for found in re.finditer(r"^\*D_NET ", text, re.M)]
        if len(nets) < 4:
            print(f"break_views: {LEVEL}_{corner}.spef has {len(nets)} nets")
            return 1
        cut = nets[len(nets) // 2]
        if inside:
            cut = text.index("\n", text.index("*CAP", cut)) + 1
        (bad / f"{LEVEL}_{corner}.spef").write_text(text[:cut])
        print(f"break_views: {LEVEL}_{corner}.spef cut {'inside' if inside else 'before'} net {len(nets) // 2} of {len(nets)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
