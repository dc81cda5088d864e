import argparse
import os
import re
import shutil
import signal
import subprocess
import sys

HEADER = re.compile(r"^(?://\s*)?(checker|run):\s*(.+?)\s*$", re.M)
REPORT = re.compile(r"^BENCH FAIL invariant (\w+):", re.M)


# The command runs in its own process group, so that a time-out ends the
# simulator too and not only its shell.
def run(command, log_path, timeout):
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, shell=True, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return f"time-out after {timeout} s"


def read_case(path):
    with open(path) as handle:
        fields = dict(HEADER.findall(handle.read()))
    if "checker" not in fields or "run" not in fields:
        raise ValueError(f"{path} names no checker or no run")
    return fields["checker"], fields["run"]


# One case: a copy of the RTL with the case's patch, or the RTL with the case's
# force file, built and run once in each simulator.
def check_case(case, args):
    name = os.path.splitext(os.path.basename(case))[0]
    label = f"{name} ({case})"
    try:
        checker, plusargs = read_case(case)
    except (OSError, ValueError) as error:
        return [f"FAIL  {label}: {error}"]

    folder = os.path.join(args.out, name)
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree("rtl", os.path.join(folder, "rtl"))
    if case.endswith(".patch"):
        patched = subprocess.run(["patch", "-p1", "-d", folder, "-i", os.path.abspath(case)],
                                 capture_output=True, text=True)
        if patched.returncode != 0:
            return [f"FAIL  {label}: the patch does not apply: {patched.stderr.strip() or patched.stdout.strip()}"]

    with open(args.files) as handle:
        sources = [line.strip() for line in handle if line.strip()]
    sources = [os.path.join(folder, source) if source.startswith("rtl/") else os.path.expandvars(source)
               for source in sources]
    if case.endswith(".sv"):
        sources.insert(sources.index("tb/bre_tb.sv"), case)
    files = os.path.join(folder, "files.f")
    with open(files, "w") as handle:
        handle.write("\n".join(sources) + "\n")

    results = []
    build = (f"verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module bre_tb "
             f"-f {files} -j {args.threads} -o bench -Mdir {folder}/obj")
    commands = [("verilator", f"{folder}/obj/bench {plusargs} +period_ns=0.888", build)]
    if args.simulate:
        commands.append(("simulator", args.simulate.format(files=files, top="bre_tb") + f" {plusargs} +period_ns=0.888",
                         None))

    for simulator, command, prepare in commands:
        if prepare:
            status = run(prepare, os.path.join(folder, f"{simulator}_build.log"), args.timeout)
            if status != 0:
                results.append(f"FAIL  {label}, {simulator}: the build failed ({status}); "
                               f"see {folder}/{simulator}_build.log")
                continue
        log_path = os.path.join(folder, f"{simulator}.log")
        status = run(command, log_path, args.timeout)
        with open(log_path) as log:
            text = log.read()
        reports = REPORT.findall(text)
        if isinstance(status, str):
            results.append(f"FAIL  {label}, {simulator}: {status}; see {log_path}")
        elif not reports:
            results.append(f"FAIL  {label}, {simulator}: no checker fired (exit {status}); see {log_path}")
        elif reports[0] != checker:
            results.append(f"FAIL  {label}, {simulator}: {reports[0]} fired first, not {checker}; see {log_path}")
        elif status == 0 or re.search(r"^BENCH PASS$", text, re.M):
            results.append(f"FAIL  {label}, {simulator}: {checker} fired but the run passed; see {log_path}")
        else:
            first = next(line for line in text.splitlines() if REPORT.match(line))
            results.append(f"PASS  {label}, {simulator}: {first}")
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--files", default="tb/bre_tb.f", help="the bench's file list")
    parser.add_argument("--simulate", help="a second simulator's command with {files} and {top}")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--out", required=True)
    parser.add_argument("cases", nargs="+")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    passed = 0
    failed = 0
    for case in args.cases:
        for line in check_case(case, args):
            print(line, flush=True)
            if line.startswith("PASS"):
                passed += 1
            else:
                failed += 1
    print(f"invariants: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    # A crash fails the check with its reason.
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL  invariant cases: {type(error).__name__}: {error}")
        sys.exit(1)
