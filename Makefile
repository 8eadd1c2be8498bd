FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
NUM_CORES ?= 8

BUILD = $(CURDIR)/build/flow
RESULTS = $(BUILD)/results/ihp-sg13g2/chickadee/base
REPORTS = $(BUILD)/reports/ihp-sg13g2/chickadee/base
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

.PHONY: synth floorplan place cts route eco final ci-flow check-floorplan exception-scope acc-loop rc-correlation parasitics-fit early clean-flow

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

# ECO (not yet part of the flow)
# flow/eco.tcl times the routed database on its own extraction, repairs it
# and routes the changed nets again, writing 6_1_fill.odb in place of the
# flow's copy of 5_route.odb. Its repair met setup and hold before routing,
# but the routing of the changed nets did not converge (runs/eco1.rst), so
# `make final` does not run it. `make eco` runs it alone.
ECO_ENV = ECO_SETUP_MARGIN=0.05 ECO_HOLD_MARGIN=0.05

eco:
	rm -f $(RESULTS)/6_1_fill.odb
	$(ECO_ENV) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -f $(RESULTS)/6_1_fill.odb

# CI
# Global placement is the last stage that CI runs, so the checks read the
# database from that step. The floorplan check fails on an illegal macro or
# an unconnected supply pin, the early sign-off run on an unconstrained
# endpoint or a constraint that matches nothing.
GLOBAL_PLACED = $(RESULTS)/3_3_place_gp.odb

ci-flow: floorplan
	$(ORFS) 3_3_place_gp
	$(MAKE) --no-print-directory check-floorplan ODB=$(GLOBAL_PLACED) STAGE=global
	$(MAKE) --no-print-directory exception-scope ODB=$(GLOBAL_PLACED)
	signoff run signoff/chickadee.toml --early $(GLOBAL_PLACED) --out build/signoff/early

check-floorplan:
	openroad -python -no_splash -exit -threads 1 scripts/check_floorplan.py \
		--odb $(or $(ODB),$(RESULTS)/3_place.odb) \
		--config flow/config.mk --pdn flow/pdn.tcl --plan $(FLOORPLAN_DIR)/plan.json \
		--synth-report $(REPORTS)/synth_stat.txt --stage $(or $(STAGE),detailed)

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
	$(PYTHON) -m pytest -q tests/test_model.py

bench-signoff:
	signoff run signoff/chickadee.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-bench

# CI runs the model tests, the bench checks, and the flow through global
# placement with its own checks and the early sign-off on that database.
ci: model-test bench-signoff ci-flow

# DFT AND RESET CHECKS
.PHONY: fourstate scan-shift clock-report

clock-report:
	for corner in slow fast; do \
		ODB_FILE=$(or $(ODB),$(RESULTS)/4_cts.odb) CORNER=$$corner \
			openroad -no_splash -no_init -exit -threads $(NUM_CORES) scripts/clock_report.tcl || exit 1; \
	done

fourstate:
	$(PYTHON) scripts/fourstate.py

scan-shift:
	$(PYTHON) scripts/scan_shift.py --odb $(or $(ODB),$(RESULTS)/3_place.odb)

# SIGN-OFF
# The whole run and the project's own checks all run, and the target fails if
# any of them failed.
SIGNOFF_OUT = build/signoff/chickadee
SIGNOFF_SPEF = $(SIGNOFF_OUT)/parasitics
# The whole run writes its figures to runs/signoff.csv, which the record check
# of later runs compares with; commit that file after the run.
# SIGNOFF_FLAGS= leaves the record as it is.
SIGNOFF_FLAGS ?= --record

.PHONY: signoff views

signoff: final
	status=0; \
	signoff run signoff/chickadee.toml -j $(NUM_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory fourstate || status=1; \
	$(MAKE) --no-print-directory scan-shift ODB=$(RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory check-floorplan ODB=$(RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory exception-scope ODB=$(RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory clock-report ODB=$(RESULTS)/6_final.odb || status=1; \
	CLOCK_TREE_BUILT=1 SPEF_SLOW=$(SIGNOFF_SPEF)/slow_1p08V_125C.spef SPEF_FAST=$(SIGNOFF_SPEF)/fast_1p32V_m40C.spef \
		$(MAKE) --no-print-directory acc-loop ODB=$(RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory rc-correlation || status=1; \
	exit $$status

# HAND-OFF VIEWS
# Each corner's timing view is written in a session of its own, since with
# both corners loaded the fast view takes the slow clock-to-output.
VIEWS = build/views

views: final
	mkdir -p $(VIEWS)
	$(ORFS) do-generate_abstract CORNERS=slow
	$(ORFS) do-generate_abstract CORNERS=fast
	cp $(RESULTS)/chickadee.lef $(RESULTS)/chickadee_slow.lib $(RESULTS)/chickadee_fast.lib $(VIEWS)/
	cp $(RESULTS)/6_final.gds $(VIEWS)/chickadee.gds
	cp $(RESULTS)/6_final.v $(VIEWS)/chickadee.v
	cp constraints/*.sdc $(VIEWS)/
	test -f $(SIGNOFF_SPEF)/slow_1p08V_125C.spef && cp $(SIGNOFF_SPEF)/*.spef $(VIEWS)/
