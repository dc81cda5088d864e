#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import windows

CORNERS = {"slow": "SS", "fast": "FF"}


def fail(message):
    print(f"FAIL  RAM clock: {message}")
    sys.exit(1)


def pairs(entries, what):
    found = {}
    for entry in entries:
        if "=" not in entry:
            fail(f"{what} '{entry}' is not CORNER=VALUE")
        corner, value = entry.split("=", 1)
        found[corner] = value
    for corner in CORNERS:
        if not found.get(corner, "").split():
            fail(f"no {what} for the {corner} corner")
    return found


def main():
    parser = argparse.ArgumentParser(description="Hold every RAM clock pin of the routed slice to its window.")
    design = parser.add_mutually_exclusive_group(required=True)
    design.add_argument("--netlist", help="routed netlist")
    design.add_argument("--def", dest="def_file", help="routed DEF, read with the --lef files")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--spef", action="append", default=[], help="CORNER=FILE")
    parser.add_argument("--liberty", action="append", default=[], help="CORNER=FILES")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--window", required=True, help="document that holds the RAM clock window table")
    parser.add_argument("--macro", default="fakeram7_64x256")
    parser.add_argument("--count", type=int, required=True, help="RAMs expected")
    parser.add_argument("--run", required=True, help="command that runs the timing script")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    try:
        table = windows.read_table(args.window, "RAM clock window")
        window = {corner: windows.bounds(table, name) for corner, name in CORNERS.items()}
    except windows.WindowError as error:
        fail(f"{args.window}: {error}")
    spef = pairs(args.spef, "SPEF")
    liberty = pairs(args.liberty, "Liberty")
    inputs = [args.sdc] + list(spef.values()) + [args.netlist or args.def_file] + args.lef
    inputs += [library for files in liberty.values() for library in files.split()]
    for path in inputs:
        if not os.path.isfile(path):
            fail(f"no input {path}")

    rows = []
    means = {}
    for corner in CORNERS:
        out = os.path.join(args.out, corner)
        os.makedirs(out, exist_ok=True)
        env = dict(os.environ, RAM_CLOCK_CORNER=corner, RAM_CLOCK_OUT=out, RAM_CLOCK_LIBERTY=liberty[corner],
                   RAM_CLOCK_SPEF=spef[corner], RAM_CLOCK_SDC=args.sdc, RAM_CLOCK_MACRO=args.macro)
        if args.def_file:
            env.update(RAM_CLOCK_DEF=args.def_file, RAM_CLOCK_LEF=" ".join(args.lef))
        else:
            env["RAM_CLOCK_NETLIST"] = args.netlist
        result_file = os.path.join(out, "arrivals.txt")
        if os.path.exists(result_file):
            os.remove(result_file)
        log = os.path.join(out, "ram_clock.log")
        try:
            with open(log, "w") as handle:
                result = subprocess.run(shlex.split(args.run), env=env, stdout=handle,
                                        stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail(f"{corner} timed out after {args.timeout} s ({log})")
        if result.returncode != 0 or not os.path.isfile(result_file):
            fail(f"{corner} did not finish (exit {result.returncode}, {log})")

        with open(result_file) as handle:
            lines = handle.read().splitlines()
        head = re.fullmatch(r"corner (\S+) registers (\d+) mean_ps (\S+)", lines[0] if lines else "")
        if not head or head.group(1) != corner or int(head.group(2)) == 0:
            fail(f"{corner}: unreadable first line in {result_file}")
        mean = float(head.group(3))
        means[corner] = (int(head.group(2)), mean)
        for line in lines[1:]:
            match = re.fullmatch(r"ram (\S+) arrival_ps (\S+) offset_ps (\S+)", line)
            if not match:
                fail(f"{corner}: unparsed line in {result_file}: {line}")
            rows.append((corner, match.group(1), float(match.group(2)), mean, float(match.group(3))))
        found = sum(1 for row in rows if row[0] == corner)
        if found != args.count:
            fail(f"{corner}: {found} RAMs found, {args.count} expected")

    lines = [f"{corner} window: {early:+.1f} to {late:+.1f} ps from the registers' mean ({args.window})"
             for corner, (early, late) in window.items()]
    lines.append("corner  RAM                                    arrival     mean   offset  (ps)")
    misses = []
    for corner, ram, arrival, mean, offset in rows:
        early, late = window[corner]
        inside = early <= offset <= late
        if not inside:
            misses.append((corner, ram, offset))
        lines.append(f"{corner:6}  {ram:38} {arrival:8.1f} {mean:8.1f} {offset:+8.1f}{'' if inside else '  outside'}")
    for corner, (count, mean) in means.items():
        lines.append(f"{corner}: mean of {count} flip-flops {mean:.1f} ps")
    summary = "\n".join(lines)
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write(summary + "\n")
    print(summary)

    def excess(corner, offset):
        early, late = window[corner]
        return max(early - offset, offset - late)

    if misses:
        corner, ram, offset = max(misses, key=lambda miss: excess(miss[0], miss[2]))
        print(f"FAIL  RAM clock: {len(misses)} of {len(rows)} RAM clock pins outside the window, "
              f"worst {ram} at {corner} {offset:+.1f} ps, {excess(corner, offset):.1f} ps outside")
        sys.exit(1)
    spans = ", ".join(f"{corner} {min(row[4] for row in rows if row[0] == corner):+.1f} to "
                      f"{max(row[4] for row in rows if row[0] == corner):+.1f} ps" for corner in CORNERS)
    print(f"PASS  RAM clock: {len(rows)} RAM clock pins inside the window ({spans})")


if __name__ == "__main__":
    main()
