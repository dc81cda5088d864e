#!/usr/bin/env python3
"""Compare a final DEF with the DEF an ECO started from.

Stands in for the sign-off's frozen check where the ECO leaves a level's
layout as it is (the command refuses a final layout equal to its start).
Reports the die, every component (added, removed, resized, moved), every
pin (moved or reshaped) and every net whose wiring differs, and fails on
any difference beyond the bounds given. A missing file, an unreadable
section or an empty one fails.
"""
import argparse
import re
import sys
import tomllib


def sections(text):
    """Name -> body of the DEF's COMPONENTS, PINS and NETS sections, and DIEAREA."""
    found = {}
    for name in ("COMPONENTS", "PINS", "NETS"):
        match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}", text, re.S | re.M)
        if not match:
            raise ValueError(f"no {name} section")
        found[name] = (int(match.group(1)), match.group(2))
    die = re.search(r"^DIEAREA (.*?);", text, re.M)
    if not die:
        raise ValueError("no DIEAREA")
    found["DIEAREA"] = " ".join(die.group(1).split())
    return found


def statements(body):
    """The '- NAME ... ;' statements of a section, by name, with whitespace normalized."""
    items = {}
    for statement in re.split(r"^\s*- ", body, flags=re.M)[1:]:
        statement = " ".join(statement.split())
        if not statement.endswith(";"):
            raise ValueError(f"unterminated statement: {statement[:60]}")
        name = statement.split(" ", 1)[0]
        items[name] = statement
    return items


def component(statement):
    """Master and placement (status, x, y, orientation) of a component."""
    fields = statement.split()
    master = fields[1]
    place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
    return master, place.groups() if place else None


def read(path):
    with open(path) as handle:
        found = sections(handle.read())
    parsed = {"DIEAREA": found["DIEAREA"]}
    for name in ("COMPONENTS", "PINS", "NETS"):
        count, body = found[name]
        items = statements(body)
        if len(items) != count:
            raise ValueError(f"{name} declares {count} and holds {len(items)}")
        if count == 0:
            raise ValueError(f"{name} is empty")
        parsed[name] = items
    return parsed


def compare(start, final):
    figures = {}
    start_cells, final_cells = start["COMPONENTS"], final["COMPONENTS"]
    figures["cells_added"] = sorted(set(final_cells) - set(start_cells))
    figures["cells_removed"] = sorted(set(start_cells) - set(final_cells))
    resized, moved = [], []
    for name in sorted(set(start_cells) & set(final_cells)):
        master_a, place_a = component(start_cells[name])
        master_b, place_b = component(final_cells[name])
        if master_a != master_b:
            resized.append(name)
        if place_a != place_b:
            moved.append(name)
    figures["cells_resized"] = resized
    figures["cells_moved"] = moved
    figures["pins_changed"] = sorted(
        name for name in set(start["PINS"]) | set(final["PINS"])
        if start["PINS"].get(name) != final["PINS"].get(name))
    figures["nets_rerouted"] = sorted(
        name for name in set(start["NETS"]) | set(final["NETS"])
        if start["NETS"].get(name) != final["NETS"].get(name))
    figures["outline_changed"] = [] if start["DIEAREA"] == final["DIEAREA"] else ["DIEAREA"]
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", help="sign-off configuration: [frozen] start and [files] def")
    parser.add_argument("--start", help="DEF the ECO started from, in place of the configuration's")
    parser.add_argument("--final", help="final DEF, in place of the configuration's")
    parser.add_argument("--name", default="layout", help="name in the messages")
    args = parser.parse_args()
    try:
        if args.config:
            with open(args.config, "rb") as handle:
                config = tomllib.load(handle)
            args.start = args.start or config["frozen"]["start"]
            args.final = args.final or config["files"]["def"]
        if not args.start or not args.final:
            raise ValueError("no start or final DEF")
        figures = compare(read(args.start), read(args.final))
    except (OSError, ValueError, KeyError, AttributeError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL  frozen layout {args.name}: {type(error).__name__}: {error}")
        return 1
    changed = {key: names for key, names in figures.items() if names}
    summary = ", ".join(f"{key} {len(names)}" for key, names in figures.items())
    if changed:
        for key, names in changed.items():
            print(f"  {key}: {' '.join(names[:8])}{' ...' if len(names) > 8 else ''}")
        print(f"FAIL  frozen layout {args.name}: {summary} ({args.final} against {args.start})")
        return 1
    print(f"PASS  frozen layout {args.name}: {summary} ({args.final} against {args.start})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
