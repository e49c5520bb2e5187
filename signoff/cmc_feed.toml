# Static drop with the block fed only where a TopMetal2 grid of the chip crosses its TopMetal1 straps. The
# feed points of each pitch are generated into build/ by scripts/feed_sources.py (make feed-analysis).
include = ["signoff/cmc.limits.toml", "$sources"]
design = "design.json"
patience = 3

[vars]
odb = "build/cmc/final.odb"
gds = "build/cmc/final.gds"
synth = "build/cmc/synth.v"
sources = "build/checks/feed/sources_feed_200.toml"

[files]
synth = "$synth"
odb = "$odb"
gds = "$gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/cmc.sdc"]
