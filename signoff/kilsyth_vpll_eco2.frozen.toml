# ======================================================================
# kilsyth_vpll_eco2.frozen.toml  Cells removed and flops added by the ECO
# ======================================================================
# Written by flow/check_eco.py from build/kilsyth_vpll_eco2/route/route.def.

[frozen]
except = [
    "_081907_",
    "_081908_",
    "_081912_",
    "_081916_",
    "_081917_",
    "_094196_",
    "_094197_",
    "_094198_",
    "_094199_",
    "_095676_",
    "_095677_",
    "_095693_",
    "_095694_",
    "_095695_",
    "_095860_",
    "_109199_",
    "_109200_",
    "_109758_",
    "_109764_",
    "_109765_",
    "_127535_",
    "_127543_",
    "_127987_",
    "_127989_",
    "_127990_",
    "load_slew34645",
    "load_slew34733",
    "rebuffer10407",
    "rebuffer10433",
    "rebuffer13260",
    "rebuffer14460",
    "rebuffer14724",
    "rebuffer14762",
    "rebuffer15380",
    "rebuffer17352",
    "rebuffer31131",
    "rebuffer35841",
    "u_sequencer.clamp_pulse$_DFF_PP0_",
    "u_sequencer.clamp_sticky$_DFF_PP0_",
]
