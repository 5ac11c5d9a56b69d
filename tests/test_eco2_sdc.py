"""The release 1.3 shift constraints are those of releases 1.0 and 1.1, with scan_en timed in place of its case
analysis, and nothing else changed."""
import difflib
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
BASE = REPOSITORY / "constraints" / "kyllini_sde.shift.sdc"
RELEASE_13 = REPOSITORY / "constraints" / "kyllini_sde_eco2.shift.sdc"
CASES = REPOSITORY / "tests" / "cases"

REMOVED = {"# scan_en is 1 while shifting, so every scan flop takes SI and every clock gate is open",
           "set_case_analysis 1 [get_ports scan_en]", ""}


def differences(base, derived):
    """Lines that the derived constraints change beyond the case analysis and the scan_en section."""
    old = base.read_text().splitlines()
    new = derived.read_text().splitlines()
    faults = []
    for tag, i1, i2, j1, j2 in difflib.SequenceMatcher(a=old, b=new, autojunk=False).get_opcodes():
        if tag == "equal":
            continue
        for line in old[i1:i2]:
            if line not in REMOVED:
                faults.append(f"removed: {line}")
        for line in new[j1:j2]:
            words = line.strip()
            if words == "" or words.startswith("#"):
                continue
            if not (words.startswith("set scan_") or words.startswith("set_input_delay {*}$scan_")) \
                    or ("scan_en" not in words and "at_mean_arrival" not in words):
                faults.append(f"added: {line}")
    return faults


def test_release_13_shift_constraints_change_only_scan_en():
    assert differences(BASE, RELEASE_13) == []
    text = RELEASE_13.read_text()
    assert "set_case_analysis" not in text
    assert "set_input_delay {*}$scan_core -min 0 [get_ports scan_en]" in text
    assert "set_input_delay {*}$scan_apb -min 0 -add_delay [get_ports scan_en]" in text


def test_a_dropped_exception_is_found():
    assert differences(BASE, CASES / "shift_eco2_dropped_exception.sdc") == \
        ["removed: set_false_path -hold -from [get_ports presetn]"]
