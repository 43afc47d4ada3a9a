SHELL := /bin/bash
NUM_CORES ?= 4
CONFIG := signoff/prinia_tdc.toml
SIGNOFF_OUT := build/signoff

.PHONY: ci bench mutants early check-model model signoff signoff-1.0 signoff-run clean

-include flow/flow.mk
# checks.mk first: the broken case of eco.mk names a file under its OWN_DIR as a prerequisite.
-include flow/checks.mk
-include eco/eco.mk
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
# The whole check from a clean checkout: the flow to GDS, the metal-only ECO of release 1.1 on its
# final database, the sign-off command on the ECO's configuration, then our own simulations and
# layout checks on the ECO's netlist and database, and the floorplan check on that database, whose
# routing item keeps every signal wire off TopMetal1 and TopMetal2. Each part runs even when an
# earlier one fails, and the target fails if any did. The parts that read nothing of the sign-off
# command's run go alongside it, with their output kept until it ends. signoff-1.0 checks the
# release 1.0 database in the same way with its own configuration.
SIDE_LOG = build/signoff_side.log
ECO_CONFIG := signoff/prinia_tdc_eco.toml

# $(1) configuration, $(2) its output folder, $(3) the folder of the final database
define release_signoff
	@failed=; \
	$(MAKE) final || failed="$$failed flow"; \
	$(if $(filter $(ECO_DIR),$(3)),$(MAKE) eco-final || failed="$$failed eco";) \
	( side=; \
	  $(MAKE) own-sims OWNSIM_NETLIST=$(3)/final.v || side="$$side own-sims"; \
	  $(MAKE) check-floorplan CHECK_DB=$(3)/final.odb EXPECT_ROUTED=1 || side="$$side check-floorplan"; \
	  $(MAKE) spare-map unit-image floorplan-image LAYOUT_DB=$(3)/final.odb || side="$$side spare-map"; \
	  echo "side parts failed:$$side"; [ -z "$$side" ] ) > $(SIDE_LOG) 2>&1 & side_job=$$!; \
	signoff run $(1) --out $(2) $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	wait $$side_job || failed="$$failed $$(tail -1 $(SIDE_LOG) | sed 's/^side parts failed://')"; \
	cat $(SIDE_LOG); \
	$(MAKE) own-layout-checks LAYOUT_DB=$(3)/final.odb SIGNOFF_RUN=$(2) || failed="$$failed own-layout-checks"; \
	$(MAKE) own-layout-checks-fail LAYOUT_DB=$(3)/final.odb SIGNOFF_RUN=$(2) || failed="$$failed own-layout-checks-fail"; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi
endef

signoff:
	$(call release_signoff,$(ECO_CONFIG),$(SIGNOFF_OUT)/prinia_tdc_eco,$(ECO_DIR))

signoff-1.0:
	$(call release_signoff,$(CONFIG),$(SIGNOFF_OUT)/prinia_tdc,$(FLOW_DIR))

# SIGNOFF_ARGS=--record renews runs/signoff.csv from this run, after a change that moves its
# figures; the default run compares them with the file.
SIGNOFF_ARGS ?=
signoff-run:
	signoff run $(CONFIG) --out $(SIGNOFF_OUT)/prinia_tdc $(SIGNOFF_ARGS)

check-model:
	python3 model/prinia_model.py --self-test

clean:
	rm -rf build/*
