# ======================================================================
# kilsyth_vpll_eco2.frozen.toml  Cells removed and flops added by the ECO
# ======================================================================
# Written by flow/check_eco.py from build/kilsyth_vpll_eco2/route/route.def.

[frozen]
except = [
    "_074767_",
    "_078837_",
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
    "_124529_",
    "_126101_",
    "rebuffer13419",
    "rebuffer13420",
    "rebuffer13756",
    "rebuffer14479",
    "rebuffer14813",
    "rebuffer15043",
    "rebuffer15578",
    "rebuffer6405",
    "remap52691",
    "remap52692",
    "u_sequencer.clamp_pulse$_DFF_PP0_",
    "u_sequencer.clamp_sticky$_DFF_PP0_",
]
