# ============================================================================
# early_liberty.py    Kit Liberty at its minimum pin capacitances
# ============================================================================

# Every input pin of the kit's cells has a capacitance range, and OpenSTA
# times early paths with its lower end. write_timing_model takes only late
# paths, so the early view is written from a copy of the libraries in which
# each pin's capacitance is the lower end of its range.

import gzip
import re
import sys

source, target = sys.argv[1:3]

opener = gzip.open if source.endswith(".gz") else open
with opener(source, "rt") as file:
    lines = file.read().split("\n")

ranges = re.compile(r"^(\s*)(rise|fall)_capacitance_range\s*\(\s*([-0-9.eE]+)\s*,\s*([-0-9.eE]+)\s*\)\s*;")
values = re.compile(r"^(\s*)(rise_|fall_)?capacitance\s*:\s*([-0-9.eE]+)\s*;")

# One pin at a time: the range lines follow the plain values
changed = 0
for index, line in enumerate(lines):
    match = ranges.match(line)
    if not match:
        continue
    edge, low = match.group(2), match.group(3)
    for back in range(index - 1, max(index - 8, -1), -1):
        value = values.match(lines[back])
        if value and value.group(2) == f"{edge}_":
            lines[back] = f"{value.group(1)}{edge}_capacitance : {low};"
            break
    else:
        sys.exit(f"early_liberty: no {edge}_capacitance ahead of line {index + 1} of {source}")
    for back in range(index - 1, max(index - 8, -1), -1):
        value = values.match(lines[back])
        if value and value.group(2) is None:
            lines[back] = f"{value.group(1)}capacitance : {min(float(low), float(value.group(3)))};"
            break
    lines[index] = ""
    changed += 1

with open(target, "w") as file:
    file.write("\n".join(lines))
print(f"early_liberty: {changed} ranges in {source}")
