# make check-scan-slice SCAN_CASE=tests/cases/scan_shift_bad.py must fail on the copy that this writes.
# The 1000th scan flop of the netlist gets the scan input of the 2000th, so
# one chain is cut and another forks.
import re
import sys

source, copy = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

flops = list(re.finditer(r"SDF[HL]x\d+_ASAP7_75t_\w+\s+\S+\s*\((.*?)\);", text, re.S))
if len(flops) < 2000:
    sys.exit(f"{source} has only {len(flops)} scan flops")
donor = re.search(r"\.SI\(([^()]*)\)", flops[1999].group(1)).group(1)
target = flops[999]
body = re.sub(r"\.SI\([^()]*\)", f".SI({donor})", target.group(1), count=1)
print(f"scan input of flop 1000 moved to {donor.strip()}")

with open(copy, "w") as handle:
    handle.write(text[:target.start(1)] + body + text[target.end(1):])
