import argparse
import re
import sys


class ReadError(Exception):
    pass


def read_lef(paths):
    """Size and class of every macro, and the height of every site, in microns."""
    macros = {}
    sites = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise ReadError(f"cannot read {path}: {error}")
        for kind, name, body in re.findall(r"^\s*(MACRO|SITE)\s+(\S+)\s*$(.*?)^\s*END\s+\2\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not size:
                raise ReadError(f"{path}: {kind} {name} has no SIZE")
            width, height = float(size.group(1)), float(size.group(2))
            if kind == "SITE":
                sites[name] = (width, height)
            else:
                kind_class = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
                macros[name] = (width, height, " ".join(kind_class.group(1).split()) if kind_class else "")
    return macros, sites


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise ReadError(f"{path}: no UNITS")
    scale = float(units.group(1))
    rows = [(site, float(x) / scale, float(y) / scale, int(count), float(step) / scale)
            for site, x, y, count, step in
            re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M)]
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not rows or not section:
        raise ReadError(f"{path}: no rows or no components")
    components = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        raise ReadError(f"{path}: {len(components)} components read of {section.group(1)}")
    return rows, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--target-percent", type=float, required=True)
    parser.add_argument("--tolerance-percent", type=float, required=True)
    args = parser.parse_args()
    label = f"utilization {args.def_path}"

    try:
        macros, sites = read_lef(args.lef)
        rows, components = read_def(args.def_path)
        missing = sorted({master for master in components if master not in macros})
        if missing:
            raise ReadError(f"no LEF for {', '.join(missing[:5])}")
        unknown_sites = sorted({row[0] for row in rows if row[0] not in sites})
        if unknown_sites:
            raise ReadError(f"no LEF for the sites {', '.join(unknown_sites)}")
    except ReadError as error:
        print(f"FAIL  {label}: {error}")
        return 1

    # CORE
    # The core is the box around the rows, as the layout database gives it;
    # rows cut around the RAMs leave it unchanged.
    left = min(x for _, x, _, _, _ in rows)
    bottom = min(y for _, _, y, _, _ in rows)
    right = max(x + count * step for _, x, _, count, step in rows)
    top = max(y + sites[site][1] for site, _, y, _, _ in rows)
    core = (right - left) * (top - bottom)

    # CELLS
    # Every instance counts, taps and RAMs with the cells, but fillers.
    area = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fillers": 0.0}
    for master in components:
        width, height, kind = macros[master]
        group = ("macros" if kind.startswith("BLOCK") else "fillers" if kind == "CORE SPACER"
                 else "taps" if kind == "CORE WELLTAP" or master.startswith("TAPCELL") else "cells")
        area[group] += width * height
    used = area["cells"] + area["taps"] + area["macros"]
    utilization = 100.0 * used / core
    print(f"      core {right - left:.3f} x {top - bottom:.3f} um = {core:.0f} um2")
    print(f"      cells {area['cells']:.0f} um2, taps {area['taps']:.0f} um2, RAMs {area['macros']:.0f} um2, "
          f"fillers {area['fillers']:.0f} um2 (not counted)")
    low = args.target_percent - args.tolerance_percent
    high = args.target_percent + args.tolerance_percent
    verdict = "PASS" if low <= utilization <= high else "FAIL"
    print(f"{verdict}  {label}: {utilization:.2f} %, target {args.target_percent:g} +- {args.tolerance_percent:g} %")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    # A crash fails the check with its reason.
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL  utilization: {type(error).__name__}: {error}")
        sys.exit(1)
