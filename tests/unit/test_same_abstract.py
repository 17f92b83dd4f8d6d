# ------------------------------------------------------------------
# test_same_abstract.py  Outline and pin check of the drop's parser
# ------------------------------------------------------------------
import subprocess
import sys

import pytest

from support import REPO

SCRIPT = REPO / "flow" / "arrangement_b" / "same_abstract.py"

PINS = {
    "clk":      ("M5", "34.992 0 35.016 0.192"),
    "rst_n":    ("M5", "20.016 0 20.040 0.192"),
    "in_valid": ("M4", "0 12.960 0.192 12.984"),
}


def lef(size="70 BY 70", pins=PINS, macro="hdr_parser"):
    lines = ["VERSION 5.8 ;", f"MACRO {macro}", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", f"  SIZE {size} ;"]
    for name, (layer, rect) in pins.items():
        lines += [f"  PIN {name}", "    DIRECTION INPUT ;", "    PORT", f"      LAYER {layer} ;",
                  f"        RECT  {rect} ;", "    END", f"  END {name}"]
    lines += ["  OBS", "    LAYER M1 ;", "      RECT 0 0 70 70 ;", "  END", f"END {macro}", "END LIBRARY"]
    return "\n".join(lines) + "\n"


def compare(tmp_path, candidate, reference=None):
    (tmp_path / "reference.lef").write_text(reference or lef())
    (tmp_path / "candidate.lef").write_text(candidate)
    return subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "reference.lef"),
                           str(tmp_path / "candidate.lef")], capture_output=True, text=True, timeout=60)


def test_same_outline_and_pins_pass(tmp_path):
    result = compare(tmp_path, lef())
    assert result.returncode == 0, result.stdout + result.stderr
    assert "3 pins in the same places" in result.stdout


def test_pin_order_and_obstructions_do_not_matter(tmp_path):
    reordered = dict(reversed(list(PINS.items())))
    candidate = lef(pins=reordered).replace("RECT 0 0 70 70", "RECT 1 1 69 69")
    result = compare(tmp_path, candidate)
    assert result.returncode == 0, result.stdout + result.stderr


def test_moved_pin_fails(tmp_path):
    moved = {**PINS, "rst_n": ("M5", "21.016 0 21.040 0.192")}
    result = compare(tmp_path, lef(pins=moved))
    assert result.returncode == 1
    assert "pin rst_n at" in result.stdout


def test_pin_on_another_layer_fails(tmp_path):
    moved = {**PINS, "clk": ("M4", PINS["clk"][1])}
    result = compare(tmp_path, lef(pins=moved))
    assert result.returncode == 1
    assert "pin clk at" in result.stdout


def test_missing_pin_fails(tmp_path):
    fewer = {name: shape for name, shape in PINS.items() if name != "in_valid"}
    result = compare(tmp_path, lef(pins=fewer))
    assert result.returncode == 1
    assert "pin in_valid missing" in result.stdout


def test_added_pin_fails(tmp_path):
    more = {**PINS, "in_sop": ("M4", "0 14.040 0.192 14.064")}
    result = compare(tmp_path, lef(pins=more))
    assert result.returncode == 1
    assert "pin in_sop added" in result.stdout


def test_changed_size_fails(tmp_path):
    result = compare(tmp_path, lef(size="70 BY 72"))
    assert result.returncode == 1
    assert "size 70.0 x 72.0, not 70.0 x 70.0" in result.stdout


def test_other_macro_fails(tmp_path):
    result = compare(tmp_path, lef(macro="pkt_buffer"))
    assert result.returncode == 1
    assert "macro pkt_buffer, not hdr_parser" in result.stdout


@pytest.mark.parametrize("size", ["70 X 70", "70 BY", "7o BY 70", "70 BY 70 70"])
def test_unparsed_size_fails(tmp_path, size):
    result = compare(tmp_path, lef(size=size))
    assert result.returncode == 1
    assert "unparsed SIZE" in result.stderr
    assert "Traceback" not in result.stderr


def test_unparsed_rect_fails(tmp_path):
    broken = {**PINS, "clk": ("M5", "34.992 0 35.016")}
    result = compare(tmp_path, lef(pins=broken))
    assert result.returncode == 1
    assert "unparsed RECT" in result.stderr


def test_abstract_without_pins_fails(tmp_path):
    result = compare(tmp_path, lef(pins={}))
    assert result.returncode == 1
    assert "has no macro, size or pins" in result.stderr
