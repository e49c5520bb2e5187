FLOW_HOME ?= /opt/orfs/flow
override NUM_CORES := 8

WORK_HOME ?= $(CURDIR)/build/cmc
RESULTS = $(WORK_HOME)/results/ihp-sg13g2/cmc/base
LOGS = $(WORK_HOME)/logs/ihp-sg13g2/cmc/base
PLACED = $(RESULTS)/3_3_place_gp.odb
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES) FLOW_VARIANT=base $(FLOW_ARGS)
OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

.PHONY: ci bench synth floorplan place cts global-route route final check-place place-timing image check-floorplan check-floorplan-fails early clean

# CONTINUOUS INTEGRATION
ci: bench fourstate fourstate-fails close-proof close-proof-fails place check-floorplan check-floorplan-fails early \
	scan-shift scan-shift-fails

bench:
	signoff run signoff/cmc.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/cmc.ci

# SRAM VIEWS
# The kit's SRAM Liberty gives A_DOUT a max_capacitance of 6.4e-14 in a library counted in pF, which stops
# the resizer (RSZ-0169). The flow reads copies with the intended 64 fF.
SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_LIBS = $(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,$(WORK_HOME)/lib/$(SRAM)_$(corner).lib)

$(WORK_HOME)/lib/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	mkdir -p $(@D)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' $< > $@
	grep -q 'max_capacitance  : 0.064' $@

# FLOW THROUGH GLOBAL PLACEMENT
synth: $(SRAM_LIBS)
	$(ORFS) synth
	cp $(RESULTS)/1_2_yosys.v $(WORK_HOME)/synth.v

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) 3_3_place_gp
	$(MAKE) --no-print-directory check-place

# CLOCK TREE AND GLOBAL ROUTE
# Both go on from the global placement that make place left in WORK_HOME, at six threads. The stages are
# named one by one, so that a newer source file does not restart synthesis.
cts global-route congestion-image: override NUM_CORES := 6

cts: $(SRAM_LIBS)
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-cts

# The router writes a congestion report only where it overflows, so those of an earlier run are removed.
global-route:
	rm -f $(WORK_HOME)/reports/ihp-sg13g2/cmc/base/congestion*.rpt
	$(ORFS) do-5_1_grt

# Congestion picture for runs/, with the overflow after the router's fifth pass (orange) and at its end
# (red). A clean route writes no final report.
REPORTS = $(WORK_HOME)/reports/ihp-sg13g2/cmc/base
CONGESTION_IMAGE ?= runs/congestion.png
congestion-image:
	echo "read_db $(RESULTS)/4_cts.odb" > $(WORK_HOME)/congestion.tcl
	echo "write_def $(WORK_HOME)/4_cts.def" >> $(WORK_HOME)/congestion.tcl
	$(OPENROAD) $(WORK_HOME)/congestion.tcl
	klayout -zz -r flow/congestion_image.py -rd def_file=$(WORK_HOME)/4_cts.def \
		-rd sram_lef=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/$(SRAM).lef \
		-rd early_report=$(REPORTS)/congestion-5.rpt -rd final_report="$(wildcard $(REPORTS)/congestion.rpt)" \
		-rd png_file=$(CONGESTION_IMAGE) -rd width=900

# DETAILED ROUTE, FILL AND GDS
# Each goes on from the stage before it in WORK_HOME, at eight threads. final.odb and final.gds are the files
# that sign-off reads.
route final: override NUM_CORES := 8

route:
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

final:
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $(RESULTS)/6_final.odb $(WORK_HOME)/final.odb
	cp $(RESULTS)/6_final.gds $(WORK_HOME)/final.gds

# The checks read the flow's settings as ORFS resolves them, command-line overrides included.
SETTINGS = $(WORK_HOME)/flow_settings.txt
SETTING_NAMES = SLOW_LIB_FILES FAST_LIB_FILES MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
	CMC_SRAM_CHANNEL CMC_PAIR_GAP CMC_PIN_HALO CMC_SIDE_HALO CMC_CORRIDOR_WIDTH
CHECK = $(ORFS) -s $(addprefix print-,$(SETTING_NAMES)) > $(SETTINGS) && \
	FLOW_SETTINGS=$(SETTINGS) RESULTS_DIR=$(RESULTS) FLOW_HOME=$(FLOW_HOME) $(OPENROAD)

# Restart from one stage whose hooks changed, e.g. make redo-3_3_place_gp
redo-%:
	$(ORFS) do-$*

check-place:
	$(CHECK) -log $(LOGS)/check_place.log flow/check_place.tcl

place-timing:
	$(CHECK) -log $(WORK_HOME)/reports/ihp-sg13g2/cmc/base/3_3_place_timing.rpt flow/report_place.tcl

# Layout picture of the placed block for runs/
IMAGE ?= runs/place.png
image:
	echo "read_db $(PLACED)" > $(WORK_HOME)/image.tcl
	echo "write_def $(WORK_HOME)/3_3_place_gp.def" >> $(WORK_HOME)/image.tcl
	$(OPENROAD) $(WORK_HOME)/image.tcl
	klayout -zz -r flow/layout_image.py -rd def_file=$(WORK_HOME)/3_3_place_gp.def -rd png_file=$(IMAGE) -rd width=900

# FLOORPLAN AND SCAN TARGETS
check-floorplan:
	$(CHECK) scripts/check_floorplan.tcl

# The check must fail on a wrong routing layer and a narrow pin channel.
check-floorplan-fails:
	! $(MAKE) --no-print-directory check-floorplan FLOW_ARGS="MAX_ROUTING_LAYER=TopMetal1 CMC_SRAM_CHANNEL=40" \
		> $(LOGS)/check_floorplan_fails.log 2>&1
	grep 'FAIL signals are routed on Metal2 to TopMetal1' $(LOGS)/check_floorplan_fails.log
	grep 'FAIL pin channel above' $(LOGS)/check_floorplan_fails.log

# FOUR-STATE RESET CHECK
.PHONY: fourstate fourstate-fails
FOURSTATE = build/fourstate

fourstate:
	scripts/fourstate.sh . $(FOURSTATE)/rtl

# The check must fail when lvl_out_tvalid loses its reset in a copy of the RTL.
fourstate-fails:
	rm -rf $(FOURSTATE)/broken
	mkdir -p $(FOURSTATE)/broken
	cp -r rtl $(FOURSTATE)/broken/
	sed -i '/lvl_out_tvalid <= 1.b0;/d' $(FOURSTATE)/broken/rtl/cmc_enc_emit.sv
	! cmp -s rtl/cmc_enc_emit.sv $(FOURSTATE)/broken/rtl/cmc_enc_emit.sv
	! scripts/fourstate.sh $(FOURSTATE)/broken $(FOURSTATE)/broken > $(FOURSTATE)/broken.log 2>&1
	grep '^UNKNOWN lvl_out_tvalid' $(FOURSTATE)/broken.log
	grep '^FOURSTATE FAIL' $(FOURSTATE)/broken.log

# CLOSE STEP OF THE INPUT CORNER TURN
# With four lanes the writer never starts its close step (runs/bench_4.rst). The proof must fail with three
# lanes, where it does.
PROOF_DIR = build/proof

.PHONY: close-proof close-proof-fails

close-proof:
	mkdir -p $(PROOF_DIR)
	sby -f -d $(PROOF_DIR)/lanes4 scripts/close_proof.sby lanes4 > $(PROOF_DIR)/lanes4.log 2>&1 || \
		{ cat $(PROOF_DIR)/lanes4.log; exit 1; }
	grep 'DONE (PASS, rc=0)' $(PROOF_DIR)/lanes4.log

close-proof-fails:
	mkdir -p $(PROOF_DIR)
	! sby -f -d $(PROOF_DIR)/lanes3 scripts/close_proof.sby lanes3 > $(PROOF_DIR)/lanes3.log 2>&1
	grep 'failed assertion .* step ' $(PROOF_DIR)/lanes3.log
	grep 'DONE (FAIL, rc=2)' $(PROOF_DIR)/lanes3.log

# SCAN SHIFT SIMULATION
SCAN_DIR = build/scan
SCAN_NETLIST = $(SCAN_DIR)/cmc_scan.v
SCAN_REPORT = $(WORK_HOME)/reports/ihp-sg13g2/cmc/base/scan_chains.rpt
SCAN_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SCAN_CHECK = python3 scripts/scan_shift.py --threads 2 --liberty $(SCAN_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib \
	--macro-liberty $(SCAN_LIBS)/$(SRAM)_slow_1p08V_125C.lib

SCAN_WRITE = mkdir -p $(SCAN_DIR) && SCAN_PLACED=$(PLACED) SCAN_NETLIST=$(SCAN_NETLIST) \
	openroad -no_init -no_splash -threads 2 -exit scripts/scan_shift.tcl

.PHONY: scan-shift scan-shift-fails

# Another database can be checked with PLACED=<odb>, so the netlist is written on every run.
scan-shift:
	$(SCAN_WRITE)
	$(SCAN_CHECK) $(SCAN_NETLIST) $(SCAN_REPORT) $(SCAN_DIR)/stitched

# The check must fail on a netlist in which scan_in[3] and scan_in[4] are swapped at their first flops or,
# after the ECO, at their port buffers.
scan-shift-fails:
	$(SCAN_WRITE)
	sed -E -e 's/\.(SCD|A)\(scan_in\[3\]\)/.\1(scan_in[x])/' -e 's/\.(SCD|A)\(scan_in\[4\]\)/.\1(scan_in[3])/' \
		-e 's/\.(SCD|A)\(scan_in\[x\]\)/.\1(scan_in[4])/' $(SCAN_NETLIST) > $(SCAN_DIR)/cmc_swapped.v
	! cmp -s $(SCAN_NETLIST) $(SCAN_DIR)/cmc_swapped.v
	! $(SCAN_CHECK) $(SCAN_DIR)/cmc_swapped.v $(SCAN_REPORT) $(SCAN_DIR)/swapped > $(SCAN_DIR)/swapped.log 2>&1
	cat $(SCAN_DIR)/swapped.log
	grep -E '^ +3 .* FAIL ends at scan_out\[4\],.*scan_out does not return' $(SCAN_DIR)/swapped.log
	grep -E '^ +4 .* FAIL ends at scan_out\[3\],.*scan_out does not return' $(SCAN_DIR)/swapped.log
	grep '^FAIL 2 of 16 chains$$' $(SCAN_DIR)/swapped.log

# SIGN-OFF CONSTRAINT CHECK
early:
	signoff run signoff/cmc.toml --early $(PLACED) --out build/signoff/cmc.early

include scripts/checks.mk

clean:
	rm -rf $(WORK_HOME) build/signoff/cmc.early

# SIGN-OFF
# make signoff builds the block from synthesis to GDS in build/ and then runs every sign-off check and the
# project's own checks, each with its failing demonstration. A failing check does not stop the others, but
# fails the target at the end.
.PHONY: signoff signoff-checks
SIGNOFF_OUT = build/signoff/cmc
SIGNOFF_ARGS ?=
PROJECT_CHECKS = fourstate fourstate-fails close-proof close-proof-fails check-floorplan check-floorplan-fails \
	scan-shift scan-shift-fails check-final check-final-fails check-current check-current-fails

signoff:
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory cts
	$(MAKE) --no-print-directory global-route
	$(MAKE) --no-print-directory route
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory fill
	$(MAKE) --no-print-directory signoff-checks

signoff-checks:
	status=0; \
	signoff run signoff/cmc.toml -j $(NUM_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	for check in $(PROJECT_CHECKS); do \
		$(MAKE) --no-print-directory $$check PLACED=$(WORK_HOME)/final.odb || { echo "FAILED $$check"; status=1; }; \
	done; \
	exit $$status

include scripts/handoff.mk
include scripts/feed.mk

# TIMING ECO
# Two rounds repair the routed database on sign-off's extracted parasitics, route the changed nets again and
# write the final stage of a variant: eco from the database of make final, eco2 from that of eco. The first
# sizes drivers, buffers and repairs timing. repair_design sizes the buffers that it adds on wire-load models
# (EST-0027), which carry no wire, so their loads show only in the next extraction, and the second round
# only sizes drivers on it. make eco-install makes a round's database and GDS the files that sign-off reads,
# and make eco-parasitics extracts them for the next round.
ECO_VARIANT ?= eco2
ECO_START_eco = $(RESULTS)
ECO_START_eco2 = $(WORK_HOME)/results/ihp-sg13g2/cmc/eco
ECO_SIZING_ONLY_eco = 0
ECO_SIZING_ONLY_eco2 = 1
ECO_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/cmc/$(ECO_VARIANT)
ECO_PARASITICS = build/signoff/cmc.parasitics.$(ECO_VARIANT)
ECO_SPEF = $(CURDIR)/$(ECO_PARASITICS)/parasitics
ECO_ORFS = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) CMC_ECO_SIZING_ONLY=$(ECO_SIZING_ONLY_$(ECO_VARIANT)) \
	CMC_SLOW_SPEF=$(ECO_SPEF)/slow_1p08V_125C.spef \
	CMC_FAST_SPEF=$(ECO_SPEF)/fast_1p32V_m40C.spef
.PHONY: eco eco-round eco-final eco-parasitics eco-install

eco:
	$(MAKE) --no-print-directory eco-parasitics ECO_VARIANT=eco
	$(MAKE) --no-print-directory eco-round ECO_VARIANT=eco
	$(MAKE) --no-print-directory eco-install ECO_VARIANT=eco
	$(MAKE) --no-print-directory eco-parasitics ECO_VARIANT=eco2
	$(MAKE) --no-print-directory eco-round ECO_VARIANT=eco2
	$(MAKE) --no-print-directory eco-install ECO_VARIANT=eco2

eco-parasitics:
	signoff run signoff/cmc.toml --only parasitics --out $(ECO_PARASITICS)

eco-round: override NUM_CORES := 6
eco-round:
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_START_$(ECO_VARIANT))/6_final.odb $(ECO_RESULTS)/eco_start.odb
	for stage in eco_start 6_1_fill 6_final; do \
		cp $(ECO_START_$(ECO_VARIANT))/6_final.sdc $(ECO_RESULTS)/$$stage.sdc || exit 1; \
	done
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(MAKE) --no-print-directory eco-final

# The final stage of a round alone, after a change to its hooks
eco-final: override NUM_CORES := 6
eco-final:
	$(ECO_ORFS) do-6_report do-gds

eco-install:
	cp $(ECO_RESULTS)/6_final.odb $(WORK_HOME)/final.odb
	cp $(ECO_RESULTS)/6_final.gds $(WORK_HOME)/final.gds

# METAL FILL
# The fill variant starts from the database of the last ECO round, which make eco installs, with sign-off's
# extraction of it, and its final stage streams the GDS that sign-off reads.
FILL_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/cmc/fill
FILL_PARASITICS = build/signoff/cmc.parasitics.fill
FILL_ORFS = $(ORFS) FLOW_VARIANT=fill CMC_SLOW_SPEF=$(CURDIR)/$(FILL_PARASITICS)/parasitics/slow_1p08V_125C.spef
.PHONY: fill fill-final

fill: override NUM_CORES := 6
fill:
	signoff run signoff/cmc.toml --only parasitics --out $(FILL_PARASITICS)
	mkdir -p $(FILL_RESULTS)
	cp $(WORK_HOME)/results/ihp-sg13g2/cmc/eco2/6_final.odb $(FILL_RESULTS)/fill_start.odb
	for stage in fill_start 6_1_fill 6_final; do \
		cp $(WORK_HOME)/results/ihp-sg13g2/cmc/eco2/6_final.sdc $(FILL_RESULTS)/$$stage.sdc || exit 1; \
	done
	$(FILL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/fill.tcl RUN_LOG_NAME_STEM=6_0_metal_fill
	$(MAKE) --no-print-directory fill-final

fill-final: override NUM_CORES := 6
fill-final:
	$(FILL_ORFS) do-6_report do-gds
	cp $(FILL_RESULTS)/6_final.odb $(WORK_HOME)/final.odb
	cp $(FILL_RESULTS)/6_final.gds $(WORK_HOME)/final.gds

# Picture of the fill for runs/, Metal2 and Metal3 in a window of 60 x 40 um in the north centre
FILL_IMAGE ?= runs/fill.png
fill-image:
	klayout -zz -r flow/fill_image.py -rd gds_file=$(WORK_HOME)/final.gds -rd png_file=$(FILL_IMAGE) -rd width=900 \
		-rd window=1200,1200,40

# Picture of the rows for runs/, Activ (green) and GatPoly (red) in a window of 60 x 40 um in the north
# centre: decap cells carry the wide Activ and poly plates
DECAP_IMAGE ?= runs/decap.png
decap-image:
	klayout -zz -r flow/fill_image.py -rd gds_file=$(WORK_HOME)/final.gds -rd png_file=$(DECAP_IMAGE) -rd width=900 \
		-rd window=1200,1200,40 -rd layers=1/0:30a030,5/0:d04040

# Picture of the routed block for the README and runs/, with the signal routing of Metal2 to Metal5
ROUTED_IMAGE ?= runs/routed.png
FINAL_DEF ?= $(ECO_RESULTS)/6_final.def
routed-image:
	klayout -zz -r flow/routed_image.py -rd def_file=$(FINAL_DEF) -rd png_file=$(ROUTED_IMAGE) -rd width=900

# FILL COUPLING BOUND
# Sign-off's extraction does not see the floating fill. A copy of the final database with every fill shape
# tied to VSS is extracted and timed by sign-off in a folder of its own, which bounds the fill's effect on
# timing and electrical limits from above.
BOUND_BUILD = build/fill_bound
.PHONY: fill-bound
fill-bound:
	rm -rf $(BOUND_BUILD)
	mkdir -p $(BOUND_BUILD)
	FILL_ODB=$(WORK_HOME)/final.odb BOUND_ODB=$(BOUND_BUILD)/final.odb openroad -no_init -no_splash -threads 1 -exit \
		scripts/fill_bound.tcl
	cp $(WORK_HOME)/synth.v $(WORK_HOME)/final.gds $(BOUND_BUILD)/
	signoff run signoff/cmc.toml --only parasitics,timing,electrical,power -j $(NUM_CORES) -D build=$(BOUND_BUILD) \
		--out build/signoff/cmc.fill_bound
