"""Shift of one clock group that brings its interfaces inside the window.

Reads a flat timing output folder (func_slow and func_fast ports.txt of
make check-flat-timing) and, for the spine and for each slice alone, prints
the range of clock shift at SS and FF that keeps every interface corner of
that group inside the plan's port register window: the window rows of the
group's own registers and the skew rows of its interfaces. The flat mean
moves with the group's share of the registers (7,634 in the spine and 9,960
in each slice); the other groups are held. A group whose registers cannot all fit
at one shift prints 'none' with the widest spread it would need.

Usage, from the repository: python3 runs/top-flat-window/shifts.py FLAT_FOLDER
"""
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, "checks")
import flat_timing  # noqa: E402
import windows  # noqa: E402

SLICES = ("u_slice0", "u_slice1", "u_slice2", "u_slice3")
SLICE_REGISTERS = 9960
SPINE_REGISTERS = 7634


def load(folder, corner):
    path = os.path.join(folder, f"func_{corner}", "ports.txt")
    lines = open(path).read().splitlines()
    head = lines[0].split()
    if head[:2] != ["corner", corner] or head[-2] != "mean_ps":
        sys.exit(f"unparsed first line of {path}: {lines[0]}")
    mean = float(head[-1])
    total = int(head[3])
    rows = []
    for line in lines[1:]:
        match = flat_timing.PORT_LINE.fullmatch(line)
        if not match:
            sys.exit(f"unparsed line of {path}: {line}")
        spine = [float(v) - mean for v in match.group(6, 7, 8)]
        side = [float(v) - mean for v in match.group(12, 13, 14)]
        rows.append((match.group(1), match.group(2), match.group(3), spine, side))
    if len(rows) != 20:
        sys.exit(f"{path}: {len(rows)} interfaces, expected 20")
    return total, rows


def bounds_for(rows, window, group, share):
    """Interval of shift d of group over the interfaces that it touches."""
    low, high = -1e9, 1e9
    for slice_name, _, direction, spine, side in rows:
        if group != "spine" and group != slice_name:
            continue
        # offsets against the mean move by d - d*share on the group's side,
        # by -d*share on the other side
        spine_rate = (1 - share) if group == "spine" else -share
        side_rate = (1 - share) if group == slice_name else -share
        launch, capture = (spine, side) if direction == "in" else (side, spine)
        launch_rate, capture_rate = (spine_rate, side_rate) if direction == "in" else (side_rate, spine_rate)
        own_launch = (group == "spine") == (direction == "in")
        limits = [(capture[0] - launch[2], capture_rate - launch_rate, window["skew"][0], None),
                  (capture[2] - launch[0], capture_rate - launch_rate, None, window["skew"][1])]
        if own_launch:
            limits += [(launch[0], launch_rate, window["launch"][0], None),
                       (launch[2], launch_rate, None, window["launch"][1])]
        else:
            limits += [(capture[0], capture_rate, window["capture"][0], None),
                       (capture[2], capture_rate, None, window["capture"][1])]
        for value, rate, least, greatest in limits:
            if rate == 0:
                if (least is not None and value < least) or (greatest is not None and value > greatest):
                    return None
                continue
            for bound, is_least in ((least, True), (greatest, False)):
                if bound is None:
                    continue
                # value + rate*d >= least, or <= greatest
                edge = (bound - value) / rate
                if (rate > 0) == is_least:
                    low = max(low, edge)
                else:
                    high = min(high, edge)
    return (low, high) if low <= high else None


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    table = windows.read_table("doc/plan.rst", "Port register window")
    window = {role: windows.bounds(table, label) for role, label in flat_timing.WINDOW_ROWS.items()}
    print("group      shift at SS (ps)   shift at FF (ps)")
    data = {corner: load(sys.argv[1], corner) for corner in ("slow", "fast")}
    for group in ("spine",) + SLICES:
        cells = []
        for corner in ("slow", "fast"):
            total, rows = data[corner]
            share = (SPINE_REGISTERS if group == "spine" else SLICE_REGISTERS) / total
            found = bounds_for(rows, window, group, share)
            cells.append("none" if found is None else f"{found[0]:+.1f} to {found[1]:+.1f}")
        print(f"{group:<10} {cells[0]:<18} {cells[1]}")


if __name__ == "__main__":
    main()
