# ------------------------------------------------------------------
# test_latency.py  Latency table reading and interpolation
# ------------------------------------------------------------------

import json

import pytest

from support import CASES, error_parts, input_error

LATENCY = CASES / "latency"


def table(name="good.json"):
    from cuamba_cts import latency
    return latency.LatencyTable.load(LATENCY / name)


# Points of good.json at the slow corner: (20, 200), (60, 220), (140, 300).
# At the fast corner: (20, 100), (60, 108), (140, 124).

@pytest.mark.parametrize("corner, slew, mean", [
    ("slow", 20.0, 200.0), ("slow", 60.0, 220.0), ("slow", 140.0, 300.0),
    ("fast", 20.0, 100.0), ("fast", 60.0, 108.0), ("fast", 140.0, 124.0),
])
def test_table_points(corner, slew, mean):
    assert table().latency(corner, slew) == pytest.approx(mean, abs=1e-6)


@pytest.mark.parametrize("corner, slew, mean", [
    ("slow", 40.0, 210.0), ("slow", 100.0, 260.0), ("slow", 120.0, 280.0),
    ("fast", 40.0, 104.0), ("fast", 100.0, 116.0),
])
def test_interpolation_is_linear_between_points(corner, slew, mean):
    assert table().latency(corner, slew) == pytest.approx(mean, abs=1e-6)


@pytest.mark.parametrize("corner, slew, mean", [
    # below the range, slope of the first two points
    ("slow", 0.0, 190.0), ("fast", 0.0, 96.0),
    # above the range, slope of the last two points
    ("slow", 180.0, 340.0), ("fast", 180.0, 132.0),
])
def test_extrapolation_uses_end_points(corner, slew, mean):
    assert table().latency(corner, slew) == pytest.approx(mean, abs=1e-6)


@pytest.mark.parametrize("corner", ["slow", "fast"])
def test_extrapolation_flagged_at_both_ends(corner):
    # The report marks a leaf whose latency was extrapolated, so the table
    # must tell which lookups left its range.
    loaded = table()
    assert loaded.extrapolated(corner, 0.0)
    assert loaded.extrapolated(corner, 180.0)
    for slew in (20.0, 60.0, 100.0, 140.0):
        assert not loaded.extrapolated(corner, slew), slew


def test_pin_capacitance():
    loaded = table()
    assert loaded.pin_cap("slow") == pytest.approx(3.0)
    assert loaded.pin_cap("fast") == pytest.approx(2.8)


@pytest.mark.parametrize("name", [
    "two_points.json", "decreasing_slew.json", "repeated_slew.json", "wrong_format.json",
])
def test_bad_table_rejected(name):
    with pytest.raises(input_error()) as caught:
        table(name)
    error_parts(caught.value, LATENCY / name)


def test_table_without_fast_corner_rejected():
    # The configuration always has slow and fast, so a table without fast
    # lacks a configured corner, whether load or the lookup notices it.
    with pytest.raises(input_error()) as caught:
        table("missing_fast.json").latency("fast", 60.0)
    error_parts(caught.value, LATENCY / "missing_fast.json")


def named_parts(message, table_path, config_path):
    # The table is the faulty file, but a message naming the configuration
    # that points at it also identifies the input.
    try:
        return error_parts(message, table_path)
    except AssertionError:
        return error_parts(message, config_path)


def test_configured_corner_missing_from_table_rejected_by_config(config_cases):
    from cuamba_cts import config
    with pytest.raises(input_error()) as caught:
        config.load(config_cases / "config" / "latency_missing_corner.toml")
    obj, rule = named_parts(caught.value, config_cases / "latency" / "missing_fast.json",
                            config_cases / "config" / "latency_missing_corner.toml")
    assert "fast" in obj + rule


def test_target_slew_outside_table_rejected_by_config(config_cases):
    from cuamba_cts import config
    with pytest.raises(input_error()) as caught:
        config.load(config_cases / "config" / "target_outside_range.toml")
    named_parts(caught.value, config_cases / "latency" / "narrow_range.json",
                config_cases / "config" / "target_outside_range.toml")


# ------------------------------------------------------------------
# Missing fields and point order
# ------------------------------------------------------------------

POINT_FIELDS = ("slew_ps", "mean_ps", "min_ps", "max_ps")


def good_data():
    return json.loads((LATENCY / "good.json").read_text())


def written(data, folder):
    path = folder / "edited.json"
    path.write_text(json.dumps(data))
    return path


def refused(data, folder):
    from cuamba_cts import latency
    path = written(data, folder)
    with pytest.raises(input_error()) as caught:
        latency.LatencyTable.load(path)
    return error_parts(caught.value, path)


@pytest.mark.parametrize("corner", ["slow", "fast"])
def test_missing_pin_cap_named_as_missing(corner, tmp_path):
    data = good_data()
    del data["corners"][corner]["pin_cap_ff"]
    obj, rule = refused(data, tmp_path)
    assert "pin_cap_ff" in obj and corner in obj, obj
    assert "missing field" in rule, rule


@pytest.mark.parametrize("field", POINT_FIELDS)
@pytest.mark.parametrize("corner, index", [("slow", 0), ("fast", 2)])
def test_missing_point_field_named_as_missing(corner, index, field, tmp_path):
    data = good_data()
    del data["corners"][corner]["points"][index][field]
    obj, rule = refused(data, tmp_path)
    assert field in obj and corner in obj and f"[{index}]" in obj, obj
    assert "missing field" in rule, rule


@pytest.mark.parametrize("minimum, mean, maximum", [
    (221.0, 220.0, 232.0),
    (210.0, 233.0, 232.0),
    (232.0, 220.0, 210.0),
    (210.0, 200.0, 205.0),
])
def test_point_out_of_order_refused(minimum, mean, maximum, tmp_path):
    data = good_data()
    data["corners"]["slow"]["points"][1].update(min_ps=minimum, mean_ps=mean, max_ps=maximum)
    obj, rule = refused(data, tmp_path)
    assert "slow" in obj and "[1]" in obj, obj
    assert "not in order" in rule, rule


@pytest.mark.parametrize("minimum, mean, maximum", [
    (108.0, 108.0, 108.0),
    (108.0, 108.0, 120.0),
    (98.0, 108.0, 108.0),
])
def test_point_with_equal_values_accepted(minimum, mean, maximum, tmp_path):
    data = good_data()
    data["corners"]["fast"]["points"][1].update(min_ps=minimum, mean_ps=mean, max_ps=maximum)
    from cuamba_cts import latency
    loaded = latency.LatencyTable.load(written(data, tmp_path))
    assert loaded.latency("fast", 60.0) == pytest.approx(mean, abs=1e-6)
