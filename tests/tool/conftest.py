# ------------------------------------------------------------------
# conftest.py  Fixtures of the OpenROAD tests on the small case
# ------------------------------------------------------------------
import os
import re
import shutil

import pytest

from small_runs import build_small, refine_small
from support import (SCRATCH, SMALL_BUILD, SMALL_EXIT_STATUS, check_exit_status,
                     require_small_case)


def running(pid):
    try:
        os.kill(pid, 0)
    except ProcessLookupError:
        return False
    except PermissionError:
        return True
    return True


@pytest.fixture(scope="session")
def run_folder():
    """Scratch folder of this pytest run, so that runs side by side never share one.

    Folders of runs whose process has ended are removed first.
    """
    root = SCRATCH / "tool"
    root.mkdir(parents=True, exist_ok=True)
    for old in root.glob("run_*"):
        pid = old.name[len("run_"):]
        if pid.isdigit() and int(pid) != os.getpid() and not running(int(pid)):
            shutil.rmtree(old, ignore_errors=True)
    folder = root / f"run_{os.getpid()}"
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir()
    return folder


@pytest.fixture
def scratch(request, run_folder):
    name = re.sub(r"[^A-Za-z0-9_.-]+", "_", request.node.name)
    folder = run_folder / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    return folder


@pytest.fixture(scope="session")
def small():
    require_small_case()
    return SMALL_BUILD


@pytest.fixture(scope="session")
def built(small, run_folder):
    return build_small(small / "config.toml", run_folder / "small_build")


@pytest.fixture
def built_ok(built):
    check_exit_status("build", built.result)
    return built


# ------------------------------------------------------------------
# Flow routing and the last refine round
# ------------------------------------------------------------------

@pytest.fixture(scope="session")
def refined(built, run_folder):
    check_exit_status("build", built.result)
    return refine_small(built, run_folder / "small_refine", (SMALL_EXIT_STATUS["refine"],))
