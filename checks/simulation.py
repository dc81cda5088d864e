import glob
import os
import re
import signal
import subprocess

# CELL MODELS
# The kit has Verilog models for RVT cells only, and each file repeats the
# same primitives. One file is written with every primitive once and every
# module three times, for the _R, _L and _SL cells, which share a function.
BLOCK = re.compile(r"^(primitive\s+(\w+).*?^endprimitive|module\s+(\w+).*?^endmodule)", re.S | re.M)


def write(kit_dir, path):
    sources = sorted(glob.glob(os.path.join(kit_dir, "asap7sc7p5t_*_RVT_*.v"))) + [os.path.join(kit_dir, "empty.v")]
    missing = [source for source in sources if not os.path.isfile(source)]
    if len(sources) < 6 or missing:
        raise FileNotFoundError(f"kit cell models missing in {kit_dir}")
    primitives = {}
    modules = {}
    for source in sources:
        with open(source) as handle:
            text = handle.read()
        for match in BLOCK.finditer(text):
            if match.group(2):
                primitives.setdefault(match.group(2), match.group(1))
            else:
                modules.setdefault(match.group(3), match.group(1))
    with open(path, "w") as handle:
        handle.write("// Written by checks/simulation.py from the kit's cell models.\n`timescale 1ns/10ps\n")
        for text in primitives.values():
            handle.write(text + "\n\n")
        for name, text in modules.items():
            for suffix in ("_R", "_L", "_SL"):
                renamed = re.sub(r"\b" + re.escape(name) + r"\b", name[:-2] + suffix, text, count=1)
                handle.write("`celldefine\n" + renamed + "\n`endcelldefine\n\n")
    return [path]


# RUN
# The command runs in its own process group, so that a time-out ends the
# simulator too and not only its shell. Returns the exit status, or the
# time-out as text.
def run(command, log_path, timeout):
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, shell=True, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return f"time-out after {timeout} s"
