# make check-utilization UTILIZATION_CASE=tests/cases/utilization_bad.py must fail on the copy that this writes.
# Every row is made a tenth longer, so the same cells stand on a wider core.
import re
import sys

source, copy = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()


def longer(match):
    return f"{match.group(1)}{int(match.group(2)) * 11 // 10}{match.group(3)}"


text, rows = re.subn(r"^(ROW .* DO )(\d+)( BY 1 STEP .*)$", longer, text, flags=re.M)
if rows == 0:
    sys.exit(f"{source} has no rows")
print(f"{rows} rows made longer")
with open(copy, "w") as handle:
    handle.write(text)
