"""Assertion of the top's reset stage, on a good and a bad reset pulse."""

import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]


@pytest.fixture(scope="module")
def bench(tmp_path_factory):
    if shutil.which("verilator") is None:
        pytest.fail("verilator is not on PATH")
    build = tmp_path_factory.mktemp("reset_stage")
    subprocess.run(
        ["verilator", "--binary", "--timing", "-Wno-fatal", "--Mdir", str(build),
         "--top-module", "reset_stage_tb", "-o", "bench",
         str(ROOT / "rtl/top/lnk_reset_stage.sv"),
         str(ROOT / "tests/benches/reset_stage_tb.sv")],
        check=True, capture_output=True, text=True)
    return build / "bench"


def run(bench, low):
    return subprocess.run([str(bench), f"+low={low}"], capture_output=True, text=True, timeout=60)


def test_reset_held_three_cycles_passes(bench):
    result = run(bench, 3)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "BENCH PASS" in result.stdout


def test_reset_held_one_cycle_fails(bench):
    result = run(bench, 1)
    assert result.returncode != 0
    assert "Assertion failed" in result.stdout + result.stderr
