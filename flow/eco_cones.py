# ==============================================================================
# eco_cones.py : functional patch from two synthesized netlists
# ==============================================================================
"""Finds the sinks whose logic differs between the released and the patched
netlist, and the patched netlist's cells that drive them, back to nets that
the released layout already carries. Writes the patch as Tcl for the layout
session, and the change list."""

import argparse
import fnmatch
import hashlib
import re
import sys
from collections import defaultdict

# ------------------------------------------------------------------------------
# Netlist reading
# ------------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdBHD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return TOKEN.findall(text)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """A flat structural netlist: instances with masters and pin nets."""

    def __init__(self):
        self.widths = {}
        self.inputs = set()
        self.outputs = set()
        self.cells = {}

    def bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def read_verilog(path):
    netlist = Netlist()
    words = tokens(open(path).read())
    position = 0

    def take():
        nonlocal position
        position += 1
        return words[position - 1]

    def expression():
        word = take()
        if word == "{":
            found = []
            while True:
                found += expression()
                separator = take()
                if separator == "}":
                    return found
        if "'" in word:
            width, value = word.split("'")
            digits = int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()])
            return [f"1'b{(digits >> bit) & 1}" for bit in reversed(range(int(width)))]
        name = plain(word)
        if position < len(words) and words[position] == "[":
            take()
            index = take()
            take()
            return [f"{name}[{index}]"]
        return netlist.bits(name)

    while position < len(words):
        word = take()
        if word in ("input", "output", "wire", "inout"):
            width = None
            if words[position] == "[":
                take()
                msb = int(take())
                take()
                lsb = int(take())
                take()
                width = (msb, lsb)
            while True:
                name = plain(take())
                if width:
                    netlist.widths[name] = width
                if word == "input":
                    netlist.inputs.update(netlist.bits(name))
                elif word == "output":
                    netlist.outputs.update(netlist.bits(name))
                if take() == ";":
                    break
        elif word in ("module", "endmodule", "assign"):
            if word == "assign":
                sys.exit(f"eco_cones: {path} holds an assign statement, which this reader does not take")
            if word == "module":
                while take() != ";":
                    pass
        elif re.match(r"[A-Za-z_\\]", word) and position < len(words) and words[position] not in ("(", ";"):
            master = word
            name = plain(take())
            if take() != "(":
                sys.exit(f"eco_cones: {path}: cannot read instance {name}")
            pins = {}
            while True:
                word = take()
                if word == ")":
                    break
                if word == ",":
                    continue
                if word != ".":
                    sys.exit(f"eco_cones: {path}: unexpected '{word}' in instance {name}")
                pin = take()
                take()
                if words[position] == ")":
                    bits = []
                else:
                    bits = expression()
                take()
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            take()
            netlist.cells[name] = (master, pins)
    return netlist


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_dump(path):
    """Connectivity written by the layout session: one line per pin. The
    layout escapes brackets in names, so names are kept plain here and the
    layout's own spelling is kept beside them."""
    netlist = Netlist()
    netlist.raw = {}
    netlist.port_nets = set()
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        for index in range(1, len(fields)):
            if fields[0] == "pin" and index == 2:
                continue
            if fields[0] == "inst" and index == 2:
                continue
            if fields[0] == "port" and index == 2:
                continue
            plain_name = unescape(fields[index])
            netlist.raw.setdefault(plain_name, fields[index])
            fields[index] = plain_name
        if fields[0] == "inst":
            netlist.cells[fields[1]] = (fields[2], {})
        elif fields[0] == "pin":
            netlist.cells[fields[1]][1][fields[2]] = fields[3]
        elif fields[0] == "port":
            if len(fields) != 4:
                sys.exit(f"eco_cones: {path}: a port line without its net: {line.rstrip()}")
            (netlist.inputs if fields[2] == "INPUT" else netlist.outputs).add(fields[1])
            if fields[3]:
                netlist.port_nets.add(fields[3])
    return netlist


# ------------------------------------------------------------------------------
# Cell library facts
# ------------------------------------------------------------------------------
def read_lef_directions(paths):
    directions = defaultdict(dict)
    blocks = set()
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "CLASS" and macro and words[1] == "BLOCK":
                blocks.add(macro)
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions, blocks


def family(master):
    match = re.match(r"^(.*?)x[0-9p]+(f)?_ASAP7_75t_[A-Z]+$", master)
    return match.group(1) if match else master


def sequential(master, blocks):
    return master in blocks or re.match(r"^(S?DFF|SDF|DFF|DHL|DLL|ICG|ASYNC)", master) is not None


# Buffers pass a signature on, and inverters mark it, so that the two
# netlists' different buffer trees do not count as changes.
BUFFERS   = {"BUF", "HB1", "HB2", "HB3", "HB4"}
INVERTERS = {"INV", "CKINVDC"}


# Inverting families as the plain family behind an inverter
INVERTING = {"NAND": "AND", "NOR": "OR", "XNOR": "XOR", "AOI": "AO", "OAI": "OA"}
DUAL      = {"AND": "OR", "OR": "AND", "AO": "OA", "OA": "AO"}


def normal_form(kind, inputs):
    """Family and inputs with inversions pushed to the output, so that De
    Morgan forms of one function get one signature."""
    inverted = False
    match = re.match(r"^([A-Z]+?)([0-9]*)$", kind)
    stem, size = (match.group(1), match.group(2)) if match else (kind, "")
    if stem in INVERTING:
        stem = INVERTING[stem]
        inverted = True
    if stem == "XOR":
        flips = sum(signature.startswith("~") for _, signature in inputs)
        inputs = [(pin, signature.lstrip("~")) for pin, signature in inputs]
        inverted ^= bool(flips % 2)
    elif stem in DUAL and inputs and all(signature.startswith("~") for _, signature in inputs):
        stem = DUAL[stem]
        inputs = [(pin, signature[1:]) for pin, signature in inputs]
        inverted = not inverted
    return inverted, stem + size, inputs


def canonical(kind, inputs):
    """Input signatures in an order that no swap of like pins changes."""
    if re.match(r"^(AND|OR|NAND|NOR|XOR|XNOR|FA|HA|MAJ)", kind):
        return " ".join(sorted(signature for _, signature in inputs))
    if re.match(r"^(AO|OA|AOI|OAI)[0-9]", kind):
        groups = defaultdict(list)
        for pin, signature in inputs:
            groups[pin[0]].append(signature)
        return " | ".join(sorted(" ".join(sorted(group)) for group in groups.values()))
    return " ".join(f"{pin}={signature}" for pin, signature in inputs)


def register_name(name):
    return name.split("$")[0]


# ------------------------------------------------------------------------------
# Structural signatures
# ------------------------------------------------------------------------------
class Graph:
    def __init__(self, netlist, directions, blocks):
        self.netlist = netlist
        self.directions = directions
        self.blocks = blocks
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in netlist.cells.items():
            if master not in directions:
                sys.exit(f"eco_cones: no LEF pins for {master} ({name})")
            for pin, net in pins.items():
                direction = directions[master].get(pin.split("[")[0], directions[master].get(pin))
                if direction is None:
                    sys.exit(f"eco_cones: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.memo = {}

    def is_sequential(self, name):
        return sequential(self.netlist.cells[name][0], self.blocks)

    def inputs(self, name):
        master, pins = self.netlist.cells[name]
        return sorted((pin, net) for pin, net in pins.items()
                      if self.directions[master].get(pin.split("[")[0], self.directions[master].get(pin)) != "OUTPUT")

    def signature(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            text = None
            if current.startswith("1'b"):
                text = "K" + current
            elif current in self.netlist.inputs and current not in self.driver:
                text = "P " + current
            elif current not in self.driver:
                text = "U " + current
            else:
                name, pin = self.driver[current]
                master = self.netlist.cells[name][0]
                if self.is_sequential(name):
                    key = register_name(name) if master not in self.blocks else name
                    text = f"S {key} {pin}"
                else:
                    pending = [child for _, child in self.inputs(name) if child not in self.memo]
                    if pending:
                        stack.extend(pending)
                        continue
                    kind = family(master)
                    if kind in BUFFERS:
                        self.memo[current] = self.memo[self.inputs(name)[0][1]]
                        stack.pop()
                        continue
                    if kind in INVERTERS:
                        child = self.memo[self.inputs(name)[0][1]]
                        self.memo[current] = child[1:] if child.startswith("~") else "~" + child
                        stack.pop()
                        continue
                    inverted, kind, inputs = normal_form(kind, [(input_pin, self.memo[child])
                                                                for input_pin, child in self.inputs(name)])
                    text = f"C {kind} {pin} " + canonical(kind, inputs)
                    digest = hashlib.sha1(text.encode()).hexdigest()[:20]
                    self.memo[current] = ("~" if inverted else "") + digest
                    stack.pop()
                    continue
            self.memo[current] = hashlib.sha1(text.encode()).hexdigest()[:20]
            stack.pop()
        return self.memo[net]


# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="released synthesized netlist")
    parser.add_argument("--patched", required=True, help="patched synthesized netlist")
    parser.add_argument("--layout", required=True, help="connectivity dump of the released layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--sinks", nargs="+", required=True, help="patterns of the registers that the patch changes")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--changes", required=True)
    arguments = parser.parse_args()

    directions, blocks = read_lef_directions(arguments.lef)
    released = Graph(read_verilog(arguments.released), directions, blocks)
    patched = Graph(read_verilog(arguments.patched), directions, blocks)
    layout = read_dump(arguments.layout)

    # Layout lookups
    layout_registers = {}
    for name, (master, pins) in layout.cells.items():
        if sequential(master, blocks) and master not in blocks:
            layout_registers.setdefault(register_name(name), name)
    layout_driver = {}
    for name, (master, pins) in layout.cells.items():
        for pin, net in pins.items():
            direction = directions.get(master, {}).get(pin.split("[")[0], directions.get(master, {}).get(pin))
            if direction == "OUTPUT":
                layout_driver[net] = name

    # Layout nets by signature. Repair in the released flow sized, buffered
    # and rebuilt some logic, so a net is reused only where the layout's own
    # logic in front of it has the patched net's structure.
    routed = Graph(layout, directions, blocks)

    # Nets behind hold buffers carry their delay, and nets of the smallest
    # drivers carry little load, so of the nets with one function the one
    # with neither is taken, and a net behind a hold buffer never.
    delayed = {}

    def is_delayed(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in delayed:
                stack.pop()
                continue
            if current not in routed.driver or routed.is_sequential(routed.driver[current][0]):
                delayed[current] = False
                stack.pop()
                continue
            name, _ = routed.driver[current]
            kind = family(routed.netlist.cells[name][0])
            if name.startswith("hold") or kind.startswith("HB"):
                delayed[current] = True
                stack.pop()
                continue
            if kind not in BUFFERS and kind not in INVERTERS:
                delayed[current] = False
                stack.pop()
                continue
            child = routed.inputs(name)[0][1]
            if child not in delayed:
                stack.append(child)
                continue
            delayed[current] = delayed[child]
            stack.pop()
        return delayed[net]

    # A net that reaches a block port is never reused either: its delay
    # depends on the chip's load on that port, and a cone behind it would
    # make a path inside the block depend on that load (and run its wire to
    # the edge and back). An output port's net after its buffer had been
    # taken for the hold feedback of u_ahb.hrdata_q[8] to [10].
    reusable = {}
    ranks = {}
    for net in sorted(routed.driver):
        name, pin = routed.driver[net]
        if routed.is_sequential(name) or is_delayed(net) or net in layout.port_nets:
            continue
        master = routed.netlist.cells[name][0]
        rank = 1 if re.search(r"x(p[0-9]+)_", master) else 0
        signature = routed.signature(net)
        if signature not in ranks or rank < ranks[signature]:
            reusable[signature] = net
            ranks[signature] = rank

    def layout_net(net):
        """Layout net with the patched net's function, or None."""
        if net.startswith("1'b"):
            return None
        if net in patched.netlist.inputs and net not in patched.driver:
            # Logic meets an input port only behind the port's buffer.
            signature = patched.signature(net)
            if signature in reusable:
                return ("net", reusable[signature])
            return ("port", net)
        if net not in patched.driver:
            sys.exit(f"eco_cones: patched net {net} has no driver")
        name, pin = patched.driver[net]
        master = patched.netlist.cells[name][0]
        if patched.is_sequential(name):
            if master in blocks:
                if name not in layout.cells:
                    sys.exit(f"eco_cones: macro {name} is not in the layout")
                return ("pin", name, pin)
            base = register_name(name)
            if base in layout_registers:
                return ("pin", layout_registers[base], pin)
            return None
        signature = patched.signature(net)
        if signature in reusable:
            return ("net", reusable[signature])
        return None

    def complement(net):
        """Layout net that carries the patched net inverted, or None."""
        if net.startswith("1'b") or net not in patched.driver or patched.is_sequential(patched.driver[net][0]):
            return None
        signature = patched.signature(net)
        other = signature[1:] if signature.startswith("~") else "~" + signature
        return reusable.get(other)

    # Changed sinks: the named registers whose inputs differ. Synthesis maps
    # the rest of the design differently in places, so other differences are
    # only counted, and the equivalence proofs of the patched layout judge them.
    def named(base):
        return any(fnmatch.fnmatchcase(base, pattern) for pattern in arguments.sinks)

    changed = []
    new_registers = []
    elsewhere = 0
    for name, (master, pins) in sorted(patched.netlist.cells.items()):
        if not patched.is_sequential(name):
            continue
        base = register_name(name) if master not in blocks else name
        if master not in blocks and base not in layout_registers:
            if not named(base):
                sys.exit(f"eco_cones: new register {name} is not among the named sinks")
            new_registers.append(name)
            continue
        released_name = name
        if master not in blocks:
            matches = [cell for cell in released.netlist.cells if register_name(cell) == base]
            if not matches:
                sys.exit(f"eco_cones: register {base} is in the layout but not in the released netlist")
            released_name = matches[0]
        released_pins = released.netlist.cells[released_name][1]
        for pin, net in patched.inputs(name):
            if pin not in released_pins:
                sys.exit(f"eco_cones: {name}/{pin} is not in the released netlist")
            if patched.signature(net) != released.signature(released_pins[pin]):
                if named(base):
                    changed.append((name, pin, net))
                else:
                    elsewhere += 1
    for port in sorted(patched.netlist.outputs):
        if patched.signature(port) != released.signature(port):
            elsewhere += 1
    released_registers = {register_name(cell) for cell in released.netlist.cells if released.is_sequential(cell)}
    patched_registers = {register_name(cell) for cell in patched.netlist.cells if patched.is_sequential(cell)}
    for gone in sorted(released_registers - patched_registers):
        sys.exit(f"eco_cones: register {gone} of the released netlist is gone, which this patch does not handle")

    # Cone cells, from the changed sinks back to reusable nets
    cone = {}
    new_nets = {}
    constants = set()
    work = [net for _, _, net in changed]
    for register in new_registers:
        cone[register] = patched.netlist.cells[register]
        work += [net for pin, net in patched.inputs(register) if pin != "CLK"]
        net = patched.netlist.cells[register][1].get("QN")
        if net:
            new_nets[net] = None
    seen = set()
    inverters = {}
    while work:
        net = work.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("1'b"):
            constants.add(net)
            continue
        if net in new_nets:
            continue
        if layout_net(net) is not None:
            continue
        name, pin = patched.driver[net]
        if patched.is_sequential(name):
            continue

        # A layout net of the opposite polarity takes one new inverter in
        # place of the cone behind it.
        inverted = complement(net)
        if inverted is not None and len(patched.inputs(name)) > 1:
            inverter = f"{arguments.prefix}_inverter_{len(inverters)}"
            inverters[inverter] = (inverted, net)
            cone[inverter] = ("INVx2_ASAP7_75t_L", {"A": f"layout:{inverted}", "Y": net})
            new_nets[net] = None
            continue
        cone[name] = patched.netlist.cells[name]
        for output_pin, output_net in cone[name][1].items():
            master = cone[name][0]
            if directions[master].get(output_pin) == "OUTPUT":
                new_nets[output_net] = None
        work += [child for _, child in patched.inputs(name)]
    if constants:
        sys.exit(f"eco_cones: the cone holds constants {sorted(constants)}, which this patch does not tie")

    # Names in the layout, which escapes brackets
    def spelled(name):
        return layout.raw.get(name, re.sub(r"([\[\]])", r"\\\1", name))

    cell_names = {}
    for index, name in enumerate(sorted(cone)):
        if name in new_registers:
            cell_names[name] = spelled(name)
        elif name in inverters:
            cell_names[name] = name
        else:
            cell_names[name] = f"{arguments.prefix}_cell_{index}"
    net_names = {net: f"{arguments.prefix}_net_{index}" for index, net in enumerate(sorted(new_nets))}

    def reference(net):
        if net in net_names:
            return ["new", net_names[net]]
        if net.startswith("layout:"):
            return ["net", spelled(net[len("layout:"):])]
        found = layout_net(net)
        if found is None:
            sys.exit(f"eco_cones: net {net} is neither new nor in the layout")
        return [found[0], spelled(found[1])] + list(found[2:])

    # Clock of each new register: a layout register that its cone feeds
    feeds = defaultdict(set)
    for sink, pin, net in changed:
        stack, visited = [net], set()
        while stack:
            current = stack.pop()
            if current in visited:
                continue
            visited.add(current)
            if current in patched.driver:
                name, _ = patched.driver[current]
                if name in new_registers:
                    feeds[name].add(layout_registers[register_name(sink)] if register_name(sink) in layout_registers else sink)
                elif name in cone:
                    stack += [child for _, child in patched.inputs(name)]

    # ---- Tcl patch -------------------------------------------------------------
    def quote(text):
        return "{" + text + "}"

    with open(arguments.tcl, "w") as out:
        out.write("# Written by flow/eco_cones.py\n")
        out.write("set eco_cells {\n")
        for name in sorted(cone):
            out.write(f"  {{{quote(cell_names[name])} {cone[name][0]}}}\n")
        out.write("}\n")
        out.write("set eco_nets {\n")
        for net in sorted(net_names.values()):
            out.write(f"  {quote(net)}\n")
        out.write("}\n")
        out.write("set eco_pins {\n")
        for name in sorted(cone):
            master, pins = cone[name]
            for pin, net in sorted(pins.items()):
                if name in new_registers and pin == "CLK":
                    continue
                target = reference(net)
                out.write(f"  {{{quote(cell_names[name])} {pin} {target[0]} {' '.join(quote(part) for part in target[1:])}}}\n")
        out.write("}\n")
        out.write("set eco_sinks {\n")
        for sink, pin, net in changed:
            base = register_name(sink)
            layout_name = spelled(layout_registers.get(base, sink))
            target = reference(net)
            out.write(f"  {{{quote(layout_name)} {pin} {target[0]} {' '.join(quote(part) for part in target[1:])}}}\n")
        out.write("}\n")
        out.write("set eco_clocks {\n")
        for register in new_registers:
            candidates = sorted(feeds.get(register, []))
            if not candidates:
                sys.exit(f"eco_cones: new register {register} feeds no layout register whose clock it could share")
            out.write(f"  {{{quote(spelled(register))} {{{' '.join(quote(spelled(candidate)) for candidate in candidates)}}}}}\n")
        out.write("}\n")

    # ---- change list -----------------------------------------------------------
    with open(arguments.changes, "w") as out:
        out.write(f"other sinks with a different structure {elsewhere}\n")
        out.write(f"changed sinks {len(changed)}\n")
        for sink, pin, _ in changed:
            out.write(f"  sink {layout_registers.get(register_name(sink), sink)}/{pin}\n")
        out.write(f"new registers {len(new_registers)}\n")
        for register in new_registers:
            out.write(f"  register {register}\n")
        out.write(f"new cells {len(cone)}\n")
        for name in sorted(cone, key=lambda item: cell_names[item]):
            out.write(f"  cell {cell_names[name]} {cone[name][0]}\n")
    print(f"eco_cones: {len(changed)} changed sinks, {len(new_registers)} new registers, "
          f"{len(cone)} new cells, {len(net_names)} new nets, {elsewhere} other sinks of a different structure")


if __name__ == "__main__":
    main()
