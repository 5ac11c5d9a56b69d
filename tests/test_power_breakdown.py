import shutil
import subprocess
import sys
from pathlib import Path

import pytest

REPOSITORY = Path(__file__).resolve().parent.parent
CASE = REPOSITORY / "tests" / "cases" / "power_breakdown"
INPUTS = {"instances": "instances.tsv", "report": "report.json", "activity": "activity.tcl", "def": "tiny.def"}


def breakdown(folder=CASE, *options, macro_mw="fakeram_16x8=1.5"):
    command = [sys.executable, str(REPOSITORY / "scripts" / "power_breakdown.py")]
    for option, name in INPUTS.items():
        command += [f"--{option}", str(folder / name)]
    command += ["--liberty", str(CASE / "cells.lib"), "--liberty", str(CASE / "fakeram_16x8.lib"),
                "--macro-mw", macro_mw, *options]
    return subprocess.run(command, capture_output=True, text=True)


def edited(tmp_path, name, old, new):
    for other in INPUTS.values():
        shutil.copy(CASE / other, tmp_path / other)
    text = (CASE / name).read_text()
    assert text.count(old) == 1, old
    (tmp_path / name).write_text(text.replace(old, new))
    return tmp_path


def test_tiny_layout_breaks_down(tmp_path):
    status = breakdown(CASE, "--out", str(tmp_path / "power.txt"))
    assert status.returncode == 0, status.stderr
    report = status.stdout
    assert (tmp_path / "power.txt").read_text() == report
    lines = [line.split() for line in report.splitlines()]

    # macro_mw is one fakeram_16x8 at 1.5 mW on top of its 4 mW of Liberty power
    assert ["macros,", "Liberty", "4.000", "instances.tsv,", "estimate"] in lines
    assert ["macro_mw,", "fixed", "1.500", "[power]", "macro_mw:", "1", "x", "fakeram_16x8", "at", "1.5"] in lines

    # clock pin: 0.25, 0.4 and 0.2 pJ at 1 GHz under the gate, 0.25 pJ at 2 GHz on beta.state
    assert ["flop", "4", "1.580", "0.200", "0.020", "1.800", "20.5%"] in lines
    assert ["clock", "pin", "1.350", "15.3%"] in lines
    assert ["data", "0.450", "5.1%"] in lines

    # the root buffer clocks three alpha flops through the gate and two beta clock pins
    assert ["alpha", "1.500", "0.200", "1.100", "0.300", "0.000", "0.000", "3.100", "35.2%"] in lines
    assert ["beta", "0.000", "0.000", "0.700", "0.600", "0.000", "4.000", "5.300", "60.2%"] in lines
    assert ["top", "0.000", "0.000", "0.000", "0.400", "0.000", "0.000", "0.400", "4.5%"] in lines
    assert ["_005_", "BUFx2_ASAP7_75t_R", "logic", "beta", "0.300"] in lines

    assert ["alpha.count", "3", "1.100", "366.667"] in lines
    assert "3 of 4 flops (75.0%) sit behind a clock gate (1 gates), mean enable 0.500" in report
    assert ["alpha.gate.icg", "3", "2.000e+09", "1.000e+09", "0.500"] in lines


@pytest.mark.parametrize("name, old, new, message", [
    ("instances.tsv", "5.0e-6\t3.0e-4\nalpha.count[0]$_DFF_P__7", "5.0e-6\nalpha.count[0]$_DFF_P__7",
     "line 8: 5 columns, expected 6"),
    ("report.json", '        "clock_power_mw": 1.7,\n', "", "figures lack clock_power_mw"),
    ("activity.tcl", "QN)\" {0 1}", "QN)\" {0}", "line 26: not an activity line"),
    ("tiny.def", "NETS 18 ;", "NETZ 18 ;", "no complete NETS section"),
])
def test_bad_input_fails(tmp_path, name, old, new, message):
    status = breakdown(edited(tmp_path, name, old, new))
    assert status.returncode != 0, status.stdout
    assert status.stderr.startswith("FAIL power breakdown:"), status.stderr
    assert message in status.stderr
    assert status.stdout == ""


def test_missing_file_fails(tmp_path):
    folder = edited(tmp_path, "report.json", "tiny", "tiny")
    (folder / "activity.tcl").unlink()
    status = breakdown(folder)
    assert status.returncode != 0
    assert "activity.tcl" in status.stderr


def test_wrong_macro_mw_fails():
    status = breakdown(CASE, macro_mw="fakeram_16x8=2.0")
    assert status.returncode != 0
    assert "power_mw 10.300 is not instances.tsv 8.800 + macro_mw 2.000" in status.stderr
