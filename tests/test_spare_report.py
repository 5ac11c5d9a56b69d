import json
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
CASES = REPOSITORY / "tests" / "cases"
LAYOUT = CASES / "spare_layout.def"
PLAN = CASES / "spare_plan.tsv"


def report(layout, *options, plan=PLAN):
    return subprocess.run([sys.executable, str(REPOSITORY / "scripts" / "spare_report.py"), "--def", str(layout),
                           "--plan", str(plan), "--lef", str(CASES / "spare_cells.lef"), "--chains", "2",
                           "--clk-chains", "1", *options], capture_output=True, text=True)


def edited(tmp_path, *changes):
    text = LAYOUT.read_text()
    for old, new in changes:
        assert text.count(old) == 1, old
        text = text.replace(old, new)
    path = tmp_path / "layout.def"
    path.write_text(text)
    return path


def failed(status, *messages):
    assert status.returncode == 1, status.stdout + status.stderr
    assert status.stderr.startswith("FAIL spare report:"), status.stderr
    for message in messages:
        assert message in status.stdout, status.stdout


# a rewired spare: the NAND of group 00 now drives r2 D, which and0 drove
REWIRED = [("( and0 Y ) ( r2 D )", "( and0 Y )"), ("NETS 27 ;", "NETS 28 ;"),
           ("END NETS", "    - eco_net ( spare_g00_nand2_0 Y ) ( r2 D ) + USE SIGNAL ;\nEND NETS")]


def test_spares_of_two_groups_pass(tmp_path):
    status = report(LAYOUT, "--json", str(tmp_path / "spare.json"))
    assert status.returncode == 0, status.stdout + status.stderr
    assert "PASS spare report: 2 groups, 19 spares (0 used), 3 spare flops on 2 chains of 3 to 5 flops" \
        in status.stdout
    assert "0      clk    5       2       1" in status.stdout
    assert "1      pclk   3       1       1" in status.stdout
    figures = json.load(open(tmp_path / "spare.json"))
    assert figures["verdict"] == "PASS"
    assert figures["by_region"] == {"west": 0, "west_channel": 9, "engine": 0, "east_channel": 0, "east": 0,
                                    "south": 10}
    assert figures["by_clock"] == {"clk": 2, "pclk": 1}
    assert figures["distance"]["pdff"]["cell"] == "p1"
    nor2 = figures["distance"]["nor2"]
    assert (nor2["unused"], nor2["distance_um"], nor2["cell"]) == (2, 48.16, "input_scan_en")


def test_distance_beyond_the_limit_fails():
    failed(report(LAYOUT, "--max-distance", "47"),
           "input_scan_en is 48.2 um from the nearest unused nor2, more than 47 um")


def test_floating_input_fails(tmp_path):
    layout = edited(tmp_path, ("( spare_g00_nand2_0 B )", ""))
    failed(report(layout), "spare_g00_nand2_0 B is floating (on no net)")


def test_fault_copy_floats_the_first_tied_input(tmp_path):
    copy = tmp_path / "floating.def"
    made = subprocess.run([sys.executable, str(REPOSITORY / "scripts" / "spare_fault_copy.py"), "--def", str(LAYOUT),
                           "--out", str(copy)], capture_output=True, text=True)
    assert made.returncode == 0, made.stderr
    assert "spare_g00_dff_0 D left floating (taken off net spare_g00_tie_net)" in made.stdout
    failed(report(copy), "spare_g00_dff_0 D is floating (on no net)")


def test_input_on_another_net_fails(tmp_path):
    layout = edited(tmp_path, ("( spare_g01_xor2_0 A )", ""),
                    ("( PIN data_in )", "( PIN data_in ) ( spare_g01_xor2_0 A )"))
    failed(report(layout), "spare_g01_xor2_0 is not an unused spare: A on data_in")


def test_output_with_a_load_fails(tmp_path):
    failed(report(edited(tmp_path, *REWIRED)),
           "spare_g00_nand2_0 is not an unused spare: Y on eco_net drives r2 D")


def test_rewired_spare_is_listed_when_allowed(tmp_path):
    # the west scan input buffer is then 72 um from the south group's NAND
    status = report(edited(tmp_path, *REWIRED), "--allow-used", "--max-distance", "80")
    assert status.returncode == 0, status.stdout + status.stderr
    assert "used spares (1)\n  spare_g00_nand2_0: Y on eco_net drives r2 D" in status.stdout
    assert "19 spares (1 used)" in status.stdout


def test_flop_off_its_chain_fails(tmp_path):
    layout = edited(tmp_path, ("( r0 QN ) ( spare_g00_dff_0 SI )", "( r0 QN ) ( r1 SI )"),
                    ("( spare_g00_dff_0 QN ) ( r1 SI )", "( spare_g00_dff_0 QN )"),
                    ("( spare_g00_tie L )", "( spare_g00_tie L ) ( spare_g00_dff_0 SI )"))
    failed(report(layout), "spare_g00_dff_0 is on no scan chain")


def test_pclk_spare_on_a_clk_chain_fails(tmp_path):
    layout = edited(tmp_path, ("( spare_g01_dff_0 SI )", "( spare_g01_pdff_0 SI )"),
                    ("( spare_g01_dff_0 QN )", "( spare_g01_pdff_0 QN )"),
                    ("( p0 QN ) ( spare_g01_pdff_0 SI )", "( p0 QN ) ( spare_g01_dff_0 SI )"),
                    ("( spare_g01_pdff_0 QN ) ( p1 SI )", "( spare_g01_dff_0 QN ) ( p1 SI )"))
    failed(report(layout), "spare_g01_pdff_0 (pclk) is on chain 0, a clk chain",
           "spare_g01_dff_0 (clk) is on chain 1, a pclk chain")


def test_clock_from_the_other_domain_fails(tmp_path):
    layout = edited(tmp_path, ("( spare_g00_dff_0 CLK ) ", ""),
                    ("( p1 CLK )", "( p1 CLK ) ( spare_g00_dff_0 CLK )"))
    failed(report(layout), "spare_g00_dff_0 CLK on clknet_leaf_0_pclk traces to pclk, expected port clk")


def test_scan_enable_from_a_data_port_fails(tmp_path):
    layout = edited(tmp_path, ("( spare_g01_pdff_0 SE ) ", ""),
                    ("( PIN pdata_in )", "( PIN pdata_in ) ( spare_g01_pdff_0 SE )"))
    failed(report(layout), "spare_g01_pdff_0 SE on pdata_in traces to port pdata_in, expected port scan_en")


def test_spare_outside_its_region_fails(tmp_path):
    layout = edited(tmp_path, ("spare_g00_buf_0 BUFx4f_ASAP7_75t_R + PLACED ( 61500 45090 )",
                               "spare_g00_buf_0 BUFx4f_ASAP7_75t_R + PLACED ( 95000 45090 )"))
    failed(report(layout), "spare_g00_buf_0 at (95.2, 45.2) lies in engine, its group in west_channel")


def test_pclk_flops_the_plan_does_not_have_fail(tmp_path):
    plan = tmp_path / "plan.tsv"
    plan.write_text(PLAN.read_text().replace("10.000\t1", "10.000\t0"))
    failed(report(LAYOUT, plan=plan), "group 01: pclk flops present, plan has pclk 0")


def test_truncated_layout_fails(tmp_path):
    text = LAYOUT.read_text()
    path = tmp_path / "layout.def"
    path.write_text(text[:text.index("END NETS")])
    status = report(path)
    assert status.returncode == 1
    assert "FAIL spare report: ValueError: NETS section has no end" in status.stderr
