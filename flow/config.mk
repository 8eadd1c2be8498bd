# DESIGN
export DESIGN_NAME = chickadee
export DESIGN_NICKNAME = chickadee
export PLATFORM = ihp-sg13g2

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow
export CONSTRAINTS_DIR = $(PROJECT_ROOT)/constraints
export FLOORPLAN_DIR ?= $(PROJECT_ROOT)/build/flow/floorplan

# The RTL list is design.json's. The lists are expanded once, since make
# otherwise runs the reader again for every exported command.
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/design.json)
RTL_INCLUDE := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("inc") or []))' $(PROJECT_ROOT)/design.json)
export VERILOG_FILES := $(addprefix $(PROJECT_ROOT)/,$(RTL_FILES))
export VERILOG_INCLUDE_DIRS := $(addprefix $(PROJECT_ROOT)/,$(RTL_INCLUDE))
export SDC_FILE = $(CONSTRAINTS_DIR)/flow.sdc

# MACROS
SRAM_NAMES = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
SRAM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
# The SRAM Liberty gives A_DOUT a max_capacitance of 6.4e-14 in pF, which
# stops repair_design (RSZ-0169). The flow reads run-time copies from
# SRAM_LIB_DIR with the value read as farads (0.064 pF), which the top
# Makefile writes.
export SRAM_LIB_DIR ?= $(PROJECT_ROOT)/build/flow/lib
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_NAMES),$(SRAM_LIB_DIR)/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_NAMES),$(SRAM_LIB_DIR)/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_NAMES),$(SRAM_LIB_DIR)/$(m)_fast_1p32V_m55C.lib)

# CORNERS
# The stock flow repairs a single corner, so both are loaded in every stage.
export CORNERS = slow fast
export TYP_LIB_FILES = $(SRAM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
export SLOW_LIB_FILES = $(SRAM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(SRAM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export LIB_FILES = $(TYP_LIB_FILES)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# The area script maps every Sklansky adder of the design (cfp_prefix_add,
# a module of its own) to a carry chain 48 cells deep, whatever the delay
# target, and the accumulate loop then took 13 ns at the slow corner. The
# speed script keeps them 13 cells deep, for 1.1% more area on the block.
export ABC_AREA = 0
# Any value here drops the stock Kogge-Stone adder map. With it, Yosys spent
# 300 s extracting one complex MAC lane for ABC, and the block took 33 minutes
# to synthesize. With Booth encoding the lane took 12 s.
export SYNTH_OPERATIONS_ARGS = -booth
export ABC_CLOCK_PERIOD_IN_PS = 8695
export SYNTH_MEMORY_MAX_BITS = 16384

# FLOORPLAN
# The die and macro places come from flow/floorplan.py, which sizes the core
# from the synthesized cell area and writes its Tcl into FLOORPLAN_DIR.
export PRE_FLOORPLAN_TCL = $(FLOORPLAN_DIR)/die.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macros.tcl
# Pins are placed by side in the floorplan step. Through FOOTPRINT_TCL the
# flow then skips its own pin placement, and no pad views are loaded.
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export LOAD_ADDITIONAL_FILES = 0
export MACRO_PLACE_HALO = 10 10
export MAKE_TRACKS = $(FLOW_SCRIPTS)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
# Wire RC fitted to the sign-off extraction (flow/parasitics.tcl).
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/parasitics.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export REMOVE_ABC_BUFFERS = 1

# PLACEMENT
# Timing-driven placement stays off: the scan chains are stitched only after
# global placement (POST_GLOBAL_PLACE_TCL), and repair follows in the resize
# step.
export PLACE_DENSITY = 0.56
# The placer's step limit: at the stock 1.05 its steps diverged on the plan
# whose covariance box holds the covariance SRAM (the region's HPWL jumped
# by a fifth in one step, and the placer fell back to a snapshot with a
# quarter of its cells still overlapping); at 1.0, as the placer's own
# divergence message advises, it converged (runs/floorplan_corner.rst).
export MAX_PLACE_STEP_COEF = 1.0
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_global_place.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/post_resize.tcl
export MAX_WIRE_LENGTH_UM = 1500
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/post_detail_place.tcl
# Repair margins, from the gap that `make rc-correlation` measured on the third
# build (cal1b) between the global-route estimate and sign-off's extraction,
# endpoint by endpoint: setup at the slow corner 0.256 ns and hold at the
# fast corner 0.085 ns at the 99th percentile. The setup margin applies in
# the repair after global routing (flow/post_global_route.tcl), where that
# gap was measured, and the hold margin in every hold repair.
export HOLD_SLACK_MARGIN = 0.1
export GRT_SETUP_MARGIN = 0.25
# The stock metrics after each stage ran for over 15 minutes at placement on
# this design. Timing is reported by the project's own scripts instead.
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
# Buffers, distances and cluster sizes are derived in the specification's
# clocking section from the fitted wire RC and the clock-pin slew limit. The
# kit's fanout limit of 8 holds on clock nets too. CTS_ARGS replaces the
# stock flags, so all of them are given here. The gates' clusters are kept
# small, since the default grouped clock gates 1.5 mm apart. Leaf clusters
# span up to 150 um, so that most leaves reach the fanout limit: at 60 um,
# half of them drove four registers or fewer (runs/clock_power.rst). The
# builder adds no dummy loads; the balance and trim in POST_CTS_TCL even out
# the branches instead.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
	-sink_clustering_size 8 -sink_clustering_max_diameter 150 \
	-distance_between_buffers 500 -dont_use_dummy_load \
	-root_buf sg13g2_buf_8 -tree_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4 \
	-buf_list {sg13g2_buf_4 sg13g2_buf_8} \
	-macro_clustering_max_diameter 150 -macro_clustering_size 4
# Timing is repaired in POST_CTS_TCL, once the port budgets have been set
# against the built tree. The flow has unset SDC_FILE by then.
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC = $(CONSTRAINTS_DIR)/flow.sdc
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/pre_global_route.tcl
# The antenna repair after global routing runs in POST_GLOBAL_ROUTE_TCL,
# which can recover from GRT-0183 on a clock net.
export SKIP_ANTENNA_REPAIR = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_global_route.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
