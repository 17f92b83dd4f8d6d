#!/usr/bin/env python3
# ------------------------------------------------------------------
# picture.py  PNG of a top-level placement with its trunk
# ------------------------------------------------------------------
import argparse
import os
import shutil
import struct
import subprocess
import sys
import tempfile
import zlib
from pathlib import Path

HERE = Path(__file__).resolve().parent
SIGNATURE = b"\x89PNG\r\n\x1a\n"
GENERATOR = b"Software\x00cuamba-cts flow/picture/picture.py"


def fail(reason):
    print(f"picture.py: {reason}", file=sys.stderr)
    sys.exit(1)


def last_line(result):
    lines = [line for line in (result.stdout + result.stderr).splitlines() if line.strip()]
    return lines[-1].strip() if lines else f"exit status {result.returncode}"


def stamped(data):
    """PNG data with a tEXt chunk naming the generator, placed after IHDR."""
    chunk = struct.pack(">I", len(GENERATOR)) + b"tEXt" + GENERATOR
    chunk += struct.pack(">I", zlib.crc32(b"tEXt" + GENERATOR))
    end = len(SIGNATURE) + 8 + 13 + 4
    return data[:end] + chunk + data[end:]


def run(command, env, what):
    try:
        result = subprocess.run(command, env=dict(os.environ, **env), capture_output=True,
                                text=True, timeout=900)
    except subprocess.TimeoutExpired:
        fail(f"{what} timed out")
    except OSError as error:
        fail(f"{what} did not start: {error}")
    if result.returncode != 0:
        fail(f"{what} failed: {last_line(result)}")


def main():
    parser = argparse.ArgumentParser(prog="picture.py")
    parser.add_argument("database")
    parser.add_argument("output")
    parser.add_argument("--title", default=None)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--nets", default="", help="net name patterns added to the trunk")
    args = parser.parse_args()

    # Tools and input
    database = Path(args.database).resolve()
    output = Path(args.output).resolve()
    python = os.environ.get("PYTHON_EXE", "")
    if shutil.which("openroad") is None:
        fail("openroad is not on PATH")
    if not python or shutil.which(python) is None:
        fail("PYTHON_EXE does not name a Python with the klayout module")
    if not database.is_file():
        fail(f"{database}: no such database")
    if not output.parent.is_dir():
        fail(f"{output.parent}: no such folder")

    # Dump and draw, then rename so that a failed run leaves no PNG
    partial = output.with_name(f".{output.stem}.partial.png")
    try:
        with tempfile.TemporaryDirectory(prefix="picture.") as scratch:
            dump = Path(scratch) / "picture.json"
            run(["openroad", "-exit", "-no_init", "-no_splash", str(HERE / "dump.tcl")],
                {"PICTURE_DB": str(database), "PICTURE_JSON": str(dump),
                 "PICTURE_NETS": args.nets}, "openroad dump")
            if not dump.is_file():
                fail("openroad dump wrote no JSON")
            run([python, str(HERE / "draw.py"), str(dump), str(partial), str(args.width),
                 args.title or database.name], {}, "draw.py")

        data = partial.read_bytes() if partial.is_file() else b""
        if data[:8] != SIGNATURE or data[12:16] != b"IHDR":
            fail(f"draw.py wrote no PNG to {partial}")
        partial.write_bytes(stamped(data))
        partial.replace(output)
    finally:
        partial.unlink(missing_ok=True)
    print(f"{output}: {output.stat().st_size} bytes")


if __name__ == "__main__":
    main()
