#!/usr/bin/env python3
# ======================================================================
# make_scan_test.py  Chain list and netlist for the scan shift test
# ======================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# ----------------------------------------------------------------------
# Chains of the block
# ----------------------------------------------------------------------
CHAIN_CLOCKS = ["clk"] * 16 + ["ring_clk"]
SCAN_IN      = "scan_in"
SCAN_OUT     = "scan_out"

# Cells that pass a scan bit on unchanged or inverted, input A
BUFFER_CELL  = re.compile(r"^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$")
INVERT_CELL  = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")
CLOCK_GATE   = re.compile(r"^sky130_fd_sc_hd__s?dlclkp_\d+$")


# ----------------------------------------------------------------------
# LEF pins
# ----------------------------------------------------------------------
def read_lef_pins(paths):
    """Signal pin directions of every macro, {master: {pin: direction}}."""
    masters = {}
    for path in paths:
        macro = None
        pin = None
        direction = None
        use = "SIGNAL"
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                masters.setdefault(macro, {})
            elif words[0] == "PIN" and macro:
                pin = words[1]
                direction = None
                use = "SIGNAL"
            elif words[0] == "DIRECTION" and pin:
                direction = words[1]
            elif words[0] == "USE" and pin:
                use = words[1]
            elif words[0] == "END" and len(words) > 1:
                if pin and words[1] == pin:
                    if use not in ("POWER", "GROUND"):
                        masters[macro][pin] = direction
                    pin = None
                elif macro and words[1] == macro:
                    macro = None
    return masters


# ----------------------------------------------------------------------
# DEF connectivity
# ----------------------------------------------------------------------
def def_statements(path, section):
    """Token lists of the statements of one DEF section, each ending at ';'."""
    inside = False
    tokens = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == section:
                    inside = True
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                return
            for word in words:
                if word == ";":
                    if tokens:
                        yield tokens
                    tokens = []
                else:
                    tokens.append(word)


class Design:
    def __init__(self):
        self.masters = {}
        self.pins = defaultdict(dict)
        self.nets = defaultdict(list)
        self.port_direction = {}
        self.port_net = {}


def read_def(path):
    design = Design()

    for words in def_statements(path, "COMPONENTS"):
        if words[0] == "-":
            design.masters[words[1]] = words[2]

    for words in def_statements(path, "PINS"):
        if words[0] != "-":
            continue
        name = words[1]
        fields = {}
        for position, word in enumerate(words[:-1]):
            if word in ("NET", "DIRECTION", "USE") and words[position - 1] == "+":
                fields[word] = words[position + 1]
        if fields.get("USE") in ("POWER", "GROUND"):
            continue
        design.port_direction[name] = fields.get("DIRECTION", "INPUT")
        design.port_net[name] = fields.get("NET", name)

    # Only the connections before the first '+' matter, not the wiring
    for words in def_statements(path, "NETS"):
        if words[0] != "-":
            continue
        net = words[1]
        design.nets.setdefault(net, [])
        position = 2
        while position < len(words) and words[position] == "(":
            close = words.index(")", position)
            owner, pin = words[position + 1], words[position + 2]
            if owner != "PIN":
                design.pins[owner][pin] = net
                design.nets[net].append((owner, pin))
            position = close + 1
    return design


# ----------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------
class Tracer:
    def __init__(self, design, lef_pins):
        self.design = design
        self.lef_pins = lef_pins
        self.drivers = {}
        self.loads = defaultdict(list)
        self.out_ports = defaultdict(list)
        for net, connections in design.nets.items():
            for inst, pin in connections:
                direction = self.direction(inst, pin)
                if direction == "OUTPUT":
                    self.drivers[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
        for port, direction in design.port_direction.items():
            net = design.port_net[port]
            if direction == "INPUT":
                self.drivers[net] = ("PORT", port)
            else:
                self.out_ports[net].append(port)
        self.clock_roots = {}

    def direction(self, inst, pin):
        master = self.design.masters.get(inst)
        if master not in self.lef_pins:
            raise SystemExit(f"scan test: no LEF view of {master} ({inst})")
        return self.lef_pins[master].get(pin, "INPUT")

    def is_scan_flop(self, inst):
        pins = self.lef_pins.get(self.design.masters[inst], {})
        return "SCD" in pins and "SCE" in pins

    def scan_targets(self, net):
        """SCD pins and scan outputs that a net reaches through buffers and
        inverters, each with its count of inversions."""
        found = []
        todo = [(net, 0)]
        seen = set()
        while todo:
            net, inversions = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.out_ports.get(net, []):
                if port.startswith(SCAN_OUT + "["):
                    found.append(("PORT", port, inversions))
            for inst, pin in self.loads.get(net, []):
                master = self.design.masters[inst]
                if pin == "SCD" and self.is_scan_flop(inst):
                    found.append(("FLOP", inst, inversions))
                elif pin == "A" and (BUFFER_CELL.match(master) or INVERT_CELL.match(master)):
                    output = "X" if BUFFER_CELL.match(master) else "Y"
                    next_net = self.design.pins[inst].get(output)
                    if next_net:
                        todo.append((next_net, inversions + (0 if output == "X" else 1)))
        return found

    def clock_root(self, net):
        """The port behind a clock net, through buffers and clock gates."""
        path = []
        root = None
        for _ in range(64):
            if net in self.clock_roots:
                root = self.clock_roots[net]
                break
            path.append(net)
            driver = self.drivers.get(net)
            if driver is None:
                root = "undriven"
                break
            inst, pin = driver
            if inst == "PORT":
                root = pin
                break
            master = self.design.masters[inst]
            if BUFFER_CELL.match(master) or INVERT_CELL.match(master):
                net = self.design.pins[inst].get("A")
            elif CLOCK_GATE.match(master):
                net = self.design.pins[inst].get("CLK")
            else:
                root = master
                break
            if net is None:
                root = "open"
                break
        for item in path:
            self.clock_roots[item] = root
        return root


def trace_chains(design, tracer, errors):
    chains = []
    on_chain = {}
    for index, clock in enumerate(CHAIN_CLOCKS):
        port = f"{SCAN_IN}[{index}]"
        if port not in design.port_net:
            errors.append(f"chain {index}: no port {port}")
            chains.append(None)
            continue
        net = design.port_net[port]
        flops = []
        inversions = 0
        end = None
        while end is None:
            targets = tracer.scan_targets(net)
            where = flops[-1] if flops else port
            if not targets:
                end = f"breaks after {where}"
            elif len(targets) > 1:
                names = ", ".join(name for _, name, _ in targets[:4])
                end = f"forks after {where} to {names}"
            else:
                kind, name, count = targets[0]
                inversions += count
                if kind == "PORT":
                    end = "" if name == f"{SCAN_OUT}[{index}]" else f"ends on {name}"
                elif name in on_chain:
                    end = f"reaches {name} again, already on chain {on_chain[name]}"
                else:
                    on_chain[name] = index
                    flops.append(name)
                    net = design.pins[name].get("Q")
                    if net is None:
                        end = f"{name} has no Q connection"
        if end:
            errors.append(f"chain {index}: {end}")

        roots = sorted({tracer.clock_root(design.pins[flop].get("CLK")) for flop in flops})
        if flops and roots != [clock]:
            errors.append(f"chain {index}: clocked by {', '.join(roots)}, not {clock} alone")
        chains.append({"index": index, "clock": clock, "flops": flops,
                       "inverted": inversions % 2, "roots": roots})

    scan_flops = [inst for inst in design.masters if inst in design.pins and tracer.is_scan_flop(inst)]
    missing = [inst for inst in scan_flops if inst not in on_chain]
    if missing:
        errors.append(f"{len(missing)} of {len(scan_flops)} scan flops are on no chain, such as {missing[0]}")
    return chains, len(scan_flops)


# ----------------------------------------------------------------------
# Verilog netlist
# ----------------------------------------------------------------------
def verilog_name(name, prefix=""):
    return "\\" + prefix + name.replace("\\", "") + " "


def split_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def write_verilog(design, lef_pins, top, path):
    lines = ["`timescale 1ns/1ps", ""]

    ports = {}
    for port, direction in design.port_direction.items():
        base, bit = split_bit(port)
        low, high, _ = ports.get(base, (bit, bit, direction))
        if bit is not None:
            low, high = min(low, bit), max(high, bit)
        ports[base] = (low, high, direction)
    lines.append(f"module {top} ({', '.join(sorted(ports))});")
    for base, (low, high, direction) in sorted(ports.items()):
        kind = "input" if direction == "INPUT" else "output"
        width = f" [{high}:{low}]" if high is not None else ""
        lines.append(f"  {kind}{width} {base};")

    for net in sorted(design.nets):
        lines.append(f"  wire {verilog_name(net, 'net:')};")
    for port, direction in sorted(design.port_direction.items()):
        net = verilog_name(design.port_net[port], "net:")
        base, bit = split_bit(port)
        port_text = base if bit is None else f"{base}[{bit}]"
        if direction == "INPUT":
            lines.append(f"  assign {net} = {port_text};")
        else:
            lines.append(f"  assign {port_text} = {net};")

    # Bus pins of the macros take a concatenation, with open bits on a
    # wire of their own
    spare = 0
    for inst, pins in sorted(design.pins.items()):
        master = design.masters[inst]
        groups = defaultdict(dict)
        for pin in lef_pins[master]:
            base, bit = split_bit(pin)
            groups[base][bit] = pins.get(pin)
        connections = []
        for base, bits in sorted(groups.items()):
            if None in bits:
                net = bits[None]
                connections.append(f".{base}({verilog_name(net, 'net:') if net else ''})")
                continue
            parts = []
            for bit in sorted(bits, reverse=True):
                if bits[bit]:
                    parts.append(verilog_name(bits[bit], "net:"))
                else:
                    lines.append(f"  wire open_{spare};")
                    parts.append(f"open_{spare}")
                    spare += 1
            connections.append(f".{base}({{{', '.join(parts)}}})")
        lines.append(f"  {master} {verilog_name(inst)}({', '.join(connections)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched DEF and write "
                                                 "the chain list and netlist of the shift test.")
    parser.add_argument("--def", dest="def_file", required=True, help="scan-stitched DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--top", default="kilsyth_vpll")
    parser.add_argument("--out", required=True, help="folder for netlist.v, chains.txt and chains.rpt")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lef_pins = read_lef_pins(args.lef)
    design = read_def(args.def_file)
    tracer = Tracer(design, lef_pins)

    errors = []
    chains, scan_flops = trace_chains(design, tracer, errors)

    report = [f"netlist {args.def_file}", f"scan flops {scan_flops}", "",
              f"{'chain':<6} {'clock':<9} {'flops':>6} {'inverted':>9}  first / last"]
    for chain in chains:
        if chain is None:
            continue
        flops = chain["flops"]
        ends = f"{flops[0]} / {flops[-1]}" if flops else "-"
        report.append(f"{chain['index']:<6} {chain['clock']:<9} {len(flops):>6} {chain['inverted']:>9}  {ends}")
    report.append("")
    report.extend(f"error: {text}" for text in errors)
    for chain in chains:
        if chain:
            report.append(f"\nchain {chain['index']}")
            report.extend(f"    {flop}" for flop in chain["flops"])
    (out / "chains.rpt").write_text("\n".join(report) + "\n")
    print("\n".join(report[:len(CHAIN_CLOCKS) + 5 + len(errors)]))

    # The bench reads one line a chain: index, flop count, inversion
    chain_list = out / "chains.txt"
    if errors:
        chain_list.unlink(missing_ok=True)
        print(f"scan test: {len(errors)} errors in the chains of {args.def_file}", file=sys.stderr)
        return 1
    chain_list.write_text("".join(f"{c['index']} {len(c['flops'])} {c['inverted']}\n" for c in chains))
    write_verilog(design, lef_pins, args.top, out / "netlist.v")
    return 0


if __name__ == "__main__":
    sys.exit(main())
