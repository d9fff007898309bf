#!/usr/bin/env python3
"""Two-die testbench runs"""

import argparse
import glob
import json
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
BENCH_FILES = ["tb/lnk_pair_cells.sv", "tb/lnk_tb_pkg.sv", "tb/lnk_pair_lane.sv",
               "tb/lnk_pair_die.sv", "tb/lnk_pair_tb.sv"]
TIME_LIMIT_S = 300

RUNS = [
    ("holdoff", "+test=holdoff +seed=21"),
    ("open_epoch", "+test=open_epoch +seed=22"),
    ("reset_alone", "+test=reset_alone +seed=23"),
    ("reset_sweep", "+test=reset_sweep +seed=24 +verilator+rand+reset+2"),
]

# each fault must make its run fail on the check named by the text
FAULTS = [
    ("forge", "+test=reset_alone +seed=23 +fault=forge", "delivered"),
    ("epoch", "+test=open_epoch +seed=22 +fault=epoch", "the first install after the restart"),
]


def sources():
    """The cell model and the design's files in the order of design.json, then the bench."""
    design = json.loads((ROOT / "design.json").read_text())
    files = [BENCH_FILES[0]]
    for pattern in design["files"]:
        matches = sorted(glob.glob(str(ROOT / pattern)))
        if not matches:
            raise SystemExit(f"design.json names {pattern}, which matches no file")
        files += [str(Path(match).relative_to(ROOT)) for match in matches]
    return files + BENCH_FILES[1:]


def run(bench, logs, name, plusargs):
    log = logs / f"{name}.log"
    start = time.monotonic()
    try:
        result = subprocess.run([str(bench)] + plusargs.split(), cwd=ROOT, capture_output=True,
                                text=True, timeout=TIME_LIMIT_S)
        text = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired as timeout:
        text = (timeout.stdout or b"").decode() if isinstance(timeout.stdout, bytes) else (timeout.stdout or "")
        text += f"\ntime-out after {TIME_LIMIT_S} s\n"
        code = None
    log.write_text(text)
    return text, code, time.monotonic() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("bench", nargs="?")
    parser.add_argument("logs", nargs="?")
    parser.add_argument("--faults", action="store_true", help="run the fault cases, each of which must fail")
    parser.add_argument("--sources", action="store_true", help="print the files that the bench is built from")
    args = parser.parse_args()
    if args.sources:
        print(" ".join(sources()))
        return 0

    bench = Path(args.bench)
    logs = Path(args.logs)
    if not bench.is_file():
        print(f"FAIL: no bench at {bench}")
        return 1
    logs.mkdir(parents=True, exist_ok=True)

    failed = []
    cases = FAULTS if args.faults else [(name, plusargs, None) for name, plusargs in RUNS]
    for name, plusargs, marker in cases:
        print(f"== two-die run {name}: {plusargs}", flush=True)
        text, code, seconds = run(bench, logs, name, plusargs)
        lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
        last = lines[-1] if lines else ""
        passed = code == 0 and last == "BENCH PASS" and "BENCH FAIL" not in text and "%Error" not in text
        if marker is None:
            verdict = passed
            detail = last
        else:
            caught = [line for line in lines if line.startswith("ERROR") and marker in line]
            verdict = not passed and "BENCH FAIL" in text and bool(caught)
            detail = caught[0] if caught else f"expected a failure on '{marker}', got: {last}"
        print(f"{'PASS' if verdict else 'FAIL'}  {name}  {seconds:.1f} s  {detail}", flush=True)
        if not verdict:
            failed.append(name)

    if failed:
        print(f"FAIL: {len(failed)} of {len(cases)} two-die runs: {', '.join(failed)}")
        return 1
    print(f"PASS: {len(cases)} two-die runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
