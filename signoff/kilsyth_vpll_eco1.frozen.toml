# ======================================================================
# kilsyth_vpll_eco1.frozen.toml  Cells removed and flops added by the ECO
# ======================================================================
# Written by flow/check_eco.py from build/kilsyth_vpll_eco1/route/route.def.

[frozen]
except = [
    "_097897_",
    "_097898_",
    "_105481_",
    "_105482_",
    "_107007_",
    "_107018_",
    "_107019_",
    "_107020_",
    "_107202_",
    "_107203_",
    "_107204_",
    "_107205_",
    "_107206_",
    "_107210_",
    "_107211_",
    "_107212_",
    "_110253_",
    "_110254_",
    "_110255_",
    "_110256_",
    "_110257_",
    "_110258_",
    "_110259_",
    "_110260_",
    "_110733_",
    "_110734_",
    "_110735_",
    "_110736_",
    "_110737_",
    "_110738_",
]
