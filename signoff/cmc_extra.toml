# The kit's whole DRC deck, extra rules included, on the block's GDS. It runs alone (--only drc), since
# the extra rules take hours at this size. Another build is judged with -D build=FOLDER.
include = "signoff/cmc.limits.toml"
design = "design.json"
patience = 20

[vars]
build = "build/cmc"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[decks]
extra_rules = true
density = true

[[mode]]
name = "func"
sdc = ["flow/cmc.sdc"]
