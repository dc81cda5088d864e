#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys

CORNER_NAMES = {"slow": ("SS", "WC", "slow"), "fast": ("FF", "BC", "fast")}
MODES = ("func", "shift")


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
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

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
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
