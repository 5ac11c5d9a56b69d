import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
CASES = REPOSITORY / "tests" / "cases"
CELLS = "HB1xp67_ASAP7_75t_R:18.2 HB2xp67_ASAP7_75t_R:25.8 HB3xp67_ASAP7_75t_R:34.1 HB4xp67_ASAP7_75t_R:43.3"


def plan(tree, out):
    return subprocess.run([sys.executable, str(REPOSITORY / "scripts" / "eco_scan_en_plan.py"), "--tree",
                           str(CASES / tree), "--target", "8", "--margin", "8", "--cells", CELLS, "--out", str(out)],
                          capture_output=True, text=True)


def rows(path):
    lines = [line.rstrip("\n").split("\t") for line in open(path) if not line.startswith("#")]
    header = lines[0]
    return [dict(zip(header, line)) for line in lines[1:]]


def test_short_branches_get_the_smallest_cell_that_covers_them(tmp_path):
    status = plan("scan_en_tree.tsv", tmp_path / "plan.tsv")
    assert status.returncode == 0, status.stdout + status.stderr
    assert "trunk scan_en input1 trunk2, 3 branches, 2 short of 8.0 ps" in status.stdout
    planned = {row["branch_head"]: row["delay_cell"] for row in rows(tmp_path / "plan.tsv")}
    # 21.9 ps short and 8 ps of margin need 29.9 ps: HB3; 6.8 and 8 need 14.8: HB1; the met branch gets nothing
    assert planned == {"branch_a": "HB3xp67_ASAP7_75t_R", "branch_b": "HB1xp67_ASAP7_75t_R"}


def test_nothing_to_repair_fails(tmp_path):
    status = plan("scan_en_tree_met.tsv", tmp_path / "plan.tsv")
    assert status.returncode != 0
    assert "every branch meets 8.0 ps, nothing to repair" in status.stderr


def test_shortfall_beyond_every_cell_fails(tmp_path):
    status = plan("scan_en_tree_far_short.tsv", tmp_path / "plan.tsv")
    assert status.returncode != 0
    assert "more than any delay cell gives" in status.stderr


def test_missing_table_fails(tmp_path):
    status = plan("no_such_tree.tsv", tmp_path / "plan.tsv")
    assert status.returncode != 0
