# ------------------------------------------------------------------
# test_sessions.py  Session threads and failed sessions on the small case
# ------------------------------------------------------------------
import os
import re
import shutil
from pathlib import Path

import pytest

from support import config_copy, run_cli

pytestmark = pytest.mark.openroad

STOPPED = "stand-in openroad: sdc_check.tcl stopped"


def wrapped_openroad(folder, body):
    """An openroad first on PATH that runs body around the real one."""
    real = shutil.which("openroad")
    assert real, "openroad is not on PATH"
    bin_folder = folder / "bin"
    bin_folder.mkdir()
    script = bin_folder / "openroad"
    script.write_text("#!/bin/sh\n" + body.replace("REAL", real))
    script.chmod(0o755)
    return f"{bin_folder}{os.pathsep}{os.environ['PATH']}"


def failing_sdc_check(folder):
    # Every SDC check session fails after a line in its log, and the other
    # sessions run as usual.
    return wrapped_openroad(folder, f"""for arg in "$@"; do
  case "$arg" in
    */sdc_check.tcl) echo "{STOPPED}"; exit 1 ;;
  esac
done
exec REAL "$@"
""")


def named_log(message):
    found = re.findall(r"^log: (.+)$", message, re.M)
    assert len(found) == 1, f"no single log line in {message!r}"
    return Path(found[0])


def test_build_names_the_kept_log(small, scratch, monkeypatch):
    out = scratch / "out"
    config = config_copy(small / "config.toml", scratch / "config.toml", output=str(out))
    monkeypatch.setenv("PATH", failing_sdc_check(scratch))

    result = run_cli("build", "--config", config)

    assert result.returncode == 3, (result.returncode, result.stderr[-2000:])
    kept = scratch / "out.failed"
    log = named_log(result.stderr)
    assert log.is_file(), f"the message names {log}, which does not exist"
    assert log.resolve().is_relative_to(kept.resolve()), log
    assert STOPPED in log.read_text()
    assert f"working files kept in {kept.resolve()}" in result.stderr
    assert not out.exists()
    assert not [item.name for item in scratch.iterdir() if item.name.startswith(".out.")]


def test_check_keeps_the_failed_session_log(small, scratch, monkeypatch):
    config = config_copy(small / "config.toml", scratch / "config.toml",
                         output=str(scratch / "out"))
    monkeypatch.setenv("PATH", failing_sdc_check(scratch))

    result = run_cli("check", "--config", config)

    assert result.returncode == 3, (result.returncode, result.stderr[-2000:])
    log = named_log(result.stderr)
    try:
        assert log.is_file(), f"the message names {log}, which does not exist"
        assert STOPPED in log.read_text()
        assert re.search(rf"^working files kept in {re.escape(str(log.parents[1]))}$",
                         result.stderr, re.M), result.stderr
    finally:
        if log.parent.parent.name.startswith("cuamba-check-"):
            shutil.rmtree(log.parent.parent, ignore_errors=True)
    assert not (scratch / "out").exists()


def sessions_at_once(record):
    """Most sessions that ran at the same time, from start and end lines."""
    events = []
    for line in record.read_text().splitlines():
        kind, _, stamp = line.split()
        events.append((float(stamp), 0 if kind == "end" else 1))
    assert events, f"{record} is empty"
    running = most = 0
    for _, kind in sorted(events):
        running += 1 if kind else -1
        most = max(most, running)
    return most


@pytest.mark.parametrize("threads", [1, 2])
def test_check_sessions_bounded_by_cuamba_threads(small, scratch, monkeypatch, threads):
    record = scratch / "sessions.txt"
    path = wrapped_openroad(scratch, f"""echo "start $$ $(date +%s.%N)" >> {record}
REAL "$@"
status=$?
echo "end $$ $(date +%s.%N)" >> {record}
exit $status
""")
    config = config_copy(small / "config.toml", scratch / "config.toml",
                         output=str(scratch / "out"))
    monkeypatch.setenv("PATH", path)
    monkeypatch.setenv("CUAMBA_THREADS", str(threads))

    result = run_cli("check", "--config", config)

    assert result.returncode == 0, result.stderr[-2000:]
    # the dump, then one SDC check for each of the two modes
    assert len(record.read_text().splitlines()) == 6
    assert sessions_at_once(record) == threads
