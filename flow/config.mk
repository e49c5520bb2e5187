export DESIGN_NAME = cmc
export DESIGN_NICKNAME = cmc
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(DESIGN_CONFIG))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

# SYNTHESIS
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export VERILOG_TOP_PARAMS = LANES 4
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(FLOW_DIR)/cmc.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8510
export ABC_AREA = 1

# Plain flops map to sg13g2_dfrbpq_1 only, so that every register has the one scan twin sg13g2_sdfrbpq_1.
export DONT_USE_CELLS += sg13g2_dfrbp_1 sg13g2_dfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfbbp_1

# CORNERS AND MACROS
# The SRAM's only fast view is at -55 C and stands in for the fast corner. Its Liberty views are run-time
# copies from the top Makefile, with the A_DOUT capacitance limit in pF.
SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(WORK_HOME)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(WORK_HOME)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(WORK_HOME)/lib/$(SRAM)_typ_1p20V_25C.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# FLOORPLAN
export DIE_AREA ?= 0 0 2766.72 1844.48
export CORE_AREA ?= 4.8 3.78 2761.92 1840.86
export CMC_SRAM_CHANNEL = 80.0
export CMC_PAIR_GAP = 5.0
export CMC_PIN_HALO = 10.0
export CMC_SIDE_HALO = 4.8
export CMC_CORRIDOR_WIDTH = 100.8
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export LOAD_ADDITIONAL_FILES = 0
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# PARASITIC ESTIMATES
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/rc.tcl

# PLACEMENT
export PLACE_DENSITY ?= 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place_pre.tcl

# REPAIR MARGINS
# repair_design works to 85% of each slew and capacitance limit. The global route's estimate of a long
# net lay up to 10% either side of sign-off's extraction, and the block must leave 5% of every limit.
export CAP_MARGIN = 15
export SLEW_MARGIN = 15

# CLOCK TREE
# CTS_ARGS replaces the stock flags, so the cluster size and buffer distance are given here. Leaves of
# eight keep the tree within the Liberty fanout limit, and the tree gets no non-default rule because
# repair_timing after it can stop with ODB-0445.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
	-distance_between_buffers 100 -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export CMC_SDC = $(FLOW_DIR)/cmc.sdc
# The macros are clocked 0.9 ns ahead of their registers at the slow corner, by late arrivals. Early
# and late derates over the 4 ns insertion delay take about 0.2 ns of the 0.7 ns that the holds need.
export CMC_SRAM_SKEW = 0.9
export HOLD_SLACK_MARGIN = 0.03

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_post.tcl

# The stock antenna repair on the global route ran over 50 minutes on one thread and was stopped, so the
# antennas are repaired on the detailed route, where the router's own wires are checked.
export SKIP_ANTENNA_REPAIR = 1
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# FILL
# Until the last ECO round the rows are filled with plain fill cells, since decap cells placed after detailed
# routing broke the kit's rule M1.b. The fill stage then puts decap cells inside each run of fill cells, for the
# Activ that they carry, one site clear of the cells on either side, and routes again every net with a Metal1
# wire or a Via1 cut within 0.3 um of a decap cell. Abutting the cells, they took 23,709 nets to route again
# on the release 1.1 database; one site clear, none.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export CMC_DECAP_CELLS = sg13g2_decap_8 sg13g2_decap_4
export CMC_DECAP_MARGIN = 1
export CMC_DECAP_CLEARANCE = 0.3

# METAL FILL
# After the last ECO round, Metal1 to TopMetal1 are filled from the platform's rules (make fill). Fill stays
# 5 um clear of each block pin and of the band between the pin and the die edge.
export CMC_FILL_RULES = $(OBJECTS_DIR)/fill_rules.json
export CMC_FILL_PIN_CLEARANCE = 5.0
# Tied to ground, the fill cost up to 0.58 ns of setup at slow, so the nets of paths within 0.8 ns of
# failing keep fill 2 um away on their own layer and 0.5 um beyond their footprint above and below.
export CMC_FILL_CRITICAL_SLACK = 0.8
export CMC_FILL_NET_CLEARANCE = 2.0
export CMC_FILL_NET_OVERLAP = 0.5

# FINAL
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report_pre.tcl

# TIMING ECO
# The ECO repairs on sign-off's extraction. Its repair_design works to 80% of each limit, because the
# buffers that it adds are sized on wire-load models and their routed loads show only in the next round.
# The sizing step upsizes every driver within 10% of a limit, so that no pin lies within 5% of one at
# sign-off. The last round takes 15%, since the nets that it routes again couple onto their neighbours
# and no later extraction is repaired: in run signoff_8 place26119/X rose from 89.9% to 100.3% of its
# limit on an unchanged route.
export CMC_ECO_REPAIR_MARGIN = 20
export CMC_ECO_SIZING_MARGIN = $(if $(filter eco2,$(FLOW_VARIANT)),15,10)
# The last round changes the clock tree by instance and net name, and the names hold for the netlist of
# the RTL and settings at this commit only; a new synthesis needs new lists. The tree builder padded both
# clock gates of class-map pair 1 with delaybuf_91_clk, and below each gate of pair 0 put a repeater pair on
# a 430 um leaf; with all five buffers taken out, those gates' registers are no longer the latest of the tree.
export CMC_ECO_CLOCK_BYPASS = $(if $(filter eco2,$(FLOW_VARIANT)),delaybuf_91_clk \
	{clkbuf_1_0_1_u_classmap.gen_pair\[0\].capture_clk} {clkbuf_1_1_1_u_classmap.gen_pair\[0\].capture_clk} \
	{clkbuf_1_0_1_u_classmap.gen_pair\[0\].driver_clk} {clkbuf_1_1_1_u_classmap.gen_pair\[0\].driver_clk})
# clknet_5_23_0_clk_regs, driven at (2126, 457) um, runs 700 and 1,150 um north to the leaves of the SRAM
# enable registers of class-map pairs 2 and 3, which made those registers the latest of the tree at slow
# (3.56 ns against 2.94 for the earliest). Both leaf buffers take their edge from clknet_4_11_1_clk_regs, the
# level above, and u_ct_in.port_in_packet, which the tree builder hung on the same long net (its clock pin
# then saw a 184 ps edge at typical against sign-off's 150 ps), moves to clknet_leaf_148_clk_regs, a leaf
# of that net 130 um away with three sinks.
export CMC_ECO_CLOCK_MOVE = $(if $(filter eco2,$(FLOW_VARIANT)),{u_ct_in.port_in_packet$$_DFFE_PN0P_} \
	clknet_leaf_148_clk_regs clkbuf_leaf_101_clk_regs clknet_4_11_1_clk_regs \
	clkbuf_leaf_102_clk_regs clknet_4_11_1_clk_regs)
export CMC_ECO_SETUP_MARGIN = 0.03
export CMC_ECO_HOLD_MARGIN = 0.05
