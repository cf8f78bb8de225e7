#!/usr/bin/env python3
import argparse
import os
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import kit_cells  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Run the four-state reset testbench and judge its verdict.")
    parser.add_argument("files", nargs="+", help="sources in compile order, the testbench last")
    parser.add_argument("--top", default="reset_x_tb")
    parser.add_argument("--cells", help="kit cell model directory, for a netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--label", default="rtl")
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    files = [Path(path).resolve() for path in arguments.files]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        print(f"RESET-X FAIL {arguments.label}: missing {', '.join(missing)}")
        return 1
    if arguments.cells:
        cell_file = work / "cells.v"
        kit_cells.write_models(arguments.cells, cell_file)
        files.insert(0, cell_file)
    file_list = work / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in files))

    template = os.environ.get("CHECK_SIMULATOR")
    if not template:
        print(f"RESET-X FAIL {arguments.label}: CHECK_SIMULATOR is not set")
        return 1
    command = [word.format(files=file_list, top=arguments.top) for word in shlex.split(template)]
    log_path = work / "sim.log"
    started = time.time()
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    elapsed = time.time() - started

    # A run passes only on its own PASS line, a zero exit and no miss.
    lines = log_path.read_text(errors="replace").splitlines()
    for line in lines:
        if line.startswith("RESET-X") and not line.startswith(("RESET-X PASS", "RESET-X FAIL")):
            print(line)
    verdicts = [line for line in lines if line.startswith(("RESET-X PASS", "RESET-X FAIL"))]
    passed = status == 0 and verdicts == ["RESET-X PASS"]
    print(f"RESET-X {'PASS' if passed else 'FAIL'} {arguments.label}: exit {status}, {elapsed:.1f} s, log {log_path}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
