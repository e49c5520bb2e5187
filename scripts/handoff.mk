.PHONY: handoff handoff-check handoff-check-fails

HANDOFF = build/handoff
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_ODB ?= $(WORK_HOME)/final.odb
HANDOFF_GDS ?= $(WORK_HOME)/final.gds
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads 2 -exit
PLATFORM_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
PLATFORM_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib

# CORNERS
# One timing view a corner, each from a session with that corner alone. The SRAM's -55 C view stands in
# at the fast corner.
HANDOFF_CORNERS = slow fast
EXTRACTION_slow = slow_1p08V_125C
EXTRACTION_fast = fast_1p32V_m40C
EXTRACTION_typ = typ_1p20V_25C
LIBERTY_slow = $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(WORK_HOME)/lib/$(SRAM)_slow_1p08V_125C.lib
LIBERTY_fast = $(PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(WORK_HOME)/lib/$(SRAM)_fast_1p32V_m55C.lib

# Sign-off's modes with their SDC files, as name:file,file
HANDOFF_MODES = $(shell python3 -c 'import tomllib; print(" ".join(m["name"] + ":" + ",".join(m["sdc"]) \
	for m in tomllib.load(open("signoff/cmc.toml", "rb"))["mode"]))')
HANDOFF_FUNC_SDC = $(subst $(comma), ,$(patsubst func:%,%,$(filter func:%,$(HANDOFF_MODES))))
comma := ,

# TIMING MODEL CONSTRAINTS
# The timing model is written from a copy of the func SDC with two changes. The clock ports lose their
# driving cell, whose delay write_timing_model would add to every arc, and the outputs lose their load,
# which it would add to the load axis of every clock-to-output table (45 ps too slow at 10 fF).
MODEL_SDC = $(HANDOFF_WORK)/model.sdc
MAKE_MODEL_SDC = sed -e 's/^\(set_driving_cell .*\) \[all_inputs\]$$/\1 [all_inputs -no_clocks]/' \
	-e 's/^set_load .* \[all_outputs\]$$/set_load 0 [all_outputs]/'

define HANDOFF_MODEL
HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_LIBERTY="$(LIBERTY_$(1))" HANDOFF_SDC=$(MODEL_SDC) \
	HANDOFF_SPEF=$(HANDOFF)/cmc_$(1).spef HANDOFF_CORNER=$(1) HANDOFF_LIB=$(HANDOFF)/cmc_$(1).lib \
	$(HANDOFF_OPENROAD) -log $(HANDOFF_WORK)/model_$(1).log scripts/handoff_model.tcl

endef

# BLOCK TIMING FOR THE CHECK
# A few ports of each interface, timed in a session of their own on the same SDC and extraction. The load
# is the specification's 10 fF on every output.
HANDOFF_SAMPLES = clk:prg_in_tdata[0] clk:prg_in_tdata[31] clk:prg_in_tvalid clk:prg_in_tready \
	clk:rd_out_tready clk:rd_out_tdata[0] clk:rd_out_tvalid \
	pclk:apb_psel pclk:apb_pwdata[0] pclk:apb_prdata[0] pclk:apb_pready \
	clk:bin_in_tdata[0] clk:bin_in_tvalid clk:bin_in_tready \
	clk:lvl_out_tready clk:lvl_out_tdata[23] clk:lvl_out_tvalid \
	clk:pt_in[0] clk:pt_in[127] clk:pt_out[0] clk:pt_out[127]
HANDOFF_LOAD = 0.010

define HANDOFF_TIMING
HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_LIBERTY="$(LIBERTY_$(1))" HANDOFF_SDC=$(MODEL_SDC) \
	HANDOFF_SPEF=$(HANDOFF)/cmc_$(1).spef HANDOFF_LOAD=$(HANDOFF_LOAD) HANDOFF_SAMPLES="$(HANDOFF_SAMPLES)" \
	HANDOFF_TIMING=$(HANDOFF_WORK)/timing_$(1).txt \
	$(HANDOFF_OPENROAD) -log $(HANDOFF_WORK)/timing_$(1).log scripts/handoff_timing.tcl

endef

# VIEW CHECK
# The setup and hold arcs are scalars written at the SDC's input driver, which the block timing uses too,
# so they should agree to the five decimals that the Liberty prints. Clock-to-output is a table over the
# total load (the pin's own wire plus 10 fF), and besides its interpolation error, which the check bounds
# from the table, the lumped pin capacitance differs from the wire that the driver sees. That gave up to
# 1.7 ps on the 89 fF wire of lvl_out_tdata[23], so 5 ps leaves room. The faults that the check is for are
# larger: the load counted twice (45 ps), the driving cell on clk, or a view of the other corner.
HANDOFF_TOLERANCE = 0.005
VIEW_CHECK = python3 scripts/check_views.py --samples "$(HANDOFF_SAMPLES)" --load $(HANDOFF_LOAD) \
	--tolerance $(HANDOFF_TOLERANCE) --config flow/config.mk --floorplan flow/floorplan.tcl --pdn flow/pdn.tcl \
	--limits signoff/cmc.limits.toml --tech-lef $(PLATFORM_LEF)/sg13g2_tech.lef
VIEW_TIMING = $(foreach corner,$(HANDOFF_CORNERS),--timing $(corner)=$(HANDOFF_WORK)/timing_$(corner).txt)

# VIEWS
handoff:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF_WORK)

	cp $(HANDOFF_GDS) $(HANDOFF)/cmc.gds
	cp $(SIGNOFF_OUT)/report.json $(HANDOFF)/report.json
	$(foreach corner,$(HANDOFF_CORNERS) typ,cp $(SIGNOFF_OUT)/parasitics/$(EXTRACTION_$(corner)).spef \
		$(HANDOFF)/cmc_$(corner).spef &&) true

	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_ABSTRACT=$(HANDOFF_WORK)/abstract.lef HANDOFF_NETLIST=$(HANDOFF)/cmc.v \
		HANDOFF_PORT_LOADS=$(HANDOFF_WORK)/port_loads.txt \
		$(HANDOFF_OPENROAD) -log $(HANDOFF_WORK)/abstract.log scripts/handoff_abstract.tcl
	python3 scripts/handoff_antenna.py --abstract $(HANDOFF_WORK)/abstract.lef \
		--port-loads $(HANDOFF_WORK)/port_loads.txt --cell-lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
		--cell-lef $(PLATFORM_LEF)/$(SRAM).lef --output $(HANDOFF)/cmc.lef

	for entry in $(HANDOFF_MODES); do \
		mode=$${entry%%:*}; \
		$(foreach corner,$(HANDOFF_CORNERS),HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_LIBERTY="$(LIBERTY_$(corner))" \
			HANDOFF_SPEF=$(HANDOFF)/cmc_$(corner).spef HANDOFF_MODE=$$mode HANDOFF_MODE_SDC=$${entry#*:} \
			HANDOFF_OUT=$(HANDOFF)/cmc_$${mode}_$(corner).sdc $(HANDOFF_OPENROAD) \
			-log $(HANDOFF_WORK)/sdc_$${mode}_$(corner).log scripts/handoff_sdc.tcl || exit 1;) \
	done

	test -n "$(HANDOFF_FUNC_SDC)"
	$(MAKE_MODEL_SDC) $(HANDOFF_FUNC_SDC) > $(MODEL_SDC)
	grep -q '^set_driving_cell .* \[all_inputs -no_clocks\]$$' $(MODEL_SDC)
	grep -q '^set_load 0 \[all_outputs\]$$' $(MODEL_SDC)
	$(foreach corner,$(HANDOFF_CORNERS),$(call HANDOFF_MODEL,$(corner)))
	$(foreach corner,$(HANDOFF_CORNERS),$(call HANDOFF_TIMING,$(corner)))

	$(MAKE) --no-print-directory handoff-check
	$(MAKE) --no-print-directory handoff-check-fails

handoff-check:
	$(VIEW_CHECK) --lef $(HANDOFF)/cmc.lef --netlist $(HANDOFF)/cmc.v $(VIEW_TIMING) \
		$(foreach corner,$(HANDOFF_CORNERS),--liberty $(corner)=$(HANDOFF)/cmc_$(corner).lib) \
		> $(HANDOFF)/check_views.log 2>&1; status=$$?; cat $(HANDOFF)/check_views.log; exit $$status

# The check must fail on copies of the views with pt_out[5] two Metal4 tracks east in the LEF, and a setup
# time of 1 ns at pt_in[0] in the slow Liberty.
HANDOFF_BROKEN = $(HANDOFF_WORK)/broken
handoff-check-fails:
	rm -rf $(HANDOFF_BROKEN)
	mkdir -p $(HANDOFF_BROKEN)
	awk '/^  PIN pt_out\[5\]$$/ { pin = 1 } pin && $$1 == "RECT" { $$2 += 0.96; $$4 += 0.96; $$0 = "       " $$0 } \
		/^  END pt_out\[5\]$$/ { pin = 0 } { print }' $(HANDOFF)/cmc.lef > $(HANDOFF_BROKEN)/cmc.lef
	! cmp -s $(HANDOFF)/cmc.lef $(HANDOFF_BROKEN)/cmc.lef
	awk '/pin\("pt_in\[0\]"\)/ { pin = 1 } pin && /timing_type : setup_rising/ { setup = 1 } \
		setup && /values\(/ { sub(/values\("[^"]*"\)/, "values(\"1.00000\")"); setup = 0; pin = 0 } { print }' \
		$(HANDOFF)/cmc_slow.lib > $(HANDOFF_BROKEN)/cmc_slow.lib
	! cmp -s $(HANDOFF)/cmc_slow.lib $(HANDOFF_BROKEN)/cmc_slow.lib
	! $(VIEW_CHECK) --lef $(HANDOFF_BROKEN)/cmc.lef --netlist $(HANDOFF)/cmc.v $(VIEW_TIMING) \
		--liberty slow=$(HANDOFF_BROKEN)/cmc_slow.lib --liberty fast=$(HANDOFF)/cmc_fast.lib \
		> $(HANDOFF_BROKEN)/check_views.log 2>&1
	grep -E '^(FAIL|  pt_)' $(HANDOFF_BROKEN)/check_views.log
	grep '^FAIL pass-through' $(HANDOFF_BROKEN)/check_views.log
	grep '^  pt_in\[5\] at x [0-9.]*, pt_out\[5\] at x [0-9.]*$$' $(HANDOFF_BROKEN)/check_views.log
	grep '^FAIL slow setup pt_in\[0\] rise: model 1.0000' $(HANDOFF_BROKEN)/check_views.log
