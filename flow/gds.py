# ======================================================================
# gds.py  GDS merge of the final DEF with cell and SRAM layouts
# ======================================================================
# Run by KLayout: klayout -zz -rd def_file=FINAL.def -rd gds=OUT.gds
# -rd views=SRAM_VIEWS -r flow/gds.py

import glob
import os

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "sky130A")
cells = os.path.join(kit, "libs.ref", "sky130_fd_sc_hd")
srams = os.path.join(kit, "libs.ref", "sky130_sram_macros")

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(kit, "libs.tech", "klayout", "tech", "sky130A.map")
lefdef.read_lef_with_def = False

# The reader looks for a relative LEF path from the DEF's folder, so the
# SRAM LEFs are given by absolute path.
lefdef.lef_files = ([os.path.join(cells, "techlef", "sky130_fd_sc_hd__nom.tlef"),
                     os.path.join(cells, "lef", "sky130_fd_sc_hd.lef"),
                     os.path.join(cells, "lef", "sky130_ef_sc_hd.lef")]
                    + sorted(glob.glob(os.path.join(os.path.abspath(views), "*.lef"))))

# Cells and SRAMs come from their own layouts, not from the LEF outlines
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = ([os.path.join(cells, "gds", "sky130_fd_sc_hd.gds")]
                             + sorted(glob.glob(os.path.join(srams, "gds", "sky130_sram_*.gds"))))

layout = pya.Layout()
layout.read(def_file, options)

missing = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
if missing:
    raise RuntimeError("gds: no layout for %d cells, first %s" % (len(missing), missing[0]))

# ----------------------------------------------------------------------
# Pin metal
# ----------------------------------------------------------------------
# A top's router and checks see only drawn metal (datatype 20) at the
# block's pins, and a map may put a pin on its pin datatype (16) alone.
# Every pin shape of the top cell that is not already drawn is copied.
metal_layers   = (("met1", 68), ("met2", 69), ("met3", 70), ("met4", 71), ("met5", 72))
pin_datatype   = 16
drawn_datatype = 20

top = layout.top_cell()
pin_count = 0
copied = 0
for name, number in metal_layers:
    pin_layer = layout.find_layer(number, pin_datatype)
    if pin_layer is None:
        continue
    drawn_layer = layout.layer(number, drawn_datatype)
    pins = pya.Region(top.shapes(pin_layer))
    pins.merged_semantics = False
    undrawn = pins.not_inside(pya.Region(top.shapes(drawn_layer)))
    top.shapes(drawn_layer).insert(undrawn)
    pin_count += pins.count()
    copied += undrawn.count()
    if not (pins - pya.Region(top.shapes(drawn_layer))).is_empty():
        raise RuntimeError("gds: %s pins still lack drawn metal" % name)
    print("gds: %s %d pin shapes, %d copied to drawing" % (name, pins.count(), undrawn.count()))

if pin_count == 0:
    raise RuntimeError("gds: no pin shapes on met1 to met5 of %s" % top.name)

layout.write(gds)
print("gds: wrote %s, top %s, %d pin shapes, %d copied to drawing" % (gds, top.name, pin_count, copied))
