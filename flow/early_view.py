# ============================================================================
# early_view.py    Early Liberty view from the late one
# ============================================================================

# The early view is the late view with every output pin's arcs taken from
# the session at minimum pin capacitances. Setup and hold arcs of the
# inputs stay as the late session wrote them, because that session already
# times the early data path against the late clock.

import re
import sys

late_path, session_path, target = sys.argv[1:4]


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit(f"early_view: unbalanced group at {start}")


def output_pins(text):
    pins = {}
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        end = group_end(text, match.start())
        if re.search(r"^\s*direction\s*:\s*output\s*;", text[match.start():end], re.M):
            pins[match.group(1)] = (match.start(), end)
    return pins


with open(late_path) as file:
    late = file.read()
with open(session_path) as file:
    session = file.read()

late_pins = output_pins(late)
session_pins = output_pins(session)
if not late_pins or sorted(late_pins) != sorted(session_pins):
    sys.exit("early_view: the two sessions list different output pins")

# Swap from the end so that earlier offsets stay valid
for name, (start, end) in sorted(late_pins.items(), key=lambda item: item[1][0], reverse=True):
    begin, finish = session_pins[name]
    late = late[:start] + session[begin:finish] + late[end:]

# A library of its own name, so that the top reads both views without a
# clash of library names
late, count = re.subn(r"^library\s*\(\s*([^)\s]+)\s*\)", r"library (\1_early)", late, count=1, flags=re.M)
if count != 1:
    sys.exit("early_view: no library header in the late view")

with open(target, "w") as file:
    file.write(late)
print(f"early_view: {len(late_pins)} output pins from {session_path}")
