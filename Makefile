FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
NUM_CORES ?= 8

BUILD = $(CURDIR)/build/flow
RESULTS = $(BUILD)/results/ihp-sg13g2/chickadee/base
REPORTS = $(BUILD)/reports/ihp-sg13g2/chickadee/base
# The ECO stage's variant holds the database that sign-off judges.
ECO_RESULTS = $(BUILD)/results/ihp-sg13g2/chickadee/eco
SIGNED = $(ECO_RESULTS)
FLOORPLAN_DIR = $(BUILD)/floorplan
SRAM_LIB_DIR = $(BUILD)/lib

# abc writes its scratch files under TMPDIR.
export TMPDIR = /tmp

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(BUILD) \
	FLOORPLAN_DIR=$(FLOORPLAN_DIR) \
	SRAM_LIB_DIR=$(SRAM_LIB_DIR) \
	NUM_CORES=$(NUM_CORES)

.PHONY: synth floorplan place cts route eco final ci-flow check-floorplan check-spares-test exception-scope acc-loop rc-correlation parasitics-fit early clean-flow

# STAGES
# The flow does not know the floorplan generator's files, so the floorplan is
# remade whenever synthesis, a floorplan hook or a constraint changes.
FLOORPLAN_INPUTS = $(RESULTS)/1_synth.odb flow/config.mk flow/floorplan.py \
	$(addprefix flow/,pins.tcl post_floorplan.tcl pdn.tcl make_tracks.tcl fastroute.tcl) \
	$(wildcard constraints/*.sdc)

# SRAM VIEWS
SRAM_LIBS = $(foreach m,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist, \
	$(foreach c,typ_1p20V_25C slow_1p08V_125C fast_1p32V_m55C,$(SRAM_LIB_DIR)/$(m)_$(c).lib))

$(SRAM_LIB_DIR)/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	mkdir -p $(@D)
	sed -E 's/max_capacitance( *): *"6\.4e-14"/max_capacitance\1: 0.064/' $< > $@
	grep -q 'max_capacitance *: 0.064' $@

synth: $(SRAM_LIBS)
	$(ORFS) synth

$(RESULTS)/2_floorplan.odb: $(FLOORPLAN_INPUTS)
	$(PYTHON) flow/floorplan.py --report $(REPORTS)/synth_stat.txt --netlist $(RESULTS)/1_2_yosys.v \
		--out $(FLOORPLAN_DIR)
	$(ORFS) do-floorplan

floorplan: synth
	$(MAKE) --no-print-directory $(RESULTS)/2_floorplan.odb

place: floorplan
	$(ORFS) place

cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

final: route
	$(ORFS) finish

# ECO
# flow/eco.tcl reads the flow's routed 6_final.odb with sign-off's extraction
# of that database (ECO_SPEF_DIR), repairs the last slew, capacitance, setup
# and hold misses with unchanged cells locked, and routes only the nets whose
# pins changed, keeping every other wire. It writes 6_1_fill.odb and its SDC
# in the variant ECO_VARIANT, whose final report and GDS follow. That
# database is the one sign-off judges (signoff/chickadee.toml, [vars]);
# `make signoff` runs the stage after the base extraction.
ECO_VARIANT = eco
ECO_SPEF_DIR ?= $(BASE_SPEF)
# The capacitance margin is 25%: in final3 the stage repaired to the 10% it
# had then, and one rerouted net (gen_bank[2].capture_q[62]) came out at
# 302.5 fF against the 300 fF limit in sign-off's extraction. The buffers of
# the larger margin cost the path from the lane's result to the eigen unit's
# peak register 0.07 ns once routed (-0.004 ns at a setup margin of 0.05),
# so the setup margin is 0.15 ns (runs/eco3.rst).
ECO_ENV = ECO_INPUT=$(RESULTS) ECO_INPUT_REPORTS=$(REPORTS) ECO_SPEF_DIR=$(abspath $(ECO_SPEF_DIR)) \
	ECO_SLEW_MARGIN=10 ECO_CAP_MARGIN=25 ECO_SETUP_MARGIN=0.15 ECO_HOLD_MARGIN=0.03

eco:
	rm -f $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_final.odb
	$(ECO_ENV) $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -f $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds

# CI
# Global placement is the last stage that CI runs, so the checks read the
# database from that step. The floorplan check fails on an illegal macro or
# an unconnected supply pin, the early sign-off run on an unconstrained
# endpoint or a constraint that matches nothing.
GLOBAL_PLACED = $(RESULTS)/3_3_place_gp.odb

ci-flow: floorplan
	$(ORFS) 3_3_place_gp
	$(MAKE) --no-print-directory check-floorplan ODB=$(GLOBAL_PLACED) STAGE=global
	$(MAKE) --no-print-directory check-spares-test ODB=$(GLOBAL_PLACED)
	$(MAKE) --no-print-directory exception-scope ODB=$(GLOBAL_PLACED)
	signoff run signoff/chickadee.toml --early $(GLOBAL_PLACED) --out build/signoff/early

check-floorplan:
	openroad -python -no_splash -exit -threads 1 scripts/check_floorplan.py \
		--odb $(or $(ODB),$(RESULTS)/3_place.odb) \
		--config flow/config.mk --pdn flow/pdn.tcl --plan $(FLOORPLAN_DIR)/plan.json \
		--synth-report $(REPORTS)/synth_stat.txt --stage $(or $(STAGE),detailed)

# The check must fail on a plan with one spare set moved and a 20 um reach.
check-spares-test:
	mkdir -p build/tests
	$(PYTHON) tests/cases/spares_moved/make_case.py --plan $(FLOORPLAN_DIR)/plan.json --out build/tests/spares_moved.json
	openroad -python -no_splash -exit -threads 1 scripts/check_floorplan.py \
		--odb $(or $(ODB),$(RESULTS)/3_place.odb) \
		--config flow/config.mk --pdn flow/pdn.tcl --plan build/tests/spares_moved.json \
		--synth-report $(REPORTS)/synth_stat.txt --stage global > build/tests/spares_moved.log 2>&1; test $$? -ne 0
	grep -F 'spare_00 lies at' build/tests/spares_moved.log
	grep -F 'from the nearest spare set, over 20 um' build/tests/spares_moved.log

early:
	signoff run signoff/chickadee.toml --early $(or $(ODB),$(RESULTS)/3_place.odb)

exception-scope:
	ODB_FILE=$(or $(ODB),$(RESULTS)/3_place.odb) FLOW_HOME=$(FLOW_HOME) \
		openroad -no_splash -no_init -exit -threads $(NUM_CORES) scripts/exception_scope.tcl

# The flow's wire estimates against sign-off's extraction of the same build
# (scripts/rc_correlation.tcl); flow/parasitics.tcl comes from
# scripts/fit_wire_rc.py.
rc-correlation:
	ODB_FILE=$(or $(ODB),$(RESULTS)/5_1_grt.odb) SPEF_SLOW=$(or $(SPEF),$(SIGNOFF_SPEF)/slow_1p08V_125C.spef) \
		SPEF_FAST=$(or $(SPEF_FAST),$(SIGNOFF_SPEF)/fast_1p32V_m40C.spef) \
		FLOW_HOME=$(FLOW_HOME) openroad -no_splash -no_init -exit -threads 1 scripts/rc_correlation.tcl

parasitics-fit:
	$(PYTHON) scripts/fit_wire_rc.py --def $(RESULTS)/6_final.def --spef $(SIGNOFF_SPEF)/typ_1p20V_25C.spef \
		--source "$(SOURCE)" --out flow/parasitics.tcl

acc-loop:
	ODB_FILE=$(or $(ODB),$(RESULTS)/3_place.odb) FLOW_HOME=$(FLOW_HOME) \
		openroad -no_splash -no_init -exit -threads $(NUM_CORES) scripts/acc_loop_slack.tcl

clean-flow:
	rm -rf $(BUILD)

# TESTS
.PHONY: ci model-test bench-signoff cases

cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) -m pytest -q tests/test_model.py tests/test_status.py

bench-signoff:
	signoff run signoff/chickadee.toml --only lock,design,bench,mutants,coverage,faults --out build/signoff/ci-bench

# CI runs the model tests, the bench checks, and the flow through global
# placement with its own checks and the early sign-off on that database.
ci: model-test bench-signoff divider reset-fetch stall-boundary gating-measured-test reset-load reset-load-test ci-flow

# OWN RTL BENCHES
# Each one reaches a change that the design's bench does not catch; a fault in
# signoff/chickadee.toml plants that change and expects the bench to fail.
.PHONY: divider reset-fetch

# The eigen divider alone, over its whole exponent range (0 to 31).
divider:
	$(PYTHON) scripts/rtl_bench.py --bench tests/divider/divider_tb.sv --tag DIVIDER \
		--rtl rtl/cfp_divider.sv rtl/cfp_clock_gate.sv

# A core reset that meets the start of a line: no fetch request follows it.
reset-fetch:
	$(PYTHON) scripts/rtl_bench.py --bench tests/reset_fetch/reset_fetch_tb.sv --tag RESET_FETCH

# DFT AND RESET CHECKS
.PHONY: reset-load reset-load-test fourstate fourstate-test scan-shift scan-capture scan-capture-test gating-activity gating-budget gating-measured gating-measured-test stall-boundary stall-boundary-test clock-report clock-paths clock-paths-test

# With CLOCK_SPEF_DIR the report reads sign-off's extraction of each corner
# instead of the placement estimate.
clock-report:
	for corner in slow typ fast; do \
		case $$corner in slow) file=slow_1p08V_125C;; typ) file=typ_1p20V_25C;; fast) file=fast_1p32V_m40C;; esac; \
		spef=; if [ -n "$(CLOCK_SPEF_DIR)" ]; then spef=$(CLOCK_SPEF_DIR)/$$file.spef; test -f $$spef || { echo "clock-report: no $$spef"; exit 1; }; fi; \
		ODB_FILE=$(or $(ODB),$(RESULTS)/4_cts.odb) CORNER=$$corner SPEF=$$spef \
			openroad -no_splash -no_init -exit -threads $(NUM_CORES) scripts/clock_report.tcl || exit 1; \
	done

# The SRAM clock lead with each SRAM's worst input setup and hold slack, and
# the launch and capture clocks of the ten worst core_clk paths, at slow and
# fast (scripts/clock_paths.tcl). With CLOCK_SPEF_DIR it reads sign-off's
# extraction of each corner.
clock-paths:
	for corner in slow fast; do \
		case $$corner in slow) file=slow_1p08V_125C;; fast) file=fast_1p32V_m40C;; esac; \
		spef=; if [ -n "$(CLOCK_SPEF_DIR)" ]; then spef=$(CLOCK_SPEF_DIR)/$$file.spef; test -f $$spef || { echo "clock-paths: no $$spef"; exit 1; }; fi; \
		ODB_FILE=$(or $(ODB),$(SIGNED)/6_final.odb) CORNER=$$corner SPEF=$$spef SDC_FILE=$(CLOCK_PATHS_SDC) \
			openroad -no_splash -no_init -exit -threads $(NUM_CORES) scripts/clock_paths.tcl || exit 1; \
	done

# The check must fail with 2 ns of hold uncertainty, which no SRAM input meets.
clock-paths-test:
	$(MAKE) --no-print-directory clock-paths CLOCK_PATHS_SDC=$(CURDIR)/tests/cases/clock_paths_hold/func_hold.sdc \
		> build/clock_paths_test.log 2>&1; test $$? -ne 0
	grep -F 'SRAMs with a negative input slack' build/clock_paths_test.log

# No register without a reset that another clock reads may have a load that
# its own reset can raise while the reset's clears complete.
reset-load:
	$(PYTHON) scripts/reset_load.py

# The check must fail on the holding loads formed with the inverted acknowledge.
reset-load-test:
	mkdir -p build
	$(PYTHON) scripts/reset_load.py --patch tests/cases/reset_load_inverted_ack/cfp_regs.patch \
		--build build/reset_load_test > build/reset_load_test.log 2>&1; test $$? -ne 0
	grep -F 'FAIL u_regs.status_hold_q' build/reset_load_test.log | grep -F 'a partial clear raises the load'
	grep -F 'FAIL u_regs.fetch_hold_q' build/reset_load_test.log | grep -F 'a partial clear raises the load'

fourstate:
	$(PYTHON) scripts/fourstate.py

# The check must fail when a gate's enable comes from a register that no
# reset or load ever sets.
fourstate-test:
	$(PYTHON) scripts/fourstate.py --override tests/cases/fourstate_unknown_gate --build build/dft/fourstate-test \
		> build/fourstate_test.log 2>&1; test $$? -ne 0
	grep -F 'clock gate u_bm_pipe.u_gate_s2 enable is unknown' build/fourstate_test.log

scan-shift:
	$(PYTHON) scripts/scan_shift.py --odb $(or $(ODB),$(RESULTS)/3_place.odb)

# A capture cycle through the pass-through's second data gate must hold its
# registers with the gate's enable scanned to 0 and load them with it at 1.
scan-capture:
	$(PYTHON) scripts/scan_capture.py --odb $(or $(ODB),$(RESULTS)/3_place.odb)

# The check must fail when that gate's SCE is on test_mode, which holds the
# gate open during capture.
scan-capture-test:
	$(PYTHON) scripts/scan_capture.py --odb $(or $(ODB),$(RESULTS)/3_place.odb) --sce-on-test-mode \
		--build build/dft/scan_capture_test > build/scan_capture_test.log 2>&1; test $$? -ne 0
	grep -F 'enable 0: ' build/scan_capture_test.log | grep -F 'did not hold'

# At least one stall run must hold res_ready low for 500 cycles or more while
# the sequencer releases a line with a result waiting (DR-24); the test must
# fail on the two first seeds alone, where no stall does.
stall-boundary:
	$(PYTHON) scripts/stall_boundary.py --jobs $(NUM_CORES)

stall-boundary-test:
	$(PYTHON) scripts/stall_boundary.py --jobs $(NUM_CORES) --build build/stall_boundary_test \
		--runs "+test=stalls +seed=1" "+test=stalls +seed=2" > build/stall_boundary_test.log 2>&1; test $$? -ne 0
	grep -F 'no long stall spans a line boundary' build/stall_boundary_test.log

# GATING ACTIVITY
# Load duty and held D toggles of every register of the RTL on the workload
# run, from which the gating budget in the specification is worked out.
gating-activity:
	$(PYTHON) scripts/gating_activity.py --jobs $(NUM_CORES)

# The budget table of the specification, from the activity above and the
# per-instance power of a sign-off run on a build of the same function.
BUDGET_INSTANCES ?= build/signoff/chickadee/power/instances.tsv
BUDGET_RUN ?= final15
BUDGET_RTL ?= d7e0805

gating-budget:
	$(PYTHON) scripts/gating_budget.py --instances $(BUDGET_INSTANCES) --run $(BUDGET_RUN) --rtl $(BUDGET_RTL)

# The budget against the gated build's per-instance power, gate by gate
# (doc/gating_measured.inc): MEASURED_INSTANCES and MEASURED_NETLIST are the
# gated build's, BUDGET_INSTANCES and BUDGET_NETLIST the ungated one's, and
# build/gating holds make gating-activity's tables of the budget's RTL. The
# test must fail on a netlist with a gate below a gate.
BUDGET_NETLIST ?= build/budget/6_final.v
MEASURED_INSTANCES ?= build/signoff/chickadee/power/instances.tsv
MEASURED_NETLIST ?= $(ECO_RESULTS)/6_final.v
MEASURED_RUN ?= final16

gating-measured:
	$(PYTHON) scripts/gating_measured.py --groups build/gating/groups.tsv --activity build/gating/activity.tsv \
		--before $(BUDGET_INSTANCES) --after $(MEASURED_INSTANCES) --netlist $(MEASURED_NETLIST) \
		--before-netlist $(BUDGET_NETLIST) \
		--before-run $(BUDGET_RUN) --after-run $(MEASURED_RUN)

gating-measured-test:
	mkdir -p build
	$(PYTHON) scripts/gating_measured.py --groups /dev/null --activity /dev/null --before /dev/null --after /dev/null \
		--before-netlist /dev/null --netlist tests/cases/gating_measured_nested/netlist.v --before-run none --after-run none \
		--out build/gating_measured_test.inc > build/gating_measured_test.log 2>&1; test $$? -ne 0
	grep -F 'hangs below gate' build/gating_measured_test.log

# SIGN-OFF
# One command from the flow to the signed-off views: sign-off's extraction of
# the flow's routed database (variant base), the ECO stage on it, the
# extraction of the ECO's database, the views from that, and then the whole
# run, which compares the committed views with the rebuilt ones. The
# project's own checks follow, and the target fails if any step failed.
SIGNOFF_OUT = build/signoff/chickadee
SIGNOFF_SPEF = $(SIGNOFF_OUT)/parasitics
BASE_OUT = build/signoff/base
BASE_SPEF = $(BASE_OUT)/parasitics
PRE_OUT = build/signoff/eco-parasitics
PRE_SPEF = $(PRE_OUT)/parasitics
# The whole run writes its figures to runs/signoff.csv, which the record check
# of later runs compares with; commit that file after the run.
# SIGNOFF_FLAGS= leaves the record as it is.
SIGNOFF_FLAGS ?= --record

.PHONY: signoff signoff-eco signoff-checks views

signoff: final
	signoff run signoff/chickadee.toml -D variant=base --only parasitics -j $(NUM_CORES) --out $(BASE_OUT)
	$(MAKE) --no-print-directory signoff-eco

# From the base extraction on, for a build whose flow is done.
signoff-eco:
	$(MAKE) --no-print-directory eco ECO_SPEF_DIR=$(abspath $(BASE_SPEF))
	signoff run signoff/chickadee.toml --only parasitics -j $(NUM_CORES) --out $(PRE_OUT)
	status=0; \
	$(MAKE) --no-print-directory view-files SIGNOFF_SPEF=$(PRE_SPEF) || status=1; \
	signoff run signoff/chickadee.toml -j $(NUM_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory signoff-checks || status=1; \
	exit $$status

# The project's own checks on the signed-off database and the whole run's
# extraction; rc-correlation compares the flow's global-route estimate with
# the extraction of the flow's own routed database.
signoff-checks:
	status=0; \
	$(MAKE) --no-print-directory reset-load || status=1; \
	$(MAKE) --no-print-directory reset-load-test || status=1; \
	$(MAKE) --no-print-directory fourstate || status=1; \
	$(MAKE) --no-print-directory fourstate-test || status=1; \
	$(MAKE) --no-print-directory stall-boundary-test || status=1; \
	$(MAKE) --no-print-directory scan-shift ODB=$(SIGNED)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory scan-capture ODB=$(SIGNED)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory scan-capture-test ODB=$(SIGNED)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory check-floorplan ODB=$(SIGNED)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory exception-scope ODB=$(SIGNED)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory clock-report ODB=$(SIGNED)/6_final.odb CLOCK_SPEF_DIR=$(SIGNOFF_SPEF) || status=1; \
	$(MAKE) --no-print-directory clock-paths ODB=$(SIGNED)/6_final.odb CLOCK_SPEF_DIR=$(SIGNOFF_SPEF) || status=1; \
	$(MAKE) --no-print-directory clock-paths-test ODB=$(SIGNED)/6_final.odb CLOCK_SPEF_DIR=$(SIGNOFF_SPEF) || status=1; \
	CLOCK_TREE_BUILT=1 SPEF_SLOW=$(SIGNOFF_SPEF)/slow_1p08V_125C.spef SPEF_FAST=$(SIGNOFF_SPEF)/fast_1p32V_m40C.spef \
		$(MAKE) --no-print-directory acc-loop ODB=$(SIGNED)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory rc-correlation SPEF=$(BASE_SPEF)/slow_1p08V_125C.spef \
		SPEF_FAST=$(BASE_SPEF)/fast_1p32V_m40C.spef || status=1; \
	$(MAKE) --no-print-directory check-abstract-test || status=1; \
	exit $$status

# HAND-OFF VIEWS
# The views are written from the routed database and sign-off's extraction,
# so `make view-files` remakes them without the flow. Each corner's timing
# model is written in a session of its own, since with both corners loaded the
# fast model takes the slow clock-to-output.
VIEWS ?= build/views
VIEW_JOBS ?= 3
VIEW_MODES = func shift
VIEW_CORNERS = slow typ fast
VIEW_MODEL_CORNERS = slow fast
VIEW_RUN = openroad -no_splash -no_init -exit -threads 1

CORNER_slow = slow_1p08V_125C
CORNER_typ = typ_1p20V_25C
CORNER_fast = fast_1p32V_m40C
SRAM_CORNER_slow = slow_1p08V_125C
SRAM_CORNER_typ = typ_1p20V_25C
SRAM_CORNER_fast = fast_1p32V_m55C
corner_libs = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(CORNER_$(1)).lib \
	$(foreach m,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist,$(SRAM_LIB_DIR)/$(m)_$(SRAM_CORNER_$(1)).lib)

VIEW_SDC = $(foreach m,$(VIEW_MODES),$(foreach c,$(VIEW_CORNERS),$(VIEWS)/chickadee_$(m)_$(c).sdc))
VIEW_FILES = $(VIEWS)/chickadee.gds $(VIEWS)/chickadee.v $(VIEWS)/chickadee.lef \
	$(foreach c,$(VIEW_CORNERS),$(VIEWS)/chickadee_$(c).spef) \
	$(foreach c,$(VIEW_MODEL_CORNERS),$(VIEWS)/chickadee_$(c).lib) $(VIEW_SDC) $(VIEW_SDC_CHECKS)

.PHONY: view-files check-abstract check-abstract-test views-commit integration-tables

# After make signoff (or signoff-eco), whose extraction they read.
views:
	$(MAKE) --no-print-directory view-files

view-files:
	$(MAKE) --no-print-directory -j$(VIEW_JOBS) $(VIEW_FILES)
	$(MAKE) --no-print-directory check-abstract

# Prerequisites name the corner through $$(CORNER_...).
.SECONDEXPANSION:

$(VIEWS)/chickadee.gds: $(SIGNED)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/chickadee.v: $(SIGNED)/6_final.v
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/chickadee_%.spef: $(SIGNOFF_SPEF)/$$(CORNER_$$*).spef
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/chickadee.lef: $(SIGNED)/6_final.odb scripts/views/abstract.tcl
	mkdir -p $(@D)/logs
	ODB_FILE=$< OUT_LEF=$@.tmp $(VIEW_RUN) scripts/views/abstract.tcl > $(@D)/logs/abstract.log 2>&1 \
		|| { tail -20 $(@D)/logs/abstract.log; exit 1; }
	mv $@.tmp $@

# The port budgets resolved against each corner's clock latency, one file for
# each mode and corner; the port slacks under the project's own SDC go beside
# them in logs/.
$(VIEW_SDC): $(VIEWS)/chickadee_%.sdc: $(SIGNED)/6_final.odb $(SIGNOFF_SPEF)/$$(CORNER_$$(lastword $$(subst _, ,$$*))).spef \
		scripts/views/resolve_sdc.tcl $(wildcard constraints/*.sdc)
	mkdir -p $(@D)/logs
	ODB_FILE=$< SPEF_FILE=$(word 2,$^) MODE_SDC=constraints/$(firstword $(subst _, ,$*)).sdc \
		CORNER=$(CORNER_$(lastword $(subst _, ,$*))) \
		LIB_FILES="$(call corner_libs,$(lastword $(subst _, ,$*)))" \
		OUT_SDC=$@.tmp OUT_SLACKS=$(@D)/logs/$*.ports.tsv OUT_CLOCKS=$(@D)/logs/$*.clocks.tsv \
		$(VIEW_RUN) scripts/views/resolve_sdc.tcl > $(@D)/logs/sdc_$*.log 2>&1 \
		|| { tail -20 $(@D)/logs/sdc_$*.log; exit 1; }
	mv $@.tmp $@

# Each resolved file, read on its own, must give every port the slack that the
# project's SDC gave it.
VIEW_SDC_CHECKS = $(patsubst $(VIEWS)/chickadee_%.sdc,$(VIEWS)/logs/check_sdc_%.log,$(VIEW_SDC))

$(VIEWS)/logs/check_sdc_%.log: $(VIEWS)/chickadee_%.sdc scripts/views/check_sdc.tcl
	ODB_FILE=$(SIGNED)/6_final.odb SPEF_FILE=$(SIGNOFF_SPEF)/$(CORNER_$(lastword $(subst _, ,$*))).spef \
		LIB_FILES="$(call corner_libs,$(lastword $(subst _, ,$*)))" SDC_FILE=$< SLACKS=$(@D)/$*.ports.tsv \
		$(VIEW_RUN) scripts/views/check_sdc.tcl > $@.tmp 2>&1 || { tail -25 $@.tmp; exit 1; }
	grep '^check_sdc' $@.tmp
	mv $@.tmp $@

$(VIEWS)/chickadee_%.lib: $(VIEWS)/chickadee_func_%.sdc $(SIGNED)/6_final.odb $(SIGNOFF_SPEF)/$$(CORNER_$$*).spef \
		scripts/views/timing_model.tcl
	ODB_FILE=$(word 2,$^) SPEF_FILE=$(word 3,$^) SDC_FILE=$< LIBRARY_NAME=chickadee_$* \
		LIB_FILES="$(call corner_libs,$*)" OUT_LIB=$@.tmp \
		$(VIEW_RUN) scripts/views/timing_model.tcl > $(@D)/logs/lib_$*.log 2>&1 \
		|| { tail -20 $(@D)/logs/lib_$*.log; exit 1; }
	mv $@.tmp $@

# The abstract's pins, layers, shapes and outline against the routed database.
ABSTRACT_LEF ?= $(VIEWS)/chickadee.lef

check-abstract:
	openroad -python -no_splash -exit -threads 1 scripts/check_abstract.py \
		--lef $(ABSTRACT_LEF) --odb $(SIGNED)/6_final.odb \
		--tech-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# The check must fail on an abstract with one pin moved.
check-abstract-test:
	mkdir -p $(VIEWS)/tests
	$(PYTHON) tests/cases/abstract_pin_moved/make_case.py --lef $(VIEWS)/chickadee.lef \
		--out $(VIEWS)/tests/abstract_pin_moved.lef
	$(MAKE) --no-print-directory check-abstract ABSTRACT_LEF=$(VIEWS)/tests/abstract_pin_moved.lef \
		> $(VIEWS)/tests/abstract_pin_moved.log 2>&1; test $$? -ne 0
	grep -F 'res_data[0]: shapes differ' $(VIEWS)/tests/abstract_pin_moved.log

# The committed text views, which sign-off's rebuilt check compares with the
# built ones.
VIEWS_DEST ?= views
views-commit:
	mkdir -p $(VIEWS_DEST)
	cp $(VIEWS)/chickadee.lef $(VIEWS)/chickadee_slow.lib $(VIEWS)/chickadee_fast.lib $(VIEWS_DEST)/

# The tables that doc/integration.rst includes, named after the build and the
# sign-off run they come from.
VIEW_BUILD_NAME ?= cal1b
VIEW_SIGNOFF_RUN ?= signoff3

integration-tables:
	openroad -python -no_splash -exit -threads 1 scripts/views/integration_tables.py \
		--odb $(SIGNED)/6_final.odb --views $(VIEWS) --report $(SIGNOFF_OUT)/report.json \
		--build-name $(VIEW_BUILD_NAME) --signoff-run $(VIEW_SIGNOFF_RUN) --out doc/integration_tables.inc
