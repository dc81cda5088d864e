#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

CORNERS = ("slow", "fast")
DESIGNS = ("frozen", "eco")


def fail(message):
    print(f"FAIL  ECO clock arrival: {message}")
    sys.exit(1)


def pairs(entries, what):
    found = {}
    for entry in entries:
        if "=" not in entry:
            fail(f"{what} '{entry}' is not KEY=VALUE")
        key, value = entry.split("=", 1)
        found[key] = value
    return found


def spread(values):
    return sum(values) / len(values), min(values), max(values)


def main():
    parser = argparse.ArgumentParser(
        description="Compare the clock arrival at the registers of the frozen and the ECO'd slice.")
    parser.add_argument("--db", action="append", default=[], help="frozen=FILE and eco=FILE, routed databases")
    parser.add_argument("--spef", action="append", default=[], help="DESIGN.CORNER=FILE")
    parser.add_argument("--liberty", action="append", default=[], help="CORNER=FILES")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--macro", default="fakeram7_64x256")
    parser.add_argument("--limit-ps", type=float, required=True, help="largest difference of the register means")
    parser.add_argument("--case", help="Tcl sourced in the ECO'd slice's sessions after the constraints")
    parser.add_argument("--run", required=True, help="command that runs the timing script")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    databases = pairs(args.db, "database")
    spefs = pairs(args.spef, "SPEF")
    liberty = pairs(args.liberty, "Liberty")
    inputs = [args.sdc] + ([args.case] if args.case else [])
    for design in DESIGNS:
        if design not in databases:
            fail(f"no database for the {design} slice")
        inputs.append(databases[design])
        for corner in CORNERS:
            if f"{design}.{corner}" not in spefs:
                fail(f"no SPEF for the {design} slice at the {corner} corner")
            inputs.append(spefs[f"{design}.{corner}"])
    for corner in CORNERS:
        if not liberty.get(corner, "").split():
            fail(f"no Liberty for the {corner} corner")
        inputs += liberty[corner].split()
    for path in inputs:
        if not os.path.isfile(path):
            fail(f"no input {path}")

    # SESSIONS
    arrivals = {}
    for design in DESIGNS:
        for corner in CORNERS:
            out = os.path.join(args.out, design, corner)
            os.makedirs(out, exist_ok=True)
            result_file = os.path.join(out, "arrivals.txt")
            if os.path.exists(result_file):
                os.remove(result_file)
            env = dict(os.environ, ECO_CLOCK_CORNER=corner, ECO_CLOCK_OUT=out, ECO_CLOCK_LIBERTY=liberty[corner],
                       ECO_CLOCK_DB=databases[design], ECO_CLOCK_SPEF=spefs[f"{design}.{corner}"],
                       ECO_CLOCK_SDC=args.sdc, ECO_CLOCK_MACRO=args.macro)
            env.pop("ECO_CLOCK_CASE", None)
            if args.case and design == "eco":
                env["ECO_CLOCK_CASE"] = args.case
            log = os.path.join(out, "eco_clock.log")
            try:
                with open(log, "w") as handle:
                    result = subprocess.run(shlex.split(args.run), env=env, stdout=handle,
                                            stderr=subprocess.STDOUT, timeout=args.timeout)
            except subprocess.TimeoutExpired:
                fail(f"{design} {corner} timed out after {args.timeout} s ({log})")
            if result.returncode != 0 or not os.path.isfile(result_file):
                fail(f"{design} {corner} did not finish (exit {result.returncode}, {log})")
            found = {"register": {}, "ram": {}}
            with open(result_file) as handle:
                for line in handle:
                    match = re.fullmatch(r"(register|ram) (\S+) ([-0-9.]+)", line.strip())
                    if not match:
                        fail(f"{design} {corner}: unparsed line in {result_file}: {line.strip()}")
                    found[match.group(1)][match.group(2)] = float(match.group(3))
            if not found["register"] or not found["ram"]:
                fail(f"{design} {corner}: no registers or no RAMs in {result_file}")
            arrivals[design, corner] = found

    # REPORT
    lines = ["design  corner  pins       count     mean    least  greatest  (ps)"]
    for design in DESIGNS:
        for corner in CORNERS:
            found = arrivals[design, corner]
            for kind in ("register", "ram"):
                mean, least, greatest = spread(list(found[kind].values()))
                lines.append(f"{design:7} {corner:7} {kind:9} {len(found[kind]):6} {mean:8.1f} {least:8.1f} {greatest:9.1f}")
    misses = []
    for corner in CORNERS:
        frozen = arrivals["frozen", corner]["register"]
        eco = arrivals["eco", corner]["register"]
        difference = spread(list(eco.values()))[0] - spread(list(frozen.values()))[0]
        shared = sorted(set(frozen) & set(eco))
        moves = [eco[name] - frozen[name] for name in shared]
        shared_mean, least, greatest = spread(moves)
        later = sum(1 for move in moves if move > 0.5)
        earlier = sum(1 for move in moves if move < -0.5)
        ram_frozen = arrivals["frozen", corner]["ram"]
        ram_eco = arrivals["eco", corner]["ram"]
        ram_moves = [ram_eco[name] - ram_frozen[name] for name in sorted(set(ram_frozen) & set(ram_eco))]
        lines.append(f"{corner}: register mean {difference:+.1f} ps (limit {args.limit_ps:.1f}); "
                     f"{len(shared)} registers in both move {shared_mean:+.1f} ps on average "
                     f"({least:+.1f} to {greatest:+.1f}), {later} later and {earlier} earlier by over 0.5 ps; "
                     f"RAMs {spread(ram_moves)[0]:+.1f} ps on average")
        if abs(difference) > args.limit_ps:
            misses.append(f"{corner} {difference:+.1f} ps")
    summary = "\n".join(lines)
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write(summary + "\n")
    print(summary)
    if misses:
        print(f"FAIL  ECO clock arrival: the ECO'd slice's register mean differs from the frozen one's by more than "
              f"{args.limit_ps:.1f} ps ({', '.join(misses)})")
        sys.exit(1)
    print(f"PASS  ECO clock arrival: register means within {args.limit_ps:.1f} ps of the frozen slice at "
          f"{' and '.join(CORNERS)}")


if __name__ == "__main__":
    main()
