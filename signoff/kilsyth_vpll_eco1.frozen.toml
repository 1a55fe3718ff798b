# ======================================================================
# kilsyth_vpll_eco1.frozen.toml  Cells removed and flops added by the ECO
# ======================================================================
# Written by flow/check_eco.py from build/kilsyth_vpll_eco1/route/route.def.

[frozen]
except = [
    "_115071_",
    "_115287_",
    "_115288_",
    "_115289_",
    "_115290_",
    "_115291_",
    "_115292_",
    "_115293_",
    "_121898_",
    "_121902_",
    "_121903_",
    "_121904_",
    "_121905_",
    "_121906_",
    "_121907_",
    "_121908_",
    "_121909_",
    "_121910_",
    "_121911_",
    "_122378_",
    "_122379_",
    "_122380_",
    "_122395_",
    "_122396_",
    "_125004_",
    "_125005_",
    "_125006_",
    "_125007_",
    "_125008_",
    "_125009_",
    "rebuffer33475",
    "rebuffer5372",
]
