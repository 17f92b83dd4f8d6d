# ------------------------------------------------------------------
# test_held_objects.py  dont_touch nets and cells through the chain
# ------------------------------------------------------------------
import pytest

from support import env_folder, inspect_db

TOP = env_folder("CHAIN_TOP_DIR", "build/top/reduced")
START = TOP / "start" / "results" / "3_place.odb"
TRUNK = TOP / "cuamba" / "tool" / "trunk.odb"
FINALS = {"baseline": TOP / "baseline" / "results" / "6_final.odb",
          "cuamba": TOP / "cuamba" / "results" / "6_final.odb"}


def held_changes(before, after, wires=True):
    """Every way in which after fails to keep a dont_touch net or cell of before.

    The flow routes every net again after the clock tree, so wires are
    compared only where they are meant to stay as they were.
    """
    changes = []
    for net in before["nets"]:
        if not net["dont_touch"]:
            continue
        other = after["net_by_name"].get(net["name"])
        if other is None:
            changes.append(f"net {net['name']}: missing")
            continue
        if sorted(net["terms"]) != sorted(other["terms"]):
            lost = sorted(set(net["terms"]) - set(other["terms"]))
            gained = sorted(set(other["terms"]) - set(net["terms"]))
            changes.append(f"net {net['name']}: pins changed, lost {lost}, gained {gained}")
        if wires and net["wire"] != other["wire"]:
            changes.append(f"net {net['name']}: wire {net['wire']} became {other['wire']}")
    for cell in before["instances"]:
        if not cell["dont_touch"]:
            continue
        other = after["by_name"].get(cell["name"])
        if other is None:
            changes.append(f"cell {cell['name']}: missing")
            continue
        for key in ("master", "orient", "location"):
            if cell[key] != other[key]:
                changes.append(f"cell {cell['name']}: {key} {cell[key]} became {other[key]}")
    return changes


def inspected(database, scratch, label):
    if not database.is_file():
        pytest.fail(f"{database} missing")
    return inspect_db(database, scratch / label)


@pytest.fixture(scope="module")
def scratch(tmp_path_factory):
    return tmp_path_factory.mktemp("held_objects")


@pytest.fixture(scope="module")
def start(scratch):
    data = inspected(START, scratch, "start")
    nets = [net["name"] for net in data["nets"] if net["dont_touch"]]
    cells = [cell["name"] for cell in data["instances"] if cell["dont_touch"]]
    if not nets or not cells:
        pytest.fail(f"{START} holds {len(nets)} dont_touch nets and {len(cells)} dont_touch "
                    "cells, and needs at least one of each")
    return data


# ------------------------------------------------------------------
# Comparison on a synthetic pair
# ------------------------------------------------------------------

def synthetic(nets, cells):
    data = {"nets": [{"name": name, "dont_touch": held, "terms": terms, "wire": wire}
                     for name, held, terms, wire in nets],
            "instances": [{"name": name, "dont_touch": held, "master": master,
                           "orient": orient, "location": location}
                          for name, held, master, orient, location in cells]}
    data["net_by_name"] = {net["name"]: net for net in data["nets"]}
    data["by_name"] = {cell["name"]: cell for cell in data["instances"]}
    return data


def test_comparison_reports_each_change():
    nets = [("test_mode", True, ["test_mode", "u_mux/S"], None),
            ("rst_n_sync", True, ["u_sync/QN", "u_rep/A"], "18:202186670"),
            ("data_7", True, ["u_rep7/Y", "g_parser\\[0\\].u_parser/d_in[7]"], None),
            ("n_free", False, ["u_and/Y", "u_or/A"], "4:1063266685")]
    cells = [("u_rep", True, "BUFx4_ASAP7_75t_R", "R0", [100.0, 50.0]),
             ("u_rep7", True, "BUFx2_ASAP7_75t_R", "MX", [200.0, 81.0]),
             ("u_free", False, "INVx1_ASAP7_75t_R", "R0", [10.0, 10.0])]
    before = synthetic(nets, cells)
    assert held_changes(before, synthetic(nets, cells)) == []

    # One pin moved off a held net, one wire rerouted, one cell moved, and
    # changes to objects that are not dont_touch
    nets[0] = ("test_mode", True, ["test_mode", "u_mux/S", "cuamba_buf_1/A"], None)
    nets[1] = ("rst_n_sync", True, ["u_sync/QN", "u_rep/A"], "18:202186671")
    nets[3] = ("n_free", False, ["u_and/Y"], None)
    cells[1] = ("u_rep7", True, "BUFx2_ASAP7_75t_R", "MX", [200.0, 82.08])
    cells[2] = ("u_free", False, "INVx2_ASAP7_75t_R", "MY", [12.0, 10.0])
    changes = held_changes(before, synthetic(nets, cells))
    assert len(changes) == 3, changes
    assert any(change.startswith("net test_mode: pins") for change in changes), changes
    assert any(change.startswith("net rst_n_sync: wire") for change in changes), changes
    assert any(change.startswith("cell u_rep7: location") for change in changes), changes

    # Routed final databases are compared without wires
    assert len(held_changes(before, synthetic(nets, cells), wires=False)) == 2


# ------------------------------------------------------------------
# Databases of the chain
# ------------------------------------------------------------------

@pytest.mark.openroad
def test_trunk_database_keeps_held_objects(start, scratch):
    changes = held_changes(start, inspected(TRUNK, scratch, "trunk"))
    assert not changes, f"{TRUNK}:\n" + "\n".join(changes[:40])


@pytest.mark.openroad
@pytest.mark.parametrize("run", sorted(FINALS))
def test_final_database_keeps_held_objects(start, scratch, run):
    changes = held_changes(start, inspected(FINALS[run], scratch, run), wires=False)
    assert not changes, f"{FINALS[run]}:\n" + "\n".join(changes[:40])
