.PHONY: check-final check-final-fails check-current check-current-fails

CHECKS_DIR = build/checks
SIGNOFF_OUT ?= build/signoff/cmc
FINAL_THREADS = 4

# FINAL DATABASE
# The clock items read sign-off's extracted parasitics. Another database can be checked with FINAL_ODB,
# and a database without them with SLOW_SPEF= FAST_SPEF= PARASITICS=placement.
FINAL_ODB ?= $(WORK_HOME)/final.odb
SLOW_SPEF ?= $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
FAST_SPEF ?= $(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef
PARASITICS ?=
FINAL_SETTINGS = $(CHECKS_DIR)/flow_settings.txt

check-final:
	mkdir -p $(CHECKS_DIR)
	$(ORFS) -s print-SLOW_LIB_FILES print-FAST_LIB_FILES print-SDC_FILE > $(FINAL_SETTINGS)
	FLOW_SETTINGS=$(FINAL_SETTINGS) FLOW_HOME=$(FLOW_HOME) FINAL_ODB=$(FINAL_ODB) SLOW_SPEF=$(SLOW_SPEF) \
		FAST_SPEF=$(FAST_SPEF) PARASITICS=$(PARASITICS) \
		openroad -no_init -no_splash -threads $(FINAL_THREADS) -exit scripts/check_final.tcl

define FINAL_FAULTS
read_db $$::env(FINAL_ODB)
set block [ord::get_db_block]
set dbu [$$block getDbUnitsPerMicron]

# PASS-THROUGH PIN TWO TRACKS EAST
set pitch [[[ord::get_db_tech] findLayer Metal4] getPitchX]
set bterm [$$block findBTerm {pt_out[5]}]
set shape [lindex [[lindex [$$bterm getBPins] 0] getBoxes] 0]
set layer [$$shape getTechLayer]
set box [list [expr {[$$shape xMin] + 2 * $$pitch}] [$$shape yMin] [expr {[$$shape xMax] + 2 * $$pitch}] [$$shape yMax]]
odb::dbBPin_destroy [lindex [$$bterm getBPins] 0]
set pin [odb::dbBPin_create $$bterm]
odb::dbBox_create $$pin $$layer {*}$$box
$$pin setPlacementStatus FIRM

# HOLD CELL OF 800 BY 800 UM
set library [odb::dbLib_create [ord::get_db] fault_cells [ord::get_db_tech]]
set master [odb::dbMaster_create $$library hold_fault_cell]
$$master setType CORE
$$master setWidth [expr {800 * $$dbu}]
$$master setHeight [expr {800 * $$dbu}]
$$master setFrozen
odb::dbInst_create $$block $$master hold_fault

# DELAYED REGISTER CLOCK
foreach inst [$$block getInsts] {
  if {[string match u_passthru.* [$$inst getName]] && [[$$inst getMaster] isSequential]} {
    set register $$inst
    break
  }
}
set clock_pin [$$register findITerm CLK]
set net [$$clock_pin getNet]
$$clock_pin disconnect
set delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
for {set stage 0} {$$stage < 3} {incr stage} {
  set cell [odb::dbInst_create $$block $$delay clock_delay_$$stage]
  $$cell setLocation {*}[$$register getLocation]
  $$cell setPlacementStatus PLACED
  [$$cell findITerm A] connect $$net
  set net [odb::dbNet_create $$block clock_delay_net_$$stage]
  $$net setSigType CLOCK
  [$$cell findITerm X] connect $$net
}
$$clock_pin connect $$net
puts "clock of [$$register getName] delayed by three cells"

# TOPMETAL2 FILL SHAPE
set tm2 [[ord::get_db_tech] findLayer TopMetal2]
odb::dbFill_create $$block 0 0 $$tm2 [expr {100 * $$dbu}] [expr {100 * $$dbu}] [expr {110 * $$dbu}] [expr {110 * $$dbu}]
write_db $$::env(BROKEN_ODB)
endef

# The check must fail on a copy of the database with pt_out[5] two tracks east, a hold cell of 800 by 800 um,
# three delay cells ahead of one pass-through register's clock pin and a fill shape on TopMetal2. The copy
# is timed on the placement estimate, because no SPEF has the delay cells.
check-final-fails:
	mkdir -p $(CHECKS_DIR)
	$(file > $(CHECKS_DIR)/final_faults.tcl,$(FINAL_FAULTS))
	FINAL_ODB=$(FINAL_ODB) BROKEN_ODB=$(CHECKS_DIR)/final_broken.odb \
		openroad -no_init -no_splash -threads 1 -exit $(CHECKS_DIR)/final_faults.tcl
	! $(MAKE) --no-print-directory check-final FINAL_ODB=$(CHECKS_DIR)/final_broken.odb SLOW_SPEF= FAST_SPEF= \
		PARASITICS=placement > $(CHECKS_DIR)/final_broken.log 2>&1
	grep -E '^(PASS|FAIL|  pt_)' $(CHECKS_DIR)/final_broken.log
	grep '^FAIL utilization' $(CHECKS_DIR)/final_broken.log
	grep '^  pt_in\[5\] and pt_out\[5\] are 0.960 um apart' $(CHECKS_DIR)/final_broken.log
	grep '^FAIL pass-through' $(CHECKS_DIR)/final_broken.log
	grep '^FAIL hold buffers' $(CHECKS_DIR)/final_broken.log
	grep '^FAIL clk skew at slow' $(CHECKS_DIR)/final_broken.log
	grep '^FAIL clk skew at fast' $(CHECKS_DIR)/final_broken.log
	grep '^FAIL TopMetal2: 1 uses' $(CHECKS_DIR)/final_broken.log

# GRID CURRENT DENSITY
# Sign-off's grid model has neither widths nor cut counts, so both come from the supply shapes of the
# routed database.
TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
IR_DIR ?= $(SIGNOFF_OUT)/ir
GRID_SHAPES = $(CHECKS_DIR)/current/grid_shapes.csv
WRITE_GRID_SHAPES = FINAL_ODB=$(FINAL_ODB) GRID_SHAPES=$(GRID_SHAPES) \
	openroad -no_init -no_splash -threads 1 -exit scripts/grid_shapes.tcl

check-current:
	$(WRITE_GRID_SHAPES)
	python3 scripts/check_current.py --lef $(TECH_LEF) --shapes $(GRID_SHAPES) $(IR_DIR)

# The check must fail on a copy of the results in which the VDD segment with the largest current carries
# a hundred times as much.
SCALE_WORST = awk -F, -v OFS=, 'FNR == NR { if (FNR == 1) { for (i = 1; i <= NF; i++) if (tolower($$i) ~ /current/) \
	column = i } else { value = $$column + 0; if (value < 0) value = -value; if (value > most) { most = value; \
	row = FNR } }; next } FNR == row { $$column = $$column * 100 } { print }'

check-current-fails:
	rm -rf $(CHECKS_DIR)/ir_overrun
	mkdir -p $(CHECKS_DIR)/ir_overrun
	$(WRITE_GRID_SHAPES)
	cp $(IR_DIR)/*.current.csv $(CHECKS_DIR)/ir_overrun/
	$(SCALE_WORST) $(IR_DIR)/VDD.current.csv $(IR_DIR)/VDD.current.csv > $(CHECKS_DIR)/ir_overrun/VDD.current.csv
	! cmp -s $(IR_DIR)/VDD.current.csv $(CHECKS_DIR)/ir_overrun/VDD.current.csv
	! python3 scripts/check_current.py --lef $(TECH_LEF) --shapes $(GRID_SHAPES) $(CHECKS_DIR)/ir_overrun \
		> $(CHECKS_DIR)/ir_overrun.log 2>&1
	cat $(CHECKS_DIR)/ir_overrun.log
	grep '^FAIL VDD.current.csv line [0-9]*: .* carries .* (ratio ' $(CHECKS_DIR)/ir_overrun.log
	grep '^FAIL current density' $(CHECKS_DIR)/ir_overrun.log
