# ======================================================================
# kilsyth_vpll.toml  Sign-off configuration of kilsyth_vpll
# ======================================================================

include  = ["signoff/kilsyth_vpll.limits.toml", "signoff/kilsyth_vpll.feeds.toml",
            "signoff/kilsyth_vpll.common.toml"]
design   = "design.json"
patience = 3

[vars]
build = "build"

[files]
synth = "build/kilsyth_vpll/synth/synth.v"
def   = "build/kilsyth_vpll/final/final.def"
gds   = "build/kilsyth_vpll/final/final.gds"
