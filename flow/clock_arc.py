# ============================================================================
# clock_arc.py    Combinational arc of the clock feedthrough in a view
# ============================================================================

# write_timing_model treats n_hclk as an output launched by s_hclk and
# writes a rising-edge and a falling-edge arc. Each holds a true delay for
# one output edge and a meaningless one for the other (a few ps, or minus
# a half period). The chain is a buffer path, so the two arcs are replaced
# by one positive-unate combinational arc built from the true tables.

import re
import sys

path, clock, output = sys.argv[1:4]

with open(path) as file:
    text = file.read()


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit(f"clock_arc: unbalanced group at {start} in {path}")


def table(arc, name):
    match = re.search(rf"\b{name}\(", arc)
    if not match:
        sys.exit(f"clock_arc: no {name} table in an arc of {output}")
    return arc[match.start():group_end(arc, match.start())]


# Pin group of the output
match = re.search(rf'\n(\s*)pin\("{re.escape(output)}"\)\s*\{{', text)
if not match:
    sys.exit(f"clock_arc: no pin {output} in {path}")
indent = match.group(1)
pin_start = match.start() + 1
pin_end = group_end(text, pin_start)
pin = text[pin_start:pin_end]

# Its two edge arcs
arcs = {}
for arc_match in re.finditer(r"timing\(\)\s*\{", pin):
    arc = pin[arc_match.start():group_end(pin, arc_match.start())]
    related = re.search(r'related_pin\s*:\s*"([^"]+)"', arc)
    kind = re.search(r"timing_type\s*:\s*(\w+)", arc)
    if not related or related.group(1) != clock or not kind:
        sys.exit(f"clock_arc: unexpected arc on {output}:\n{arc}")
    arcs[kind.group(1)] = arc
if sorted(arcs) != ["falling_edge", "rising_edge"]:
    sys.exit(f"clock_arc: {output} has arcs {sorted(arcs)}, not one per clock edge")

capacitance = re.search(r"capacitance\s*:\s*[^;]+;", pin)
if not capacitance:
    sys.exit(f"clock_arc: no capacitance on {output}")

# Replacement pin group
body = "\n".join([
    f'{indent}pin("{output}") {{',
    f"{indent}  direction : output;",
    f"{indent}  {capacitance.group(0)}",
    f"{indent}  timing() {{",
    f'{indent}    related_pin : "{clock}";',
    f"{indent}    timing_sense : positive_unate;",
    f"{indent}    timing_type : combinational;",
    f"{indent}    {table(arcs['rising_edge'], 'cell_rise')}",
    f"{indent}    {table(arcs['rising_edge'], 'rise_transition')}",
    f"{indent}    {table(arcs['falling_edge'], 'cell_fall')}",
    f"{indent}    {table(arcs['falling_edge'], 'fall_transition')}",
    f"{indent}  }}",
    f"{indent}}}",
])

with open(path, "w") as file:
    file.write(text[:pin_start] + body + text[pin_end:])
