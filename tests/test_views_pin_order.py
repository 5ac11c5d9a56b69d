import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))

from views_check import pin_order_item  # noqa: E402


def pin(name, layer, x1, y1, x2, y2):
    return {"name": name, "layer": layer, "x1": x1, "y1": y1, "x2": x2, "y2": y2}


# release outline 100 x 60 um with two pins on each of three edges; the derivative is 80 x 50 um
REFERENCE_SIZE = (100.0, 60.0)
REFERENCE = [
    pin("pix_a", "M4", 0.0, 10.0, 0.192, 10.024), pin("pix_b", "M4", 0.0, 40.0, 0.192, 40.024),
    pin("dep_a", "M4", 99.808, 20.0, 100.0, 20.024), pin("dep_b", "M4", 99.808, 30.0, 100.0, 30.024),
    pin("apb_a", "M5", 20.0, 0.0, 20.024, 0.192), pin("lum_a", "M5", 80.0, 0.0, 80.024, 0.192),
]
SIZE = (80.0, 50.0)


def scaled():
    return [
        pin("pix_a", "M4", 0.0, 8.0, 0.192, 8.024), pin("pix_b", "M4", 0.0, 33.0, 0.192, 33.024),
        pin("dep_a", "M4", 79.808, 17.0, 80.0, 17.024), pin("dep_b", "M4", 79.808, 25.0, 80.0, 25.024),
        pin("apb_a", "M5", 16.0, 0.0, 16.024, 0.192), pin("lum_a", "M5", 64.0, 0.0, 64.024, 0.192),
    ]


def check(table):
    return pin_order_item(table, SIZE, REFERENCE, REFERENCE_SIZE, "reference.lef")


def test_scaled_pins_keep_the_order():
    name, passed, detail = check(scaled())
    assert passed, detail
    assert "6 pins against 6 (2 west, 2 east, 2 south)" in detail


def test_two_swapped_pins_fail():
    table = scaled()
    table[0]["name"], table[1]["name"] = "pix_b", "pix_a"
    name, passed, detail = check(table)
    assert not passed
    assert "west edge, place 0: pix_b where the reference has pix_a" in detail


def test_pin_on_another_layer_fails():
    table = scaled()
    table[4]["layer"] = "M7"
    name, passed, detail = check(table)
    assert not passed
    assert "apb_a on south M7, reference south M5" in detail


def test_pin_on_another_edge_fails():
    table = scaled()
    table[5] = pin("lum_a", "M5", 64.0, 49.808, 64.024, 50.0)
    name, passed, detail = check(table)
    assert not passed
    assert "lum_a on north M5, reference south M5" in detail


def test_missing_pin_fails():
    name, passed, detail = check(scaled()[:-1])
    assert not passed
    assert "lum_a only in the reference" in detail
