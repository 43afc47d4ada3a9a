SHELL := /bin/bash
NUM_CORES ?= 4
CONFIG := signoff/prinia_tdc.toml
SIGNOFF_OUT := build/signoff

.PHONY: ci bench mutants early check-model model signoff signoff-run clean

-include flow/flow.mk
-include flow/checks.mk
-include flow/power.mk
-include tests/tests.mk
-include model/model.mk

# CI
ci:
	bash scripts/ci.sh

bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/mutants

early: place
	signoff run $(CONFIG) --early $(FLOW_DIR)/3_place.odb --out $(SIGNOFF_OUT)/early

# SIGN-OFF
# The whole check of revision 2.0 from a clean checkout: the flow to GDS, the sign-off command, then
# our own simulations and layout checks on the final netlist and database, and the floorplan check on
# that database, whose routing item keeps every signal wire off TopMetal1 and TopMetal2. Each part
# runs even when an earlier one fails, and the target fails if any did. The parts that read nothing
# of the sign-off command's run go alongside it, with their output kept until it ends. Releases 1.0
# and 1.1 are built from their own commits (see the README).
SIDE_LOG = build/signoff_side.log

signoff:
	@failed=; \
	$(MAKE) final || failed="$$failed flow"; \
	( side=; \
	  $(MAKE) own-sims OWNSIM_NETLIST=$(FLOW_DIR)/final.v || side="$$side own-sims"; \
	  $(MAKE) check-floorplan CHECK_DB=$(FLOW_DIR)/final.odb EXPECT_ROUTED=1 || side="$$side check-floorplan"; \
	  $(MAKE) spare-map unit-image floorplan-image LAYOUT_DB=$(FLOW_DIR)/final.odb || side="$$side spare-map"; \
	  echo "side parts failed:$$side"; [ -z "$$side" ] ) > $(SIDE_LOG) 2>&1 & side_job=$$!; \
	signoff run $(CONFIG) --out $(SIGNOFF_OUT)/prinia_tdc $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	wait $$side_job || failed="$$failed $$(tail -1 $(SIDE_LOG) | sed 's/^side parts failed://')"; \
	cat $(SIDE_LOG); \
	$(MAKE) own-layout-checks LAYOUT_DB=$(FLOW_DIR)/final.odb SIGNOFF_RUN=$(SIGNOFF_OUT)/prinia_tdc || failed="$$failed own-layout-checks"; \
	$(MAKE) own-layout-checks-fail LAYOUT_DB=$(FLOW_DIR)/final.odb SIGNOFF_RUN=$(SIGNOFF_OUT)/prinia_tdc || failed="$$failed own-layout-checks-fail"; \
	$(MAKE) power-breakdown POWER_DB=$(FLOW_DIR)/final.odb POWER_SPEF_DIR=$(SIGNOFF_OUT)/prinia_tdc/parasitics \
	  POWER_ACTIVITY=$(SIGNOFF_OUT)/prinia_tdc/activity/activity.tcl || failed="$$failed power-breakdown"; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi

# SIGNOFF_ARGS=--record renews runs/signoff.csv from this run, after a change that moves its
# figures; the default run compares them with the file.
SIGNOFF_ARGS ?=
signoff-run:
	signoff run $(CONFIG) --out $(SIGNOFF_OUT)/prinia_tdc $(SIGNOFF_ARGS)

check-model:
	python3 model/prinia_model.py --self-test

clean:
	rm -rf build/*
