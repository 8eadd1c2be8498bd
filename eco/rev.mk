# METAL-ONLY REVISION
# Revision 2 on the base's signed-off routed database (variant eco): spare
# cells are connected to build line_rank, STATUS bits 30:29 and the new ID
# version, and only the changed nets are routed, in the edited database with
# every other net's wires and rules in it (eco/route_eco.tcl). The result is
# written as variant rev's 6_1_fill.odb with its SDC, followed by the final
# report and GDS.
REV_VARIANT = rev
REV_RESULTS = $(BUILD)/results/ihp-sg13g2/chickadee/$(REV_VARIANT)
REV_REPORTS = $(BUILD)/reports/ihp-sg13g2/chickadee/$(REV_VARIANT)
REV_INPUT ?= $(ECO_RESULTS)
REV_SPEF_DIR ?= $(SIGNOFF_SPEF)
REV_REFERENCE ?= build/eco/flow/results/ihp-sg13g2/chickadee/base/1_2_yosys.v

# The changed nets are routed on the flow's layers (Metal2 to Metal5); the
# top metals, which carry the power grid, must come out unchanged.
REV_HELD ?= TopVia1 TopMetal1 TopVia2 TopMetal2
REV_ROUTE_ITERATIONS ?= 64
REV_ANTENNA_LAYER ?= Metal4

REV_ENV = ECO_INPUT=$(abspath $(REV_INPUT)) ECO_SPEF_DIR=$(abspath $(REV_SPEF_DIR)) \
	ECO_REFERENCE=$(abspath $(REV_REFERENCE)) \
	ECO_EDIT_ODB=$(REV_RESULTS)/5_5_rev_edit.odb ECO_CHANGED=$(REV_RESULTS)/5_5_rev_changed.txt \
	ECO_OUTPUT_ODB=$(REV_RESULTS)/6_1_fill.odb ECO_ROUTE_ITERATIONS=$(REV_ROUTE_ITERATIONS) \
	ECO_ANTENNA_LAYER=$(REV_ANTENNA_LAYER)
REV_RUN = $(REV_ENV) $(ORFS) FLOW_VARIANT=$(REV_VARIANT) run

.PHONY: rev rev-compare

# Each step must also leave the file that the next one reads.
rev:
	test -f $(REV_INPUT)/6_final.odb
	test -f $(REV_SPEF_DIR)/slow_1p08V_125C.spef
	test -f $(REV_REFERENCE)
	rm -f $(addprefix $(REV_RESULTS)/,5_5_rev_edit.odb 5_5_rev_changed.txt 6_1_fill.odb 6_1_fill.sdc 6_final.odb)
	$(REV_RUN) RUN_SCRIPT=$(CURDIR)/eco/metal_eco.tcl RUN_LOG_NAME_STEM=5_5_rev_edit
	test -f $(REV_RESULTS)/5_5_rev_edit.odb
	$(REV_RUN) RUN_SCRIPT=$(CURDIR)/eco/route_eco.tcl RUN_LOG_NAME_STEM=5_5_rev_route
	test -f $(REV_RESULTS)/6_1_fill.odb
	$(REV_RUN) RUN_SCRIPT=$(CURDIR)/eco/rev_finish.tcl RUN_LOG_NAME_STEM=5_5_rev_finish
	test -f $(REV_RESULTS)/6_1_fill.sdc
	cp $(REV_RESULTS)/6_1_fill.sdc $(REV_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=$(REV_VARIANT) do-6_report do-gds
	$(REV_COMPARE)

# Cells and masks of the revision against the base, shape by shape on each
# layer of the two databases. A changed layer of REV_HELD, or any cell added,
# removed, moved or resized, fails. Every other layer is reported as held or
# changed.
REV_COMPARE = mkdir -p $(REV_REPORTS) && openroad -python -no_splash -exit -threads 1 eco/compare_layers.py \
	--before $(REV_INPUT)/6_final.odb --after $(REV_RESULTS)/6_final.odb \
	--held $(REV_HELD) --nets $(REV_REPORTS)/rev_rerouted_nets.txt

rev-compare:
	$(REV_COMPARE)
