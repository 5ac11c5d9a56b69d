import subprocess
import sys
from pathlib import Path

import pytest

REPOSITORY = Path(__file__).resolve().parent.parent
CASES = REPOSITORY / "tests" / "cases"
sys.path.insert(0, str(REPOSITORY / "scripts"))

import plain_sdc  # noqa: E402


def convert(name):
    arrivals = plain_sdc.read_arrivals(CASES / "plain_sdc_arrivals.tsv", "func", "ss")
    lines, _ = plain_sdc.convert((CASES / name).read_text(), arrivals, "func", "ss")
    return lines


def test_budgets_count_from_the_measured_arrival():
    lines = convert("plain_sdc_source.sdc")
    assert "set_input_delay -clock clk -max 595.850 [get_ports {pix_tdata* pix_tvalid}]" in lines
    assert "set_input_delay -clock clk -min 213.976 [get_ports {pix_tdata* pix_tvalid}]" in lines
    assert "set_output_delay -clock clk -max 84.150 [get_ports pix_tready]" in lines
    assert "set_output_delay -clock clk -min -213.976 [get_ports pix_tready]" in lines
    assert "set_max_delay 840 -ignore_clock_latency -from [get_ports rst_n]" in lines
    assert not any("source" in line or "$" in line.split("#")[0] for line in lines if not line.startswith("#"))
    assert any("234.913 ps on average" in line for line in lines)


def test_unknown_helper_call_fails():
    with pytest.raises(plain_sdc.SdcError, match="mean_clock_arrival"):
        convert("plain_sdc_unknown_helper.sdc")


@pytest.mark.parametrize("text, message", [
    ("clock_arrival::measure clk", "unknown command"),
    ("source other.tcl", "only /opt/signoff/sdc.tcl"),
    ("set_input_delay -clock clk -max 1 $nothing", "not set"),
    ("source /opt/signoff/sdc.tcl\nset core [at_mean_arrival pclk]", "no measured arrival"),
    ("source /opt/signoff/sdc.tcl\nset core [at_mean_arrival clk]\nset_input_delay {*}$core -max 1 "
     "-reference_pin [get_pins a/CLK] [get_ports a]", "reference_pin"),
])
def test_bad_input_fails(text, message):
    arrivals = plain_sdc.read_arrivals(CASES / "plain_sdc_arrivals.tsv", "func", "ss")
    with pytest.raises(plain_sdc.SdcError, match=message):
        plain_sdc.convert(text, arrivals, "func", "ss")


def test_command_line_fails_on_unknown_helper(tmp_path):
    status = subprocess.run([sys.executable, str(REPOSITORY / "scripts" / "plain_sdc.py"),
                             "--sdc", str(CASES / "plain_sdc_unknown_helper.sdc"),
                             "--arrivals", str(CASES / "plain_sdc_arrivals.tsv"),
                             "--mode", "func", "--corner", "ss", "--out", str(tmp_path / "out.sdc")],
                            capture_output=True, text=True)
    assert status.returncode != 0
    assert "FAIL plain SDC" in status.stderr
    assert not (tmp_path / "out.sdc").exists()


def test_handoff_frees_the_port_and_times_it(tmp_path):
    extra = tmp_path / "handoff.sdc"
    extra.write_text("set scan [at_mean_arrival clk]\nset_input_delay {*}$scan -min 0 [get_ports scan_en]\n")
    source = "source /opt/signoff/sdc.tcl\nset_case_analysis 1 [get_ports scan_en]\n"
    text = plain_sdc.handoff_source(source, ["scan_en"], [str(extra)])
    assert "set_case_analysis" not in text
    arrivals = plain_sdc.read_arrivals(CASES / "plain_sdc_arrivals.tsv", "func", "ss")
    lines, _ = plain_sdc.convert(text, arrivals, "func", "ss")
    assert "set_input_delay -clock clk -min 213.976 [get_ports scan_en]" in lines


def test_handoff_fails_without_the_case_analysis():
    with pytest.raises(plain_sdc.SdcError, match="0 case analyses on port scan_en"):
        plain_sdc.handoff_source("set_case_analysis 0 [get_ports test_mode]\n", ["scan_en"], [])
