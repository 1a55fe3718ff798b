#!/usr/bin/env python3
# ======================================================================
# sram_views.py  Run-time SRAM views for the layout flow
# ======================================================================

import argparse
import os
import re
import sys
from pathlib import Path

MACROS = ("sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8")
CORNER = "TT_1p8V_25C"
GATE_AREA = "0.06"

# ======================================================================
# Liberty
# ======================================================================
# The 0.04 ns slew limit on address and mask pins is met by no cell of the
# library, and stops the slow-corner repair. The flow takes a copy without
# it, and the SDC sets the transition limit instead.
PIN_LIMIT = re.compile(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", re.MULTILINE)


def liberty_copy(text):
    stripped, count = PIN_LIMIT.subn("", text)
    if count == 0:
        raise ValueError("no 0.04 ns max_transition found")
    return stripped


# ======================================================================
# LEF
# ======================================================================
# The kit's LEFs carry no antenna figures, so the router would not protect
# the nets into the macros. Each input pin gets a gate area.
INPUT_PIN = re.compile(r"^(\s*)DIRECTION\s+INPUT\s*;\s*\n", re.MULTILINE)


def lef_copy(text):
    added, count = INPUT_PIN.subn(lambda found: f"{found[0]}{found[1]}ANTENNAGATEAREA {GATE_AREA} ;\n", text)
    if count == 0:
        raise ValueError("no input pin found")
    return added


# ======================================================================
# Main
# ======================================================================
def write_if_changed(path, text):
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def main():
    parser = argparse.ArgumentParser(description="Write run-time copies of the SRAM views.")
    parser.add_argument("out", type=Path, help="folder for the copies")
    args = parser.parse_args()

    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / os.environ.get("PDK", "sky130A") / "libs.ref" / "sky130_sram_macros"
    args.out.mkdir(parents=True, exist_ok=True)
    for macro in MACROS:
        try:
            liberty = liberty_copy((kit / "lib" / f"{macro}_{CORNER}.lib").read_text())
            lef = lef_copy((kit / "lef" / f"{macro}.lef").read_text())
        except (OSError, ValueError) as error:
            sys.exit(f"sram_views: {macro}: {error}")
        write_if_changed(args.out / f"{macro}_{CORNER}.lib", liberty)
        write_if_changed(args.out / f"{macro}.lef", lef)


if __name__ == "__main__":
    main()
