import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")

# Taps, fillers and decaps have no threshold choice and no logic, and the
# synthesized netlists have none, so they are left out of the share at every
# stage and only reported.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def share(path, top, limit):
    modules = netlist.read(path)
    if top not in modules:
        raise netlist.NetlistError(f"{path} has no module {top}")
    cells = {"R": 0, "L": 0, "SL": 0}
    physical = 0
    others = {}
    for master, _, _ in modules[top].instances:
        match = KIT_CELL.match(master)
        if not match:
            others[master] = others.get(master, 0) + 1
        elif PHYSICAL.match(match.group(1)):
            physical += 1
        else:
            cells[match.group(2)] += 1
    unknown = [master for master in others if master not in modules and not master.startswith("fakeram")
               and master != "bre_slice"]
    if unknown:
        raise netlist.NetlistError(f"{path}: instances of unknown masters {', '.join(sorted(unknown)[:5])}")
    total = sum(cells.values())
    if total == 0:
        raise netlist.NetlistError(f"{path}: no standard cells")
    fraction = cells["SL"] / total
    detail = (f"{cells['SL']} SLVT of {total} standard cells ({cells['L']} LVT, {cells['R']} RVT); "
              f"{physical} taps and fillers and {sum(others.values())} macros left out")
    return fraction <= limit, f"{100 * fraction:.1f} % SLVT in {top} {path}: {detail}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit-percent", type=float, required=True)
    parser.add_argument("entries", nargs="+", help="TOP=NETLIST")
    args = parser.parse_args()
    failures = 0
    for entry in args.entries:
        top, _, path = entry.partition("=")
        try:
            passed, text = share(path, top, args.limit_percent / 100)
        except netlist.NetlistError as error:
            passed, text = False, str(error)
        print(f"{'ok  ' if passed else 'FAIL'}  {text}")
        failures += not passed
    if failures:
        print(f"FAIL  SLVT share: {failures} of {len(args.entries)} netlists over {args.limit_percent:g} % or unread")
        return 1
    print(f"PASS  SLVT share: {len(args.entries)} netlists within {args.limit_percent:g} %")
    return 0


if __name__ == "__main__":
    # A crash fails the check with its reason.
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL  SLVT share: {type(error).__name__}: {error}")
        sys.exit(1)
