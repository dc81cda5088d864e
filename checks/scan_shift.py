import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist
import simulation

# A scan output port by name; nets named after it (a port buffer's inner net) are not ports.
SCAN_OUT_PORT = re.compile(r"scan_out(\[\d+\])?")

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "rd_out"}
MATCH_WINDOW = 256
LENGTH_LIMIT = 2500


def is_scan_flop(master):
    return re.match(r"SDF[HL]x\d+_", master) is not None


def chain_range(text):
    chains = []
    for part in text.split(","):
        first, _, last = part.partition("-")
        chains.extend(range(int(first), int(last or first) + 1))
    return chains


# NETLIST TRACING
# Follows each chain from scan_in[c] through buffers, inverters and the AND2
# gates with scan_en, to one SI pin at a time, until scan_out[c]. A net that
# reaches two SI pins, or none and no scan_out, breaks the chain.
class Tracer:
    def __init__(self, module):
        self.module = module
        self.loads = {}
        self.outputs = {}
        for index, (master, name, pins) in enumerate(module.instances):
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.outputs.setdefault(index, {})[pin] = net
                else:
                    self.loads.setdefault(net, []).append((index, pin))
        self.enable_nets = self.buffered("scan_en")

    def buffered(self, root):
        nets = {root}
        queue = [(root, 0)]
        while queue:
            net, inversions = queue.pop()
            for index, pin in self.loads.get(net, []):
                master = self.module.instances[index][0]
                inverts = master.startswith(("INV", "CKINV"))
                if pin == "A" and (inverts or master.startswith(("BUF", "HB"))):
                    output = self.outputs.get(index, {}).get("Y")
                    parity = (inversions + inverts) % 2
                    if output and output not in nets:
                        if parity == 0:
                            nets.add(output)
                        queue.append((output, parity))
        return nets

    def reach(self, net):
        """Scan inputs and ports behind a net, each with its inversions."""
        found = []
        seen = set()
        queue = [(net, 0)]
        while queue:
            net, inversions = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if SCAN_OUT_PORT.fullmatch(net):
                found.append(("port", net, inversions))
            for index, pin in self.loads.get(net, []):
                master, name, pins = self.module.instances[index]
                if pin == "SI" and is_scan_flop(master):
                    found.append(("flop", index, inversions))
                    continue
                output = self.outputs.get(index, {}).get("Y")
                if output is None:
                    continue
                if pin == "A" and master.startswith(("BUF", "HB")):
                    queue.append((output, inversions))
                elif pin == "A" and master.startswith(("INV", "CKINV")):
                    queue.append((output, inversions + 1))
                elif master.startswith("AND2"):
                    other = pins.get("B" if pin == "A" else "A")
                    if other in self.enable_nets:
                        queue.append((output, inversions))
        return found

    def trace(self, chain, width):
        start = f"scan_in[{chain}]" if width > 1 else "scan_in"
        end = f"scan_out[{chain}]" if width > 1 else "scan_out"
        net = start
        length = 0
        inversions = 0
        visited = set()
        while True:
            found = self.reach(net)
            flops = [item for item in found if item[0] == "flop"]
            ports = [item for item in found if item[0] == "port"]
            if len(found) != 1:
                names = [self.module.instances[item[1]][1] if item[0] == "flop" else item[1] for item in found]
                problem = "reaches nothing" if not found else f"forks to {', '.join(names[:3])}"
                return length, inversions, f"net {net} after {length} flops {problem}"
            if ports:
                kind, port, extra = ports[0]
                if port != end:
                    return length, inversions, f"reaches {port} instead of {end}"
                return length, inversions + extra, None
            kind, index, extra = flops[0]
            if index in visited:
                return length, inversions, f"loops at {self.module.instances[index][1]}"
            visited.add(index)
            length += 1
            inversions += extra + 1
            if length > LENGTH_LIMIT:
                return length, inversions, f"longer than {LENGTH_LIMIT} flops"
            net = self.outputs.get(index, {}).get("QN")
            if net is None:
                return length, inversions, f"{self.module.instances[index][1]} has no QN net"


# SIMULATION
def write_bench(module, out, chains_width, clocks, resets, blackboxes, models, cycles):
    lines = [f"  {module.name} dut ("]
    connections = []
    for direction, name, msb, lsb in module.ports:
        if name in clocks:
            connections.append(f"    .{name}(clock)")
        elif name in resets:
            connections.append(f"    .{name}(1'b1)")
        elif name in ("scan_en", "scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
        elif direction == "input":
            connections.append(f"    .{name}('0)")
        else:
            connections.append(f"    .{name}()")
    lines.append(",\n".join(connections))
    lines.append("  );")
    with open(os.path.join(out, "scan_dut.svh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    stub_file = os.path.join(out, "blackboxes.v")
    with open(stub_file, "w") as handle:
        for box in blackboxes:
            handle.write(f"module {box.name} (" + ", ".join(port[1] for port in box.ports) + ");\n")
            for direction, name, msb, lsb in box.ports:
                width = "" if msb is None else f"[{msb}:{lsb}] "
                handle.write(f"  {direction} {width}{name};\n")
            handle.write("endmodule\n")

    bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv")
    files = os.path.join(out, "files.f")
    with open(files, "w") as handle:
        handle.write(f"+define+SCAN_WIDTH={chains_width}\n+define+SCAN_CYCLES={cycles}\n+incdir+{out}\n")
        for path in models + [stub_file, module.path, bench]:
            handle.write(path + "\n")
    return files


def measure(inputs, outputs, chain, width, cycles):
    bit = width - 1 - chain
    sent = "".join(line[bit] for line in inputs)
    seen = "".join(line[bit] for line in outputs)
    inverted = sent.translate(str.maketrans("01", "10"))
    for length in range(1, cycles - MATCH_WINDOW + 1):
        tail = seen[length:]
        if tail == sent[:cycles - length]:
            return length, 0
        if tail == inverted[:cycles - length]:
            return length, 1
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, type=chain_range)
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--reset", action="append", default=[])
    parser.add_argument("--blackbox", action="append", default=[], help="netlist whose module stands empty")
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--kit-cells", required=True)
    parser.add_argument("--simulate", required=True, help="command with {files} and {top}")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    label = f"scan shift {args.top}"
    failures = []
    try:
        modules = netlist.read(args.netlist)
        if args.top not in modules:
            raise netlist.NetlistError(f"{args.netlist} has no module {args.top}")
        module = modules[args.top]
        module.path = os.path.abspath(args.netlist)
        blackboxes = []
        for path in args.blackbox:
            for box in netlist.read(path).values():
                defined = box.name in modules
                used = any(master == box.name for master, _, _ in module.instances)
                if used and not defined:
                    blackboxes.append(box)
    except netlist.NetlistError as error:
        print(f"FAIL  {label}: {error}")
        return 1

    widths = {name: (1 if msb is None else msb - lsb + 1) for _, name, msb, lsb in module.ports}
    if "scan_in" not in widths or widths.get("scan_out") != widths["scan_in"] or "scan_en" not in widths:
        print(f"FAIL  {label}: no scan_en, scan_in and scan_out of one width")
        return 1
    width = widths["scan_in"]

    # TRACE
    tracer = Tracer(module)
    scan_flops = sum(1 for master, _, _ in module.instances if is_scan_flop(master))
    traced = {}
    for chain in args.chains:
        length, inversions, problem = tracer.trace(chain, width)
        traced[chain] = (length, inversions % 2)
        if problem:
            failures.append(f"chain {chain} in the netlist: {problem}")
        print(f"      chain {chain:2d} traced: {length} flops, {'inverts' if inversions % 2 else 'keeps polarity'}"
              + (f" ({problem})" if problem else ""))
    total = sum(length for length, _ in traced.values())
    if total != scan_flops:
        failures.append(f"traced chains hold {total} of the {scan_flops} scan flops")

    # SIMULATE
    os.makedirs(args.out, exist_ok=True)
    cycles = max(max(length for length, _ in traced.values()), 300) + MATCH_WINDOW + 64
    models = simulation.write(args.kit_cells, os.path.join(args.out, "cells.v")) + args.model
    files = write_bench(module, args.out, width, set(args.clock), set(args.reset), blackboxes, models, cycles)
    command = args.simulate.format(files=files, top="scan_shift_tb")
    log_path = os.path.join(args.out, "simulation.log")
    status = simulation.run(command, log_path, args.timeout)
    with open(log_path) as log:
        lines = [line.split() for line in log if line.startswith("SCAN ")]
    done = any(line[1] == "DONE" for line in lines)
    rows = [line for line in lines if line[1] != "DONE"]
    if status != 0 or not done or len(rows) != cycles or any(len(row) != 4 for row in rows):
        print(f"FAIL  {label}: the simulation did not finish ({status}, {len(rows)} of {cycles} cycles); see {log_path}")
        return 1
    inputs = [row[2] for row in rows]
    outputs = [row[3] for row in rows]

    # COMPARE
    measured_total = 0
    for chain in args.chains:
        length, parity = measure(inputs, outputs, chain, width, cycles)
        expected_length, expected_parity = traced[chain]
        if length is None:
            failures.append(f"chain {chain} returns no delayed copy of its pattern")
            print(f"      chain {chain:2d} simulated: no match")
            continue
        measured_total += length
        print(f"      chain {chain:2d} simulated: {length} flops, {'inverts' if parity else 'keeps polarity'}")
        if (length, parity) != (expected_length, expected_parity):
            failures.append(f"chain {chain} shifts through {length} flops{' inverted' if parity else ''}, "
                            f"traced {expected_length}{' inverted' if expected_parity else ''}")
    if measured_total != scan_flops:
        failures.append(f"the simulated chains hold {measured_total} of the {scan_flops} scan flops")

    for failure in failures:
        print(f"      {failure}")
    if failures:
        print(f"FAIL  {label}: {len(failures)} faults, chains {args.chains[0]} to {args.chains[-1]}")
        return 1
    print(f"PASS  {label}: {len(args.chains)} chains, {scan_flops} scan flops, {cycles} shift cycles at 10 ns")
    return 0


if __name__ == "__main__":
    # A crash fails the check with its reason.
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL  scan shift: {type(error).__name__}: {error}")
        sys.exit(1)
