#!/usr/bin/env python3
# ------------------------------------------------------------------
# reset_reach.py  Where each partition's rst_n input reaches in B
# ------------------------------------------------------------------
# In arrangement B every partition registers rst_n in its reset stage,
# and only the lane port is gated by rst_n itself (swchip datasheet,
# section 8.3). A path from rst_n to any other register would be timed
# from the root synchronizer across the die, although the stage holds it
# at the release edge. This check elaborates each kind with Yosys, follows
# rst_n forward through logic up to the first register or SRAM, and fails
# where it reaches a register other than the reset stage's or an output
# other than the kind's lane port.
#
# Exit status: 0 every kind as expected, 1 a kind reaches more, 2 the check
# could not run.

import argparse
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
# The chip's file list, which tb/run.sh reads too, taken from --rtl
FILE_LIST = ROOT / "rtl" / "swchip.f"
# Outputs that rst_n may reach without a register: the lane ports
LANE_PORTS = {"hdr_parser": {"in_ready"}, "pkt_buffer": {"out_valid"}, "out_sched": set()}
STAGE = re.compile(r"(^|[.$])u_reset_stage\.")
BUILDS = {"reduced": ["-D", "SWCHIP_REDUCED"], "full": []}
DROPS = {"": [], "drop": ["-D", "SWCHIP_PARSER_DROP"]}


def broken(message):
    print(f"reset_reach: {message}", file=sys.stderr)
    sys.exit(2)


def stubs(models):
    """Black boxes of the SRAMs with the ports of the testbench's models."""
    text = models.read_text()
    found = re.findall(r"^module\s+(\w+)\s*\((.*?)\);", text, re.S | re.M)
    if not found:
        broken(f"no module in {models}")
    names = [name for name, _ in found]
    body = "".join(f"(* blackbox *)\nmodule {name} ({ports});\nendmodule\n\n" for name, ports in found)
    return names, body


def reach(sources, kind, defines, srams, work):
    """Register names and output names that rst_n reaches."""
    regs, outs = work / "regs.txt", work / "outs.txt"
    for path in (regs, outs):
        if path.exists():
            path.unlink()
    stops = "".join(f":-{name}[rd_out]" for name in srams)
    files = " ".join(str(path) for path in [work / "srams.sv"] + sources)
    script = work / "reach.ys"
    script.write_text(
        f"read_slang -D SWCHIP_ARRANGEMENT_B {' '.join(defines)} {files} --top {kind}\n"
        f"hierarchy -top {kind}\n"
        "proc\nflatten\nopt -fast\nmemory\nopt -fast\ndffunmap\nopt_clean\n"
        f"select -set cone w:rst_n %co*:-$dff[Q]{stops}\n"
        f"select -write {regs} @cone t:$dff {' '.join(f't:{name}' for name in srams)} "
        f"{'%u ' * len(srams)}%i\n"
        f"select -write {outs} @cone o:* %i\n")
    log = work / f"{kind}.log"
    with open(log, "w") as handle:
        status = subprocess.run(["yosys", "-q", "-s", str(script)], stdout=handle,
                                stderr=subprocess.STDOUT).returncode
    if status != 0 or not regs.exists() or not outs.exists():
        broken(f"Yosys failed on {kind} {' '.join(defines)} (status {status}), see {log}")
    prefix = f"{kind}/"
    names = []
    for path in (regs, outs):
        lines = [line.strip() for line in path.read_text().splitlines() if line.strip()]
        for line in lines:
            if not line.startswith(prefix):
                broken(f"unparsed line in {path}: {line!r}")
        names.append([line[len(prefix):] for line in lines])
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="RTL folder (default: rtl/)")
    parser.add_argument("--work", type=Path, help="scratch folder (default: a temporary one)")
    args = parser.parse_args()

    if shutil.which("yosys") is None:
        broken("yosys is not on PATH")
    names = [Path(line.strip()).name for line in FILE_LIST.read_text().splitlines()
             if line.strip() and not line.lstrip().startswith("#")]
    sources = [args.rtl / name for name in names]
    for path in sources:
        if not path.is_file():
            broken(f"{path} is missing")
    srams, body = stubs(ROOT / "tb" / "fakeram_models.sv")

    work = args.work or Path(tempfile.mkdtemp(prefix="reset_reach."))
    work.mkdir(parents=True, exist_ok=True)
    (work / "srams.sv").write_text(body)

    failed = 0
    checked = 0
    for build, build_defines in BUILDS.items():
        for drop, drop_defines in DROPS.items():
            for kind, lane in LANE_PORTS.items():
                # The drop changes the parser alone
                if drop and kind != "hdr_parser":
                    continue
                label = f"{build} B{' drop' if drop else ''} {kind}"
                regs, outs = reach(sources, kind, build_defines + drop_defines, srams, work)
                stage = [name for name in regs if STAGE.search(name)]
                others = [name for name in regs if not STAGE.search(name)]
                extra = sorted(set(outs) - lane)
                checked += 1
                if not stage:
                    print(f"FAIL {label}: rst_n reaches no reset stage register")
                    failed += 1
                elif others or extra:
                    print(f"FAIL {label}: rst_n reaches {len(others)} registers or SRAMs beyond "
                          f"the stage (first: {', '.join(others[:3]) or 'none'}) and outputs "
                          f"{', '.join(extra) or 'none'} beyond the lane port")
                    failed += 1
                else:
                    print(f"ok   {label}: the stage and {', '.join(sorted(outs)) or 'no output'}")
    if args.work is None:
        shutil.rmtree(work, ignore_errors=True)
    print(f"reset_reach: {checked - failed} of {checked} kinds as expected")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
