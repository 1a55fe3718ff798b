# ======================================================================
# kilsyth_vpll_eco2.frozen.toml  Cells removed and flops added by the ECO
# ======================================================================
# Written by flow/check_eco.py from build/kilsyth_vpll_eco2/route/route.def.

[frozen]
except = [
    "_088684_",
    "_089296_",
    "_091886_",
    "_091887_",
    "_103374_",
    "_103375_",
    "_103420_",
    "_103421_",
    "_104145_",
    "_111236_",
    "_111673_",
    "_116562_",
    "_116570_",
    "_116655_",
    "_116658_",
    "_117202_",
    "_117397_",
    "_124986_",
    "_125190_",
    "_125243_",
    "_125244_",
    "_125245_",
    "_129176_",
    "_129515_",
    "_129571_",
    "_129572_",
    "_130883_",
    "rebuffer13133",
    "rebuffer13441",
    "rebuffer13804",
    "rebuffer14512",
    "rebuffer14983",
    "rebuffer16017",
    "rebuffer49491",
    "u_sequencer.clamp_pulse$_DFF_PP0_",
    "u_sequencer.clamp_sticky$_DFF_PP0_",
]
