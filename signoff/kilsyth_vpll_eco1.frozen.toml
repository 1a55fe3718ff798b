# ======================================================================
# kilsyth_vpll_eco1.frozen.toml  Cells removed and flops added by the ECO
# ======================================================================
# Written by flow/check_eco.py from build/kilsyth_vpll_eco1/route/route.def.

[frozen]
except = [
    "_113376_",
    "_115811_",
    "_115812_",
    "_115813_",
    "_115814_",
    "_115815_",
    "_115816_",
    "_115817_",
    "_115818_",
    "_115819_",
    "_115820_",
    "_115821_",
    "_115822_",
    "_115823_",
    "_115824_",
    "_115868_",
    "_115901_",
    "_115902_",
    "_115903_",
    "_115904_",
    "_115927_",
    "_115928_",
    "_117424_",
    "_117430_",
    "_117431_",
    "_117432_",
    "_117433_",
    "_117434_",
    "_117435_",
    "_117436_",
    "hold68385",
    "hold68933",
    "hold69014",
    "hold69268",
    "rebuffer32669",
]
