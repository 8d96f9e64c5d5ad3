# ==============================================================================
# compare_lef.py : two grades' abstracts with the same pins, outline and straps
# ==============================================================================
# Usage: compare_lef.py FIRST.lef SECOND.lef
#
# Compares the macro name, class and outline, every signal pin's direction,
# use, layer and shapes, and the supply pins' shapes, which hold the M7
# straps, of two abstracts. Obstructions are not compared: they follow each
# grade's own wiring. Prints PASS or FAIL for each item and exits 1 on any
# difference, and on an abstract that holds no macro, no pin or no M7 strap.
import re
import sys


def parse(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL  {path}: {error}")
    macros = re.findall(r"^MACRO\s+(\S+)\s*$", text, flags=re.M)
    if len(macros) != 1:
        sys.exit(f"FAIL  {path}: {len(macros)} macros, expected one")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, flags=re.M)
    kind = re.search(r"^\s*CLASS\s+(\S+)\s*;", text, flags=re.M)
    if not size or not kind:
        sys.exit(f"FAIL  {path}: no SIZE or CLASS")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, flags=re.M | re.S):
        name, body = match.group(1), match.group(2)
        attributes = tuple(re.findall(r"^\s*(DIRECTION\s+\S+|USE\s+\S+)\s*;", body, flags=re.M))
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None:
                    sys.exit(f"FAIL  {path}: pin {name} has a RECT before any LAYER")
                shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
            elif words[0] not in ("DIRECTION", "USE", "PORT", "END", "SHAPE"):
                sys.exit(f"FAIL  {path}: pin {name}: unread line '{line.strip()}'")
        pins[name] = (attributes, sorted(set(shapes)))
    if not pins:
        sys.exit(f"FAIL  {path}: no pins")
    return macros[0], kind.group(1), (float(size.group(1)), float(size.group(2))), pins


first_path, second_path = sys.argv[1:3]
first = parse(first_path)
second = parse(second_path)
failed = 0


def result(label, passed, detail):
    global failed
    print(f"{'PASS' if passed else 'FAIL'}  {label:<28} {detail}")
    failed += not passed


result("macro name and class", first[:2] == second[:2], f"{first[0]} {first[1]} / {second[0]} {second[1]}")
result("outline", first[2] == second[2], "%g x %g / %g x %g um" % (*first[2], *second[2]))

names_first, names_second = set(first[3]), set(second[3])
only = sorted(names_first ^ names_second)
result("same pin names", not only, f"{len(names_first)} / {len(names_second)} pins"
       + (f", in one only: {', '.join(only[:4])}" if only else ""))

signal = sorted(name for name in names_first & names_second if name not in ("VDD", "VSS"))
moved = [name for name in signal if first[3][name] != second[3][name]]
result("signal pins alike", not moved, f"{len(signal) - len(moved)} of {len(signal)} with the same "
       "direction, layer and shapes" + (f"; differ: {', '.join(moved[:4])}" if moved else ""))

for net in ("VDD", "VSS"):
    if net not in names_first or net not in names_second:
        result(f"{net} straps alike", False, "no such pin")
        continue
    straps = [shape for shape in first[3][net][1] if shape[0] == "M7"]
    if not straps:
        result(f"{net} straps alike", False, f"no M7 shape in {first_path}")
        continue
    same = first[3][net] == second[3][net]
    widths = sorted({round(box[2] - box[0], 4) for layer, box in straps if box[3] - box[1] > 1})
    result(f"{net} straps alike", same, f"{len(straps)} M7 shapes, widths {widths} um"
           + ("" if same else f", against {len([s for s in second[3][net][1] if s[0] == 'M7'])} in the second"))

print(f"compare_lef: {'the abstracts agree' if not failed else f'{failed} items differ'}")
sys.exit(1 if failed else 0)
