# ==============================================================================
# netlist_gate_swapped.py : bad case, one AND gate made an OR
# ==============================================================================

import argparse
import gzip
import random
import re
import sys
from collections import deque

parser = argparse.ArgumentParser(prog="netlist_gate_swapped")
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("register", help="register name before the '$', e.g. u_ahb.hrdata_q[5]")
parser.add_argument("liberty", nargs="+")
options = parser.parse_args()


def fail(message):
    sys.exit(f"netlist_gate_swapped: {message}")


# ------------------------------------------------------------------------------
# Cell functions
# ------------------------------------------------------------------------------
def parse_function(text):
    """Liberty function as a nested tuple: ('pin', name), ('not', x), ('and' | 'or' | 'xor', x, y)."""
    tokens = re.findall(r"\w+|[!()*&+|^']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise ValueError(text)
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.fullmatch(r"\w+", token or ""):
            node = ("pin", token)
        else:
            raise ValueError(text)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if position != len(tokens):
        raise ValueError(text)
    return tree


def pins_of(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(pins_of(branch) for branch in tree[1:]))


def read_liberty(paths):
    """Cell name -> {'inputs': set, 'outputs': {pin: tree or None}}."""
    cells = {}
    event = re.compile(r'\bcell\s*\(\s*"?([\w.]+)"?\s*\)'
                       r'|\b(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)'
                       r'|\bdirection\s*:\s*"?(\w+)'
                       r'|\bfunction\s*:\s*"([^"]*)"')
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as stream:
                text = stream.read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        cell = pin = None
        for match in event.finditer(text):
            if match.group(1):
                cell = cells.setdefault(match.group(1), {"inputs": set(), "outputs": {}})
                pin = None
            elif match.group(3) and cell is not None:
                pin = match.group(3) if match.group(2) == "pin" else None
            elif match.group(4) and pin is not None:
                if match.group(4) == "input":
                    cell["inputs"].add(pin)
                elif match.group(4) == "output":
                    cell["outputs"].setdefault(pin, None)
            elif match.group(5) is not None and pin is not None and pin in cell["outputs"]:
                try:
                    cell["outputs"][pin] = parse_function(match.group(5))
                except (ValueError, IndexError):
                    fail(f"cannot parse the function of {pin} in {path}")
    if not cells:
        fail("no cells in the Liberty files")
    return cells


cells = read_liberty(options.liberty)


def combinational(cell_name):
    """Output functions of a cell, or None for a register, latch, macro or clock gate."""
    cell = cells[cell_name]
    if not cell["outputs"]:
        return None
    for tree in cell["outputs"].values():
        if tree is None or not pins_of(tree) <= cell["inputs"]:
            return None
    return cell["outputs"]


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
text = open(options.source).read()
name_pattern = r"\\\S+|[A-Za-z_][\w$]*"
statement = re.compile(rf"\s*(\w+)\s+({name_pattern})\s*\((.*)\)\s*;", re.S)
connection = re.compile(rf"\.(\w+)\s*\(\s*((?:{name_pattern}|\{{[^}}]*\}}|[^()\s]+)?)\s*\)")

instances = {}
driver = {}
for match in re.finditer(r"[^;]*;", text):
    parsed = statement.fullmatch(match.group(0))
    if not parsed or parsed.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
        continue
    cell_name, instance = parsed.group(1), parsed.group(2)
    if cell_name not in cells:
        fail(f"no Liberty view of {cell_name} ({instance})")
    pins = {pin: net for pin, net in connection.findall(parsed.group(3))}
    instances[instance] = (cell_name, pins)
    for pin in cells[cell_name]["outputs"]:
        if pins.get(pin):
            driver[pins[pin]] = (instance, pin)
if not instances:
    fail(f"no instances in {options.source}")

# ------------------------------------------------------------------------------
# Register and its fan-in cone
# ------------------------------------------------------------------------------
# Registers carry a suffix such as $_DFFE_PP_, so the name before the '$'
# is compared.
registers = [name for name, (cell_name, pins) in instances.items()
             if name.lstrip("\\").split("$")[0].rstrip() == options.register
             and combinational(cell_name) is None and "D" in pins]
if len(registers) != 1:
    fail(f"register {options.register} found {len(registers)} times in {options.source}")
register = registers[0]
data_net = instances[register][1]["D"]

# Breadth-first from the D pin, through combinational cells only. A net with
# no combinational driver (a port, a register or a macro) is a free input.
distance = {}
queue = deque([(data_net, 0)])
seen_nets = {data_net}
while queue:
    net, level = queue.popleft()
    source = driver.get(net)
    if source is None or combinational(instances[source[0]][0]) is None:
        continue
    instance = source[0]
    if instance in distance:
        continue
    distance[instance] = level
    cell_name, pins = instances[instance]
    for pin in cells[cell_name]["inputs"]:
        net_in = pins.get(pin)
        if not net_in:
            fail(f"input {pin} of {instance} is not connected")
        if net_in not in seen_nets and not re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net_in):
            seen_nets.add(net_in)
            queue.append((net_in, level + 1))

# ------------------------------------------------------------------------------
# Candidate gates
# ------------------------------------------------------------------------------
# Only ANDn cells are taken, each swapped for the ORn of the same drive and
# threshold voltage, which has the same pins.
def swapped_cell(cell_name):
    match = re.fullmatch(r"AND([2-5])(x\w+)", cell_name)
    if not match:
        return None
    other = f"OR{match.group(1)}{match.group(2)}"
    if other not in cells or cells[other]["inputs"] != cells[cell_name]["inputs"]:
        return None
    return other

candidates = sorted((level, name) for name, level in distance.items()
                    if swapped_cell(instances[name][0]))
if not candidates:
    fail(f"no AND gate in the fan-in of {register} ({len(distance)} cells)")

# ------------------------------------------------------------------------------
# Functional change at the D pin
# ------------------------------------------------------------------------------
# The cone is simulated bit-parallel with random values on its free inputs
# and scan_en held low, as in the proof. A gate is taken only when some
# pattern changes the D pin, because a change that the cone masks would
# leave the proof nothing to find.
WIDTH = 4096
MASK = (1 << WIDTH) - 1
generator = random.Random(12)
free_values = {"scan_en": 0}


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return evaluate(tree[1], values) ^ MASK
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def simulate(override):
    known = {}
    stack = [data_net]
    while stack:
        net = stack[-1]
        if net in known:
            stack.pop()
            continue
        source = driver.get(net)
        if source is None or source[0] not in distance:
            if net not in free_values:
                constant = re.fullmatch(r"\d+'b([01])", net)
                free_values[net] = (MASK if constant.group(1) == "1" else 0) if constant \
                    else generator.getrandbits(WIDTH)
            known[net] = free_values[net]
            stack.pop()
            continue
        instance, pin = source
        cell_name, pins = instances[instance]
        waiting = [pins[name] for name in cells[cell_name]["inputs"] if pins[name] not in known]
        if waiting:
            stack.extend(waiting)
            continue
        values = {name: known[pins[name]] for name in cells[cell_name]["inputs"]}
        function_cell = override.get(instance, cell_name)
        known[net] = evaluate(cells[function_cell]["outputs"][pin], values)
        stack.pop()
    return known[data_net]


reference = simulate({})
chosen = None
for level, name in candidates:
    new_cell = swapped_cell(instances[name][0])
    if simulate({name: new_cell}) != reference:
        chosen = (level, name, new_cell)
        break
if chosen is None:
    fail(f"no AND gate of {len(candidates)} in the fan-in of {register} changes its D pin")
level, name, new_cell = chosen

# ------------------------------------------------------------------------------
# Changed copy
# ------------------------------------------------------------------------------
old_cell = instances[name][0]
declaration = re.compile(rf"^(\s*){re.escape(old_cell)}(\s+{re.escape(name)})(?=[\s(])", re.M)
text, count = declaration.subn(rf"\g<1>{new_cell}\g<2>", text)
if count != 1:
    fail(f"{name} declared {count} times")
open(options.target, "w").write(text)
gate_name, register_name = name.lstrip("\\"), register.lstrip("\\")
print(f"netlist_gate_swapped: {gate_name} ({old_cell}) is now an {new_cell}, "
      f"{level} cells before D of {register_name}, cone of {len(distance)} cells")
