import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
CASES = REPOSITORY / "tests" / "cases" / "path_classes"


def classes(name):
    return subprocess.run([sys.executable, str(REPOSITORY / "scripts" / "path_classes.py"),
                           "--endpoints", str(CASES / name)], capture_output=True, text=True)


def test_classes_of_known_paths():
    status = classes("endpoints.tsv")
    assert status.returncode == 0, status.stderr
    rows = {line.split("\t")[0]: line.split("\t") for line in status.stdout.splitlines()[1:]}
    assert rows["guide port"][1:4] == ["2", "-38.5", "-40.5"]
    assert rows["writes into the bank and table ports"][1:3] == ["1", "-17.9"]
    assert rows["macro reads into the blur window"][1:3] == ["1", "-12.0"]
    assert rows["splat accumulate"][1:3] == ["1", "-5.9"]
    assert rows["all"][1] == "5"


def test_short_line_fails():
    status = classes("endpoints_short_line.tsv")
    assert status.returncode != 0
    assert "line 2" in status.stderr and "unparsed" in status.stderr


def test_bad_header_fails():
    status = classes("endpoints_bad_header.tsv")
    assert status.returncode != 0
    assert "unexpected header" in status.stderr
