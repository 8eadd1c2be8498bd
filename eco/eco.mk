# REVISION 2 SOURCES
# Release 1.2's RTL, model, bench and cases stay as they are. Revision 2 is
# rank_status.patch applied to a fresh copy of them in ECO_SRC, and
# build/eco/design.json names the copy's files from the project root.
ECO_BUILD = build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_DESIGN = $(ECO_BUILD)/design.json
ECO_PATCH = eco/rank_status.patch
ECO_FLOW = $(abspath $(ECO_BUILD))/flow
ECO_CASES = iq.hex res.hex exponent.hex

.PHONY: eco-src eco-model-test eco-bench eco-synth eco-ci

define ECO_DESIGN_SCRIPT
import json, sys
source, target = sys.argv[1], sys.argv[2]
design = json.load(open(f"{source}/design.json"))
moved = lambda names: [f"{source}/{name}" for name in names or []]
design["files"] = moved(design["files"])
design["inc"] = moved(design["inc"])
design["model"] = f"{source}/{design['model']}"
for key in ("files", "inc", "data"):
    design["bench"][key] = moved(design["bench"][key])
json.dump(design, open(target, "w"), indent=2)
endef
export ECO_DESIGN_SCRIPT

# The bench reads its vectors from tests/cases at the project root, so the
# copy's regenerated vectors must equal them. Only cases.svh may differ.
eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r design.json rtl tb model tests $(ECO_SRC)/
	find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) -i $(abspath $(ECO_PATCH))
	$(PYTHON) $(ECO_SRC)/model/gen_cases.py
	for name in $(ECO_CASES); do cmp tests/cases/$$name $(ECO_SRC)/tests/cases/$$name || exit 1; done
	$(PYTHON) -c "$$ECO_DESIGN_SCRIPT" $(ECO_SRC) $(ECO_DESIGN)

eco-model-test: eco-src
	$(PYTHON) -m pytest -q -p no:cacheprovider $(ECO_SRC)/tests/test_model.py $(ECO_SRC)/tests/test_status.py

eco-bench: eco-src
	signoff run signoff/chickadee_eco.toml --only lock,design,bench,mutants,coverage -j $(NUM_CORES) \
		--out build/signoff/eco-bench

# SYNTHESIS
# The patched RTL through the project's synthesis settings, in a work folder
# of its own. Its 1_2_yosys.v is the ECO's reference for equivalence.
eco-synth: eco-src $(SRAM_LIBS)
	$(MAKE) --no-print-directory -C $(FLOW_HOME) \
		DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
		WORK_HOME=$(ECO_FLOW) \
		FLOORPLAN_DIR=$(ECO_FLOW)/floorplan \
		SRAM_LIB_DIR=$(SRAM_LIB_DIR) \
		NUM_CORES=$(NUM_CORES) \
		VERILOG_FILES="$(addprefix $(CURDIR)/,$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN)))" \
		synth
	test -s $(ECO_FLOW)/results/ihp-sg13g2/chickadee/base/1_2_yosys.v

eco-ci: eco-model-test eco-bench
