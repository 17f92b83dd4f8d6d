# ------------------------------------------------------------------
# test_abstract_differences.py  Abstract against the database's master
# ------------------------------------------------------------------
import copy

import pytest

from support import CASES

ABSTRACT = CASES / "eco" / "part_e.lef"

# part_e.lef as the design dump gives the master, shapes in the master's frame
STORED = {"size": [40.0, 30.0],
          "pins": {"clk": [["M5", 19.964, 0.0, 20.036, 0.3]],
                   "din": [["M4", 0.0, 14.964, 0.3, 15.036]],
                   "dout": [["M4", 39.7, 14.964, 40.0, 15.036]]}}


def differences(stored):
    from cuamba_cts import lef
    found = lef.abstract_differences(ABSTRACT, "part_e", stored)
    assert isinstance(found, list)
    assert all(isinstance(sentence, str) and sentence.strip() for sentence in found), found
    return found


def changed(edit):
    stored = copy.deepcopy(STORED)
    edit(stored)
    return stored


def test_same_abstract_has_no_difference():
    assert differences(STORED) == []


def test_difference_below_a_database_unit_is_none():
    stored = changed(lambda master: master["pins"]["clk"][0].__setitem__(1, 19.964 + 1e-7))
    assert differences(stored) == []


def test_outline():
    stored = changed(lambda master: master.__setitem__("size", [40.0, 31.0]))
    assert len(differences(stored)) == 1


def moved_clock_pin(master):
    master["pins"]["clk"] = [["M5", 21.964, 0.0, 22.036, 0.3]]


@pytest.mark.parametrize("name, edit", [
    ("clk", moved_clock_pin),
    ("clk", lambda master: master["pins"]["clk"][0].__setitem__(0, "M4")),
    ("dout", lambda master: master["pins"].pop("dout")),
    ("scan_en", lambda master: master["pins"].__setitem__("scan_en", [["M4", 0.0, 20.0, 0.3, 20.072]])),
], ids=["clock_pin_moved", "clock_pin_layer", "pin_added_in_abstract", "pin_missing_from_abstract"])
def test_pin_difference_names_the_pin(name, edit):
    found = differences(changed(edit))
    assert len(found) == 1, found
    assert name in found[0]


def test_one_sentence_per_difference():
    def edit(master):
        master["size"] = [41.0, 30.0]
        moved_clock_pin(master)
    assert len(differences(changed(edit))) == 2
