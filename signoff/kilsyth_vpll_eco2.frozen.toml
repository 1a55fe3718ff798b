# ======================================================================
# kilsyth_vpll_eco2.frozen.toml  Cells removed and flops added by the ECO
# ======================================================================
# Written by flow/check_eco.py from build/kilsyth_vpll_eco2/route/route.def.

[frozen]
except = [
    "_074767_",
    "_101261_",
    "_101262_",
    "_101267_",
    "_101269_",
    "_101278_",
    "_101280_",
    "_101855_",
    "_101955_",
    "_112799_",
    "_112803_",
    "_112936_",
    "_112937_",
    "_113049_",
    "_113050_",
    "_116367_",
    "_117429_",
    "_124445_",
    "_124446_",
    "_124447_",
    "_124528_",
    "_124529_",
    "_126101_",
    "load_slew30977",
    "rebuffer13426",
    "rebuffer13427",
    "rebuffer13767",
    "rebuffer14801",
    "rebuffer15031",
    "rebuffer15563",
    "rebuffer5501",
    "u_sequencer.clamp_pulse$_DFF_PP0_",
    "u_sequencer.clamp_sticky$_DFF_PP0_",
]
