# METAL-ONLY REVISION
# Revision 2 on the base's signed-off routed database (variant eco): spare
# cells are connected to build line_rank, STATUS bits 30:29 and the new ID
# version, and only the changed nets are routed, in a scratch session read
# from the DEF where every other net is held as special wiring. The wires are
# then spliced into the edited database, which is written as variant rev's
# 6_1_fill.odb with its SDC, followed by the final report and GDS.
REV_VARIANT = rev
REV_RESULTS = $(BUILD)/results/ihp-sg13g2/chickadee/$(REV_VARIANT)
REV_REPORTS = $(BUILD)/reports/ihp-sg13g2/chickadee/$(REV_VARIANT)
REV_INPUT ?= $(ECO_RESULTS)
REV_SPEF_DIR ?= $(SIGNOFF_SPEF)
REV_REFERENCE ?= build/eco/flow/results/ihp-sg13g2/chickadee/base/1_2_yosys.v

# The changed nets are routed on Metal2 and Metal3, so that Metal4 and above
# keep the base's masks where the route allows. The top metals, which carry
# the power grid, must come out unchanged.
REV_TOP_LAYER ?= Metal3
REV_TOP_LAYER_AGAIN ?= Metal4
# Each further run frees the held nets that the markers of the one before
# named (the first routed base: 17 markers, then 12 with the second run).
REV_ROUTE_AGAIN ?= 4
REV_HELD ?= TopVia1 TopMetal1 TopVia2 TopMetal2

REV_ENV = ECO_INPUT=$(abspath $(REV_INPUT)) ECO_SPEF_DIR=$(abspath $(REV_SPEF_DIR)) \
	ECO_REFERENCE=$(abspath $(REV_REFERENCE)) ECO_TOP_LAYER=$(REV_TOP_LAYER) \
	ECO_EDIT_ODB=$(REV_RESULTS)/5_5_rev_edit.odb ECO_EDIT_DEF=$(REV_RESULTS)/5_5_rev_edit.def \
	ECO_CHANGED=$(REV_RESULTS)/5_5_rev_changed.txt ECO_WIRES=$(REV_RESULTS)/5_5_rev_wires.txt \
	ECO_FREE_NETS=$(REV_RESULTS)/5_5_rev_free.txt ECO_OUTPUT_ODB=$(REV_RESULTS)/6_1_fill.odb
REV_RUN = $(REV_ENV) $(ORFS) FLOW_VARIANT=$(REV_VARIANT) run

.PHONY: rev rev-compare

# Each step must also leave the file that the next one reads. When the router
# leaves markers, the held nets that they name are freed and the route is run
# again up to REV_TOP_LAYER_AGAIN, at most REV_ROUTE_AGAIN times, which can cost Metal4 its mask (the
# comparison at the end names every changed mask).
rev:
	test -f $(REV_INPUT)/6_final.odb
	test -f $(REV_SPEF_DIR)/slow_1p08V_125C.spef
	test -f $(REV_REFERENCE)
	rm -f $(addprefix $(REV_RESULTS)/,5_5_rev_edit.odb 5_5_rev_edit.def 5_5_rev_changed.txt \
		5_5_rev_wires.txt 5_5_rev_free.txt 6_1_fill.odb 6_1_fill.sdc 6_final.odb)
	$(REV_RUN) RUN_SCRIPT=$(CURDIR)/eco/metal_eco.tcl RUN_LOG_NAME_STEM=5_5_rev_edit
	test -f $(REV_RESULTS)/5_5_rev_edit.def
	$(REV_RUN) RUN_SCRIPT=$(CURDIR)/eco/route_changed.py RUN_LOG_NAME_STEM=5_5_rev_route || \
	for again in $(shell seq 1 $(REV_ROUTE_AGAIN)); do \
		$(REV_RUN) RUN_SCRIPT=$(CURDIR)/eco/route_changed.py RUN_LOG_NAME_STEM=5_5_rev_route_again$$again \
			ECO_TOP_LAYER=$(REV_TOP_LAYER_AGAIN) && break; \
		test $$again -lt $(REV_ROUTE_AGAIN) || exit 1; \
	done
	test -f $(REV_RESULTS)/5_5_rev_wires.txt
	$(REV_RUN) RUN_SCRIPT=$(CURDIR)/eco/splice_wires.py RUN_LOG_NAME_STEM=5_5_rev_splice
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
