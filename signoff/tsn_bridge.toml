include = "signoff/tsn_bridge.limits.toml"
design = "design.json"

[files]
synth = "build/synth/tsn_bridge.synth.v"
def = "build/route/tsn_bridge.final.def"
gds = "build/route/tsn_bridge.gds"

[[mode]]
name = "func"
sdc = ["constraints/tsn_bridge.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsn_bridge.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
