.PHONY: feed-analysis feed-sources-fails

# SUPPLY FEED ANALYSIS
# Sign-off's ir check with the block fed only at the crossings of a horizontal TopMetal2 grid of the chip,
# each net at FEED_PITCH, VDD from FEED_OFFSET (default a quarter pitch) above the die origin and VSS half a
# pitch above VDD. Another build is judged with FEED_BUILD, the folder that holds final.odb, final.gds and
# synth.v. The grid currents are then judged by scripts/check_current.py on the same database.
FEED_PITCH ?= 200
FEED_OFFSET ?=
FEED_BUILD ?= build/cmc
FEED_DIR = build/checks/feed
FEED_NAME = feed_$(FEED_PITCH)$(if $(FEED_OFFSET),_at_$(FEED_OFFSET))
FEED_OUT = build/signoff/$(FEED_NAME)
FEED_SOURCES = $(FEED_DIR)/sources_$(FEED_NAME).toml
FEED_SHAPES = $(FEED_DIR)/grid_shapes.csv
FEED_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# The shapes are read again on every run, since another build can hold an older database.
.PHONY: feed-shapes
feed-shapes:
	mkdir -p $(FEED_DIR)
	FINAL_ODB=$(FEED_BUILD)/final.odb GRID_SHAPES=$(FEED_SHAPES) openroad -no_init -no_splash -threads 1 -exit \
		scripts/grid_shapes.tcl

feed-analysis: feed-shapes
	python3 scripts/feed_sources.py --shapes $(FEED_SHAPES) --pitch $(FEED_PITCH) \
		$(if $(FEED_OFFSET),--offset $(FEED_OFFSET)) --out $(FEED_SOURCES)
	status=0; \
	signoff run signoff/cmc_feed.toml --only ir -j 1 --out $(FEED_OUT) -D sources=$(FEED_SOURCES) \
		-D odb=$(FEED_BUILD)/final.odb -D gds=$(FEED_BUILD)/final.gds -D synth=$(FEED_BUILD)/synth.v || status=1; \
	python3 scripts/check_current.py --lef $(FEED_LEF) --shapes $(FEED_SHAPES) $(FEED_OUT)/ir \
		> $(FEED_OUT)/current.log 2>&1 || status=1; \
	cat $(FEED_OUT)/current.log; \
	exit $$status

# The generator must refuse a grid that leaves a strap unfed: at a 4,000 um pitch the first VSS strap lies
# above the block.
feed-sources-fails: feed-shapes
	! python3 scripts/feed_sources.py --shapes $(FEED_SHAPES) --pitch 4000 --out $(FEED_DIR)/sources_unfed.toml \
		> $(FEED_DIR)/sources_unfed.log 2>&1
	cat $(FEED_DIR)/sources_unfed.log
	grep '^FAIL 37 VSS straps are crossed by no TopMetal2 strap' $(FEED_DIR)/sources_unfed.log
