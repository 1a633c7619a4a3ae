include = "signoff/cle_top.limits.toml"
design = "design.json"

[files]
synth = "build/cle_top/synth/synth.v"
def = "build/cle_top/final/final.def"
gds = "build/cle_top/final/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
