import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
CASES = REPOSITORY / "tests" / "cases" / "eco_slack"


def compare(after):
    return subprocess.run([sys.executable, str(REPOSITORY / "scripts" / "eco_slack_compare.py"),
                           "--before", str(CASES / "slack_before.txt"), "--after", str(CASES / after),
                           "--tolerance-ps", "0"], capture_output=True, text=True)


def test_shift_hold_mended_and_func_unchanged_passes():
    status = compare("slack_after.json")
    assert status.returncode == 0, status.stdout
    assert "shift  FF     hold        -13.9       12.7      +26.6  judged" in status.stdout
    assert "PASS eco_slack_compare" in status.stdout


def test_worse_func_hold_fails():
    status = compare("slack_after_func_worse.json")
    assert status.returncode != 0
    assert "func hold at FF is worse after the ECO: 2.8 to 2.1 ps" in status.stdout


def test_negative_shift_hold_fails():
    status = compare("slack_after_shift_missed.json")
    assert status.returncode != 0
    assert "shift hold at FF is -1.0 ps after the ECO" in status.stdout


def test_missing_figure_fails():
    status = compare("slack_after_missing.json")
    assert status.returncode != 0
    assert "setup_slack_shift_SS_ns missing (after)" in status.stdout
