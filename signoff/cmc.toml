include = "signoff/cmc.limits.toml"
design = "design.json"

[files]
synth = "build/cmc/synth.v"
odb = "build/cmc/final.odb"
gds = "build/cmc/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/cmc.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/cmc.sdc"]
