import argparse
import json
import os
import re
import shutil
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import simulation


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design description with the RTL file list")
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--kit-cells", required=True)
    parser.add_argument("--case", help="patch applied to the copy of the RTL")
    parser.add_argument("--simulate", required=True, help="command with {files} and {top}")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    label = "four-state reset"

    # RTL COPY
    # The run reads a copy, so that a case can change it.
    try:
        with open(args.design) as handle:
            sources = json.load(handle)["files"]
        copy = os.path.join(args.out, "rtl")
        shutil.rmtree(copy, ignore_errors=True)
        copied = []
        for source in sources + args.model:
            target = os.path.join(copy, source)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copyfile(source, target)
            copied.append(target)
        if args.case:
            patched = subprocess.run(["patch", "-p1", "-d", copy, "-i", os.path.abspath(args.case)],
                                     capture_output=True, text=True)
            print(patched.stdout.strip())
            if patched.returncode != 0:
                print(f"FAIL  {label}: the case {args.case} does not apply: {patched.stderr.strip()}")
                return 1
        cells = simulation.write(args.kit_cells, os.path.join(args.out, "cells.v"))
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL  {label}: {error}")
        return 1

    bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "fourstate_tb.sv")
    files = os.path.join(args.out, "files.f")
    with open(files, "w") as handle:
        handle.write("\n".join(cells + copied + [bench]) + "\n")

    # SIMULATION
    command = args.simulate.format(files=files, top="fourstate_tb")
    log_path = os.path.join(args.out, "simulation.log")
    status = simulation.run(command, log_path, args.timeout)
    with open(log_path) as log:
        text = log.read()
    for line in text.splitlines():
        if line.startswith(("READ", "UNKNOWN")):
            print(f"      {line}")

    summary = re.search(r"^FOURSTATE (\d+) clk samples, (\d+) pclk samples, (\d+) unknown$", text, re.M)
    if status != 0 or not summary:
        print(f"FAIL  {label}: the simulation did not finish ({status}); see {log_path}")
        return 1
    clk_samples, pclk_samples, unknown = (int(value) for value in summary.groups())
    reads = len(re.findall(r"^READ ", text, re.M))
    if clk_samples < 500 or pclk_samples < 40 or reads != 3:
        print(f"FAIL  {label}: too short a run ({clk_samples} clk and {pclk_samples} pclk samples, {reads} reads)")
        return 1
    if unknown:
        print(f"FAIL  {label}: {unknown} samples of the control outputs unknown after reset")
        return 1
    print(f"PASS  {label}: control outputs known in {clk_samples} clk and {pclk_samples} pclk cycles after reset, "
          f"{reads} APB reads")
    return 0


if __name__ == "__main__":
    # A crash fails the check with its reason.
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL  four-state reset: {type(error).__name__}: {error}")
        sys.exit(1)
