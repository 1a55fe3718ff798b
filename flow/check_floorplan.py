#!/usr/bin/env python3
# ======================================================================
# check_floorplan.py  Placed design against floorplan and scan targets
# ======================================================================

import argparse
import json
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------
ASPECT = (1.327, 1.340)
DIE_AREA_LIMIT = 7.0e6
KEEPOUT = 300.0
KEEPOUT_HALO = 20.0
WEST_PIN_FLOOR = 340.0
REGION_LIMITS = {
    "west_strip": 65.0,
    "west_memories": 65.0,
    "north_area": 65.0,
    "south_area": 65.0,
    "west_banks": 65.0,
    "lane_band": 65.0,
    "east_banks": 65.0,
}
ECO_LIMIT = 55.0
ECO_UNITS = ("u_recip", "u_sequencer")
ECO_BIN = 50.0
BANK_MASTER = "sky130_sram_2kbyte_1rw1r_32x512_8"
MEMORY_MASTER = "sky130_sram_1kbyte_1rw1r_32x256_8"
WEST_ORIENTS = ["R0", "MX", "R0", "MX"]
EAST_ORIENTS = ["MY", "R180", "MY", "R180"]
WEST_STACK = ["u_dump", "u_chan_a", "u_chan_b"]
STACK_ORIENTS = ["R0", "MX", "R0"]
STACK_GAP = 60.0
BAND_CLEARANCE = 30.0
SRAM_GRID = (6.9, 0.8, 0.05)
SIGNAL_LAYERS = "met1-met4"
TOP_LAYER = "met4"
CHAINS = {"clk": 16, "ring_clk": 1}

DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
              "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


# ----------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------
def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name and words[0] == "CLASS" and not masters[name]["class"]:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = ""
                elif name and words[0] == "DIRECTION" and masters[name]["pins"]:
                    last = list(masters[name]["pins"])[-1]
                    masters[name]["pins"][last] = words[1]
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def def_statements(text, section):
    match = re.search(r"^%s\s.*?$(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    design = {}
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / dbu for v in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    design["die"] = die
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y, nx, ny, sx, sy = (float(v) for v in match.groups())
        rows.append((x / dbu, y / dbu, (x + nx * sx) / dbu, y / dbu))
    design["rows"] = rows

    components = {}
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.replace("(", " ").replace(")", " ").split()
        name, master = words[1], words[2]
        place = None
        for key in ("PLACED", "FIXED", "FIRM", "COVER"):
            if key in words:
                at = words.index(key)
                place = (float(words[at + 1]) / dbu, float(words[at + 2]) / dbu, words[at + 3], key)
        components[name] = {"master": master, "place": place}
    design["components"] = components

    pins = {}
    for statement in def_statements(text, "PINS"):
        words = statement.replace("(", " ").replace(")", " ").split()
        name = words[1]
        net = words[words.index("NET") + 1] if "NET" in words else name
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        layers = [words[i + 1] for i, w in enumerate(words) if w == "LAYER"]
        place = None
        for key in ("PLACED", "FIXED"):
            if key in words:
                at = words.index(key)
                place = (float(words[at + 1]) / dbu, float(words[at + 2]) / dbu)
        # Each port's shapes are given from that port's own place
        rects = []
        boxes = []
        for port in re.split(r"\+\s*PORT", statement.replace("(", " ").replace(")", " ")):
            port_words = port.split()
            origin = (0.0, 0.0)
            for key in ("PLACED", "FIXED"):
                if key in port_words:
                    at = port_words.index(key)
                    origin = (float(port_words[at + 1]) / dbu, float(port_words[at + 2]) / dbu)
            for i, w in enumerate(port_words):
                if w == "LAYER":
                    rect = [float(port_words[i + k]) / dbu for k in (2, 3, 4, 5)]
                    rects.append(rect)
                    boxes.append([rect[0] + origin[0], rect[1] + origin[1],
                                  rect[2] + origin[0], rect[3] + origin[1]])
        pins[name] = {"net": net, "use": use, "layers": layers, "place": place, "rects": rects,
                      "boxes": boxes}
    design["pins"] = pins

    nets = {}
    wiring = defaultdict(list)
    points = []
    for statement in def_statements(text, "NETS"):
        head, _, routing = statement.partition("+")
        name = head.split()[1]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)", routing):
            wiring[layer].append(name)
        # A patch (RECT) is given from the point before it, so it is left out
        routing = re.sub(r"RECT\s*\([^)]*\)", " ", routing)
        for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)", routing):
            points.append((float(x) / dbu, float(y) / dbu))
    design["nets"] = nets
    design["wiring_layers"] = wiring
    design["wire_points"] = points

    special = []
    for statement in def_statements(text, "SPECIALNETS"):
        for match in re.finditer(r"(?:ROUTED|NEW|FIXED)\s+(\S+)\s+(\d+)[^()]*\(\s*(\S+)\s+(\S+)[^)]*\)\s*(?:\(\s*(\S+)\s+(\S+)[^)]*\))?", statement):
            layer, width = match.group(1), float(match.group(2)) / dbu
            x0, y0 = float(match.group(3)) / dbu, float(match.group(4)) / dbu
            x1 = x0 if match.group(5) in (None, "*") else float(match.group(5)) / dbu
            y1 = y0 if match.group(6) in (None, "*") else float(match.group(6)) / dbu
            special.append((layer, min(x0, x1) - width / 2, min(y0, y1) - width / 2,
                            max(x0, x1) + width / 2, max(y0, y1) + width / 2))
    design["special"] = special
    return design


# ----------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------
def box_of(component, masters):
    x, y, orient, _ = component["place"]
    w, h = masters[component["master"]]["size"]
    if DEF_ORIENT.get(orient, "R0") in ("R90", "R270", "MXR90", "MYR90"):
        w, h = h, w
    return (x, y, x + w, y + h)


def overlap(a, b):
    w = min(a[2], b[2]) - max(a[0], b[0])
    h = min(a[3], b[3]) - max(a[1], b[1])
    return w * h if w > 0 and h > 0 else 0.0


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------
class Report:
    def __init__(self):
        self.passed = 0
        self.failed = []

    def check(self, ok, name, detail):
        print("%s %-14s %s" % ("PASS" if ok else "FAIL", name, detail))
        if ok:
            self.passed += 1
        else:
            self.failed.append(name)

    def note(self, name, detail):
        print("NOTE %-14s %s" % (name, detail))


def check_die(report, design):
    x0, y0, x1, y1 = design["die"]
    w, h = x1 - x0, y1 - y0
    aspect = w / h
    report.check(ASPECT[0] <= aspect <= ASPECT[1] and w * h <= DIE_AREA_LIMIT, "die",
                 "%.0f x %.0f um, %.3f mm2, aspect %.4f" % (w, h, w * h / 1e6, aspect))


def check_keepout(report, design, masters):
    keep = (0.0, 0.0, KEEPOUT + KEEPOUT_HALO, KEEPOUT + KEEPOUT_HALO)
    inner = (0.0, 0.0, KEEPOUT, KEEPOUT)
    cells = [n for n, c in design["components"].items() if c["place"] and overlap(box_of(c, masters), keep) > 0]
    # Signal pins keep out of the halo too. Supply pins are the grid's
    # straps, held like any other metal to the square itself.
    supplies = ("POWER", "GROUND")
    pins = [n for n, p in design["pins"].items() if p["use"] not in supplies and p["place"]
            and keep[0] <= p["place"][0] < keep[2] and keep[1] <= p["place"][1] < keep[3]]
    metal = [s for s in design["special"] if overlap(s[1:], inner) > 0]
    metal += [r for p in design["pins"].values() if p["use"] in supplies for r in p["boxes"]
              if overlap(r, inner) > 0]
    metal += [p for p in design["wire_points"] if p[0] < inner[2] and p[1] < inner[3]]
    rows = [r for r in design["rows"] if r[1] < keep[3] and r[0] < keep[2]]
    report.check(not cells and not pins and not metal and not rows, "keep-out",
                 "%d cells, %d pins, %d wires, %d rows in the south-west corner%s"
                 % (len(cells), len(pins), len(metal), len(rows), (": " + cells[0]) if cells else ""))


def macro_table(design, masters):
    table = {}
    for name, component in design["components"].items():
        if component["master"] in (BANK_MASTER, MEMORY_MASTER) and component["place"]:
            table[name] = (component["master"], box_of(component, masters),
                           DEF_ORIENT.get(component["place"][2], component["place"][2]))
    return table


def check_macros(report, design, masters, core):
    macros = macro_table(design, masters)
    banks = sorted((b[1][0], b[1][1], n, b[2]) for n, b in macros.items() if b[0] == BANK_MASTER)
    memories = {n: b for n, b in macros.items() if b[0] == MEMORY_MASTER}
    report.check(len(banks) == 8 and len(memories) == 5, "macro count",
                 "%d banks, %d memories" % (len(banks), len(memories)))
    if len(banks) != 8:
        return None
    west = sorted(banks[:4], key=lambda b: b[1])
    east = sorted(banks[4:], key=lambda b: b[1])
    orients = ([b[3] for b in west], [b[3] for b in east])
    report.check(orients == (WEST_ORIENTS, EAST_ORIENTS) and len({b[0] for b in west}) == 1
                 and len({b[0] for b in east}) == 1, "bank columns",
                 "west %s, east %s, south to north" % tuple(" ".join(o) for o in orients))

    def named(part):
        found = [n for n in memories if re.search(r"(^|\.)%s\." % part, n.replace("\\", ""))]
        return found[0] if len(found) == 1 else None

    stack = [named(part) for part in WEST_STACK]
    ok = None not in stack
    detail = "u_dump, u_chan_a, u_chan_b"
    if ok:
        boxes = [memories[n][1] for n in stack]
        gaps = [boxes[i + 1][1] - boxes[i][3] for i in range(2)]
        ok = (len({round(b[0], 2) for b in boxes}) == 1 and min(gaps) >= STACK_GAP - 0.01
              and boxes[0][2] <= west[0][0] and [memories[n][2] for n in stack] == STACK_ORIENTS)
        detail += " stacked at x %.2f in %s, gaps %s um" % (boxes[0][0], " ".join(memories[n][2] for n in stack),
                                                       ", ".join("%.1f" % g for g in gaps))
    report.check(ok, "west stack", detail)

    state, gain = named("u_state"), named("u_gain")
    ok = state is not None and gain is not None
    detail = "u_state and u_gain in the lane band"
    if ok:
        band = (west[0][0] + masters[BANK_MASTER]["size"][0], east[0][0])
        sb, gb = memories[state][1], memories[gain][1]
        clear = min(sb[0] - band[0], band[1] - sb[2], gb[0] - band[0], band[1] - gb[2])
        ok = clear >= BAND_CLEARANCE - 0.01 and sb[1] > gb[3]
        detail += ", %.1f um clear of the bank columns" % clear
    report.check(ok, "lane band", detail)

    boxes = sorted((b[1], n) for n, b in macros.items())
    narrow = []
    for i, (a, name_a) in enumerate(boxes):
        for b, name_b in boxes[i + 1:]:
            if min(a[2], b[2]) - max(a[0], b[0]) > 0:
                gap = max(b[1] - a[3], a[1] - b[3])
                if gap < STACK_GAP - 0.01:
                    narrow.append("%.1f" % gap)
    report.check(not narrow, "macro spacing", "memories stacked %g um apart or more%s"
                 % (STACK_GAP, (", found " + " ".join(narrow)) if narrow else ""))

    pitch, offset, tolerance = SRAM_GRID
    off_grid = []
    for name, (_, box, _) in macros.items():
        if abs(box[3] - core[3]) < 0.01:
            continue
        residue = (box[3] - offset) % pitch
        if min(residue, pitch - residue) > tolerance:
            off_grid.append("%s at %.2f" % (name, box[3]))
    report.check(not off_grid, "sram rows", "top edges %.1f um above a multiple of %.1f um%s"
                 % (offset, pitch, (": " + off_grid[0]) if off_grid else ""))
    return west[0][0]


def check_pins(report, design, west_x):
    die = design["die"]
    sides = defaultdict(list)
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or not pin["place"]:
            continue
        x, y = pin["place"]
        side = ("west" if abs(x - die[0]) < 2 else "east" if abs(x - die[2]) < 2
                else "south" if abs(y - die[1]) < 2 else "north" if abs(y - die[3]) < 2 else "inside")
        sides[side].append((name.replace("\\", ""), x, y))
    report.check(not sides["east"] and not sides["inside"], "pins east",
                 "%d on the east edge, %d inside" % (len(sides["east"]), len(sides["inside"])))
    west = sides["west"]
    dump = [p for p in west if p[0].startswith("corr_dump_")]
    command = [p for p in west if p[0].startswith("corr_cmd_")]
    middle = (WEST_PIN_FLOOR + die[3]) / 2
    ok = (len(west) == len(dump) + len(command) and dump and command
          and min(p[2] for p in west) >= WEST_PIN_FLOOR
          and max(p[2] for p in dump) <= middle + 10 and min(p[2] for p in command) >= middle - 10)
    report.check(bool(ok), "pins west", "%d dump pins below %.0f um, %d command pins above, none under %.0f um"
                 % (len(dump), middle, len(command), WEST_PIN_FLOOR))
    north = sides["north"]
    ok = north and all(p[0].startswith("nav_") for p in north) and max(p[1] for p in north) <= west_x
    report.check(bool(ok), "pins north", "%d navigation pins west of x %.0f um" % (len(north), west_x))
    south = sides["south"]
    expected = ("clk", "rst_n", "ring_", "scan_", "test_mode")
    ok = (south and all(p[0].startswith(expected) for p in south)
          and min(p[1] for p in south) >= KEEPOUT + KEEPOUT_HALO and max(p[1] for p in south) <= west_x)
    report.check(bool(ok), "pins south", "%d ring, clock, reset and test pins between x %.0f and %.0f um"
                 % (len(south), KEEPOUT + KEEPOUT_HALO, west_x))
    misplaced = [p[0] for p in west + north + south
                 if p[0].startswith("corr_") != (p in west) or p[0].startswith("nav_") != (p in north)]
    report.check(not misplaced, "pin sides", "every port on its interface's side%s"
                 % ((": " + misplaced[0]) if misplaced else ""))


def cell_boxes(design, masters):
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if not master or not component["place"] or master["class"].startswith("BLOCK"):
            continue
        if "SPACER" in master["class"]:
            continue
        yield name, box_of(component, masters)


def free_area(box, macro_boxes, halo):
    area = (box[2] - box[0]) * (box[3] - box[1])
    keep = (0.0, 0.0, KEEPOUT + KEEPOUT_HALO, KEEPOUT + KEEPOUT_HALO)
    area -= overlap(box, keep)
    for macro in macro_boxes:
        area -= overlap(box, grow(macro, halo))
    return area


def check_density(report, design, masters, facts, core):
    halo = facts["macro_halo_um"]
    macro_boxes = [b[1] for b in macro_table(design, masters).values()]
    cells = list(cell_boxes(design, masters))
    total = sum((b[2] - b[0]) * (b[3] - b[1]) for _, b in cells)
    free = free_area(core, macro_boxes, halo)
    # The starting utilization has a check of its own, utilization-check
    report.note("utilization", "%.1f%% now (cells and taps over the free core)" % (100 * total / free))

    regions = facts["regions"]
    missing = sorted(set(REGION_LIMITS) - set(regions))
    report.check(not missing, "region table", "%d regions%s" % (len(regions), (", missing " + " ".join(missing)) if missing else ""))
    for name, region in regions.items():
        box = region["box"]
        used = sum(overlap(box, b) for _, b in cells)
        area = free_area(box, macro_boxes, halo)
        density = 100.0 * used / area if area > 0 else 0.0
        limit = REGION_LIMITS.get(name, 65.0)
        report.check(density <= limit, "density", "%-14s %5.1f%% of %8.0f um2, limit %.0f%%" % (name, density, area, limit))

    bins = defaultdict(float)
    eco = set()
    for name, b in cells:
        key = (int((b[0] + b[2]) / 2 / ECO_BIN), int((b[1] + b[3]) / 2 / ECO_BIN))
        bins[key] += (b[2] - b[0]) * (b[3] - b[1])
        if any(unit in name for unit in ECO_UNITS):
            eco.add(key)
    used = sum(bins[k] for k in eco)
    area = sum(free_area((i * ECO_BIN, j * ECO_BIN, (i + 1) * ECO_BIN, (j + 1) * ECO_BIN), macro_boxes, halo) for i, j in eco)
    density = 100.0 * used / area if area > 0 else 0.0
    report.check(bool(eco) and density <= ECO_LIMIT, "density", "%-14s %5.1f%% over %d bins of %g um, limit %.0f%%"
                 % ("recip, seq.", density, len(eco), ECO_BIN, ECO_LIMIT))


def check_layers(report, design, settings):
    match = re.search(r"^set\s+signal_layers\s+(\S+)", settings, re.M)
    report.check(bool(match) and match.group(1) == SIGNAL_LAYERS, "layer setting",
                 "signal layers %s in the settings" % (match.group(1) if match else "not set"))
    above = sorted(layer for layer in design["wiring_layers"] if layer not in
                   ("li1", "met1", "met2", "met3", "met4") and not layer.startswith(("mcon", "via")))
    report.check(not above, "signal wires", "no signal wire above %s%s" % (TOP_LAYER, (": " + " ".join(above)) if above else ""))
    die = design["die"]
    straps = [s for s in design["special"] if s[0] == "met5" and s[4] - s[2] < s[3] - s[1]]
    across = [s for s in straps if s[3] >= die[2] - 0.01]
    pins = [p for p in design["pins"].values() if p["use"] in ("POWER", "GROUND") and "met5" in p["layers"]]
    report.check(bool(across) and bool(pins), "supply pins",
                 "%d met5 straps reach the east die edge, %d met5 supply pins" % (len(across), len(pins)))


def check_chains(report, design, masters, settings):
    for key, count in (("scan_chains_clk", CHAINS["clk"]), ("scan_chains_ring", CHAINS["ring_clk"])):
        match = re.search(r"^set\s+%s\s+(\d+)" % key, settings, re.M)
        report.check(bool(match) and int(match.group(1)) == count, "chain setting",
                     "%s %s, target %d" % (key, match.group(1) if match else "not set", count))

    components = design["components"]
    nets = design["nets"]
    pin_net = {}
    loads = defaultdict(list)
    driver = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            if inst == "PIN":
                continue
            pin_net[(inst, pin)] = net
            direction = masters.get(components.get(inst, {}).get("master", ""), {}).get("pins", {}).get(pin, "")
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    port_net = {name.replace("\\", ""): p["net"] for name, p in design["pins"].items()}
    port_of_net = defaultdict(list)
    for name, p in design["pins"].items():
        port_of_net[p["net"]].append(name.replace("\\", ""))

    def master_of(inst):
        return masters.get(components[inst]["master"], {"pins": {}})

    def is_scan(inst):
        pins = master_of(inst)["pins"]
        return "SCD" in pins and "SCE" in pins

    def repeater_output(inst):
        pins = master_of(inst)["pins"]
        inputs = [p for p, d in pins.items() if d == "INPUT"]
        outputs = [p for p, d in pins.items() if d == "OUTPUT"]
        if inputs == ["A"] and outputs in (["X"], ["Y"]):
            return outputs[0]
        return None

    # Scan data may pass buffers and inverter pairs that repair added
    def forward(net):
        found, seen, todo = [], set(), [(net, 0)]
        while todo:
            current, inverted = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for port in port_of_net.get(current, []):
                found.append(("PORT", port, inverted))
            for inst, pin in loads[current]:
                output = repeater_output(inst)
                if pin == "SCD":
                    found.append((inst, pin, inverted))
                elif output and (inst, output) in pin_net:
                    todo.append((pin_net[(inst, output)], inverted ^ (output == "Y")))
        return found

    def clock_of(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            if port_of_net.get(net):
                return port_of_net[net][0]
            source = driver.get(net)
            if not source:
                return None
            pins = master_of(source[0])["pins"]
            net = pin_net.get((source[0], "CLK" if "CLK" in pins else "A"))
        return None

    flops = [n for n in components if is_scan(n)]
    stitched = [n for n in flops if (n, "SCD") in pin_net]
    if not stitched:
        report.check(False, "chains", "none stitched, %d scan flops" % len(flops))
        return
    domain = {n: clock_of(n) for n in flops}

    def cone_clocks(net):
        found, seen, todo = set(), set(), [net]
        while todo and len(seen) < 200:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            source = driver.get(current)
            if not source:
                continue
            inst = source[0]
            pins = master_of(inst)["pins"]
            if inst in domain:
                found.add(domain[inst])
            elif "conb" in components[inst]["master"]:
                found.add("tie")
            elif "CLK" not in pins and not master_of(inst).get("class", "").startswith("BLOCK"):
                todo.extend(pin_net[(inst, p)] for p, d in pins.items() if d == "INPUT" and (inst, p) in pin_net)
        return found

    # Data from flops of another clock alone, or a tie, into one flop of
    # its own clock
    def sync_first(inst):
        d_net = pin_net.get((inst, "D"))
        q_net = pin_net.get((inst, "Q"))
        if not d_net or not q_net:
            return False
        sources = cone_clocks(d_net)
        if not sources or domain[inst] in sources:
            return False
        functional = [(i, p) for i, p in loads[q_net] if p != "SCD"]
        return (len(functional) == 1 and functional[0][1] == "D"
                and domain.get(functional[0][0]) == domain[inst])

    chains = []
    problems = []
    visited = set()
    inverted = 0
    total = sum(CHAINS.values())
    for index in range(total):
        start = port_net.get("scan_in[%d]" % index)
        chain = []
        net = start
        end = None
        while net is not None and len(chain) <= len(flops):
            targets = forward(net)
            flop_targets = [t for t in targets if t[0] != "PORT"]
            ports = [t[1] for t in targets if t[0] == "PORT" and t[1].startswith("scan_out")]
            inverted += sum(t[2] for t in targets if t[0] != "PORT" or t[1].startswith("scan_out"))
            if ports:
                end = ports[0]
                break
            if len(flop_targets) != 1:
                problems.append("chain %d breaks after %d flops" % (index, len(chain)))
                break
            inst = flop_targets[0][0]
            if inst in visited:
                problems.append("chain %d meets %s twice" % (index, inst))
                break
            visited.add(inst)
            chain.append(inst)
            net = pin_net.get((inst, "Q"))
        if end != "scan_out[%d]" % index:
            problems.append("chain %d ends at %s" % (index, end))
        chains.append(chain)

    report.check(not problems, "chains", "%d chains from scan_in to scan_out%s"
                 % (len(chains), (": " + "; ".join(problems[:3])) if problems else ""))
    report.check(inverted == 0, "chain polarity", "%d scan links pass an odd number of inverters" % inverted)
    report.check(len(visited) == len(flops), "chain cover", "%d of %d scan flops on a chain"
                 % (len(visited), len(flops)))
    clocks = defaultdict(list)
    mixed = []
    for index, chain in enumerate(chains):
        owners = {domain[n] for n in chain}
        if len(owners) != 1:
            mixed.append(index)
        else:
            clocks[owners.pop()].append(len(chain))
    counts = {clock: len(lengths) for clock, lengths in clocks.items()}
    report.check(not mixed and counts == CHAINS, "chain clocks", "%s%s"
                 % (", ".join("%d on %s" % (len(v), k) for k, v in sorted(clocks.items())),
                    (", mixed: %s" % mixed) if mixed else ""))
    for clock, lengths in sorted(clocks.items()):
        report.check(max(lengths) - min(lengths) <= 1, "chain balance", "%s: %d to %d flops"
                     % (clock, min(lengths), max(lengths)))
    stages = [n for n in flops if sync_first(n)]
    ends = [c[i] for c in chains if c for i in (0, -1) if c[i] in stages]
    report.check(not ends, "chain ends", "none of %d synchronizer first stages starts or ends a chain%s"
                 % (len(stages), (": " + ends[0]) if ends else ""))


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Checks a placed or routed DEF against the floorplan and scan targets.")
    parser.add_argument("def_file")
    parser.add_argument("--facts", required=True, help="floorplan.json of the floorplan stage")
    parser.add_argument("--settings", required=True, help="flow settings file")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    facts = json.load(open(args.facts))
    settings = open(args.settings).read()
    report = Report()

    rows = design["rows"]
    if not rows:
        report.check(False, "rows", "the DEF has no rows")
    else:
        core = (min(r[0] for r in rows), min(r[1] for r in rows),
                max(r[2] for r in rows), max(r[3] for r in rows) + masters.get("sky130_fd_sc_hd__tapvpwrvgnd_1", {"size": (0, 2.72)})["size"][1])
        unknown = sorted({c["master"] for c in design["components"].values() if c["master"] not in masters})
        report.check(not unknown, "views", "every master has a LEF view%s" % ((": " + unknown[0]) if unknown else ""))
        check_die(report, design)
        check_keepout(report, design, masters)
        west_x = check_macros(report, design, masters, core)
        if west_x is not None:
            check_pins(report, design, west_x)
        check_density(report, design, masters, facts, core)
        check_layers(report, design, settings)
        check_chains(report, design, masters, settings)

    print("floorplan check: %d passed, %d failed" % (report.passed, len(report.failed)))
    if report.failed:
        print("floorplan-check: FAIL on %s" % ", ".join(sorted(set(report.failed))))
        return 1
    print("floorplan-check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
