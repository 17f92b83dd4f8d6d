# ------------------------------------------------------------------
# test_freeze.py  Manifest of the frozen test-chip sources
# ------------------------------------------------------------------
import hashlib
import shutil
import subprocess
import sys

import pytest

from support import REPO

SCRIPT = REPO / "flow" / "freeze.py"

FROZEN = {
    "rtl/swchip.sv": "module swchip;\nendmodule\n",
    "rtl/swchip_pkg.svh": "`define SWCHIP_LANES 4\n",
    "rtl/swchip.f": "swchip.sv\n",
    "rtl/cells/clock_mux.sv": "module clock_mux;\nendmodule\n",
    "flow/partition/config.mk": "export PLATFORM = asap7\n",
    "flow/partition/hdr_parser.sdc": "create_clock -name clk -period 1000 [get_ports clk]\n",
    "flow/scripts/views/latency_table.tcl": "report_checks\n",
    "flow/top/floorplan.tcl": "initialize_floorplan\n",
    "flow/chip.mk": "all:\n",
    "flow/judge/judge.tcl": "read_liberty slow.lib\n",
    "signoff/swchip.toml": "[design]\nname = \"swchip\"\n",
}

# Each in the manifest of one arrangement only
ONLY_A = {
    "flow/top/arrangement_a.csv": "instance,master,x,y\ng_parser_0,hdr_parser,100,100\n",
}
ONLY_B = {
    "flow/arrangement_b/chip_b.mk": "export ARRANGEMENT = b\n",
    "flow/arrangement_b/pkt_buffer.mk": "export CORE_UTILIZATION = 48\n",
    "flow/top/arrangement_b.csv": "instance,master,x,y\ng_parser_5,hdr_parser,900,100\n",
}

# Present in the tree but never in the manifest
OUTSIDE = {
    "flow/top/cuamba_full.toml": "[design]\n",
    "flow/partition/README.rst": "Partition flow\n",
    "flow/top/README.rst": "Top flow\n",
    "flow/judge/README.md": "Judge\n",
    "flow/partition/stamp.pyc": "\x00\x01",
    "rtl/notes.txt": "notes\n",
    "rtl/cells/spare.v": "module spare;\nendmodule\n",
    "flow/scripts/report.tcl": "report_wns\n",
    "signoff/other.toml": "[other]\n",
    "doc/specification.rst": "Specification\n",
}

HEX = set("0123456789abcdef")


def freeze(*args, cwd=None):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, args)], cwd=cwd,
                          capture_output=True, text=True, timeout=120)


def check_fails(root, *args):
    result = freeze("check", "--root", root, *args, cwd=root)
    assert result.returncode == 1, (result.returncode, result.stderr)
    return result.stderr


def check_passes(root, *args):
    result = freeze("check", "--root", root, *args, cwd=root)
    assert result.returncode == 0, result.stderr
    return result


def entries(manifest):
    """Fields of every entry line, with comment lines left out."""
    rows = []
    for line in manifest.read_text().splitlines():
        if line.startswith("#"):
            continue
        fields = line.split("  ")
        assert len(fields) == 3 and all(fields), f"entry not 'kind  name  value': {line!r}"
        rows.append(tuple(fields))
    return rows


@pytest.fixture
def root(tmp_path):
    tree = tmp_path / "chip"
    for name, text in {**FROZEN, **ONLY_A, **ONLY_B, **OUTSIDE}.items():
        path = tree / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
    return tree


@pytest.fixture
def written(root):
    result = freeze("write", "--root", root, "--no-tools", cwd=root)
    assert result.returncode == 0, result.stderr
    assert (root / "flow" / "frozen.txt").is_file()
    return root


# ------------------------------------------------------------------
# Write and check
# ------------------------------------------------------------------

def test_write_then_check_passes(written):
    check_passes(written, "--no-tools")


def test_manifest_format(written):
    manifest = written / "flow" / "frozen.txt"
    lines = manifest.read_text().splitlines()
    comments = [line for line in lines if line.startswith("#")]
    assert any("freeze.py" in line for line in comments), "header does not name the generator"

    rows = entries(manifest)
    assert {kind for kind, _, _ in rows} == {"file"}, "tool lines written under --no-tools"
    names = [name for _, name, _ in rows]
    assert len(names) == len(set(names)), "a file is listed twice"
    assert set(names) == set(FROZEN) | set(ONLY_A)

    for _, name, value in rows:
        expected = hashlib.sha256((written / name).read_bytes()).hexdigest()
        assert value == expected, name
        assert len(value) == 64 and set(value) <= HEX, name


def test_manifest_option_moves_the_manifest(root, tmp_path):
    manifest = tmp_path / "elsewhere" / "frozen.txt"
    manifest.parent.mkdir()
    result = freeze("write", "--root", root, "--manifest", manifest, "--no-tools", cwd=root)
    assert result.returncode == 0, result.stderr
    assert manifest.is_file()
    assert not (root / "flow" / "frozen.txt").exists()
    check_passes(root, "--manifest", manifest, "--no-tools")

    (root / "flow" / "chip.mk").write_text("all: top\n")
    assert "flow/chip.mk" in check_fails(root, "--manifest", manifest, "--no-tools")


# ------------------------------------------------------------------
# Differences
# ------------------------------------------------------------------

def test_changed_byte_fails_and_names_the_file(written):
    path = written / "rtl" / "cells" / "clock_mux.sv"
    data = bytearray(path.read_bytes())
    data[0] ^= 0x01
    path.write_bytes(bytes(data))
    stderr = check_fails(written, "--no-tools")
    assert "rtl/cells/clock_mux.sv" in stderr


def test_new_file_under_top_fails_and_names_it(written):
    (written / "flow" / "top" / "cts_settings.tcl").write_text("set_wire_rc -clock\n")
    stderr = check_fails(written, "--no-tools")
    assert "flow/top/cts_settings.tcl" in stderr


def test_deleted_file_fails_and_names_it(written):
    (written / "flow" / "judge" / "judge.tcl").unlink()
    stderr = check_fails(written, "--no-tools")
    assert "flow/judge/judge.tcl" in stderr


def test_each_difference_on_its_own_line(written):
    (written / "signoff" / "swchip.toml").write_text("[design]\nname = \"other\"\n")
    (written / "rtl" / "swchip.f").unlink()
    lines = check_fails(written, "--no-tools").splitlines()
    changed = [line for line in lines if "signoff/swchip.toml" in line]
    missing = [line for line in lines if "rtl/swchip.f" in line]
    assert changed and missing, lines
    assert not set(changed) & set(missing), "two differences share one line"


@pytest.mark.parametrize("name", sorted(OUTSIDE))
def test_excluded_file_changes_nothing(written, name):
    (written / name).write_text("edited after the freeze\n")
    check_passes(written, "--no-tools")
    (written / name).unlink()
    check_passes(written, "--no-tools")


def test_new_excluded_file_changes_nothing(written):
    (written / "flow" / "top" / "cuamba_full.toml").unlink()
    written_again = freeze("write", "--root", written, "--no-tools", cwd=written)
    assert written_again.returncode == 0, written_again.stderr
    (written / "flow" / "top" / "cuamba_full.toml").write_text("[design]\nperiod_ps = 1000\n")
    (written / "flow" / "top" / "cuamba_reduced.toml").write_text("[design]\n")
    check_passes(written, "--no-tools")


# ------------------------------------------------------------------
# Arrangements
# ------------------------------------------------------------------

@pytest.fixture
def both(written):
    result = freeze("write", "--root", written, "--arrangement", "b", "--no-tools", cwd=written)
    assert result.returncode == 0, result.stderr
    return written


def check_both(root):
    """Exit status and stderr of the checks of A and of B."""
    a = freeze("check", "--root", root, "--no-tools", cwd=root)
    b = freeze("check", "--root", root, "--arrangement", "b", "--no-tools", cwd=root)
    return a.returncode, b.returncode, a.stderr, b.stderr


def test_b_write_then_check_passes(written):
    manifest_a = (written / "flow" / "frozen.txt").read_bytes()
    result = freeze("write", "--root", written, "--arrangement", "b", "--no-tools", cwd=written)
    assert result.returncode == 0, result.stderr
    assert (written / "flow" / "frozen_b.txt").is_file()
    assert (written / "flow" / "frozen.txt").read_bytes() == manifest_a, \
        "B's write changed A's manifest"
    check_passes(written, "--arrangement", "b", "--no-tools")
    check_passes(written, "--no-tools")


def test_b_manifest_lists_its_own_set(both):
    rows = entries(both / "flow" / "frozen_b.txt")
    names = [name for _, name, _ in rows]
    assert len(names) == len(set(names)), "a file is listed twice"
    assert set(names) == set(FROZEN) | set(ONLY_B)
    for _, name, value in rows:
        assert value == hashlib.sha256((both / name).read_bytes()).hexdigest(), name


def test_default_arrangement_is_a(written):
    manifest = written / "flow" / "frozen.txt"
    default = manifest.read_bytes()
    result = freeze("write", "--root", written, "--arrangement", "a", "--no-tools", cwd=written)
    assert result.returncode == 0, result.stderr
    assert manifest.read_bytes() == default
    assert not (written / "flow" / "frozen_b.txt").exists()
    check_passes(written, "--arrangement", "a", "--no-tools")


def test_b_check_without_its_manifest_fails(written):
    stderr = check_fails(written, "--arrangement", "b", "--no-tools")
    assert "frozen_b.txt" in stderr


@pytest.mark.parametrize("name", sorted(ONLY_B))
def test_b_only_change_fails_b_alone(both, name):
    (both / name).write_text("edited after the freeze\n")
    status_a, status_b, stderr_a, stderr_b = check_both(both)
    assert status_a == 0, stderr_a
    assert status_b == 1 and name in stderr_b, (status_b, stderr_b)


@pytest.mark.parametrize("name", sorted(ONLY_A))
def test_a_only_change_fails_a_alone(both, name):
    (both / name).write_text("edited after the freeze\n")
    status_a, status_b, stderr_a, stderr_b = check_both(both)
    assert status_a == 1 and name in stderr_a, (status_a, stderr_a)
    assert status_b == 0, stderr_b


@pytest.mark.parametrize("name", sorted(FROZEN))
def test_shared_change_fails_both(both, name):
    (both / name).write_text("edited after the freeze\n")
    status_a, status_b, stderr_a, stderr_b = check_both(both)
    assert status_a == 1 and name in stderr_a, (status_a, stderr_a)
    assert status_b == 1 and name in stderr_b, (status_b, stderr_b)


def test_new_file_under_arrangement_b_is_not_in_b_manifest(both):
    name = "flow/arrangement_b/hdr_parser.mk"
    (both / name).write_text("export CORE_UTILIZATION = 56\n")
    status_a, status_b, stderr_a, stderr_b = check_both(both)
    assert status_a == 0, stderr_a
    assert status_b == 1, stderr_b
    lines = [line for line in stderr_b.splitlines() if name in line]
    assert lines and all("not in the manifest" in line for line in lines), stderr_b


def test_deleted_b_only_file_fails_b_alone(both):
    name = "flow/arrangement_b/chip_b.mk"
    (both / name).unlink()
    status_a, status_b, stderr_a, stderr_b = check_both(both)
    assert status_a == 0, stderr_a
    assert status_b == 1 and name in stderr_b, (status_b, stderr_b)


# ------------------------------------------------------------------
# Bad manifest
# ------------------------------------------------------------------

@pytest.mark.parametrize("line", [
    "file rtl/extra.sv 00",
    "file  rtl/extra.sv",
    "bogus  rtl/extra.sv  " + "0" * 64,
    "this line is not an entry",
])
def test_unparsed_line_fails(written, line):
    manifest = written / "flow" / "frozen.txt"
    manifest.write_text(manifest.read_text() + line + "\n")
    stderr = check_fails(written, "--no-tools")
    assert "frozen.txt" in stderr


def test_missing_manifest_fails(written):
    (written / "flow" / "frozen.txt").unlink()
    stderr = check_fails(written, "--no-tools")
    assert "frozen.txt" in stderr


@pytest.mark.parametrize("text", ["", "# written by flow/freeze.py\n"])
def test_empty_manifest_fails(written, text):
    (written / "flow" / "frozen.txt").write_text(text)
    stderr = check_fails(written, "--no-tools")
    assert "frozen.txt" in stderr


# ------------------------------------------------------------------
# Tool versions
# ------------------------------------------------------------------

def test_tool_versions_are_written_and_checked(root):
    # The suite runs where the tools are installed, so a missing one fails here.
    for tool in ("openroad", "yosys"):
        assert shutil.which(tool), f"{tool} is not on PATH"

    result = freeze("write", "--root", root, cwd=root)
    assert result.returncode == 0, result.stderr
    manifest = root / "flow" / "frozen.txt"
    tools = {name: value for kind, name, value in entries(manifest) if kind == "tool"}
    assert set(tools) == {"openroad", "yosys", "orfs"}, tools
    assert all(value.strip() for value in tools.values()), tools
    check_passes(root)

    text = manifest.read_text()
    edited = [f"tool  openroad  not-{tools['openroad']}" if line.startswith("tool  openroad  ")
              else line for line in text.splitlines()]
    manifest.write_text("\n".join(edited) + "\n")
    assert "openroad" in check_fails(root)
    check_passes(root, "--no-tools")
