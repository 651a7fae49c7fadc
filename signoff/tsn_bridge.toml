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

[[mutants.keep]]
module = "clock_gate"
reason = "a wrapper around one kit clock-gate cell, with no logic of its own to mutate"

[[mutants.keep]]
module = "clock_mux"
reason = "a wrapper around one kit multiplexer cell on a clock, with no logic of its own to mutate"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops, chains and lockup latches are added by the layout flow; the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock tree, open while the launching clock is low"

[decks]
extra_rules = false
