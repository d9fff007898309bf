#!/usr/bin/env python3
# Mutant miters

import argparse
import pathlib
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
FORMAL = ROOT / "formal"
RTL = ROOT / "rtl"

COMMON = ["common/lnk_pkg.sv", "common/lnk_sync.sv", "common/lnk_reset_sync.sv", "common/lnk_icg.sv"]
TX = ["port/lnk_crc32.sv", "port/lnk_tx_ingress.sv", "port/lnk_pending_table.sv", "port/lnk_tx_compress.sv",
      "port/lnk_tx_packer.sv", "port/lnk_flit_builder.sv", "port/lnk_replay_store.sv", "port/lnk_tx.sv"]
QUEUE = ["port/lnk_rx_unpacker.sv", "port/lnk_rx_decompress.sv"]
CONTROL = ["port/lnk_tx_ingress.sv", "port/lnk_pending_table.sv", "port/lnk_tx_compress.sv", "port/lnk_replay_store.sv"]
COPY = ["port/lnk_rx_decompress.sv", "top/lnk_copy_bank.sv"]

# The CRC is a function of registers that such a miter compares, so it can
# be cut out like the SRAMs, which spares the solver two XOR networks.
TX_CUT = [name for name in TX if name != "port/lnk_crc32.sv"]

# Each miter holds the module as written against a copy with one change.
# The change names text that must occur exactly once in its file.
MITERS = {
    "copy_index_hold": {
        "top": "copy_read", "rtl": COPY, "extra": ["copy_read.sv"], "boxes": ["lnk_ram_256x64"],
        "file": "port/lnk_rx_decompress.sv",
        "old": "cpy_rd_index <= reference;",
        "new": "cpy_rd_index <= reference;\n      end else begin\n        cpy_rd_index[2] <= 1'b1;",
        "expect": "PASS",
    },
    "copy_index_every_cycle": {
        "top": "copy_read", "rtl": COPY, "extra": ["copy_read.sv"], "boxes": ["lnk_ram_256x64"],
        "file": "port/lnk_rx_decompress.sv",
        "old": "if (read_issue) begin",
        "new": "if (1'b1) begin",
        "expect": "PASS",
    },
    "copy_index_read": {
        "top": "copy_read", "rtl": COPY, "extra": ["copy_read.sv"], "boxes": ["lnk_ram_256x64"],
        "file": "port/lnk_rx_decompress.sv",
        "old": "cpy_rd_index <= reference;",
        "new": "cpy_rd_index <= reference | 8'h04;",
        "expect": "FAIL",
    },
    "queue_slot_reload": {
        "top": "receive_queue", "rtl": QUEUE, "extra": ["receive_queue.sv"], "boxes": [],
        "file": "port/lnk_rx_decompress.sv",
        "old": "assign write_here = take && (write_slot == i);",
        "new": "assign write_here = ((i == 1) ? 1'b1 : take) && (write_slot == i);",
        "expect": "PASS",
    },
    "queue_slot_reload_full": {
        "top": "receive_queue", "rtl": QUEUE, "extra": ["receive_queue.sv"], "defines": ["QUEUE_RULE"], "boxes": [],
        "registers": ["u_decomp.g_slot?1?.*"], "depth": 3,
        "file": "port/lnk_rx_decompress.sv",
        "old": "assign write_here = take && (write_slot == i);",
        "new": "assign write_here = ((i == 1) ? 1'b1 : take) && (write_slot == i);",
        "expect": "PASS",
    },
    "rollback_window_end": {
        "top": "transmit_control", "rtl": CONTROL, "extra": ["transmit_control.sv"], "boxes": ["lnk_ram_64x256"],
        "file": "port/lnk_replay_store.sv",
        "old": "assign replay_done = replaying & ~nak_start & (replay_seq == next_seq);",
        "new": "assign replay_done = replaying & ~nak_start;",
        "expect": "PASS",
    },
    "rollback_window_end_flush": {
        "top": "transmit_control", "rtl": CONTROL, "extra": ["transmit_control.sv"], "defines": ["FLUSH_RULE"],
        "boxes": ["lnk_ram_64x256"], "registers": ["u_pending.window"], "depth": 3,
        "file": "port/lnk_replay_store.sv",
        "old": "assign replay_done = replaying & ~nak_start & (replay_seq == next_seq);",
        "new": "assign replay_done = replaying & ~nak_start;",
        "expect": "PASS",
    },
    "packer_next_gate_func": {
        "top": "transmit_path", "rtl": TX, "extra": ["transmit_path.sv"], "boxes": ["lnk_ram_64x256"],
        "file": "port/lnk_tx_packer.sv",
        "old": ".enable  (next_load),",
        "new": ".enable  (1'b1),",
        "expect": "PASS",
    },
    "packer_next_gate_sampled": {
        "top": "transmit_path", "rtl": TX, "extra": ["transmit_path.sv"],
        "rams": "ram_sampled.sv", "boxes": ["lnk_ram_64x256_port"],
        "file": "port/lnk_tx_packer.sv",
        "old": ".enable  (next_load),",
        "new": ".enable  (1'b1),",
        "expect": "PASS",
    },
    "packer_next_gate_link": {
        "top": "transmit_path", "rtl": TX, "extra": ["transmit_path.sv"], "defines": ["LINK_RULE"],
        "rams": "ram_sampled.sv", "boxes": ["lnk_ram_64x256_port"],
        "file": "port/lnk_tx_packer.sv",
        "old": ".enable  (next_load),",
        "new": ".enable  (1'b1),",
        "expect": "PASS",
    },
    "packer_next_gate_count": {
        "top": "transmit_path", "rtl": TX_CUT, "extra": ["crc_box.sv", "transmit_path.sv"],
        "defines": ["LINK_RULE", "PACKER_RULE"], "rams": "ram_sampled.sv", "boxes": ["lnk_ram_64x256_port", "lnk_crc32"],
        "registers": ["u_tx.u_packer.next_word", "u_tx.u_packer.next_short", "u_tx.u_packer.u_next_gate.*"],
        "depth": 3,
        "file": "port/lnk_tx_packer.sv",
        "old": ".enable  (next_load),",
        "new": ".enable  (1'b1),",
        "expect": "PASS",
    },
    "apb_port_select_hold": {
        "top": "lnk_apb", "rtl": ["top/lnk_apb.sv"], "extra": [], "boxes": [],
        "file": "top/lnk_apb.sv",
        "old": "          link_ack <= 1'b1;\n          if (page == TOP_PAGE",
        "new": "          link_ack <= 1'b1;\n          port_select[7] <= ~port_select[7];\n          if (page == TOP_PAGE",
        "expect": "PASS",
    },
    "apb_select_visible": {
        "top": "lnk_apb", "rtl": ["top/lnk_apb.sv"], "extra": [], "boxes": [],
        "file": "top/lnk_apb.sv",
        "old": "          port_select <= port_decode;",
        "new": "          port_select <= port_decode ^ 8'h80;",
        "expect": "FAIL",
    },
    "packer_next_gate": {
        "top": "lnk_tx", "rtl": TX, "extra": [], "boxes": ["lnk_ram_64x256"],
        "file": "port/lnk_tx_packer.sv",
        "old": ".enable  (next_load),",
        "new": ".enable  (1'b1),",
        "expect": "PASS",
    },
}


# A miter that assumes a rule of the module needs that rule proved on both of
# its copies, under the same wrapper and from the same zero state. The bad
# input is a copy of one file that breaks the rule, so that its proof fails.
RULES = {
    "queue_rule": {
        "miter": "queue_slot_reload_full",
        "bad_file": "formal/receive_queue.sv",
        "bad_old": "    assume (!(accept && word_ends && !queue_room));\n",
        "bad_new": "",
    },
    "flush_rule": {
        "miter": "rollback_window_end_flush",
        "bad_file": "rtl/port/lnk_replay_store.sv",
        "bad_old": "          if (flush_empty) begin\n            state <= REPLAY_SEND;",
        "bad_new": "          if (1'b1) begin\n            state <= REPLAY_SEND;",
    },
    "packer_rule": {
        "miter": "packer_next_gate_count",
        "bad_file": "rtl/port/lnk_tx_ingress.sv",
        "bad_old": "& ~confirm_wait & fits;",
        "bad_new": "& ~confirm_wait;",
        "depth": 3,
        "bad_depth": 40,
    },
}


def sources(miter, changed, swap=None):
    files = [RTL / name for name in COMMON + miter["rtl"]]
    files = [changed if path == RTL / miter["file"] else path for path in files]
    files += [FORMAL / "icg_model.sv", FORMAL / miter.get("rams", "ram_boxes.sv")]
    files += [FORMAL / name for name in miter["extra"]]
    if swap:
        files = [swap[1] if path == swap[0] else path for path in files]
    return " ".join(str(path) for path in files)


def design_script(miter, name, files, extra_defines=(), compare=True):
    defines = "".join(f" -D {name}" for name in list(miter.get("defines", [])) + list(extra_defines))
    lines = [f"read_slang{defines} --top {miter['top']} {files}"]
    lines += [
        f"hierarchy -top {miter['top']}",
        "proc",
        "flatten",
    ]

    # Arrays become flops here, so that they start from zeros as well.
    lines.append("memory")

    # Compare every register and latch but those that the change may leave
    # different, so that the miter is inductive. The wrapper compares those
    # where they are read.
    if compare and "registers" in miter:
        skipped = " ".join(f"w:{pattern} %d" for pattern in miter["registers"])
        lines += ["opt_clean", f"expose -dff w:* {skipped}"]
    for box in miter["boxes"]:
        lines.append(f"expose -evert t:{box}")
    lines += [f"rename {miter['top']} {name}", f"design -stash {name}"]
    return lines


def substitute(name, source, old, new, target):
    text = source.read_text()
    if text.count(old) != 1:
        sys.exit(f"{name}: '{old}' does not occur exactly once in {source}")
    target.write_text(text.replace(old, new))
    return target


def write_job(name, miter, work):
    original = RTL / miter["file"]
    changed = substitute(name, original, miter["old"], miter["new"], work / ("changed_" + original.name))

    # The RAMs are cut out, so both copies read the same data and their
    # pins are compared as outputs.
    script = design_script(miter, "gold", sources(miter, original))
    script += design_script(miter, "gate", sources(miter, changed))
    script += [
        "design -copy-from gold -as gold gold",
        "design -copy-from gate -as gate gate",
        "miter -equiv -flatten -make_assert gold gate miter",
        "hierarchy -top miter",
    ]
    (work / "miter.ys").write_text("\n".join(script) + "\n")

    # Both copies start from all zeros. Clocks are free inputs unless a
    # wrapper assumes their timing, so every clock gate needs its latch.
    depth, engine_line = engine(miter, "abc &get -n; &scorr; &put; pdr")
    (work / "miter.sby").write_text(
        "[options]\n"
        "mode prove\n"
        "multiclock on\n"
        f"timeout {TIMEOUT}\n"
        f"{depth}"
        "\n"
        "[engines]\n"
        f"{engine_line}\n"
        "\n"
        "[script]\n"
        f"script {work / 'miter.ys'}\n"
        "setundef -zero -init\n"
    )


# pdr unless the job gives a depth for k-induction in smtbmc
def engine(job, pdr):
    if "depth" in job:
        return f"depth {job['depth']}\n", "smtbmc yices"
    return "", pdr


# A counterexample of pdr's reduced network has no trace in the design's
# names, so sby ends with ERROR after a failure. Take pdr's own status
# instead, and nothing else as a pass. smtbmc ends with its own status.
def engine_status(output, engine_line):
    status = "ERROR"
    for line in output.splitlines():
        if engine_line.startswith("abc") and "summary: engine_0 (abc pdr) returned " in line:
            status = line.split(" returned ")[1].strip()
        if engine_line.startswith("smtbmc") and " DONE (" in line:
            status = line.split(" DONE (")[1].split(",")[0]
        if " DONE (" in line and "DONE (PASS" not in line and status == "PASS":
            status = "ERROR"
    return status


def write_rule_job(name, rule, work, version, bad):
    miter = MITERS[rule["miter"]]
    original = RTL / miter["file"]
    design = original
    if version == "changed":
        design = substitute(name, original, miter["old"], miter["new"], work / ("changed_" + original.name))
    swap = None
    if bad:
        source = ROOT / rule["bad_file"]
        swap = (source, substitute(name, source, rule["bad_old"], rule["bad_new"], work / ("bad_" + source.name)))
    script = design_script(miter, version, sources(miter, design, swap), ["RULE_CHECK"], False)
    script += [f"design -load {version}", f"hierarchy -top {version}"]
    (work / "rule.ys").write_text("\n".join(script) + "\n")

    # Use the same model as the miter: free clock, latches, zero start. The bad
    # input runs in pdr, or in a bounded check where its depth is given, since
    # a failed induction alone shows no counterexample.
    depth, engine_line = engine(rule, "abc pdr")
    mode = "prove"
    if bad:
        depth, engine_line = "", "abc pdr"
        if "bad_depth" in rule:
            depth, engine_line, mode = f"depth {rule['bad_depth']}\n", "smtbmc yices", "bmc"
    (work / "rule.sby").write_text(
        "[options]\n"
        f"mode {mode}\n"
        "multiclock on\n"
        f"timeout {TIMEOUT}\n"
        f"{depth}"
        "\n"
        "[engines]\n"
        f"{engine_line}\n"
        "\n"
        "[script]\n"
        f"script {work / 'rule.ys'}\n"
        "setundef -zero -init\n"
    )


def run_rule(name, build, bad):
    rule = RULES[name]
    versions = ["written"] if bad else ["written", "changed"]
    expect = "FAIL" if bad else "PASS"
    passed = True
    for version in versions:
        work = build / (name + ("_bad" if bad else "")) / version
        if work.exists():
            shutil.rmtree(work)
        work.mkdir(parents=True)
        write_rule_job(name, rule, work, version, bad)
        print(f"== {name} on the {version} module{', bad input' if bad else ''}, expect {expect}", flush=True)
        start = time.time()
        result = subprocess.run(["sby", "-f", "rule.sby"], cwd=work, capture_output=True, text=True)
        (work / "sby.log").write_text(result.stdout + result.stderr)
        status = engine_status(result.stdout, (work / "rule.sby").read_text().split("[engines]\n")[1])
        verdict = "ok" if status == expect else "WRONG"
        print(f"   {status} in {time.time() - start:.0f} s, {verdict}", flush=True)
        passed = passed and status == expect
    return passed


def run(name, build):
    miter = MITERS[name]
    work = build / name
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    write_job(name, miter, work)
    print(f"== {name}: {miter['file']}, expect {miter['expect']}", flush=True)
    start = time.time()
    result = subprocess.run(["sby", "-f", "miter.sby"], cwd=work, capture_output=True, text=True)
    (work / "sby.log").write_text(result.stdout + result.stderr)
    status = engine_status(result.stdout, (work / "miter.sby").read_text().split("[engines]\n")[1])
    verdict = "ok" if status == miter["expect"] else "WRONG"
    print(f"   {status} in {time.time() - start:.0f} s, {verdict}", flush=True)
    return status == miter["expect"]


parser = argparse.ArgumentParser()
parser.add_argument("names", nargs="*", default=list(MITERS))
parser.add_argument("--build", default=str(ROOT / "build" / "formal"))
parser.add_argument("--timeout", type=int, default=1500)
parser.add_argument("--rule", choices=list(RULES))
parser.add_argument("--bad", action="store_true")
arguments = parser.parse_args()
TIMEOUT = arguments.timeout

# prove one rule, or show that its proof fails on the bad input
if arguments.rule:
    if not run_rule(arguments.rule, pathlib.Path(arguments.build).resolve(), arguments.bad):
        print(f"RULE {'NOT DETECTED' if arguments.bad else 'FAIL'}: {arguments.rule}")
        sys.exit(1)
    print(f"== {arguments.rule} failed as expected" if arguments.bad else f"RULE PASS: {arguments.rule}")
    sys.exit(0)

failed = [name for name in arguments.names if not run(name, pathlib.Path(arguments.build).resolve())]
if failed:
    print("FORMAL FAIL: " + ", ".join(failed))
    sys.exit(1)
print(f"FORMAL PASS: {len(arguments.names)} miters as expected")
