#!/usr/bin/env python3
# ======================================================================
# eco_patch.py  Logic patch between two synthesized netlists
# ======================================================================

import argparse
import functools
import hashlib
import random
import re
import sys
from pathlib import Path

sys.setrecursionlimit(200000)

CELL_PREFIX = "sky130_fd_sc_hd__"
CANDIDATES = 32
SEQUENTIAL_PINS = {"CLK", "GATE", "GATE_N", "CLK_N"}
SCAN_PINS = {"SCD", "SCE"}
SUPPLY_PINS = {"VPWR", "VGND", "VPB", "VNB", "vccd1", "vssd1"}
TRANSPARENT = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$")
TIE_CELL = "sky130_fd_sc_hd__conb_1"
NO_LOGIC = re.compile(r"^sky130_fd_sc_hd__(diode|fill|tap|decap|tapvpwrvgnd)")


# ----------------------------------------------------------------------
# LEF pin directions
# ----------------------------------------------------------------------
def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif len(words) >= 2 and words[0] == "PIN" and macro:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].rstrip(";")
            elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
                pin = None
    return directions


# ----------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------
def read_liberty_functions(path):
    functions = {}
    cell = pin = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            cell, pin = match.group(1), None
            continue
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            text = match.group(1).replace("!", "~").replace("+", "|").replace("*", "&")
            functions.setdefault(cell, {})[pin] = compile(text, f"{cell}/{pin}", "eval")
    return functions


# ----------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bhdBHD][0-9a-fA-FxXzZ_]+)|(\[\s*\d+\s*\])|(\d+)|(\S)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, plain, constant, index, number, other = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif plain is not None:
            yield ("name", plain)
        elif constant is not None:
            yield ("const", constant)
        elif index is not None:
            yield ("index", re.sub(r"\s", "", index))
        elif number is not None:
            yield ("number", number)
        else:
            yield ("punct", other)


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.assigns = {}
        self.read(path)

    def read(self, path):
        stream = list(tokens(Path(path).read_text()))
        stream.append(("punct", ";"))
        keywords = {"module", "endmodule", "input", "output", "wire", "assign", "inout"}

        def expression(start):
            kind, value = stream[start]
            if kind == "const":
                return value, start + 1
            if kind == "name":
                if stream[start + 1][0] == "index":
                    return value + stream[start + 1][1], start + 2
                return value, start + 1
            raise SystemExit(f"eco patch: {path}: unexpected {value!r} in a connection")

        def connection(start, pin):
            """Bits of a pin connection starting after '(', and the
            position after ')'"""
            if stream[start][1] == ")":
                return {}, start + 1
            if stream[start][1] != "{":
                net, end = expression(start)
                return {pin: net}, end + 1
            nets = []
            end = start + 1
            while stream[end][1] != "}":
                net, end = expression(end)
                nets.append(net)
                if stream[end][1] == ",":
                    end += 1
            width = len(nets)
            return {f"{pin}[{width - 1 - i}]": net for i, net in enumerate(nets)}, end + 2

        position = 0
        while position < len(stream) - 1:
            kind, value = stream[position]
            if kind == "name" and value in ("input", "output", "wire"):
                end = position + 1
                msb = lsb = None
                names = []
                while stream[end][1] != ";":
                    if stream[end][1] == "[":
                        msb, lsb = int(stream[end + 1][1]), int(stream[end + 3][1])
                        end += 5
                        continue
                    if stream[end][0] == "name":
                        names.append(stream[end][1])
                    end += 1
                if value != "wire":
                    for name in names:
                        bits = [name] if msb is None else \
                            [f"{name}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1)]
                        (self.inputs if value == "input" else self.outputs).update(bits)
                position = end + 1
            elif kind == "name" and value == "assign":
                target, end = expression(position + 1)
                source, end = expression(end + 1)
                self.assigns[target] = source
                position = end + 1
            elif kind == "name" and value not in keywords and stream[position + 1][0] == "name" \
                    and stream[position + 2][1] == "(" and stream[position + 3][1] in (".", ")"):
                master, name = value, stream[position + 1][1]
                end = position + 3
                pins = {}
                while stream[end][1] == ".":
                    pin = stream[end + 1][1]
                    if stream[end + 2][1] != "(":
                        raise SystemExit(f"eco patch: {path}: no connection list for {name}/{pin}")
                    bits, end = connection(end + 3, pin)
                    pins.update(bits)
                    if stream[end][1] == ",":
                        end += 1
                if stream[end][1] != ")" or stream[end + 1][1] != ";":
                    raise SystemExit(f"eco patch: {path}: instance {name} does not close")
                self.cells[name] = (master, pins)
                position = end + 2
            else:
                position += 1


# ----------------------------------------------------------------------
# Cone signatures
# ----------------------------------------------------------------------
def family(master):
    return re.sub(r"_\d+$", "", master)


def clock_pin(master, directions):
    for pin in ("CLK", "CLK_N", "GATE_N", "GATE"):
        if pin in directions.get(master, {}):
            return pin
    return None


def is_sequential(master, directions):
    return master in directions and bool(SEQUENTIAL_PINS & set(directions[master]))


def is_macro(master):
    return not master.startswith(CELL_PREFIX)


class Cones:
    """Signature of each net: the logic behind it, down to registers,
    macros, ports and constants, with gate and net names left out."""

    def __init__(self, netlist, directions, functions):
        self.netlist = netlist
        self.directions = directions
        self.functions = functions
        self.driver = {}
        for name, (master, pins) in netlist.cells.items():
            if master not in directions:
                raise SystemExit(f"eco patch: no LEF view of {master} ({name})")
            for pin, net in pins.items():
                if directions[master].get(pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
        self.memo = {}
        self.active = set()
        self.values = {}

    def kind(self, name):
        master = self.netlist.cells[name][0]
        if is_macro(master):
            return "macro"
        if is_sequential(master, self.directions):
            return "register"
        if master == TIE_CELL:
            return "tie"
        if TRANSPARENT.match(master):
            return "buffer"
        return "gate"

    def leaf(self, net):
        """(kind, name, pin) of a net that no gate of the cone drives"""
        if net in self.netlist.assigns:
            return None
        if "'" in net:
            return ("const", net[-1], "")
        if net in self.netlist.inputs and net not in self.driver:
            return ("port", net, "")
        if net not in self.driver:
            return ("undriven", net, "")
        name, pin = self.driver[net]
        kind = self.kind(name)
        if kind in ("register", "macro"):
            return (kind, name, pin)
        if kind == "tie":
            return ("const", "1" if pin == "HI" else "0", "")
        return None

    def signature(self, net):
        """Digest of the net's bits, or const0 and const1"""
        bits = self.value(net)
        if bits in (0, MASK):
            return f"const{int(bits == MASK)}"
        return digest(hex(bits))

    def value(self, net):
        """Bits of the net over the shared random patterns of the leaves"""
        if net in self.values:
            return self.values[net]
        if net in self.active:
            raise SystemExit(f"eco patch: combinational loop through {net}")
        self.active.add(net)
        if net in self.netlist.assigns:
            bits = self.value(self.netlist.assigns[net])
        else:
            leaf = self.leaf(net)
            if leaf is not None:
                bits = leaf_bits(leaf)
            else:
                name, pin = self.driver[net]
                master, pins = self.netlist.cells[name]
                if master not in self.functions or pin not in self.functions[master]:
                    raise SystemExit(f"eco patch: no Liberty function of {master}/{pin}")
                inputs = {p: self.value(n) for p, n in pins.items()
                          if self.directions[master].get(p) == "INPUT" and p not in SUPPLY_PINS}
                bits = eval(self.functions[master][pin], {}, inputs) & MASK
        self.active.discard(net)
        self.values[net] = bits
        return bits

    def sinks(self):
        """Each register, macro and output port input with the signature of
        its net, keyed by (instance, pin) or (port, '')"""
        found = {}
        for name, (master, pins) in self.netlist.cells.items():
            if self.kind(name) not in ("register", "macro"):
                continue
            for pin, net in pins.items():
                if self.directions[master].get(pin) == "INPUT" and pin not in SUPPLY_PINS | SCAN_PINS:
                    found[(name, pin)] = (net, self.value(net))
        for port in self.netlist.outputs:
            found[(port, "")] = (port, self.value(port))
        return found


# Random patterns at several densities of ones (an AND of n draws, or an
# OR where n is negative), so that wide compares and counts that uniform
# patterns never reach are still exercised. A load enable of the
# sequencer's reciprocal register passed a change in about one pattern in
# 4,000, and 6,144 patterns missed five of its 30 bits (run eco1-dev), so
# each density has 8,192. Two more sets draw each bus as a whole, with
# only its six low bits random and the others 0 or 1, because a compare of
# a 16-bit register address with one value hid eco2's change from every
# density (run eco2-dev).
DENSITIES = (1, 1, 3, -3, 6, -6)
WORDS = (0, 1)
WIDTH = 8192
MASK = (1 << (WIDTH * (len(DENSITIES) + len(WORDS)))) - 1
BUS_BIT = re.compile(r"^(.*)\[(\d+)\]$")


def bus_and_bit(name):
    match = BUS_BIT.match(re.sub(r"\$.*$", "", name))
    return (match.group(1), int(match.group(2))) if match else (name, 0)


@functools.lru_cache(maxsize=None)
def leaf_bits(leaf):
    kind, name, pin = leaf
    if kind == "const":
        return MASK if name == "1" else 0
    if kind == "register" and pin == "Q_N":
        return ~leaf_bits((kind, name, "Q")) & MASK
    draw = random.Random(digest(repr(leaf)))
    bits = 0
    for draws in DENSITIES:
        word = draw.getrandbits(WIDTH)
        for _ in range(abs(draws) - 1):
            word = word & draw.getrandbits(WIDTH) if draws > 0 else word | draw.getrandbits(WIDTH)
        bits = (bits << WIDTH) | word
    if kind == "macro":
        bus, bit = bus_and_bit(pin)
        bus = f"{name}/{bus}"
    else:
        bus, bit = bus_and_bit(name)
    for high in WORDS:
        if bit < 6:
            words = random.Random(digest(repr((kind, bus, high))))
            word = [words.getrandbits(WIDTH) for _ in range(6)][bit]
        else:
            word = (1 << WIDTH) - 1 if high else 0
        bits = (bits << WIDTH) | word
    return bits


def digest(text):
    return hashlib.sha1(text.encode()).hexdigest()[:20]


# ----------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------
class Patch:
    def __init__(self, new, cones, database, known, prefix):
        self.new = new
        self.cones = cones
        self.database = database
        self.known = known
        self.prefix = prefix
        self.cells = []
        self.made = {}
        self.new_nets = set()
        self.db_nets = set()
        for name, (master, pins) in database.cells.items():
            self.db_nets.update(pins.values())
        self.db_nets.update(database.inputs | database.outputs)

    def fresh_net(self, name, keep_name=False):
        taken = name in self.db_nets or name in self.new_nets
        net = name if keep_name and not taken else f"{self.prefix}_{name}"
        if net in self.db_nets or net in self.new_nets:
            raise SystemExit(f"eco patch: net {net} exists already")
        self.new_nets.add(net)
        return net

    def net(self, synth_net, new_registers):
        """Net of the database that carries the function of a net of the
        new netlist, built from new gates where none does"""
        if synth_net in self.new.assigns:
            return self.net(self.new.assigns[synth_net], new_registers)
        signature = self.cones.signature(synth_net)
        if signature in self.known and not signature.startswith("const"):
            return self.known[signature][:CANDIDATES]
        leaf = self.cones.leaf(synth_net)
        if leaf is not None:
            kind, name, pin = leaf
            if kind == "register" and name in new_registers:
                return [new_registers[name][pin]]
            if kind in ("register", "macro"):
                if name not in self.database.cells or pin not in self.database.cells[name][1]:
                    raise SystemExit(f"eco patch: {name}/{pin} is not in the routed netlist")
                return [self.database.cells[name][1][pin]]
            if kind == "port":
                return [name]
            if kind == "const":
                return [self.tie(name)]
            raise SystemExit(f"eco patch: {synth_net} has no driver in the new netlist")
        name, pin = self.cones.driver[synth_net]
        master, pins = self.new.cells[name]
        if self.cones.kind(name) == "buffer":
            source = [n for p, n in pins.items() if self.cones.directions[master].get(p) == "INPUT"
                      and p not in SUPPLY_PINS][0]
            return self.net(source, new_registers)
        connections = {}
        for input_pin, input_net in sorted(pins.items()):
            direction = self.cones.directions[master].get(input_pin)
            if direction == "INPUT" and input_pin not in SUPPLY_PINS:
                connections[input_pin] = self.net(input_net, new_registers)
        outputs = {p: n for p, n in pins.items() if self.cones.directions[master].get(p) == "OUTPUT"}
        for output_pin, output_net in outputs.items():
            connections[output_pin] = [self.fresh_net(output_net)]
            self.known.setdefault(self.cones.signature(output_net), connections[output_pin])
        self.cells.append((f"{self.prefix}_{name}", master, connections))
        return connections[pin]

    def tie(self, value):
        key = ("const", value)
        if key not in self.made:
            name = f"{self.prefix}_tie_{value}"
            net = self.fresh_net(f"{self.prefix}_tie_{value}_net")
            self.cells.append((name, TIE_CELL, {"HI" if value == "1" else "LO": net}))
            self.made[key] = net
        return self.made[key]


def pin_list(connections):
    """Pins with the candidate nets of each, as a Tcl list"""
    return tcl_list(sum(((pin, tcl_list(nets)) for pin, nets in connections.items()), ()))


def tcl_list(items):
    return "{" + " ".join(tcl_word(item) for item in items) + "}"


def tcl_word(text):
    text = str(text)
    if text.startswith("{") and text.endswith("}"):
        return text
    if text and re.fullmatch(r"[A-Za-z0-9_.:/$\-]+", text) and "$" not in text:
        return text
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description="Compare the netlist synthesized from changed RTL with "
                                                 "the one that a routed database was built from, and write "
                                                 "the cells and connections that patch the database.")
    parser.add_argument("--old", required=True, help="netlist synthesized for the routed database")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--routed", required=True, help="netlist written from the routed database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", required=True, help="cell Liberty with the logic functions")
    parser.add_argument("--prefix", required=True, help="name prefix of new cells and nets")
    parser.add_argument("--out", required=True, help="folder for patch.tcl and patch.rpt")
    args = parser.parse_args()

    directions = read_lef_directions(args.lef)
    functions = read_liberty_functions(args.liberty)
    old = Netlist(args.old)
    new = Netlist(args.new)
    routed = Netlist(args.routed)
    old_cones = Cones(old, directions, functions)
    new_cones = Cones(new, directions, functions)

    # Nets of the routed database by their function. A buffered net and
    # its buffers' outputs share one, and the layout step takes the nearest.
    routed_cones = Cones(routed, directions, functions)
    known = {}
    for net in sorted(set(routed_cones.driver) | routed.inputs):
        signature = routed_cones.signature(net)
        if not signature.startswith("const"):
            known.setdefault(signature, []).append(net)

    old_sinks = old_cones.sinks()
    new_sinks = new_cones.sinks()
    old_registers = {n for n in old.cells if old_cones.kind(n) == "register"}
    new_registers = {n for n in new.cells if new_cones.kind(n) == "register"}
    added = sorted(new_registers - old_registers)
    removed = sorted(old_registers - new_registers)
    for name in removed:
        if name not in routed.cells:
            raise SystemExit(f"eco patch: removed register {name} is not in the routed netlist")

    patch = Patch(new, new_cones, routed, known, args.prefix)

    # New registers take scan twins and a clock leaf in the layout step.
    # Their outputs get nets first, so that a cone may read them.
    register_nets = {}
    for name in added:
        master, pins = new.cells[name]
        register_nets[name] = {p: patch.fresh_net(n, keep_name=True) for p, n in pins.items()
                               if directions[master].get(p) == "OUTPUT"}

    flops = []
    for name in added:
        master, pins = new.cells[name]
        clock = new_cones.signature(pins[clock_pin(master, directions)])
        peers = sorted(n for n in old_registers - set(removed)
                       if clock_pin(old.cells[n][0], directions) in old.cells[n][1]
                       and old_cones.signature(old.cells[n][1][clock_pin(old.cells[n][0], directions)]) == clock)
        if not peers:
            raise SystemExit(f"eco patch: no register of the routed netlist shares the clock of {name}")
        connections = {p: [n] for p, n in register_nets[name].items()}
        for pin, net in sorted(pins.items()):
            if directions[master].get(pin) == "INPUT" and pin not in SUPPLY_PINS \
                    and pin != clock_pin(master, directions):
                connections[pin] = patch.net(net, register_nets)
        flops.append((name, master, clock_pin(master, directions), connections, peers))

    rewires = []
    for key, (net, signature) in sorted(new_sinks.items()):
        name, pin = key
        if name in added:
            continue
        if key not in old_sinks:
            raise SystemExit(f"eco patch: {name}/{pin} is new in an existing cell")
        if old_sinks[key][1] == signature:
            continue
        if pin == clock_pin(routed.cells[name][0] if name in routed.cells else new.cells[name][0], directions):
            raise SystemExit(f"eco patch: the clock of {name} changed, which an ECO does not handle")
        rewires.append((name, pin, patch.net(net, register_nets)))

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "patch.tcl", "w") as tcl:
        tcl.write(f"# Written by flow/eco_patch.py from {args.new} against {args.routed}\n")
        tcl.write(f"set eco_new_nets {tcl_list(sorted(patch.new_nets))}\n")
        tcl.write("set eco_cells {\n")
        for name, master, connections in patch.cells:
            tcl.write(f"    {tcl_list([name, master, pin_list(connections)])}\n")
        tcl.write("}\nset eco_flops {\n")
        for name, master, clock, connections, peers in flops:
            tcl.write(f"    {tcl_list([name, master, clock, pin_list(connections), tcl_list(peers)])}\n")
        tcl.write("}\nset eco_rewires {\n")
        for name, pin, nets in rewires:
            tcl.write(f"    {tcl_list([name, pin, tcl_list(nets)])}\n")
        tcl.write("}\n")
        tcl.write(f"set eco_removed {tcl_list(removed)}\n")

    report = [
        f"old netlist      {args.old}",
        f"new netlist      {args.new}",
        f"routed netlist   {args.routed}",
        f"registers        {len(old_registers)} to {len(new_registers)}",
        f"added registers  {len(added)}",
        f"removed          {len(removed)}",
        f"changed inputs   {len(rewires)}",
        f"new gates        {len(patch.cells)}",
        f"new nets         {len(patch.new_nets)}",
        "",
    ]
    report += [f"added    {name} ({master})" for name, master, *_ in flops]
    report += [f"removed  {name}" for name in removed]
    report += [f"rewired  {name}/{pin} to {' or '.join(nets)}" for name, pin, nets in rewires]
    (out / "patch.rpt").write_text("\n".join(report) + "\n")
    print("\n".join(report[:10]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
