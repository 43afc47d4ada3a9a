SHELL := /bin/bash
FLOW_DIR ?= build/flow
OWN_DIR = build/ownlayout
CHECKS_MAKE = $(MAKE) --no-print-directory -f flow/checks.mk
LAYOUT_DB ?= $(FLOW_DIR)/final.odb
FLOORPLAN_DB ?= $(FLOW_DIR)/2_1_floorplan.odb
SIGNOFF_RUN ?= build/signoff/prinia_tdc
SPEF_DIR ?= $(SIGNOFF_RUN)/parasitics
PARASITICS ?=
CURRENT_DIR ?= $(SIGNOFF_RUN)/ir
TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
CHECK_CORNERS = slow typ fast
CHECK_MODES = func shift capture bist
# The board's clk duty-cycle range at the pin; the duty checks time both ends and 50%.
DUTY_LOW = 45
DUTY_HIGH = 55
CHECK_DUTIES = $(DUTY_LOW) 50 $(DUTY_HIGH)
# Every check times the sign-off modes: SIGNOFF_MODE holds scan_en in the functional mode, which
# the flow's own runs (SCAN_EN_FREE, exported by the flow's makefile) leave free. Without it the
# duty-cycle check of the first release-candidate run timed scan_en into every scan-enable pin at
# the 10 ns period and failed there (-5.555 ns at slow), on paths that sign-off does not time.
CHECK_OPENROAD = SIGNOFF_MODE=1 openroad -no_init -exit -threads 4

.PHONY: own-layout-checks own-layout-checks-fail clock-tree clock-tree-corner count-windows count-windows-corner \
        count-windows-fails clock-slew clock-slew-run \
        utilization current-density grid-current tm2-spacing spare-distance decap-gaps \
        clock-tree-fails clock-tree-gate-fails clock-slew-fails current-density-fails tm2-spacing-fails spare-distance-fails \
        spare-distance-taken-fails spare-distance-kind-fails decap-gaps-fails

own-layout-checks:
	@failed=; for check in clock-tree count-windows duty-timing utilization current-density tm2-spacing spare-distance decap-gaps; do \
	  $(CHECKS_MAKE) $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "own layout checks failed:$$failed"; exit 1; fi

own-layout-checks-fail: clock-tree-fails clock-tree-gate-fails count-windows-fails count-windows-bin-fails duty-timing-fails clock-slew-fails current-density-fails \
                        tm2-spacing-fails spare-distance-fails spare-distance-taken-fails spare-distance-kind-fails \
                        decap-gaps-fails

# Runs one check script, keeps its log, prints its findings and returns its verdict.
# $(1) log name, $(2) command
define own_check
	@mkdir -p $(OWN_DIR)/logs
	@$(2) > $(OWN_DIR)/logs/$(1).log 2>&1; status=$$?; \
	grep -aE "^(PASS|FAIL|over|violation|no decap|taken|kind|any kind|whole core|corner|worst|latest|earliest|banks|count_gray|first half|second half|duty cycle|widest)" $(OWN_DIR)/logs/$(1).log; \
	grep -aqE "^(PASS|FAIL)" $(OWN_DIR)/logs/$(1).log || { tail -5 $(OWN_DIR)/logs/$(1).log; status=1; }; \
	exit $$status
endef

# CLOCK TREE
clock-tree:
	@status=0; for corner in $(CHECK_CORNERS); do \
	  $(CHECKS_MAKE) clock-tree-corner CORNER=$$corner || status=1; done; exit $$status

clock-tree-corner:
	$(call own_check,clock_tree_$(CORNER),CHECK_DB=$(LAYOUT_DB) CORNER=$(CORNER) SPEF_DIR=$(SPEF_DIR) \
	  PARASITICS=$(PARASITICS) MODE_SDC=constraints/func.sdc $(CHECK_OPENROAD) flow/checks/clock_tree.tcl)

# The mode files set no clock-path transition, which sign-off's clocks check judges, so this check is
# not run on the design. It stays for SDCs that set one, with its broken case.
clock-slew:
	@status=0; for corner in $(CHECK_CORNERS); do for mode in $(CHECK_MODES); do \
	  $(CHECKS_MAKE) clock-slew-run CORNER=$$corner MODE_SDC=constraints/$$mode.sdc || status=1; \
	done; done; exit $$status

clock-slew-run:
	$(call own_check,clock_slew_$(CORNER)_$(notdir $(basename $(MODE_SDC))),CHECK_DB=$(LAYOUT_DB) CORNER=$(CORNER) \
	  SPEF_DIR=$(SPEF_DIR) PARASITICS=$(PARASITICS) MODE_SDC=$(MODE_SDC) $(CHECK_OPENROAD) flow/checks/clock_slew.tcl)

# COUNT-COPY WINDOWS
# Half periods, count-copy windows and fine bins at every capture bank, one corner and duty cycle a
# session: each end of the board's range and 50%, where the typical corner's bins are judged.
count-windows:
	@status=0; for corner in $(CHECK_CORNERS); do for duty in $(CHECK_DUTIES); do \
	  $(CHECKS_MAKE) count-windows-corner CORNER=$$corner CLK_DUTY=$$duty || status=1; done; done; \
	echo "count-copy windows and fine bins at $(DUTY_LOW)%, 50% and $(DUTY_HIGH)% duty at every corner:\
	  $$([ $$status = 0 ] && echo PASS || echo FAIL)"; exit $$status

count-windows-corner:
	$(call own_check,count_windows_$(CORNER)_$(CLK_DUTY),CHECK_DB=$(LAYOUT_DB) CORNER=$(CORNER) CLK_DUTY=$(CLK_DUTY) \
	  SPEF_DIR=$(SPEF_DIR) MODE_SDC=constraints/func.sdc PARASITICS=$(PARASITICS) \
	  WINDOW_REPORT=$(OWN_DIR)/count_windows_$(CORNER)_$(CLK_DUTY).csv $(CHECK_OPENROAD) flow/checks/count_windows.tcl)

# OUTPUT PORT AND HALF-PERIOD PATHS AT THE ENDS OF THE DUTY RANGE
duty-timing:
	@status=0; for corner in $(CHECK_CORNERS); do for duty in $(DUTY_LOW) $(DUTY_HIGH); do \
	  $(CHECKS_MAKE) duty-timing-run CORNER=$$corner CLK_DUTY=$$duty || status=1; done; done; exit $$status

duty-timing-run:
	$(call own_check,duty_timing_$(CORNER)_$(CLK_DUTY),CHECK_DB=$(LAYOUT_DB) CORNER=$(CORNER) CLK_DUTY=$(CLK_DUTY) \
	  SPEF_DIR=$(SPEF_DIR) MODE_SDC=constraints/func.sdc PARASITICS=$(PARASITICS) \
	  $(CHECK_OPENROAD) flow/checks/duty_timing.tcl)

# AREA AND POWER GRID
utilization:
	$(call own_check,utilization,CHECK_DB=$(LAYOUT_DB) FLOORPLAN_DB=$(FLOORPLAN_DB) FLOW_SETTINGS=flow/settings.tcl \
	  $(CHECK_OPENROAD) flow/checks/utilization.tcl)

current-density:
	$(call own_check,current_density,CHECK_DB=$(LAYOUT_DB) CURRENT_DIR=$(CURRENT_DIR) TECH_LEF=$(TECH_LEF) \
	  $(CHECK_OPENROAD) flow/checks/current_density.tcl)

# Grid currents from an estimate of the power, for use before sign-off has written its own.
grid-current:
	@mkdir -p $(OWN_DIR)/logs
	CHECK_DB=$(LAYOUT_DB) CORNER=typ SPEF_DIR=$(SPEF_DIR) PARASITICS=$(PARASITICS) MODE_SDC=constraints/func.sdc CURRENT_DIR=$(OWN_DIR)/ir_estimate \
	  $(CHECK_OPENROAD) flow/checks/grid_current.tcl > $(OWN_DIR)/logs/grid_current.log 2>&1

tm2-spacing:
	@mkdir -p $(OWN_DIR)/logs
	@CHECK_DB=$(LAYOUT_DB) SHAPES_FILE=$(OWN_DIR)/tm2_shapes.txt $(CHECK_OPENROAD) flow/checks/tm2_shapes.tcl \
	  > $(OWN_DIR)/logs/tm2_shapes.log 2>&1 || { tail -5 $(OWN_DIR)/logs/tm2_shapes.log; exit 1; }
	$(call own_check,tm2_spacing,SHAPES_FILE=$(OWN_DIR)/tm2_shapes.txt klayout -b -r flow/checks/tm2_spacing.py)

# ROWS
spare-distance:
	$(call own_check,spare_distance,CHECK_DB=$(LAYOUT_DB) FLOW_SETTINGS=flow/settings.tcl $(CHECK_OPENROAD) \
	  flow/checks/spare_distance.tcl)

decap-gaps:
	$(call own_check,decap_gaps,CHECK_DB=$(LAYOUT_DB) $(CHECK_OPENROAD) flow/checks/decap_gaps.tcl)

# BROKEN COPIES
# Each case breaks a copy of the checked layout in one way, and its check must fail for that reason.
# A copy is made again when the hash of its case script and of the checked database differs from
# the one kept beside it. LAYOUT_DB can be any database, so the hash is taken here and not in the
# flow's stamps.
.PHONY: FORCE
FORCE:

$(OWN_DIR)/tests/%.odb: FORCE
	@mkdir -p $(OWN_DIR)/tests
	@sums=$$(sha256sum tests/cases/$*.tcl $(LAYOUT_DB)) || exit 1; \
	hash=$$(echo "$$sums" | cut -c1-64 | sha256sum | cut -c1-64); \
	if [ -f $@ ] && [ "$$hash" = "$$(cat $@.sha 2>/dev/null)" ]; then echo "$*: copy up to date"; exit 0; fi; \
	rm -f $@.sha; \
	echo "CHECK_DB=$(LAYOUT_DB) BROKEN_DB=$@ $(CHECK_OPENROAD) tests/cases/$*.tcl"; \
	CHECK_DB=$(LAYOUT_DB) BROKEN_DB=$@ $(CHECK_OPENROAD) tests/cases/$*.tcl > $(OWN_DIR)/tests/$*.log 2>&1 \
	  || { tail -5 $(OWN_DIR)/tests/$*.log; exit 1; }; \
	echo $$hash > $@.sha
	@grep -aE "^(moved|removed|taken)" $(OWN_DIR)/tests/$*.log

# $(1) check target, $(2) broken copy, $(3) reason the failure must give, $(4) more variables
define expect_failure
	@rm -rf $(OWN_DIR)/tests/$(2)/logs
	@if $(CHECKS_MAKE) $(1) LAYOUT_DB=$(OWN_DIR)/tests/$(2).odb OWN_DIR=$(OWN_DIR)/tests/$(2) $(4); then \
	  echo "$(1) passed the broken copy $(2)"; exit 1; fi
	@grep -aqE "^FAIL.*$(3)" $(OWN_DIR)/tests/$(2)/logs/*.log || { echo "$(1) failed $(2) for another reason"; exit 1; }
	@echo "$(1) failed $(2) as expected"
endef

clock-tree-fails: $(OWN_DIR)/tests/far_clock_buffer.odb
	$(call expect_failure,clock-tree-corner,far_clock_buffer,(insertion|skew) [0-9.]+ ns over,CORNER=slow PARASITICS=estimate)

# The largest clock gate takes its clock from the pad, ahead of the whole tree.
clock-tree-gate-fails: $(OWN_DIR)/tests/unbalanced_gate.odb
	$(call expect_failure,clock-tree-corner,unbalanced_gate,clock gate .* unbalanced,CORNER=slow PARASITICS=estimate)

SLEW_REASON = clock pins over the SDC clock-path slew limit
SLEW_CASE = CORNER=slow MODE_SDC=tests/cases/clock_slew_limit.sdc PARASITICS=estimate
clock-slew-fails: $(OWN_DIR)/tests/far_clock_buffer.odb
	$(call expect_failure,clock-slew-run,far_clock_buffer,$(SLEW_REASON),$(SLEW_CASE))

tm2-spacing-fails: $(OWN_DIR)/tests/narrow_tm2.odb
	$(call expect_failure,tm2-spacing,narrow_tm2,TM2.bR)

spare-distance-fails: $(OWN_DIR)/tests/missing_spares.odb
	$(call expect_failure,spare-distance,missing_spares,spare distance over the standard-cell area)

# The taken groups keep their cells in place, so only the taken rule can fail this copy.
spare-distance-taken-fails: $(OWN_DIR)/tests/taken_spares.odb
	$(call expect_failure,spare-distance,taken_spares,spare distance over the standard-cell area)

# Only the NAND2 cells of the central groups are taken, so the copy must fail on that kind alone while
# the nearest free cell of any kind stays within the limit.
KIND_REASON = area [0-9.]+ um at .* um .sg13g2_nand2_1., over for 1 of
KIND_LOG = $(OWN_DIR)/tests/taken_spare_kind/logs/spare_distance.log
spare-distance-kind-fails: $(OWN_DIR)/tests/taken_spare_kind.odb
	$(call expect_failure,spare-distance,taken_spare_kind,$(KIND_REASON))
	@awk '/^any kind:/ { any = $$3 } /^(PASS|FAIL): spare distance/ { limit = $$0; sub(/.* limit /, "", limit); limit += 0 } \
	  END { exit !(any != "" && limit > 0 && any + 0 <= limit) }' $(KIND_LOG) \
	  || { echo "taken_spare_kind: the nearest free spare cell of any kind is over the limit too"; exit 1; }
	@grep -a "^any kind:" $(KIND_LOG)

# The broken copies have no extracted parasitics of their own, so they are timed on the placement
# estimate.
count-windows-fails: $(OWN_DIR)/tests/late_tap_clock.odb
	$(call expect_failure,count-windows-corner,late_tap_clock,window short,CORNER=slow CLK_DUTY=50 PARASITICS=estimate)

# Tap 0 follows the line root alone in this copy, so the high half keeps the pad's extra length.
count-windows-bin-fails: $(OWN_DIR)/tests/no_duty_correction.odb
	$(call expect_failure,count-windows-corner,no_duty_correction,bin wider than,CORNER=typ CLK_DUTY=50 PARASITICS=estimate)

# A 25% clock moves out_clk 2.5 ns ahead of its 50% place, past the beats' setup window.
# The checked layout itself is the input here, with a clock outside the board's range.
duty-timing-fails:
	@rm -rf $(OWN_DIR)/tests/short_high/logs
	@if $(CHECKS_MAKE) duty-timing-run OWN_DIR=$(OWN_DIR)/tests/short_high CORNER=slow CLK_DUTY=25; then \
	  echo "duty-timing-run passed a 25% clock"; exit 1; fi
	@grep -aqE "^FAIL.*output port setup misses" $(OWN_DIR)/tests/short_high/logs/*.log \
	  || { echo "duty-timing-run failed the 25% clock for another reason"; exit 1; }
	@echo "duty-timing-run failed the 25% clock as expected"

decap-gaps-fails: $(OWN_DIR)/tests/missing_decap.odb
	$(call expect_failure,decap-gaps,missing_decap,hold no decap)

# The first TopMetal2 segment of the checked layout's VDD currents, which lies on a bond pad, is
# given 2 A, beyond the limit of even the 70 um pad, and must become the worst figure.
DENSITY_REASON = current density at most [0-9.]+% of the DC limit .VDD TopMetal2
DENSITY_CASE = CURRENT_DIR=$(OWN_DIR)/tests/high_current LAYOUT_DB=$(LAYOUT_DB)
current-density-fails:
	@mkdir -p $(OWN_DIR)/tests/high_current
	awk -F, -v OFS=, 'NR > 1 && !done && $$1 == "TopMetal2" && $$4 == "TopMetal2" { $$7 = 2.0; done = 1 } { print }' \
	  $(CURRENT_DIR)/VDD.current.csv > $(OWN_DIR)/tests/high_current/VDD.current.csv
	cp $(CURRENT_DIR)/VSS.current.csv $(OWN_DIR)/tests/high_current/VSS.current.csv
	$(call expect_failure,current-density,high_current,$(DENSITY_REASON),$(DENSITY_CASE))

# SPARE MAP AND UNIT PICTURE
# Both scripts read the database in OpenROAD's Python and draw with the KLayout module that it
# imports. Neither judges anything, and the spare figures are those of spare-distance.
SPARE_MAP_DIR ?= $(OWN_DIR)/spare_map
UNIT_IMAGE ?= $(OWN_DIR)/unit_image.png
PATH_REPORT ?=
PYTHON_OPENROAD = openroad -python -no_init -threads 2

.PHONY: spare-map unit-image floorplan-image

spare-map:
	@mkdir -p $(OWN_DIR)/logs $(SPARE_MAP_DIR)
	@CHECK_DB=$(LAYOUT_DB) SPARE_MAP_DIR=$(SPARE_MAP_DIR) $(PYTHON_OPENROAD) flow/checks/spare_map.py \
	  > $(OWN_DIR)/logs/spare_map.log 2>&1 || { tail -5 $(OWN_DIR)/logs/spare_map.log; exit 1; }
	@grep -aE "^(spare cells|taken|nearest|worst|written)" $(OWN_DIR)/logs/spare_map.log
	@grep -aq "^written" $(OWN_DIR)/logs/spare_map.log || { echo "spare map not written"; exit 1; }

IMAGE_SETTINGS ?=
UNIT_LOG ?= unit_image
unit-image:
	@mkdir -p $(OWN_DIR)/logs $(dir $(UNIT_IMAGE))
	@CHECK_DB=$(LAYOUT_DB) IMAGE_PNG=$(UNIT_IMAGE) IMAGE_PATH_REPORT=$(PATH_REPORT) $(IMAGE_SETTINGS) \
	  $(PYTHON_OPENROAD) flow/unit_image.py > $(OWN_DIR)/logs/$(UNIT_LOG).log 2>&1 \
	  || { tail -5 $(OWN_DIR)/logs/$(UNIT_LOG).log; exit 1; }
	@grep -aE "cells$$|^written|^worst path" $(OWN_DIR)/logs/$(UNIT_LOG).log
	@grep -aq "^written" $(OWN_DIR)/logs/$(UNIT_LOG).log || { echo "unit picture not written"; exit 1; }

# The README's picture: the unit picture at 800 pixels with the TopMetal straps of the grid.
FLOORPLAN_IMAGE ?= $(OWN_DIR)/floorplan_image.png
floorplan-image:
	@$(CHECKS_MAKE) unit-image UNIT_IMAGE=$(FLOORPLAN_IMAGE) IMAGE_SETTINGS="IMAGE_WIDTH=800 IMAGE_STRAPS=1" \
	  UNIT_LOG=floorplan_image
