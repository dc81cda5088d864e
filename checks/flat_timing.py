#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import windows

CORNER_NAMES = {"slow": ("SS", "WC", "slow"), "fast": ("FF", "BC", "fast")}
MODES = ("func", "shift")
WINDOW_ROWS = {"launch": "launching register", "capture": "capturing register",
               "skew": "capturing less launching register"}
PORT_LINE = re.compile(r"interface (\S+) (\S+) (in|out) pins (\d+) spine (\d+) (\S+) (\S+) (\S+) (\S+) (\S+) "
                       r"slice (\d+) (\S+) (\S+) (\S+) (\S+) (\S+)")


def fail(message):
    print(f"FAIL  flat timing: {message}")
    sys.exit(1)


def one_file(pattern, what):
    found = sorted(glob.glob(pattern))
    if len(found) != 1:
        fail(f"expected one {what} ({pattern}), found {len(found)}")
    return found[0]


def corner_spef(folder, corner):
    spefs = glob.glob(os.path.join(folder, "parasitics", "*.spef"))
    matches = [spef for spef in spefs
               if any(name.lower() in os.path.basename(spef).lower() for name in CORNER_NAMES[corner])]
    if len(matches) != 1:
        fail(f"expected one {corner} SPEF in {folder}/parasitics, found {len(matches)}")
    return matches[0]


def signoff_slacks(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        fail(f"no sign-off report {path}")
    with open(path) as report:
        figures = json.load(report).get("figures", {})
    return figures


def signoff_slack(figures, side, mode, corner):
    for name in CORNER_NAMES[corner]:
        key = f"{side}_slack_{mode}_{name}_ns"
        if key in figures:
            return 1000.0 * figures[key]
    return None


def main():
    parser = argparse.ArgumentParser(description="Time both levels flat and compare with their sign-off slacks.")
    parser.add_argument("--slice", required=True, help="the slice's sign-off output folder")
    parser.add_argument("--top", required=True, help="the top's sign-off output folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", required=True, help="command that runs the timing script")
    parser.add_argument("--liberty", action="append", default=[], help="CORNER=FILES")
    parser.add_argument("--sdc-folder", default="constraints")
    parser.add_argument("--window", required=True, help="document that holds the port register window table")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    try:
        table = windows.read_table(args.window, "Port register window")
        window = {role: windows.bounds(table, label) for role, label in WINDOW_ROWS.items()}
    except windows.WindowError as error:
        fail(f"{args.window}: {error}")
    liberty = dict(entry.split("=", 1) for entry in args.liberty)
    for corner in CORNER_NAMES:
        if not liberty.get(corner, "").split():
            fail(f"no Liberty files for the {corner} corner")

    slice_netlist = one_file(os.path.join(args.slice, "layout", "final.v"), "slice netlist")
    top_netlist = one_file(os.path.join(args.top, "layout", "final.v"), "top netlist")
    slice_figures = signoff_slacks(args.slice)
    top_figures = signoff_slacks(args.top)

    rows = []
    for corner in CORNER_NAMES:
        slice_spef = corner_spef(args.slice, corner)
        top_spef = corner_spef(args.top, corner)
        for mode in MODES:
            out = os.path.join(args.out, f"{mode}_{corner}")
            os.makedirs(out, exist_ok=True)
            env = dict(os.environ, FLAT_CORNER=corner, FLAT_MODE=mode, FLAT_OUT=out,
                       FLAT_LIBERTY=liberty[corner], FLAT_SLICE_NETLIST=slice_netlist,
                       FLAT_TOP_NETLIST=top_netlist, FLAT_SLICE_SPEF=slice_spef, FLAT_TOP_SPEF=top_spef,
                       FLAT_SDC_FOLDER=args.sdc_folder)
            for stale in ("slack.txt", "ports.txt"):
                if os.path.exists(os.path.join(out, stale)):
                    os.remove(os.path.join(out, stale))
            log = os.path.join(out, "flat.log")
            try:
                with open(log, "w") as handle:
                    result = subprocess.run(shlex.split(args.run), env=env, stdout=handle,
                                            stderr=subprocess.STDOUT, timeout=args.timeout)
            except subprocess.TimeoutExpired:
                fail(f"{mode} {corner} timed out after {args.timeout} s ({log})")
            slack_file = os.path.join(out, "slack.txt")
            if result.returncode != 0 or not os.path.isfile(slack_file):
                fail(f"{mode} {corner} did not finish (exit {result.returncode}, {log})")
            with open(slack_file) as handle:
                match = re.fullmatch(r"corner \S+ mode \S+ setup_ps (\S+) hold_ps (\S+)\s*", handle.read())
            if not match:
                fail(f"{mode} {corner}: unreadable {slack_file}")
            setup, hold = (float(value) for value in match.groups())
            rows.append((mode, corner, setup, hold,
                         signoff_slack(top_figures, "setup", mode, corner), signoff_slack(top_figures, "hold", mode, corner),
                         signoff_slack(slice_figures, "setup", mode, corner), signoff_slack(slice_figures, "hold", mode, corner)))

    def shown(value):
        return "none" if value is None else f"{value:.1f}"

    lines = ["mode   corner  flat setup  flat hold  top setup  top hold  slice setup  slice hold  (ps)"]
    for mode, corner, setup, hold, top_setup, top_hold, slice_setup, slice_hold in rows:
        lines.append(f"{mode:6} {corner:6} {setup:11.1f} {hold:10.1f} {shown(top_setup):>10} {shown(top_hold):>9} "
                     f"{shown(slice_setup):>12} {shown(slice_hold):>11}")
    summary = "\n".join(lines)
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write(summary + "\n")
    print(summary)

    worst_setup = min(row[2] for row in rows)
    worst_hold = min(row[3] for row in rows)
    verdict = "PASS" if worst_setup >= 0 and worst_hold >= 0 else "FAIL"
    print(f"{verdict}  flat timing: worst setup {worst_setup:.1f} ps, worst hold {worst_hold:.1f} ps "
          f"over {len(rows)} corner and mode sessions")
    ports_pass = port_registers(args.out, window)
    sys.exit(0 if verdict == "PASS" and ports_pass else 1)


def port_registers(out, window):
    """Clock arrivals at the registers of every slice interface against the window; True when all are inside."""
    rows = []
    for corner in CORNER_NAMES:
        path = os.path.join(out, f"func_{corner}", "ports.txt")
        if not os.path.isfile(path):
            fail(f"func {corner} wrote no {path}")
        with open(path) as handle:
            lines = handle.read().splitlines()
        head = re.fullmatch(r"corner (\S+) registers (\d+) mean_ps (\S+)", lines[0] if lines else "")
        if not head or head.group(1) != corner or int(head.group(2)) == 0:
            fail(f"unreadable first line in {path}")
        mean = float(head.group(3))
        found = 0
        for line in lines[1:]:
            match = PORT_LINE.fullmatch(line)
            if not match:
                fail(f"unparsed line in {path}: {line}")
            slice_name, interface, direction = match.group(1, 2, 3)
            spine = [float(value) - mean for value in match.group(6, 7, 8)]
            inside = [float(value) - mean for value in match.group(12, 13, 14)]
            spine_names = match.group(9, 10)
            inside_names = match.group(15, 16)
            launch, capture = (spine, inside) if direction == "in" else (inside, spine)
            launch_names, capture_names = ((spine_names, inside_names) if direction == "in"
                                           else (inside_names, spine_names))
            skew = (capture[0] - launch[2], capture[2] - launch[0])
            misses = []
            details = []
            for role, (low, _, high), names in (("launch", launch, launch_names),
                                                ("capture", capture, capture_names)):
                early, late = window[role]
                if low < early or high > late:
                    misses.append(role)
                if low < early:
                    details.append(f"{role} {low:+.1f} ps at {names[0]}")
                if high > late:
                    details.append(f"{role} {high:+.1f} ps at {names[1]}")
            if skew[0] < window["skew"][0] or skew[1] > window["skew"][1]:
                misses.append("skew")
            rows.append((corner, mean, slice_name, interface, direction, int(match.group(5)), spine,
                         int(match.group(11)), inside, skew, misses, details))
            found += 1
        if found != 20:
            fail(f"{path} holds {found} interfaces, not 20 (4 slices of 5)")

    lines = ["window (ps from the mean): " + ", ".join(
        f"{WINDOW_ROWS[role]} {early:+.0f} to {late:+.0f}" for role, (early, late) in window.items()),
        "corner  mean   slice     interface  dir   spine regs  from mean           slice regs  from mean"
        "           skew  (ps)"]
    for (corner, mean, slice_name, interface, direction, spine_count, spine, slice_count, inside, skew, misses,
         details) in rows:
        lines.append(f"{corner:6} {mean:6.1f}  {slice_name:9} {interface:10} {direction:4} {spine_count:6}  "
                     f"{spine[0]:+6.1f} {spine[1]:+6.1f} {spine[2]:+6.1f} {slice_count:10}  "
                     f"{inside[0]:+6.1f} {inside[1]:+6.1f} {inside[2]:+6.1f}  {skew[0]:+6.1f} {skew[1]:+6.1f}"
                     + (f"  outside: {' '.join(misses)}" if misses else ""))
        lines.extend(f"        {detail}" for detail in details)
    lines.append("(from mean: least, mean and greatest offset of the side's registers; skew: capturing less "
                 "launching, least and greatest)")
    table = "\n".join(lines)
    with open(os.path.join(out, "ports.txt"), "w") as handle:
        handle.write(table + "\n")
    print(table)

    missed = [row for row in rows if row[10]]
    if missed:
        names = sorted({f"{row[2]} {row[3]}" for row in missed})
        print(f"FAIL  flat timing interfaces: {len(missed)} of {len(rows)} interface corners outside the window "
              f"({', '.join(names)})")
        return False
    print(f"PASS  flat timing interfaces: {len(rows)} interface corners inside the window")
    return True


if __name__ == "__main__":
    main()
