# ==============================================================================
# model_checks.py : block-timed checks put into a timing model
# ==============================================================================

import re
import sys

written, figures_file, target = sys.argv[1:]
text = open(written).read()
replaced_kinds = {"setup_rising": "setup", "hold_rising": "hold", "min_pulse_width": "pulse"}


def group_end(source, start):
    depth = 0
    for position in range(source.index("{", start), len(source)):
        depth += {"{": 1, "}": -1}.get(source[position], 0)
        if depth == 0:
            return position + 1
    sys.exit(f"model_checks: unbalanced group in {written}")


# ---- block figures -----------------------------------------------------------
rows = [line.split() for line in open(figures_file) if line.strip()]
if not rows or rows[0][0] != "index":
    sys.exit(f"model_checks: no index line in {figures_file}")
slews = rows[0][1:]
figures = {}
for port, clock, kind, edge, *values in rows[1:]:
    size = len(slews) if kind == "pulse" else len(slews) ** 2
    if len(values) != size:
        sys.exit(f"model_checks: {port} {clock} {kind} {edge} has {len(values)} values, not {size}")
    if "none" in values and set(values) != {"none"}:
        sys.exit(f"model_checks: {port} {clock} {kind} {edge} is timed at some slews only")
    if values[0] != "none":
        figures.setdefault(port, {}).setdefault((clock, kind), {})[edge] = values

# ---- table templates ---------------------------------------------------------
index = ",".join(slews)
templates = ("  lu_table_template(check_template) {\n"
             "    variable_1 : related_pin_transition;\n"
             "    variable_2 : constrained_pin_transition;\n"
             f'    index_1("{index}");\n'
             f'    index_2("{index}");\n'
             "  }\n"
             "  lu_table_template(pulse_template) {\n"
             "    variable_1 : related_pin_transition;\n"
             f'    index_1("{index}");\n'
             "  }\n")
cell = text.find("\n  cell (")
if cell < 0:
    sys.exit(f"model_checks: no cell in {written}")
text = text[:cell + 1] + templates + text[cell + 1:]


# ---- timing groups -----------------------------------------------------------
def table(values):
    row = len(slews) if len(values) > len(slews) else len(values)
    lines = ['"' + ",".join("%.2f" % float(value) for value in values[start:start + row]) + '"'
             for start in range(0, len(values), row)]
    return " values(" + ",\\\n ".join(lines) + ");\n"


def block_group(clock, kind, edges):
    timing_type = {"setup": "setup_rising", "hold": "hold_rising", "pulse": "min_pulse_width"}[kind]
    template = "pulse_template" if kind == "pulse" else "check_template"
    lines = ["      timing() {\n", f'        related_pin : "{clock}";\n', f"        timing_type : {timing_type};\n"]
    for edge, table_name in (("rise", "rise"), ("fall", "fall"), ("high", "rise"), ("low", "fall")):
        if edge in edges:
            lines += [f"        {table_name}_constraint({template}) {{\n", table(edges[edge]), "        }\n"]
    lines.append("      }\n")
    return "".join(lines)


# Groups of a pin's body as start, end, related pin and timing type
def timing_groups(body, pin):
    groups = []
    start = body.find("      timing() {")
    while start >= 0:
        end = group_end(body, start) + 1
        related = re.search(r'related_pin : "([^"]+)"', body[start:end])
        kind = re.search(r"timing_type : (\w+);", body[start:end])
        groups.append((start, end, related.group(1) if related else pin, kind.group(1) if kind else ""))
        start = body.find("      timing() {", end)
    return groups


# Writer's checks replaced by the block's
written_arcs = set()
placed = 0
pins = [match.group(1) for match in re.finditer(r'\n    pin\("([^"]+)"\) \{', text)]
missing = sorted(set(figures) - set(pins))
if missing:
    sys.exit(f"model_checks: no pin {missing[0]} in {written}")
for pin in pins:
    start = text.find(f'\n    pin("{pin}") {{') + 1
    end = group_end(text, start)
    body = text[start:end]
    groups = timing_groups(body, pin)

    pieces = [body[:groups[0][0]] if groups else body[:body.rindex("    }")]]
    for begin, finish, clock, kind in groups:
        if kind in replaced_kinds:
            written_arcs.add((pin, clock, replaced_kinds[kind]))
        else:
            pieces.append(body[begin:finish])
    for (clock, kind), edges in sorted(figures.get(pin, {}).items()):
        pieces.append(block_group(clock, kind, edges))
        placed += 1
    pieces.append("    }")
    text = text[:start] + "".join(pieces) + text[end:]

# ---- record ------------------------------------------------------------------
note = ("  /* Setup, hold and pulse width arcs are the block's own, timed at the block "
        "and put in by model_checks.py. The other arcs are the model writer's. */\n")
library = text.index("\n", text.index("library (")) + 1
text = text[:library] + note + text[library:]
open(target, "w").write(text)

block_arcs = {(pin, clock, kind) for pin, arcs in figures.items() for clock, kind in arcs}
print(f"model_checks: {placed} check arcs from the block in place of {len(written_arcs)} of the writer's")
for pin, clock, kind in sorted(written_arcs - block_arcs):
    print(f"model_checks: {kind} of {pin} against {clock} left out, the block has no such check")
for pin, clock, kind in sorted(block_arcs - written_arcs):
    print(f"model_checks: {kind} of {pin} against {clock} added, the writer left it out")
