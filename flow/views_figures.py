#!/usr/bin/env python3
# ==============================================================================
# views_figures.py : parasitics and reset arc figures of the views
# ==============================================================================

import argparse
import bisect
import difflib
import glob
import os
import re
import sys
from decimal import ROUND_HALF_UP, Decimal

parser = argparse.ArgumentParser(
    prog="views_figures",
    description="Print the SPEF comparison and the reset arcs of each grade's views "
                "as reStructuredText tables.")
parser.add_argument("views", nargs="+", help="view folder of a grade (build/LEVEL/handoff/views)")
parser.add_argument("--slew", type=float, default=10.0, help="clock and data slew in ps (10)")
options = parser.parse_args()


def fail(message):
    sys.exit(f"views_figures: {message}")


def read_lines(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    with open(path) as stream:
        return stream.read().splitlines()


def level_of(folder):
    models = glob.glob(os.path.join(folder, "*_func_SS.lib"))
    if len(models) != 1:
        fail(f"{folder} holds {len(models)} files *_func_SS.lib, not one")
    return os.path.basename(models[0])[:-len("_func_SS.lib")]


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        return " ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


# ------------------------------------------------------------------------------
# SPEF comparison
# ------------------------------------------------------------------------------
NUMBER = re.compile(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?")


def sections(lines):
    """Header and each *D_NET section, keyed by net name, in file order."""
    keyed = {}
    name, start = "(header)", 0
    for index, line in enumerate(lines):
        if line.startswith("*D_NET"):
            keyed[name] = lines[start:index]
            fields = line.split()
            if len(fields) < 2:
                fail(f"cannot parse line {index + 1}: {line}")
            name, start = fields[1], index
    keyed[name] = lines[start:]
    return keyed


def split_values(line):
    """Line shape with the values masked, and the values. The first field of a
    line is an index or a keyword and stays in the shape."""
    fields = line.split()
    shape, values = fields[:1], []
    for field in fields[1:]:
        if NUMBER.fullmatch(field):
            shape.append("#")
            values.append(float(field))
        else:
            shape.append(field)
    return shape, values


def compare_spef(slow_path, fast_path):
    slow_lines, fast_lines = read_lines(slow_path), read_lines(fast_path)
    slow, fast = sections(slow_lines), sections(fast_lines)
    figures = {"values": 0, "largest": 0.0, "slow_lines": 0, "fast_lines": 0, "renodes": 0,
               "total": (len(slow_lines), len(fast_lines)), "missing": 0}
    for name, slow_section in slow.items():
        fast_section = fast.get(name)
        if fast_section is None:
            figures["missing"] += 1
            figures["slow_lines"] += len(slow_section)
            continue
        if slow_section == fast_section:
            continue
        renoded = False
        matcher = difflib.SequenceMatcher(None, slow_section, fast_section, autojunk=False)
        for kind, slow_start, slow_end, fast_start, fast_end in matcher.get_opcodes():
            if kind == "equal":
                continue
            figures["slow_lines"] += slow_end - slow_start
            figures["fast_lines"] += fast_end - fast_start
            if kind != "replace" or slow_end - slow_start != fast_end - fast_start:
                renoded = True
                continue
            for slow_line, fast_line in zip(slow_section[slow_start:slow_end],
                                            fast_section[fast_start:fast_end]):
                slow_shape, slow_values = split_values(slow_line)
                fast_shape, fast_values = split_values(fast_line)
                if slow_shape != fast_shape:
                    renoded = True
                    continue
                for slow_value, fast_value in zip(slow_values, fast_values):
                    if slow_value != fast_value:
                        figures["values"] += 1
                        scale = max(abs(slow_value), abs(fast_value))
                        figures["largest"] = max(figures["largest"], abs(fast_value - slow_value) / scale)
        figures["renodes"] += renoded
    for name in set(fast) - set(slow):
        figures["missing"] += 1
        figures["fast_lines"] += len(fast[name])
    return figures


# ------------------------------------------------------------------------------
# Reset arcs
# ------------------------------------------------------------------------------
RESET_ARCS = [("core_rst_n", "core_clk"), ("core_rst_n", "hclk"), ("hrst_n", "hclk")]


def group_body(text, start, path):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return text[start:position + 1]
    fail(f"unbalanced group in {path}")


def numbers(text):
    return [float(value) for value in re.findall(NUMBER, text.replace("\\", " "))]


def templates_of(text):
    found = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)", text):
        body = group_body(text, match.start(), "templates")
        variables = dict(re.findall(r"(variable_\d)\s*:\s*(\w+)", body))
        indexes = {key: numbers(value) for key, value in re.findall(r'(index_\d)\s*\(\s*"([^"]*)"', body)}
        found[match.group(1)] = (variables, indexes)
    return found


def interpolate(axis, point):
    """Lower index and weight of point on axis; exact when the weight is 0."""
    if point < axis[0] or point > axis[-1]:
        fail(f"slew {point} ps is outside the index {axis}")
    upper = bisect.bisect_left(axis, point)
    if axis[upper] == point:
        return upper, 0.0
    lower = upper - 1
    return lower, (point - axis[lower]) / (axis[upper] - axis[lower])


def table_value(group, templates, path, label):
    template = re.match(r"\w+_constraint\s*\(\s*(\w+)\s*\)", group).group(1)
    if template not in templates:
        fail(f"no template {template} for {label} in {path}")
    variables, indexes = templates[template]
    own = {key: numbers(value) for key, value in re.findall(r'(index_\d)\s*\(\s*"([^"]*)"', group)}
    indexes = {**indexes, **own}
    values_match = re.search(r'values\s*\((.*?)\)\s*;', group, re.S)
    if not values_match:
        fail(f"no values for {label} in {path}")
    texts = re.findall(NUMBER, values_match.group(1).replace("\\", " "))
    values = [float(value) for value in texts]
    wanted = {"related_pin_transition", "constrained_pin_transition"}
    if set(variables.values()) != wanted or len(indexes) != 2:
        fail(f"{label} in {path} is not a table of clock and data slew")
    axis = {variables[f"variable_{number}"]: indexes[f"index_{number}"] for number in (1, 2)}
    rows, columns = axis[variables["variable_1"]], axis[variables["variable_2"]]
    if len(values) != len(rows) * len(columns):
        fail(f"{label} in {path} has {len(values)} values for a {len(rows)} by {len(columns)} table")
    row, row_weight = interpolate(rows, options.slew)
    column, column_weight = interpolate(columns, options.slew)

    def at(row_index, column_index):
        return values[row_index * len(columns) + column_index]

    # At an index point the table's own digits are kept, so that the rounding
    # below matches the timer's report.
    if not row_weight and not column_weight:
        return Decimal(texts[row * len(columns) + column]), False
    result = 0.0
    for row_step, row_share in ((0, 1 - row_weight), (1, row_weight)):
        for column_step, column_share in ((0, 1 - column_weight), (1, column_weight)):
            if row_share and column_share:
                result += row_share * column_share * at(row + row_step, column + column_step)
    return Decimal(repr(result)), True


def reset_arcs(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    text = open(path).read()
    templates = templates_of(text)
    arcs, holds, interpolated = {}, {}, False
    for port in sorted({port for port, _ in RESET_ARCS}):
        match = re.search(rf'\bpin\s*\(\s*"?{port}"?\s*\)', text)
        if not match:
            fail(f"no pin {port} in {path}")
        body = group_body(text, match.start(), path)
        holds[port] = []
        for timing in re.finditer(r"\btiming\s*\(\s*\)", body):
            group = group_body(body, timing.start(), path)
            related = re.search(r'related_pin\s*:\s*"?(\w+)"?', group)
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            if not related or not kind:
                fail(f"a timing group of {port} in {path} has no related pin or type")
            if kind.group(1).startswith("hold"):
                holds[port].append(related.group(1))
            if kind.group(1) != "setup_rising" or (port, related.group(1)) not in RESET_ARCS:
                continue
            edges = {}
            for edge in ("rise", "fall"):
                constraint = re.search(rf"\b{edge}_constraint\s*\(", group)
                if not constraint:
                    fail(f"no {edge} table of {port} setup to {related.group(1)} in {path}")
                edges[edge], between = table_value(group_body(group, constraint.start(), path),
                                                   templates, path, f"{port} setup to {related.group(1)}")
                interpolated |= between
            arcs[(port, related.group(1))] = edges
    for arc in RESET_ARCS:
        if arc not in arcs:
            fail(f"no setup arc of {arc[0]} to {arc[1]} in {path}")
    return arcs, holds, interpolated


# ------------------------------------------------------------------------------
# Figures of each grade
# ------------------------------------------------------------------------------
levels = [(level_of(folder), folder) for folder in options.views]
spef_rows, arc_values, hold_values, notes = [], {}, {}, []
for level, folder in levels:
    spef = compare_spef(os.path.join(folder, f"{level}_SS.spef"), os.path.join(folder, f"{level}_FF.spef"))
    spef_rows.append([f"``{level}``", f"{spef['values']:,}", f"{100 * spef['largest']:.2f}%",
                      f"{spef['slow_lines'] + spef['fast_lines']:,} ({spef['slow_lines']:,} + {spef['fast_lines']:,})",
                      f"{spef['total'][0]:,} / {spef['total'][1]:,}",
                      f"{spef['renodes']:,}", f"{spef['missing']:,}"])
    for model in ("func", "shift"):
        path = os.path.join(folder, f"{level}_{model}_SS.lib")
        arcs, holds, interpolated = reset_arcs(path)
        for arc, edges in arcs.items():
            rise, fall = (edges[edge].quantize(Decimal("0.1"), ROUND_HALF_UP) for edge in ("rise", "fall"))
            arc_values.setdefault((model, arc), {})[level] = f"{rise} / {fall}"
        for port, clocks in holds.items():
            hold_values.setdefault((model, port), {})[level] = \
                "arc to " + ", ".join(sorted(set(clocks))) if clocks else "no arc"
        if interpolated:
            notes.append(f"{level} {model}: {options.slew:g} ps is not an index point, "
                         "values interpolated linearly")

names = [level for level, _ in levels]
print("SPEF comparison, SS file against FF file")
print()
print(rst_table(["Level", "Values differing", "Largest difference", "Lines differing (SS + FF)",
                 "Lines (SS / FF)", "Nets with other nodes", "Nets in one file only"], spef_rows))
print()
print(f"Reset arcs at SS, clock and data slew {options.slew:g} ps, reset rise / fall (ps)")
print()
rows = []
for (model, (port, clock)), by_level in arc_values.items():
    rows.append([model, f"``{port}`` setup to {clock}"] + [by_level.get(level, "") for level in names])
for (model, port), by_level in hold_values.items():
    rows.append([model, f"``{port}`` hold"] + [by_level.get(level, "") for level in names])
print(rst_table(["Model", "Arc"] + [f"``{level}`` (ps)" for level in names], rows))
print()
for note in notes or [f"Every value is read at an index point of {options.slew:g} ps."]:
    print(note)
