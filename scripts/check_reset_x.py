#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys

from liberty_models import platform_libraries, write_models


def main():
    parser = argparse.ArgumentParser(description="four-state reset simulation of the RTL top")
    parser.add_argument("--simulator", required=True,
                        help="command that compiles and runs the bench in four states; the file list is appended")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl", nargs="*", help="RTL files in place of the design's own")
    parser.add_argument("--bench", default="tests/reset_x_tb.sv")
    parser.add_argument("--macros", default="sim/*.v", help="models of the SRAM macros")
    parser.add_argument("--models", help="cell models made by liberty_models.py, else made here")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if not args.platform and not args.models:
        raise SystemExit("error: set PLATFORM_DIR or give --platform")
    rtl = args.rtl or json.load(open(args.design))["files"]
    sources = rtl + sorted(glob.glob(args.macros)) + [args.bench]
    for path in sources:
        if not os.path.exists(path):
            raise SystemExit(f"error: no file {path}")
    os.makedirs(args.out, exist_ok=True)

    # kit cells instantiated in the RTL
    models = args.models
    if not models:
        models = os.path.join(args.out, "models", "cells.v")
        write_models(platform_libraries(args.platform), os.path.dirname(models), models)
    elif not os.path.exists(models):
        raise SystemExit(f"error: no cell models {models}")

    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as handle:
        for path in [models] + sources:
            handle.write(os.path.abspath(path) + "\n")
    log = os.path.join(args.out, "reset_x.log")
    with open(log, "w") as handle:
        result = subprocess.run(shlex.split(args.simulator) + [file_list], stdout=handle, stderr=subprocess.STDOUT)
    text = open(log, errors="replace").read()
    errors = [line for line in text.splitlines() if re.match(r"(ERROR|.*error:)", line)]
    for line in errors[:5]:
        print(line)
    for line in text.splitlines():
        if line.startswith("RESET X"):
            print(line)
    if result.returncode != 0 or not re.search(r"^RESET X PASS", text, re.M):
        print(f"FAIL reset simulation: exit {result.returncode}, see {log}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
