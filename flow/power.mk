# POWER BREAKDOWN
# Power of a database on the bench's workload at the typical corner, split into the clock network,
# the flops' clock pins and data, logic, SRAMs, pad cells and leakage, by unit, and the clock
# network by level and cell. The activity is sign-off's (the activity.tcl of its power check, which
# it also writes before a routed database exists), so the total compares with sign-off's figure. The
# report judges nothing and fails when it cannot read its inputs. Without SPEF_DIR the wires come
# from the placement estimate.
POWER_DB ?= $(FLOW_DIR)/final.odb
POWER_ACTIVITY ?= $(SIGNOFF_OUT)/prinia_tdc/activity/activity.tcl
POWER_SPEF_DIR ?=
POWER_OUT ?= build/power

.PHONY: power-breakdown
power-breakdown:
	@mkdir -p $(POWER_OUT)
	CHECK_DB=$(POWER_DB) CORNER=typ MODE_SDC=constraints/func.sdc ACTIVITY=$(POWER_ACTIVITY) POWER_DIR=$(POWER_OUT) \
	  $(if $(POWER_SPEF_DIR),SPEF_DIR=$(POWER_SPEF_DIR),PARASITICS=estimate) \
	  openroad -no_init -exit -threads 4 flow/checks/power.tcl > $(POWER_OUT)/power.log 2>&1 \
	  || { tail -5 $(POWER_OUT)/power.log; exit 1; }
	@grep -aE "^(corner|Total|PASS)" $(POWER_OUT)/power.log
	CHECK_DB=$(POWER_DB) POWER_DIR=$(POWER_OUT) openroad -python -no_init -threads 2 flow/checks/power_breakdown.py \
	  > $(POWER_OUT)/breakdown.txt 2>&1 || { tail -5 $(POWER_OUT)/breakdown.txt; exit 1; }
	@sed -n '/^part/,$$p' $(POWER_OUT)/breakdown.txt
