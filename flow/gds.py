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
lefdef.lef_files = ([os.path.join(cells, "techlef", "sky130_fd_sc_hd__nom.tlef"),
                     os.path.join(cells, "lef", "sky130_fd_sc_hd.lef"),
                     os.path.join(cells, "lef", "sky130_ef_sc_hd.lef")]
                    + sorted(glob.glob(os.path.join(views, "*.lef"))))

# Cells and SRAMs come from their own layouts, not from the LEF outlines
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = ([os.path.join(cells, "gds", "sky130_fd_sc_hd.gds")]
                             + sorted(glob.glob(os.path.join(srams, "gds", "sky130_sram_*.gds"))))

layout = pya.Layout()
layout.read(def_file, options)

missing = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
if missing:
    raise RuntimeError("gds: no layout for %d cells, first %s" % (len(missing), missing[0]))

layout.write(gds)
print("gds: wrote %s, top %s" % (gds, layout.top_cell().name))
