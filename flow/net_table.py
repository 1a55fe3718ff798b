#!/usr/bin/env python3
# ======================================================================
# net_table.py  Unit areas and unit-to-unit nets from netlist
# ======================================================================

import argparse
import os
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

# ----------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------
# Register cells keep their hierarchical names and give their unit.
# A flat combinational gate goes to the unit holding most of the
# endpoints of its fan-out cone: register and clock-gate cells, SRAM
# macro pins (the unit of the macro wrapper) and output port bits.
# Gates whose cone reaches ports alone go to the interface unit of the
# port prefix.  A net is counted once for each unordered pair of nodes
# on it.  Clock and constant nets are skipped; scan_en and test_mode
# nets are counted apart.

PORT_GROUPS = (
    ("corr_dump_", "corr_dump"),
    ("corr_cmd_", "corr_cmd"),
    ("nav_ins_", "nav_ins"),
    ("nav_state_", "nav_state"),
    ("ring_clk", "clock/reset"),
    ("ring_rst_n", "clock/reset"),
    ("ring_", "ring"),
    ("clk", "clock/reset"),
    ("rst_n", "clock/reset"),
    ("scan_", "test"),
    ("test_", "test"),
)

PORT_UNITS = {
    "corr_dump": "u_corr_if",
    "corr_cmd": "u_corr_if",
    "nav_ins": "u_nav_if",
    "nav_state": "u_nav_if",
    "ring": "u_ring_node",
    "clock/reset": "clock/reset",
    "test": "test",
}

CLOCK_PORTS = {"clk", "ring_clk"}
TEST_PORTS = {"scan_en", "test_mode"}
CLOCK_PINS = {"CLK", "CLK_N", "GCLK", "clk0", "clk1"}
SEQUENTIAL_PINS = {"CLK", "CLK_N", "GATE", "GATE_N"}

COV_PARTS = (
    (re.compile(r"g_lane\[(\d+)\]$"), "u_cov_array.lane[{}]"),
    (re.compile(r"g_bank\[(\d+)\]$"), "u_cov_array.bank[{}]"),
    (re.compile(r"u_cov_colstore$"), "u_cov_array.colstore"),
    (re.compile(r"u_cov_gain$"), "u_cov_array.gain"),
    (re.compile(r"u_cov_addr$"), "u_cov_array.addr"),
    (re.compile(r"u_cov_xbar$"), "u_cov_array.xbar"),
)


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------
def read_lef(path, cells):
    macro = None
    pin = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": None, "pins": {}, "widths": Counter()}
                cells[words[1]] = macro
                pin = None
            elif macro is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                if len(words) < 4 or words[2] != "BY":
                    raise NetlistError(f"{path}:{number}: bad SIZE line")
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = re.sub(r"\[\d+\]$", "", words[1])
                macro["pins"].setdefault(pin, "INPUT")
                macro["widths"][pin] += 1
            elif words[0] == "DIRECTION" and pin is not None:
                macro["pins"][pin] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1 and pin is not None:
                if re.sub(r"\[\d+\]$", "", words[1]) == pin:
                    pin = None


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------
TOKEN = re.compile(
    r"\s*(?:(\\\S+)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\[\d+(?::\d+)?\])|([{},]))"
)
DECLARATION = re.compile(
    r"^\s*(input|output|inout|wire)\s+(?:signed\s+)?(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*;\s*$"
)
CELL_START = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(\s*$")
PIN_LINE = re.compile(r"^\s*\.([A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*,?\s*$")
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;\s*$")
CELL_END = re.compile(r"^\s*\)\s*;\s*$")


class Netlist:
    def __init__(self):
        self.module = None
        self.ranges = {}
        self.declared = set()
        self.ports = {}
        self.cells = []
        self.aliases = {}


def constant_bits(text, where):
    match = re.match(r"(\d+)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)$", text)
    width = int(match.group(1))
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        return ["1'bx"] * width
    value = int(digits, base)
    return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]


def expression_bits(text, netlist, where):
    bits = []
    position = 0
    tokens = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                break
            raise NetlistError(f"{where}: cannot read '{text[position:position + 40]}'")
        position = match.end()
        tokens.append(match.groups())
    index = 0
    while index < len(tokens):
        escaped, constant, plain, select, punct = tokens[index]
        index += 1
        if punct:
            continue
        if constant:
            bits.extend(constant_bits(constant, where))
            continue
        if select:
            raise NetlistError(f"{where}: bit select without a name")
        name = escaped[1:] if escaped else plain
        chosen = None
        if index < len(tokens) and tokens[index][3]:
            chosen = tokens[index][3]
            index += 1
        if name not in netlist.declared:
            raise NetlistError(f"{where}: net '{name}' is not declared")
        span = netlist.ranges.get(name)
        if chosen is None:
            if span is None:
                bits.append(name)
            else:
                step = -1 if span[0] >= span[1] else 1
                bits.extend(f"{name}[{bit}]" for bit in range(span[0], span[1] + step, step))
            continue
        if span is None:
            raise NetlistError(f"{where}: bit select on scalar '{name}'")
        parts = [int(value) for value in chosen[1:-1].split(":")]
        if len(parts) == 1:
            bits.append(f"{name}[{parts[0]}]")
        else:
            step = -1 if parts[0] >= parts[1] else 1
            bits.extend(f"{name}[{bit}]" for bit in range(parts[0], parts[1] + step, step))
    return bits


def read_netlist(path):
    netlist = Netlist()
    state = "outside"
    header = []
    cell = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            where = f"{path}:{number}"
            stripped = line.strip()
            if not stripped or stripped.startswith("//"):
                continue
            if stripped.startswith("/*") and stripped.endswith("*/"):
                continue
            if stripped.startswith("(*") and stripped.endswith("*)"):
                continue
            if state == "outside":
                if not stripped.startswith("module "):
                    raise NetlistError(f"{where}: expected a module")
                if netlist.module is not None:
                    raise NetlistError(f"{where}: second module in a flat netlist")
                header.append(stripped)
                state = "header"
                if stripped.endswith(";"):
                    state = "body"
                continue
            if state == "header":
                header.append(stripped)
                if stripped.endswith(";"):
                    state = "body"
                continue
            if state == "cell":
                match = PIN_LINE.match(line)
                if match:
                    cell["pins"].append((match.group(1), expression_bits(match.group(2), netlist, where)))
                    continue
                if CELL_END.match(line):
                    netlist.cells.append(cell)
                    cell = None
                    state = "body"
                    continue
                raise NetlistError(f"{where}: cannot read cell line '{stripped[:60]}'")
            if stripped == "endmodule":
                netlist.module = " ".join(header).split()[1].split("(")[0]
                state = "done"
                continue
            if state == "done":
                raise NetlistError(f"{where}: text after endmodule")
            match = DECLARATION.match(line)
            if match:
                kind, high, low, name = match.groups()
                name = name[1:] if name.startswith("\\") else name
                netlist.declared.add(name)
                if high is not None:
                    netlist.ranges[name] = (int(high), int(low))
                if kind != "wire":
                    netlist.ports[name] = kind
                continue
            match = ASSIGN.match(line)
            if match:
                left = expression_bits(match.group(1), netlist, where)
                right = expression_bits(match.group(2), netlist, where)
                if len(left) != len(right):
                    raise NetlistError(f"{where}: assign widths differ")
                for target, value in zip(left, right):
                    netlist.aliases[target] = value
                continue
            match = CELL_START.match(line)
            if match:
                name = match.group(2)
                cell = {
                    "type": match.group(1),
                    "name": name[1:] if name.startswith("\\") else name,
                    "pins": [],
                    "line": number,
                }
                state = "cell"
                continue
            raise NetlistError(f"{where}: cannot read '{stripped[:60]}'")
    if state != "done":
        raise NetlistError(f"{path}: ends inside {state}; netlist truncated")
    return netlist


# ----------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------
def split_path(name):
    parts = []
    depth = 0
    current = ""
    for char in name:
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        if char == "." and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    parts.append(current)
    return parts


def unit_of(name):
    parts = split_path(re.sub(r"\$.*$", "", name))
    if parts[0] != "u_cov_array" or len(parts) < 2:
        return parts[0]
    for pattern, label in COV_PARTS:
        match = pattern.match(parts[1])
        if match:
            return label.format(*match.groups())
    return "u_cov_array.other"


def sram_node(name):
    parts = [part for part in split_path(name) if part not in ("u_macro", "u_sram")]
    for part in parts:
        match = re.match(r"g_bank\[(\d+)\]$", part)
        if match:
            return f"SRAM u_cov_bank[{match.group(1)}]"
    return f"SRAM {parts[-1]}"


def port_group(bit):
    base = re.sub(r"\[\d+\]$", "", bit)
    for prefix, group in PORT_GROUPS:
        if base == prefix or (prefix.endswith("_") and base.startswith(prefix)):
            return group
    raise NetlistError(f"port '{base}' has no port group")


def scan_twin(cell_type, library):
    match = re.match(r"(sky130_fd_sc_hd__)(df\w+)$", cell_type)
    if match and match.group(1) + "s" + match.group(2) in library:
        return match.group(1) + "s" + match.group(2)
    return cell_type


# ----------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------
def analyse(netlist, library):
    resolved = {}

    def net_of(bit):
        seen = 0
        while bit in netlist.aliases:
            bit = netlist.aliases[bit]
            seen += 1
            if seen > 1000:
                raise NetlistError(f"assign loop through '{bit}'")
        return bit

    kinds = []
    drivers = {}
    sinks = defaultdict(list)
    cell_nets = []
    for index, cell in enumerate(netlist.cells):
        model = library.get(cell["type"])
        if model is None:
            raise NetlistError(f"line {cell['line']}: cell type '{cell['type']}' not in any LEF")
        pins = model["pins"]
        if cell["type"].startswith("sky130_sram_"):
            kind = "macro"
        elif SEQUENTIAL_PINS & set(pins):
            kind = "flop" if "Q" in pins or "Q_N" in pins else "gate"
        else:
            kind = "logic"
        kinds.append(kind)
        connections = []
        for pin, bits in cell["pins"]:
            direction = pins.get(pin)
            if direction is None:
                raise NetlistError(f"line {cell['line']}: {cell['type']} has no pin '{pin}'")
            if bits and len(bits) != model["widths"][pin]:
                raise NetlistError(f"line {cell['line']}: pin '{pin}' of {cell['type']} takes "
                                   f"{model['widths'][pin]} bits, not {len(bits)}")
            for bit in bits:
                net = net_of(bit)
                resolved[bit] = net
                connections.append((pin, net, direction))
                if direction.startswith("OUTPUT"):
                    if net in drivers:
                        raise NetlistError(f"line {cell['line']}: net '{net}' has two drivers")
                    drivers[net] = index
                else:
                    sinks[net].append((index, pin))
        cell_nets.append(connections)

    port_bits = {}
    for name, direction in netlist.ports.items():
        span = netlist.ranges.get(name)
        if span is None:
            bits = [name]
        else:
            step = -1 if span[0] >= span[1] else 1
            bits = [f"{name}[{bit}]" for bit in range(span[0], span[1] + step, step)]
        for bit in bits:
            port_bits[net_of(bit)] = (bit, direction)

    units = []
    for index, cell in enumerate(netlist.cells):
        if kinds[index] == "logic" and re.fullmatch(r"_\d+_", cell["name"]):
            units.append(None)
        else:
            units.append(unit_of(cell["name"]))

    # endpoints by unit
    endpoints = []
    for index, kind in enumerate(kinds):
        if kind in ("flop", "gate"):
            endpoints.append((units[index], ("cell", index)))
        elif kind == "macro":
            for pin, net, direction in cell_nets[index]:
                if not direction.startswith("OUTPUT") and pin not in CLOCK_PINS:
                    endpoints.append((units[index], ("pin", index, pin, net)))
    outputs = [(bit, net) for net, (bit, direction) in port_bits.items() if direction == "output"]
    for bit, net in outputs:
        endpoints.append((PORT_UNITS[port_group(bit)], ("port", net)))
    endpoints.sort(key=lambda item: item[0])
    cell_bit = {}
    macro_pin_bit = {}
    port_bit = {}
    unit_masks = defaultdict(int)
    register_mask = 0
    for position, (unit, key) in enumerate(endpoints):
        unit_masks[unit] |= 1 << position
        if key[0] == "cell":
            cell_bit[key[1]] = 1 << position
        elif key[0] == "pin":
            macro_pin_bit[(key[1], key[2], key[3])] = 1 << position
        else:
            port_bit[key[1]] = 1 << position
        if key[0] != "port":
            register_mask |= 1 << position

    logic = [index for index, unit in enumerate(units) if unit is None]
    fanout = {}
    pending = {}
    for index in logic:
        targets = set()
        for pin, net, direction in cell_nets[index]:
            if direction.startswith("OUTPUT"):
                for sink, sink_pin in sinks.get(net, ()):
                    targets.add((sink, sink_pin, net))
                if net in port_bits and port_bits[net][1] == "output":
                    targets.add((-1, None, net))
        fanout[index] = targets
    users = defaultdict(list)
    for index in logic:
        for sink, sink_pin, net in fanout[index]:
            if sink >= 0 and units[sink] is None:
                users[sink].append(index)
        pending[index] = len({sink for sink, _, _ in fanout[index] if sink >= 0 and units[sink] is None})
    ready = [index for index in logic if pending[index] == 0]
    cone = {}
    done = 0
    while ready:
        index = ready.pop()
        done += 1
        bits = 0
        for sink, sink_pin, net in fanout[index]:
            if sink < 0:
                bits |= port_bit[net]
            elif units[sink] is None:
                bits |= cone[sink]
            elif kinds[sink] == "macro":
                bits |= macro_pin_bit.get((sink, sink_pin, net), 0)
            else:
                bits |= cell_bit[sink]
        cone[index] = bits
        for user in set(users[index]):
            pending[user] -= 1
            if pending[user] == 0:
                ready.append(user)
    if done != len(logic):
        raise NetlistError(f"{len(logic) - done} gates sit on combinational loops")

    unit_names = sorted(unit_masks)
    unattributed = 0
    by_ports = 0
    for index in logic:
        bits = cone[index]
        if bits == 0:
            units[index] = "unattributed"
            unattributed += 1
            continue
        chosen = bits & register_mask
        if not chosen:
            chosen = bits
            by_ports += 1
        best = None
        for unit in unit_names:
            weight = (chosen & unit_masks[unit]).bit_count()
            if weight and (best is None or weight > best[0]):
                best = (weight, unit)
        units[index] = best[1]
        cone[index] = None

    return {
        "kinds": kinds,
        "units": units,
        "cell_nets": cell_nets,
        "drivers": drivers,
        "sinks": sinks,
        "port_bits": port_bits,
        "unattributed": unattributed,
        "by_ports": by_ports,
        "logic": len(logic),
    }


def node_of(netlist, result, index):
    if result["kinds"][index] == "macro":
        return sram_node(netlist.cells[index]["name"])
    return result["units"][index]


def collect_nets(netlist, result):
    kinds = result["kinds"]
    nets = defaultdict(set)
    clock = set()
    for index, connections in enumerate(result["cell_nets"]):
        node = node_of(netlist, result, index)
        for pin, net, direction in connections:
            nets[net].add(node)
            if pin in CLOCK_PINS:
                clock.add(net)
    for net, (bit, direction) in result["port_bits"].items():
        nets[net].add(port_group(bit))
        if re.sub(r"\[\d+\]$", "", bit) in CLOCK_PORTS:
            clock.add(net)
    test = set()
    frontier = [net for net, (bit, _) in result["port_bits"].items() if bit in TEST_PORTS]
    while frontier:
        net = frontier.pop()
        if net in test:
            continue
        test.add(net)
        for sink, pin in result["sinks"].get(net, ()):
            connections = result["cell_nets"][sink]
            inputs = [item for item in connections if not item[2].startswith("OUTPUT")]
            if kinds[sink] == "logic" and len(inputs) == 1:
                frontier.extend(item[1] for item in connections if item[2].startswith("OUTPUT"))
    normal = {}
    separate = {}
    constants = 0
    for net, nodes in nets.items():
        if net in clock:
            continue
        if net.startswith("1'b"):
            constants += 1
            continue
        driver = result["drivers"].get(net)
        if driver is not None and netlist.cells[driver]["type"].endswith("__conb_1"):
            constants += 1
            continue
        (separate if net in test else normal)[net] = nodes
    return normal, separate, len(clock), constants


def pair_counts(nets, fold=lambda node: node):
    pairs = Counter()
    crossing = Counter()
    for nodes in nets.values():
        folded = sorted({fold(node) for node in nodes})
        if len(folded) < 2:
            continue
        for node in folded:
            crossing[node] += 1
        for first in range(len(folded)):
            for second in range(first + 1, len(folded)):
                pairs[(folded[first], folded[second])] += 1
    return pairs, crossing


# ----------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------
def table(headers, rows, aligns):
    text = [[str(cell) for cell in row] for row in [headers] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for number, row in enumerate(text):
        cells = []
        for column, cell in enumerate(row):
            if aligns[column] == "r" and number > 0:
                cells.append(cell.rjust(widths[column]))
            else:
                cells.append(cell.ljust(widths[column]))
        lines.append("  ".join(cells).rstrip())
        if number == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines) + "\n"


def unit_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def fold_main(node):
    if node.startswith("u_cov_array"):
        return "u_cov_array"
    if node.startswith("SRAM u_cov_bank"):
        return "SRAM cov banks"
    if node in ("u_rst_sync", "u_ring_rst_sync"):
        return "reset syncs"
    return node


def report(netlist, result, library, arguments, started):
    out = []
    kinds = result["kinds"]
    units = result["units"]
    twins = {}
    per_unit = defaultdict(lambda: [0, 0.0, 0, 0])
    for index, cell in enumerate(netlist.cells):
        if kinds[index] == "macro":
            continue
        model_name = scan_twin(cell["type"], library) if kinds[index] == "flop" else cell["type"]
        if model_name != cell["type"]:
            twins[cell["type"]] = model_name
        size = library[model_name]["size"]
        if size is None:
            raise NetlistError(f"{model_name} has no SIZE in the LEF")
        entry = per_unit[units[index]]
        entry[0] += 1
        entry[1] += size[0] * size[1]
        if kinds[index] == "flop":
            entry[2] += 1
        if cell["name"].startswith("_") and kinds[index] == "logic":
            entry[3] += 1

    out.append("Each flop is sized as its scan twin from the cell LEF; the mapping used follows.\n\n")
    out.append(table(["Netlist cell", "Sized as"], [[key, value] for key, value in sorted(twins.items())], "ll"))
    out.append("\n")
    rows = []
    totals = [0, 0.0, 0, 0]
    for unit in sorted(per_unit, key=unit_key):
        count, area, flops, gates = per_unit[unit]
        rows.append([unit, count, gates, f"{area:.1f}", flops])
        totals = [totals[0] + count, totals[1] + area, totals[2] + flops, totals[3] + gates]
    rows.append(["total", totals[0], totals[3], f"{totals[1]:.1f}", totals[2]])
    out.append(
        "Register cells give their unit by name.  A flat gate goes to the unit holding most endpoints of its "
        "fan-out cone (registers, clock gates, SRAM pins by wrapper unit, output ports); a cone reaching ports "
        "alone takes the interface unit of the port prefix.  The cell count, flat gates placed so, cell area "
        "in um2 and flop count of each unit follow.\n\n"
    )
    out.append(table(["Unit", "Cells", "Cone gates", "Area", "Flops"], rows, "lrrrr"))
    out.append("\n")
    macros = Counter()
    macro_area = Counter()
    for index, cell in enumerate(netlist.cells):
        if kinds[index] == "macro":
            size = library[cell["type"]]["size"]
            macros[unit_of(cell["name"])] += 1
            macro_area[unit_of(cell["name"])] += size[0] * size[1]
    out.append("The SRAM macros sit in these units, with their LEF area in um2.\n\n")
    out.append(table(["Unit", "Macros", "Area"],
                     [[unit, macros[unit], f"{macro_area[unit]:.1f}"] for unit in sorted(macros, key=unit_key)],
                     "lrr"))
    out.append("\n")

    normal, separate, clock_nets, constants = collect_nets(netlist, result)
    pairs, crossing = pair_counts(normal)
    out.append(
        f"Nets counted: {len(normal)}; clock nets skipped: {clock_nets}; constant nets skipped: {constants}; "
        f"scan_en and test_mode nets counted apart: {len(separate)}.  "
        "A net is counted once for each unordered pair of nodes among its pins.\n\n"
    )
    ordered = sorted(pairs.items(), key=lambda item: (-item[1], item[0]))
    limit = arguments.top if arguments.top > 0 else len(ordered)
    out.append(f"The {min(limit, len(ordered))} busiest pairs of nodes follow, by net count.\n\n")
    out.append(table(["Node", "Node", "Nets"], [[a, b, count] for (a, b), count in ordered[:limit]], "llr"))
    out.append("\n")
    out.append("Each node crosses this many nets to all other nodes.\n\n")
    out.append(table(["Node", "Nets out"],
                     [[node, count] for node, count in sorted(crossing.items(), key=lambda item: (-item[1], item[0]))],
                     "lr"))
    out.append("\n")

    test_pairs, test_crossing = pair_counts(separate)
    out.append("The scan_en and test_mode nets reach these nodes.\n\n")
    out.append(table(["Node", "Test nets"],
                     [[node, count] for node, count in sorted(test_crossing.items(), key=lambda item: (-item[1], item[0]))],
                     "lr"))
    out.append("\n")

    srams = sorted({node for nodes in normal.values() for node in nodes if node.startswith("SRAM ")}, key=unit_key)
    rows = []
    for sram in srams:
        links = [(b if a == sram else a, count) for (a, b), count in pairs.items() if sram in (a, b)]
        links.sort(key=lambda item: (-item[1], item[0]))
        rows.append([sram, crossing[sram], ", ".join(f"{node} {count}" for node, count in links)])
    out.append("Each SRAM macro connects to these nodes.\n\n")
    out.append(table(["Macro", "Nets", "Nodes and nets"], rows, "lrl"))
    out.append("\n")

    main_pairs, main_crossing = pair_counts(normal, fold_main)
    main_nodes = sorted(main_crossing, key=lambda node: (-main_crossing[node], node))
    headers = ["", "Node"] + [str(number) for number in range(1, len(main_nodes) + 1)]
    rows = []
    for number, node in enumerate(main_nodes, 1):
        row = [number, node]
        for other in main_nodes:
            key = tuple(sorted((node, other)))
            row.append(main_pairs.get(key, "") if node != other else "-")
        rows.append(row)
    out.append("The matrix below folds the covariance array, its banks and the reset syncs into single nodes; "
               "columns follow the row numbers.\n\n")
    out.append(table(headers, rows, "rl" + "r" * len(main_nodes)))
    out.append("\n")
    out.append(
        f"Flat gates: {result['logic']}; placed by ports alone: {result['by_ports']}; "
        f"with no endpoint: {result['unattributed']}.  Run time {time.time() - started:.1f} s.\n"
    )
    return "".join(out)


def main():
    started = time.time()
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    parser = argparse.ArgumentParser(description="Print unit areas and unit-to-unit nets as reST tables.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--lef", type=Path,
                        default=Path(pdk) / "sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef")
    parser.add_argument("--sram-lef", type=Path, action="append",
                        default=None)
    parser.add_argument("--top", type=int, default=40)
    parser.add_argument("--output", type=Path)
    arguments = parser.parse_args()
    sram_lefs = arguments.sram_lef or sorted((Path(pdk) / "sky130A/libs.ref/sky130_sram_macros/lef").glob("sky130_sram_*.lef"))
    try:
        library = {}
        read_lef(arguments.lef, library)
        for path in sram_lefs:
            read_lef(path, library)
        netlist = read_netlist(arguments.netlist)
        result = analyse(netlist, library)
        text = report(netlist, result, library, arguments, started)
    except (NetlistError, OSError) as error:
        print(f"net_table: {error}", file=sys.stderr)
        return 1
    if arguments.output:
        arguments.output.write_text(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
