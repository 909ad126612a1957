# The kit's extra DRC rules and density rules on the routed layout, for a run of the drc
# check alone: signoff run signoff/pebble_trk_drc_extra.toml --only drc --out build/drc_extra
include = "signoff/pebble_trk.limits.toml"
name = "pebble_trk"
design = "design.json"
# the extra rules' parts run for up to an hour each, some on one thread
patience = 10

[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/pebble_trk.v"
# the layout after the ECO round on the routed database (make flow-eco)
def = "$flow/def/7_eco.def"
gds = "$flow/final/pebble_trk_eco.gds"

[decks]
extra_rules = true
density = true

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.v"]
