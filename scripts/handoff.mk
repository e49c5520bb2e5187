.PHONY: handoff handoff-check handoff-check-fails

HANDOFF = build/handoff
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_ODB ?= $(WORK_HOME)/final.odb
HANDOFF_GDS ?= $(WORK_HOME)/final.gds
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads 2 -exit
PLATFORM_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
PLATFORM_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib

# CORNERS
# A min and a max timing view a corner, from sessions with that corner alone. The SRAM's -55 C view stands
# in at the fast corner.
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
	HANDOFF_SPEF=$(HANDOFF)/cmc_$(1).spef HANDOFF_CORNER=$(1) HANDOFF_LIB=$(HANDOFF_WORK)/model_$(1).lib \
	$(HANDOFF_OPENROAD) -log $(HANDOFF_WORK)/model_$(1).log scripts/handoff_model.tcl

endef

# BLOCK TIMING
# Every port, timed in a session of its own on the same SDC and extraction, with the SDC's derates and
# without them. The load is the specification's 10 fF on every output, and each port is timed against the
# clock that the written func SDC gives it.
HANDOFF_LOAD = 0.010

define HANDOFF_TIMING
HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_LIBERTY="$(LIBERTY_$(1))" HANDOFF_SDC=$(MODEL_SDC) \
	HANDOFF_SPEF=$(HANDOFF)/cmc_$(1).spef HANDOFF_LOAD=$(HANDOFF_LOAD) HANDOFF_PORT_SDC=$(HANDOFF)/cmc_func_$(1).sdc \
	HANDOFF_TIMING=$(HANDOFF_WORK)/timing_$(1).txt \
	$(HANDOFF_OPENROAD) -log $(HANDOFF_WORK)/timing_$(1).log scripts/handoff_timing.tcl

endef

# MIN AND MAX VIEWS
# write_timing_model leaves out set_timing_derate and writes one clock-to-output, from the latest path. The
# views take the model's arcs and load tables and the block's own derated figures: the max view the latest
# clock-to-output, the min view the earliest, and both the derated setup and hold.
define HANDOFF_VIEWS
python3 scripts/handoff_views.py --model $(HANDOFF_WORK)/model_$(1).lib --timing $(HANDOFF_WORK)/timing_$(1).txt \
	--corner $(1) --load $(HANDOFF_LOAD) --min $(HANDOFF)/cmc_$(1)_min.lib --max $(HANDOFF)/cmc_$(1)_max.lib

endef

# VIEW CHECK
# The nominal model is held to the block timed without derates, which checks the block timing against
# OpenSTA's own model writer. Its setup and hold are scalars at the SDC's input driver, so they agree to the
# five decimals that the Liberty prints. Its clock-to-output is a table over the total load (the pin's own
# wire plus 10 fF), and besides its interpolation error, which the check bounds from the table, the lumped
# pin capacitance differs from the wire that the driver sees (3.9 ps at scan_out[11] at fast). The min
# and max views are held to the block with derates at the same load, where the chip reads them.
HANDOFF_TOLERANCE = 0.005
VIEW_CHECK = python3 scripts/check_views.py --load $(HANDOFF_LOAD) \
	--tolerance $(HANDOFF_TOLERANCE) --config flow/config.mk --floorplan flow/floorplan.tcl --pdn flow/pdn.tcl \
	--limits signoff/cmc.limits.toml --tech-lef $(PLATFORM_LEF)/sg13g2_tech.lef
VIEW_TIMING = $(foreach corner,$(HANDOFF_CORNERS),--timing $(corner)=$(HANDOFF_WORK)/timing_$(corner).txt \
	--liberty $(corner):nominal=$(HANDOFF_WORK)/model_$(corner).lib)
VIEW_LIBERTY = $(foreach corner,$(HANDOFF_CORNERS),--liberty $(corner):min=$(HANDOFF)/cmc_$(corner)_min.lib \
	--liberty $(corner):max=$(HANDOFF)/cmc_$(corner)_max.lib)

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
	$(foreach corner,$(HANDOFF_CORNERS),$(call HANDOFF_VIEWS,$(corner)))

	$(MAKE) --no-print-directory handoff-check
	$(MAKE) --no-print-directory handoff-check-fails

handoff-check:
	$(VIEW_CHECK) --lef $(HANDOFF)/cmc.lef --netlist $(HANDOFF)/cmc.v $(VIEW_TIMING) $(VIEW_LIBERTY) \
		> $(HANDOFF)/check_views.log 2>&1; status=$$?; cat $(HANDOFF)/check_views.log; exit $$status

# The check must fail on copies of the views with pt_out[5] two Metal4 tracks east in the LEF, a setup time
# of 1 ns at pt_in[0] in the slow max view, a hold time 0.1 ns lower at pt_in[3] in the slow min view, an
# earliest clock-to-output 0.42 ns later at bin_in_tready in the fast min view, and the nominal model, with
# no derates, as the fast max view.
HANDOFF_BROKEN = $(HANDOFF_WORK)/broken
BROKEN_LIBERTY = $(subst =$(HANDOFF)/,=$(HANDOFF_BROKEN)/,$(VIEW_LIBERTY))
handoff-check-fails:
	rm -rf $(HANDOFF_BROKEN)
	mkdir -p $(HANDOFF_BROKEN)

	awk '/^  PIN pt_out\[5\]$$/ { pin = 1 } pin && $$1 == "RECT" { $$2 += 0.96; $$4 += 0.96; $$0 = "       " $$0 } \
		/^  END pt_out\[5\]$$/ { pin = 0 } { print }' $(HANDOFF)/cmc.lef > $(HANDOFF_BROKEN)/cmc.lef
	! cmp -s $(HANDOFF)/cmc.lef $(HANDOFF_BROKEN)/cmc.lef

	awk '/pin\("pt_in\[0\]"\)/ { pin = 1 } pin && /timing_type : setup_rising/ { setup = 1 } \
		setup && /values\(/ { sub(/values\("[^"]*"\)/, "values(\"1.00000\")"); setup = 0; pin = 0 } { print }' \
		$(HANDOFF)/cmc_slow_max.lib > $(HANDOFF_BROKEN)/cmc_slow_max.lib
	! cmp -s $(HANDOFF)/cmc_slow_max.lib $(HANDOFF_BROKEN)/cmc_slow_max.lib

	awk '/pin\("pt_in\[3\]"\)/ { pin = 1 } pin && /timing_type : hold_rising/ { hold = 1 } \
		hold && /fall_constraint/ { fall = 1 } \
		fall && /values\(/ { match($$0, /"[^"]*"/); value = substr($$0, RSTART + 1, RLENGTH - 2) - 0.1; \
			sub(/"[^"]*"/, sprintf("\"%.5f\"", value)); fall = 0; hold = 0; pin = 0 } { print }' \
		$(HANDOFF)/cmc_slow_min.lib > $(HANDOFF_BROKEN)/cmc_slow_min.lib
	! cmp -s $(HANDOFF)/cmc_slow_min.lib $(HANDOFF_BROKEN)/cmc_slow_min.lib

	awk '/pin\("bin_in_tready"\)/ { pin = 1 } pin && /cell_rise/ { rise = 1 } \
		rise && /values\(/ { match($$0, /"[^"]*"/); count = split(substr($$0, RSTART + 1, RLENGTH - 2), values, ","); \
			table = ""; for (i = 1; i <= count; i++) table = table (i > 1 ? "," : "") sprintf("%.5f", values[i] + 0.42); \
			sub(/"[^"]*"/, "\"" table "\""); rise = 0; pin = 0 } { print }' \
		$(HANDOFF)/cmc_fast_min.lib > $(HANDOFF_BROKEN)/cmc_fast_min.lib
	! cmp -s $(HANDOFF)/cmc_fast_min.lib $(HANDOFF_BROKEN)/cmc_fast_min.lib

	sed 's/^library (cmc_fast) {$$/library (cmc_fast_max) {/' $(HANDOFF_WORK)/model_fast.lib \
		> $(HANDOFF_BROKEN)/cmc_fast_max.lib
	grep -q '^library (cmc_fast_max) {$$' $(HANDOFF_BROKEN)/cmc_fast_max.lib

	! $(VIEW_CHECK) --lef $(HANDOFF_BROKEN)/cmc.lef --netlist $(HANDOFF)/cmc.v $(VIEW_TIMING) \
		$(BROKEN_LIBERTY) > $(HANDOFF_BROKEN)/check_views.log 2>&1
	grep -E '^(FAIL|  pt_|  bin_in_tready)' $(HANDOFF_BROKEN)/check_views.log
	grep '^FAIL pass-through' $(HANDOFF_BROKEN)/check_views.log
	grep '^  pt_in\[5\] at x [0-9.]*, pt_out\[5\] at x [0-9.]*$$' $(HANDOFF_BROKEN)/check_views.log
	grep '^FAIL slow max view setup: ' $(HANDOFF_BROKEN)/check_views.log
	grep '^  pt_in\[0\] rise: view 1.00000 ns, .* pessimistic' $(HANDOFF_BROKEN)/check_views.log
	grep '^FAIL slow min view hold: ' $(HANDOFF_BROKEN)/check_views.log
	grep '^  pt_in\[3\] fall: view [0-9.]* ns, .* optimistic' $(HANDOFF_BROKEN)/check_views.log
	grep '^FAIL fast min view earliest clock-to-output: ' $(HANDOFF_BROKEN)/check_views.log
	grep '^  bin_in_tready rise: view [0-9.]* ns, .* optimistic' $(HANDOFF_BROKEN)/check_views.log
	grep '^FAIL fast max view setup: ' $(HANDOFF_BROKEN)/check_views.log
	grep '^FAIL fast max view latest clock-to-output: ' $(HANDOFF_BROKEN)/check_views.log
	grep '^FAIL views: 7 of [0-9]* items failed' $(HANDOFF_BROKEN)/check_views.log
