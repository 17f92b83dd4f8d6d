# ------------------------------------------------------------------
# test_eco_counts.py  Trunk edits counted by kind
# ------------------------------------------------------------------
import pytest

from eco_support import EDIT_KINDS

BUF4 = "BUFx4_ASAP7_75t_R"
BUF6 = "BUFx6f_ASAP7_75t_R"
BUF8 = "BUFx8_ASAP7_75t_R"
BUF12 = "BUFx12f_ASAP7_75t_R"
HB1 = "HB1xp67_ASAP7_75t_R"
HB2 = "HB2xp67_ASAP7_75t_R"
HB3 = "HB3xp67_ASAP7_75t_R"
HB4 = "HB4xp67_ASAP7_75t_R"


def edits(stage, *items):
    return {"format": "cuamba-edits/1", "stage": stage, "edits": list(items)}


def insert(name, master):
    return {"op": "insert", "name": name, "master": master, "net": "cuamba_net_2",
            "loads": ["cuamba_buf_3/A"], "output_net": "cuamba_net_40", "location": [50.0, 20.0]}


def resize(instance, master):
    return {"op": "resize", "instance": instance, "master": master}


def move(instance, detour_um):
    return {"op": "move", "instance": instance, "location": [60.0, 24.0], "detour_um": detour_um}


def remove(instance):
    return {"op": "remove", "instance": instance}


def counts(found):
    """Every kind of the table, absent kinds as zero."""
    assert set(found) <= set(EDIT_KINDS), set(found) - set(EDIT_KINDS)
    return {kind: found.get(kind, 0) for kind in EDIT_KINDS}


def only(**wanted):
    return {kind: wanted.get(kind, 0) for kind in EDIT_KINDS}


# One edit of each kind, on cells whose names give their kind
ONE_EACH = [
    ("delay_cell_added", insert("cuamba_dly_9", HB2)),
    ("delay_cell_removed", remove("cuamba_dly_3")),
    ("delay_cell_resized", resize("cuamba_dly_4", HB3)),
    ("swapped", resize("cuamba_dly_5", BUF6)),
    ("swapped", resize("cuamba_buf_8", HB1)),
    ("detour_lengthened", move("cuamba_buf_10", 12.0)),
    ("detour_shortened", move("cuamba_buf_11", -8.0)),
    ("buffer_added", insert("cuamba_buf_20", BUF4)),
    ("buffer_removed", remove("cuamba_buf_7")),
    ("buffer_resized", resize("cuamba_buf_9", BUF8)),
]


@pytest.mark.parametrize("kind, edit", ONE_EACH,
                         ids=[f"{kind}_{edit['op']}_{index}" for index, (kind, edit) in enumerate(ONE_EACH)])
def test_each_kind(kind, edit):
    from cuamba_cts import eco
    assert counts(eco.count_edits([edits("eco", edit)])) == only(**{kind: 1})


def test_kinds_summed_over_documents():
    from cuamba_cts import eco
    first = edits("eco", *(edit for _, edit in ONE_EACH[:5]))
    second = edits("eco", *(edit for _, edit in ONE_EACH[5:]))
    third = edits("eco_final", resize("cuamba_buf_12", BUF12), move("cuamba_buf_10", 5.0))

    found = counts(eco.count_edits([first, second, third]))

    assert found == only(delay_cell_added=1, delay_cell_removed=1, delay_cell_resized=1, swapped=2,
                         detour_lengthened=2, detour_shortened=1, buffer_added=1,
                         buffer_removed=1, buffer_resized=2)


def test_no_documents_count_nothing():
    from cuamba_cts import eco
    assert counts(eco.count_edits([])) == only()
    assert counts(eco.count_edits([edits("eco")])) == only()


def test_swapped_cell_counts_by_its_new_kind():
    """cuamba_dly_5 is a buffer after its swap, so its next resize to a buffer is a buffer resize."""
    from cuamba_cts import eco
    found = counts(eco.count_edits([edits("eco", resize("cuamba_dly_5", BUF4)),
                                    edits("eco_final", resize("cuamba_dly_5", BUF6))]))
    assert found == only(swapped=1, buffer_resized=1)


def test_plan_cells_count_as_added():
    """A rebuild counts every planned cell once, a detour stage as a buffer, then its rounds."""
    from cuamba_cts import eco
    plan = {"format": "cuamba-plan/1",
            "cells": [{"name": "cuamba_buf_1", "master": BUF12, "location": [10.0, 10.0], "orient": "R0"},
                      {"name": "cuamba_buf_2", "master": BUF4, "location": [40.0, 10.0], "orient": "R0"},
                      {"name": "cuamba_buf_3", "master": BUF8, "location": [40.0, 52.0], "orient": "MX"},
                      {"name": "cuamba_dly_1", "master": HB4, "location": [70.0, 10.0], "orient": "R0"},
                      {"name": "cuamba_dly_2", "master": HB1, "location": [80.0, 10.0], "orient": "R0"}],
            "nets": [], "moves": []}
    rounds = [edits("place", resize("cuamba_dly_1", HB3), move("cuamba_buf_3", 10.0)),
              edits("final", insert("cuamba_dly_3", HB1), resize("cuamba_buf_2", BUF6))]

    assert counts(eco.count_edits([], plan=plan)) == only(buffer_added=3, delay_cell_added=2)
    assert counts(eco.count_edits(rounds, plan=plan)) == only(
        buffer_added=3, delay_cell_added=3, delay_cell_resized=1, detour_lengthened=1,
        buffer_resized=1)


def test_plan_master_decides_a_resize_kind():
    """A planned delay cell resized to a buffer is a swap, and to another delay cell a resize."""
    from cuamba_cts import eco
    plan = {"format": "cuamba-plan/1",
            "cells": [{"name": "cuamba_dly_1", "master": HB2, "location": [0.0, 0.0], "orient": "R0"},
                      {"name": "cuamba_dly_2", "master": HB2, "location": [5.0, 0.0], "orient": "R0"}],
            "nets": [], "moves": []}
    found = counts(eco.count_edits([edits("final", resize("cuamba_dly_1", BUF4),
                                          resize("cuamba_dly_2", HB4))], plan=plan))
    assert found == only(delay_cell_added=2, swapped=1, delay_cell_resized=1)


@pytest.mark.parametrize("document, plan", [
    ({"format": "cuamba-timing/1", "stage": "eco", "edits": [remove("cuamba_dly_3")]}, None),
    ({"stage": "eco", "edits": [remove("cuamba_dly_3")]}, None),
    (edits("eco"), {"format": "cuamba-edits/1", "cells": []}),
], ids=["timing_as_edits", "no_format", "edits_as_plan"])
def test_other_format_refused(document, plan):
    """A document of another format is refused, not counted."""
    from cuamba_cts import eco
    with pytest.raises(Exception) as raised:
        eco.count_edits([document], plan=plan)
    assert not isinstance(raised.value, (TypeError, AttributeError, NameError, ImportError))
