# ------------------------------------------------------------------
# test_session_limits.py  Session threads and the failed session's log
# ------------------------------------------------------------------
import json
import threading
import time

import pytest

# Long enough that every session the pool admits is running at once
SESSION_SECONDS = 0.5


@pytest.fixture
def openroad(monkeypatch):
    from cuamba_cts import openroad as module
    monkeypatch.setattr(module, "SESSION_THREADS", module.SESSION_THREADS)
    return module


def fake_timing(openroad, monkeypatch):
    """Stand-in for the session runner that counts sessions side by side."""
    lock = threading.Lock()
    count = {"now": 0, "most": 0, "sessions": 0}

    def run(script, name, session, out_dir, kind, threads=1):
        with lock:
            count["now"] += 1
            count["sessions"] += 1
            count["most"] = max(count["most"], count["now"])
        time.sleep(SESSION_SECONDS)
        with open(session["out_json"], "w") as stream:
            json.dump({"format": "cuamba-timing/1", "mode": session["mode"],
                       "corner": session["corner"]}, stream)
        with lock:
            count["now"] -= 1
        return out_dir / f"{name}.log"

    monkeypatch.setattr(openroad, "_run", run)
    return count


@pytest.mark.parametrize("threads", [1, 2, 3, 8])
def test_timing_sessions_bounded_by_threads(config_cases, tmp_path, openroad, monkeypatch, threads):
    from cuamba_cts import config as configuration
    config = configuration.load(config_cases / "config" / "good.toml")
    count = fake_timing(openroad, monkeypatch)
    openroad.SESSION_THREADS = threads
    spef = tmp_path / "given.spef"
    spef.write_text("*SPEF\n")

    timings = openroad.time_all(config, config.design.database, tmp_path / "timing", spef=spef)

    assert len(timings) == count["sessions"] == 4
    assert count["most"] == min(threads, 4), count


@pytest.mark.parametrize("argv", [["check", "--config", "absent.toml"],
                                  ["replay", "--config", "absent.toml", "--changes", "c.tcl",
                                   "--database", "a.odb", "--output", "b.odb"],
                                  ["build", "--config", "absent.toml"]])
def test_cuamba_threads_reaches_every_command(openroad, monkeypatch, argv):
    from cuamba_cts import cli
    monkeypatch.setenv("CUAMBA_THREADS", "2")

    assert cli.main(argv) == 2
    assert openroad.SESSION_THREADS == 2


def test_threads_option_before_environment(openroad, monkeypatch):
    from cuamba_cts import cli
    monkeypatch.setenv("CUAMBA_THREADS", "2")

    assert cli.main(["build", "--config", "absent.toml", "--threads", "5"]) == 2
    assert openroad.SESSION_THREADS == 5


@pytest.mark.parametrize("value", ["0", "two", "-1"])
def test_bad_cuamba_threads_exits_2(openroad, monkeypatch, capsys, value):
    from cuamba_cts import cli
    monkeypatch.setenv("CUAMBA_THREADS", value)

    assert cli.main(["check", "--config", "absent.toml"]) == 2
    assert capsys.readouterr().err.startswith("cuamba-cts: CUAMBA_THREADS: ")


def test_session_error_names_its_log_and_last_lines(tmp_path, openroad):
    log = tmp_path / "work" / "sdc" / "sdc_func.log"
    log.parent.mkdir(parents=True)
    log.write_text("".join(f"line {number}\n" for number in range(1, 31)))

    error = openroad.SessionError("sdc_func: openroad exited with status 1", log)
    lines = str(error).splitlines()

    assert lines[0] == "sdc_func: openroad exited with status 1"
    assert lines[1] == f"log: {log.resolve()}"
    assert lines[-25:] == [f"line {number}" for number in range(6, 31)]
    assert "line 5" not in lines


def test_session_error_follows_its_folder(tmp_path, openroad):
    work = tmp_path / ".out.abc123"
    log = work / "sdc" / "sdc_func.log"
    log.parent.mkdir(parents=True)
    log.write_text("stopped\n")
    error = openroad.SessionError("sdc_func: openroad exited with status 1", log)

    kept = tmp_path / "out.failed"
    work.rename(kept)
    error.moved(work, kept)

    text = str(error)
    named = [line[len("log: "):] for line in text.splitlines() if line.startswith("log: ")]
    assert named == [str(kept.resolve() / "sdc" / "sdc_func.log")]
    assert f"working files kept in {kept.resolve()}" in text
    assert str(work) not in text
