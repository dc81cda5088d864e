#!/usr/bin/env python3
import argparse
import re
import sys


def drop_ports(text, module, ports):
    header = re.compile(r"\bmodule\s+\\?%s\s*(#\s*\(.*?\)\s*)?\((.*?)\);" % re.escape(module), re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"drop_ports: module {module} not found")
    names = [name.strip() for name in match.group(2).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"drop_ports: {module} has no port {' '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    end = text.find("endmodule", match.end())
    body = text[match.end():end]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)%s\s*;" % re.escape(port), re.M)
        body, count = declaration.subn(lambda found: f"{found.group(1)}wire{found.group(2)}{port};", body)
        if count != 1:
            sys.exit(f"drop_ports: no single output declaration of {port} in {module}")
    start = text[:match.start()] + f"module {module}({kept});"
    return start + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with output ports of one module turned into wires.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    with open(args.netlist) as source:
        text = source.read()
    with open(args.output, "w") as target:
        target.write(drop_ports(text, args.top, args.port))


if __name__ == "__main__":
    main()
