import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
CASES = REPOSITORY / "tests" / "cases"


def compare(name):
    return subprocess.run([sys.executable, str(REPOSITORY / "scripts" / "spef_compare.py"),
                           "--spef", str(CASES / name), "--reference", str(CASES / "spef_reference.spef")],
                          capture_output=True, text=True)


def test_equal_extraction_passes():
    status = compare("spef_reference.spef")
    assert status.returncode == 0
    assert "PASS SPEF comparison" in status.stdout
    assert "none differs" in status.stdout


def test_more_capacitance_fails():
    status = compare("spef_more_capacitance.spef")
    assert status.returncode != 0
    assert "total capacitance +8.57%" in status.stderr
    assert "50.0% of nets within 5%" in status.stderr
    assert "a: 0.00360 against 0.00300 (+20.0%)" in status.stdout


def test_missing_file_fails():
    status = compare("no_such.spef")
    assert status.returncode != 0
    assert "FAIL SPEF comparison" in status.stderr
