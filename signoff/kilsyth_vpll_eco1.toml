# ======================================================================
# kilsyth_vpll_eco1.toml  Sign-off of the variance-floor revision
# ======================================================================
# Run from the patched source tree (build/eco1/source), whose design file
# names the revision's RTL and bench. The layout lies two folders up.

include  = ["signoff/kilsyth_vpll.limits.toml", "signoff/kilsyth_vpll.feeds.toml",
            "signoff/kilsyth_vpll.common.toml", "signoff/kilsyth_vpll_eco1.frozen.toml"]
design   = "design.json"
patience = 3

[vars]
build = "../.."

[files]
synth = "../../kilsyth_vpll_eco1/synth/synth.v"
def   = "../../kilsyth_vpll_eco1/final/final.def"
gds   = "../../kilsyth_vpll_eco1/final/final.gds"

# ======================================================================
# Frozen layout
# ======================================================================
[frozen]
start  = "../../kilsyth_vpll/final/final.def"
keep   = ["clock_tree", "placement", "outline", "pins"]
reason = "a metal and new-cell change on the routed base: macros, clock tree and every kept cell stay where they were"

# ======================================================================
# Goals
# ======================================================================
[[goal]]
figure = "cells_moved"
max    = 400
