#!/usr/bin/env python3
# ======================================================================
# check_eco.py  Routed ECO layout against its predecessor
# ======================================================================

import argparse
import re
import sys
from pathlib import Path

FLOP = re.compile(r"^sky130_fd_sc_hd__s?e?df|^sky130_fd_sc_hd__dl")
STANDARD_CELL = re.compile(r"^sky130_(fd|ef)_sc_hd__")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*)$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER|LOCKED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class Layout:
    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.clock_nets = {}
        self.read()

    def read(self):
        section = None
        statement = []
        found = set()
        with open(self.path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("COMPONENTS", "NETS") and section is None:
                    section = words[0]
                    found.add(section)
                    continue
                if section and words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                if section is None:
                    continue
                if words[0] == "-" and statement:
                    raise SystemExit(f"check eco: {self.path}: statement without ';' before {line.strip()}")
                if section == "COMPONENTS":
                    statement.append(line)
                    if line.rstrip().endswith(";"):
                        self.component(" ".join(statement))
                        statement = []
                elif section == "NETS":
                    # Routing lines follow the connections and are skipped
                    if words[0] == "-":
                        statement = [line]
                    elif statement and not words[0].startswith(("+", "NEW")):
                        statement.append(line)
                    elif statement:
                        statement.append(line if "USE" in line else "")
                    if line.rstrip().endswith(";") and statement:
                        self.net(" ".join(statement))
                        statement = []
        for name in ("COMPONENTS", "NETS"):
            if name not in found:
                raise SystemExit(f"check eco: {self.path} has no {name} section")

    def component(self, text):
        match = COMPONENT.match(text)
        if not match:
            raise SystemExit(f"check eco: {self.path}: unread component: {text.strip()[:80]}")
        name, master, rest = match.groups()
        place = PLACEMENT.search(rest)
        where = (place.group(1), int(place.group(2)), int(place.group(3)), place.group(4)) if place else None
        self.cells[name] = (master, where)

    def net(self, text):
        match = re.match(r"^\s*-\s+(\S+)", text)
        if not match:
            raise SystemExit(f"check eco: {self.path}: unread net: {text.strip()[:80]}")
        if not re.search(r"\+\s+USE\s+CLOCK", text):
            return
        pins = set(CONNECTION.findall(text.split("+")[0]))
        self.clock_nets[match.group(1)] = pins


def read_outputs(lefs):
    outputs = {}
    for path in lefs:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                outputs.setdefault(macro, set()).add(pin)
    return outputs


def write_exceptions(path, layout, names):
    title = f"{path.name}  Cells removed and flops added by the ECO"
    rule = "# " + "=" * 70
    lines = [rule, f"# {title}", rule,
             f"# Written by flow/check_eco.py from {layout}.", "",
             "[frozen]", "except = ["]
    lines += [f'    "{name.replace(chr(92), "")}",' for name in names]
    lines += ["]", ""]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Count what an ECO moved, removed and added against the "
                                                 "routed layout it started from, and check that no macro moved "
                                                 "and the clock tree kept its cells and nets.")
    parser.add_argument("--before", required=True, help="DEF of the predecessor")
    parser.add_argument("--after", required=True, help="DEF of the ECO")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, for output pins")
    parser.add_argument("--max-moved", type=int, default=400)
    parser.add_argument("--except-out", help="sign-off include that lists the removed cells and new flops")
    args = parser.parse_args()

    outputs = read_outputs(args.lef)
    before = Layout(args.before)
    after = Layout(args.after)
    failures = []

    moved = [name for name, (master, where) in before.cells.items()
             if name in after.cells and after.cells[name][1] is not None and where is not None
             and after.cells[name][1][1:] != where[1:]]
    removed = sorted(set(before.cells) - set(after.cells))
    added = sorted(set(after.cells) - set(before.cells))
    new_flops = [name for name in added if FLOP.match(after.cells[name][0])]
    new_gates = [name for name in added if not FLOP.match(after.cells[name][0])]
    resized = [name for name in before.cells if name in after.cells and before.cells[name][0] != after.cells[name][0]]

    if len(moved) > args.max_moved:
        failures.append(f"{len(moved)} existing instances moved, more than {args.max_moved}")

    # Macros
    for name, (master, where) in before.cells.items():
        if STANDARD_CELL.match(master):
            continue
        if name not in after.cells:
            failures.append(f"macro {name} is gone")
        elif after.cells[name] != (master, where):
            failures.append(f"macro {name} moved or changed: {where} to {after.cells[name][1]}")

    # Clock tree: the same nets, drivers and driver cells; loads may only
    # be added by new flops or lost with removed cells
    def driver(layout, pins):
        return sorted((inst, pin) for inst, pin in pins
                      if inst in layout.cells and pin in outputs.get(layout.cells[inst][0], set()))

    for net, pins in before.clock_nets.items():
        if net not in after.clock_nets:
            failures.append(f"clock net {net} is gone")
            continue
        drivers = driver(before, pins)
        if drivers != driver(after, after.clock_nets[net]):
            failures.append(f"clock net {net} changed its driver")
        for inst, pin in drivers:
            if inst != "PIN" and after.cells.get(inst) != before.cells.get(inst):
                failures.append(f"clock tree cell {inst} moved or changed")
        gained = {(inst, pin) for inst, pin in after.clock_nets[net] - pins if inst not in new_flops}
        lost = {(inst, pin) for inst, pin in pins - after.clock_nets[net] if inst not in removed}
        if gained or lost:
            sample = sorted(gained | lost)[0]
            failures.append(f"clock net {net} gained {len(gained)} and lost {len(lost)} old loads, "
                            f"such as {sample[0]}/{sample[1]}")
    for net in sorted(set(after.clock_nets) - set(before.clock_nets)):
        failures.append(f"new clock net {net}")

    print(f"before           {args.before}, {len(before.cells)} instances, {len(before.clock_nets)} clock nets")
    print(f"after            {args.after}, {len(after.cells)} instances, {len(after.clock_nets)} clock nets")
    print(f"moved            {len(moved)} (at most {args.max_moved})")
    print(f"resized          {len(resized)}")
    print(f"removed          {len(removed)}")
    print(f"new gates        {len(new_gates)}")
    print(f"new flops        {len(new_flops)}")
    for name in new_flops:
        print(f"    {name}")
    if args.except_out:
        write_exceptions(Path(args.except_out), args.after, removed + new_flops)
    for text in failures[:20]:
        print(f"FAIL {text}")
    if failures:
        print(f"check eco: FAIL, {len(failures)} findings")
        return 1
    print("check eco: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
