SHELL := /bin/bash
NUM_CORES ?= 4
FLOW_DIR ?= build/flow
FLOW_SETTINGS ?= flow/settings.tcl
FLOW_SDC ?= constraints/func.sdc
PAD_TABLE ?= flow/pads.tcl
RTL_FILES ?= $(shell jq -r '.files[]' design.json)

ORFS_WORK = $(abspath $(FLOW_DIR)/orfs)
ORFS_RESULTS = $(ORFS_WORK)/results/ihp-sg13g2/prinia_tdc/base
NETLIST = $(FLOW_DIR)/synth/prinia_tdc.v
HASH_DIR = $(FLOW_DIR)/hash
OPENROAD = openroad -no_init -exit -threads $(NUM_CORES)

# The SDC leaves scan_en free when this is set, so that repair also sees the shift paths.
export SCAN_EN_FREE = 1
export TMPDIR = /tmp
export FLOW_DIR FLOW_SETTINGS FLOW_SDC PAD_TABLE NETLIST

.PHONY: synth floorplan scan pdn bundle global-place stitch place place-timing image \
        ci-flow ci-checks check-floorplan check-floorplan-fails

# CONTENT HASHES
# A target is rebuilt when the hash of its stage's inputs, chained to the hash of the stage before,
# differs from the hash recorded when the target was last built. File dates are never compared, so a
# new clone, a touched file or a dry run leaves a finished folder as it is. The hash covers each input
# file's content in the order of the file names, so the order of a list does not count.
.PHONY: FORCE
FORCE:

# $(1) input files, $(2) hash of the stage before
stage_hash = { sha256sum $(sort $(1)) | cut -c1-64; echo $(2); } | sha256sum | cut -c1-64

# $(1) stage, $(2) input files, $(3) stage before, $(4) folder of the record when not HASH_DIR
define stamp
$(foreach file,$(2),$(if $(wildcard $(file)),,$(error stage $(1): input $(file) not found)))
$(1)_inputs := $(2)
$(1)_before := $(3)
$(1)_record := $(or $(4),$(HASH_DIR))/$(1).sha
$(1)_hash := $$(shell $$(call stage_hash,$(2),$$($(3)_hash)))
endef

# FORCE when the stage must run again, as a target's prerequisite
changed = $(if $($(1)_record),,$(error no stamp for stage $(1)))$(if $(filter $($(1)_hash),$(file <$($(1)_record))),,FORCE)

# The record is removed before the stage runs and written after it, so a failed or stopped run is
# never taken as built. It holds the hash of the inputs as they are when the stage starts.
define record_start
	@mkdir -p $(dir $($(1)_record))
	@rm -f $($(1)_record)
	@$(call stage_hash,$($(1)_inputs),$(if $($(1)_before),$$(cat $($($(1)_before)_record)))) > $($(1)_record).new
endef

define record_end
	@mv $($(1)_record).new $($(1)_record)
endef

SDC_FILES = $(FLOW_SDC) $(filter-out $(FLOW_SDC),$(wildcard $(dir $(FLOW_SDC))*.sdc))
SETTINGS_FILES = flow/settings.tcl $(filter-out flow/settings.tcl,$(FLOW_SETTINGS))
OPEN_CHECK_FILES = flow/open_check.tcl flow/extract.tcl flow/opens.tcl $(SETTINGS_FILES)

$(eval $(call stamp,synth,design.json $(RTL_FILES) flow/config.mk flow/synth.sdc))
$(eval $(call stamp,floorplan,flow/floorplan.tcl $(SETTINGS_FILES) $(PAD_TABLE),synth))
$(eval $(call stamp,scan,flow/scan_replace.tcl $(SETTINGS_FILES),floorplan))
$(eval $(call stamp,pdn,flow/pdn.tcl $(SETTINGS_FILES),scan))
$(eval $(call stamp,bundle,flow/bundle.tcl $(SETTINGS_FILES),pdn))
$(eval $(call stamp,global,flow/global_place.tcl $(SETTINGS_FILES) $(SDC_FILES),bundle))
$(eval $(call stamp,stitch,flow/scan_stitch.tcl $(SETTINGS_FILES),global))
$(eval $(call stamp,place,flow/place.tcl $(SETTINGS_FILES) $(SDC_FILES),stitch))
$(eval $(call stamp,timing,flow/place_timing.tcl $(SETTINGS_FILES) $(SDC_FILES),place))
$(eval $(call stamp,place_image,flow/layout_image.py,place))

define run_stage
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@start=$$(date +%s); \
	$(OPENROAD) flow/$(1).tcl > $(FLOW_DIR)/logs/$(2).log 2>&1 || { tail -20 $(FLOW_DIR)/logs/$(2).log; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_DIR)/logs/stage_times.txt
endef

# The incremental detailed route that mends the listed nets can itself leave another net in pieces
# (run 026: the tap-line branch net clock_branch_4_clock, whole after the ECO, open after its
# reroute). After the first reroute of stage $(1), up to REROUTE_ROUNDS more rounds each check the
# stage for open nets and route the ones found again in place; the fatal check follows as before.
# Database names are written as the database writes them (see the first open check).
REROUTE_ROUNDS ?= 2
define reroute_rounds
	@for round in $$(seq 1 $(REROUTE_ROUNDS)); do \
	  start=$$(date +%s); \
	  EXTRACT_STAGE=$(1) $(OPENROAD) flow/open_check.tcl > $(FLOW_DIR)/logs/$(1)_round$${round}_check.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/$(1)_round$${round}_check.log; exit 1; }; \
	  sed -i -e 's/\\\[/[/g' -e 's/\\\]/]/g' -e 's/\[/\\[/g' -e 's/\]/\\]/g' $(FLOW_DIR)/reports/$(1)_opens.txt; \
	  count=$$(grep -c . $(FLOW_DIR)/reports/$(1)_opens.txt || true); \
	  echo "$(1) round $$round: $$count open nets $$(tr '\n' ' ' < $(FLOW_DIR)/reports/$(1)_opens.txt)"; \
	  [ "$$count" -gt 0 ] || break; \
	  REROUTE_FROM=$(1) REROUTE_TO=$(1) $(OPENROAD) flow/reroute.tcl > $(FLOW_DIR)/logs/$(1)_round$${round}.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/$(1)_round$${round}.log; exit 1; }; \
	  echo "$(1)_round$$round $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_DIR)/logs/stage_times.txt; \
	done
endef

# SYNTHESIS
# ORFS is called through ORFS_MAKE, not MAKE, so that make -n only lists the synthesis.
ORFS_MAKE = $(MAKE) -C $(FLOW_HOME)
synth: $(NETLIST)
$(NETLIST): $(call changed,synth)
	$(call record_start,synth)
	@mkdir -p $(FLOW_DIR)/logs $(dir $@)
	@start=$$(date +%s); \
	$(ORFS_MAKE) DESIGN_CONFIG=$(CURDIR)/flow/config.mk FLOW_HOME=$(FLOW_HOME) \
	  WORK_HOME=$(ORFS_WORK) NUM_CORES=$(NUM_CORES) SDC_FILE=$(CURDIR)/flow/synth.sdc \
	  RTL_FILES="$(abspath $(RTL_FILES))" clean_synth synth > $(FLOW_DIR)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/1_synth.log; exit 1; }; \
	echo "1_synth $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_DIR)/logs/stage_times.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	$(call record_end,synth)

# FLOORPLAN
floorplan: $(FLOW_DIR)/2_1_floorplan.odb
$(FLOW_DIR)/2_1_floorplan.odb: $(call changed,floorplan) | $(NETLIST)
	$(call record_start,floorplan)
	$(call run_stage,floorplan,2_1_floorplan)
	$(call record_end,floorplan)

scan: $(FLOW_DIR)/2_2_scan.odb
$(FLOW_DIR)/2_2_scan.odb: $(call changed,scan) | $(FLOW_DIR)/2_1_floorplan.odb
	$(call record_start,scan)
	$(call run_stage,scan_replace,2_2_scan)
	$(call record_end,scan)

pdn: $(FLOW_DIR)/2_3_pdn.odb
$(FLOW_DIR)/2_3_pdn.odb: $(call changed,pdn) | $(FLOW_DIR)/2_2_scan.odb
	$(call record_start,pdn)
	$(call run_stage,pdn,2_3_pdn)
	$(call record_end,pdn)

# PLACEMENT
bundle: $(FLOW_DIR)/3_1_bundle.odb
$(FLOW_DIR)/3_1_bundle.odb: $(call changed,bundle) | $(FLOW_DIR)/2_3_pdn.odb
	$(call record_start,bundle)
	$(call run_stage,bundle,3_1_bundle)
	$(call record_end,bundle)

global-place: $(FLOW_DIR)/3_2_global.odb
$(FLOW_DIR)/3_2_global.odb: $(call changed,global) | $(FLOW_DIR)/3_1_bundle.odb
	$(call record_start,global)
	$(call run_stage,global_place,3_2_global)
	$(call record_end,global)

stitch: $(FLOW_DIR)/3_3_scan.odb
$(FLOW_DIR)/3_3_scan.odb: $(call changed,stitch) | $(FLOW_DIR)/3_2_global.odb
	$(call record_start,stitch)
	$(call run_stage,scan_stitch,3_3_scan)
	$(call record_end,stitch)

place: $(FLOW_DIR)/3_place.odb
$(FLOW_DIR)/3_place.odb: $(call changed,place) | $(FLOW_DIR)/3_3_scan.odb
	$(call record_start,place)
	$(call run_stage,place,3_place)
	$(call record_end,place)

place-timing: $(FLOW_DIR)/reports/3_place_timing.rpt
$(FLOW_DIR)/reports/3_place_timing.rpt: $(call changed,timing) | $(FLOW_DIR)/3_place.odb
	$(call record_start,timing)
	$(call run_stage,place_timing,3_place_timing)
	$(call record_end,timing)
	@cat $(FLOW_DIR)/reports/3_place_summary.txt

# CHECKS
# ci-flow stops after global placement and scan stitching. Each check below fails the target.
ci-flow: ci-checks
	$(MAKE) -f flow/flow.mk check-floorplan CHECK_DB=$(FLOW_DIR)/3_3_scan.odb

ci-checks: $(FLOW_DIR)/3_3_scan.odb
	@mkdir -p $(FLOW_DIR)/logs
	CHECK_DB=$< $(OPENROAD) flow/ci_checks.tcl > $(FLOW_DIR)/logs/ci_checks.log 2>&1 \
	  || { grep -E "FAIL|ERROR|Error" $(FLOW_DIR)/logs/ci_checks.log | head -40; exit 1; }
	@grep "CI checks passed" $(FLOW_DIR)/logs/ci_checks.log

CHECK_DB ?= $(FLOW_DIR)/3_place.odb
EXPECT_ROUTED ?=
check-floorplan: $(CHECK_DB) $(FLOW_DIR)/2_1_floorplan.odb
	@mkdir -p $(FLOW_DIR)/logs
	CHECK_DB=$(CHECK_DB) FLOORPLAN_DB=$(FLOW_DIR)/2_1_floorplan.odb EXPECT_ROUTED=$(EXPECT_ROUTED) \
	  $(OPENROAD) flow/check_floorplan.tcl > $(FLOW_DIR)/logs/check_floorplan.log 2>&1 \
	  || { grep -E "FAIL|ERROR|Error" $(FLOW_DIR)/logs/check_floorplan.log | head -40; exit 1; }
	@grep -E "utilization|band|chains|passed" $(FLOW_DIR)/logs/check_floorplan.log

# Each broken case must fail the floorplan check, and for the reason that it was built to show.
BROKEN_DIR = $(FLOW_DIR)/tests
check-floorplan-fails: $(CHECK_DB) $(FLOW_DIR)/2_1_floorplan.odb
	@mkdir -p $(BROKEN_DIR)
	@for case in rotated_sram:orientation abutting_supply_pads:"without an I/O filler" abutted_srams:"NW.b1"; do \
	  name=$${case%%:*}; reason=$${case#*:}; \
	  CHECK_DB=$(CHECK_DB) BROKEN_DB=$(BROKEN_DIR)/$$name.odb $(OPENROAD) tests/cases/$$name.tcl \
	    > $(BROKEN_DIR)/$$name.make.log 2>&1 || { echo "$$name: copy not built"; exit 1; }; \
	  if CHECK_DB=$(BROKEN_DIR)/$$name.odb FLOORPLAN_DB=$(FLOW_DIR)/2_1_floorplan.odb \
	       $(OPENROAD) flow/check_floorplan.tcl > $(BROKEN_DIR)/$$name.log 2>&1; then \
	    echo "$$name: floorplan check passed a broken copy"; exit 1; fi; \
	  grep -q "FAIL:.*$$reason" $(BROKEN_DIR)/$$name.log || { echo "$$name: failed for another reason"; exit 1; }; \
	  echo "$$name: failed as expected"; \
	done
	@if CHECK_DB=$(CHECK_DB) FLOORPLAN_DB=$(FLOW_DIR)/2_1_floorplan.odb FLOW_SETTINGS=tests/cases/wide_signal_layers.tcl \
	     $(OPENROAD) flow/check_floorplan.tcl > $(BROKEN_DIR)/wide_signal_layers.log 2>&1; then \
	  echo "wide_signal_layers: floorplan check passed bad settings"; exit 1; fi; \
	grep -q "FAIL: signal layers" $(BROKEN_DIR)/wide_signal_layers.log || { echo "wide_signal_layers: failed for another reason"; exit 1; }; \
	echo "wide_signal_layers: failed as expected"

# LAYOUT PICTURE
LAYOUT_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
              $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
              $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef \
              $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef
image: $(FLOW_DIR)/3_place.png
$(FLOW_DIR)/3_place.png: $(call changed,place_image) | $(FLOW_DIR)/3_place.odb
	$(call record_start,place_image)
	$(OPENROAD) <(echo "read_db $(FLOW_DIR)/3_place.odb; write_def $(FLOW_DIR)/3_place.def") > $(FLOW_DIR)/logs/3_place_def.log 2>&1
	IMAGE_DEF=$(FLOW_DIR)/3_place.def IMAGE_LEFS="$(LAYOUT_LEFS)" IMAGE_PNG=$(abspath $@) \
	  klayout -zz -r flow/layout_image.py > $(FLOW_DIR)/logs/3_place_image.log 2>&1
	$(call record_end,place_image)

# CLOCK TREE AND ROUTING
$(eval $(call stamp,spares,flow/spares.tcl $(SETTINGS_FILES),place))
$(eval $(call stamp,cts,flow/cts.tcl flow/rebuffer_chains.tcl $(SETTINGS_FILES) $(SDC_FILES),spares))
$(eval $(call stamp,grt,flow/global_route.tcl $(SETTINGS_FILES) $(SDC_FILES),cts))
$(eval $(call stamp,drt,flow/detail_route.tcl $(SETTINGS_FILES),grt))
$(eval $(call stamp,extract,flow/extract.tcl $(SETTINGS_FILES),drt))
$(eval $(call stamp,eco,flow/eco.tcl flow/rebuffer_chains.tcl flow/electrical_fix.tcl flow/opens.tcl $(SETTINGS_FILES) $(SDC_FILES),extract))
$(eval $(call stamp,eco_opens,$(OPEN_CHECK_FILES),eco))
$(eval $(call stamp,reroute,flow/reroute.tcl $(OPEN_CHECK_FILES),eco_opens))
$(eval $(call stamp,reroute_opens,$(OPEN_CHECK_FILES),reroute))
$(eval $(call stamp,eco_report,flow/eco_report.tcl flow/extract.tcl $(SETTINGS_FILES) $(SDC_FILES),reroute_opens))
$(eval $(call stamp,setup_eco,flow/setup_eco.tcl flow/electrical_fix.tcl flow/opens.tcl $(SETTINGS_FILES) $(SDC_FILES),eco_report))
$(eval $(call stamp,setup_opens,$(OPEN_CHECK_FILES),setup_eco))
$(eval $(call stamp,setup_reroute,flow/reroute.tcl $(OPEN_CHECK_FILES),setup_opens))
$(eval $(call stamp,setup_reroute_opens,$(OPEN_CHECK_FILES),setup_reroute))
$(eval $(call stamp,setup_report,flow/setup_report.tcl flow/extract.tcl $(SETTINGS_FILES) $(SDC_FILES),setup_reroute_opens))
$(eval $(call stamp,close_eco,flow/close_eco.tcl flow/electrical_fix.tcl flow/opens.tcl $(SETTINGS_FILES) $(SDC_FILES),setup_report))
$(eval $(call stamp,close_opens,$(OPEN_CHECK_FILES),close_eco))
$(eval $(call stamp,close_reroute,flow/reroute.tcl $(OPEN_CHECK_FILES),close_opens))
$(eval $(call stamp,close_reroute_opens,$(OPEN_CHECK_FILES),close_reroute))
$(eval $(call stamp,close_report,flow/close_report.tcl flow/extract.tcl $(SETTINGS_FILES) $(SDC_FILES),close_reroute_opens))
$(eval $(call stamp,finish,flow/finish.tcl $(SETTINGS_FILES),close_report))
$(eval $(call stamp,gds,flow/density_fill.py,finish))

.PHONY: spares cts global-route route eco finish gds lef lib netlist spef sdc lvs-netlist views final-image

spares: $(FLOW_DIR)/3_4_spares.odb
$(FLOW_DIR)/3_4_spares.odb: $(call changed,spares) | $(FLOW_DIR)/3_place.odb
	$(call record_start,spares)
	$(call run_stage,spares,3_4_spares)
	$(call record_end,spares)

cts: $(FLOW_DIR)/4_cts.odb
$(FLOW_DIR)/4_cts.odb: $(call changed,cts) | $(FLOW_DIR)/3_4_spares.odb
	$(call record_start,cts)
	$(call run_stage,cts,4_cts)
	$(call record_end,cts)

global-route: $(FLOW_DIR)/5_1_grt.odb
$(FLOW_DIR)/5_1_grt.odb: $(call changed,grt) | $(FLOW_DIR)/4_cts.odb
	$(call record_start,grt)
	$(call run_stage,global_route,5_1_grt)
	$(call record_end,grt)

route: $(FLOW_DIR)/5_2_route.odb
$(FLOW_DIR)/5_2_route.odb: $(call changed,drt) | $(FLOW_DIR)/5_1_grt.odb
	$(call record_start,drt)
	$(call run_stage,detail_route,5_2_route)
	$(call record_end,drt)

# ECO
# Design, setup and hold repair on the extracted routed wires, and a new route of the changed nets.
eco: $(FLOW_DIR)/5_3_eco.odb
$(FLOW_DIR)/5_2_route_slow.spef: private export EXTRACT_STAGE = 5_2_route
$(FLOW_DIR)/5_2_route_slow.spef: $(call changed,extract) | $(FLOW_DIR)/5_2_route.odb
	$(call record_start,extract)
	$(call run_stage,extract,5_2_extract)
	$(call record_end,extract)

$(FLOW_DIR)/5_3_eco.odb: $(call changed,eco) | $(FLOW_DIR)/5_2_route_slow.spef
	$(call record_start,eco)
	$(call run_stage,eco,5_3_eco)
	$(call record_end,eco)

# The detailed router can leave nets in pieces without a violation (run 011): the open check
# finds them in the extracted wires, they are routed again, and a second check stops the flow if
# any is still open. The stage variables are private, because a target's variables also reach the
# stages built for it: from an empty folder the first check took OPENS_FATAL from the second and
# stopped the flow on the nets it is there to list (run 017).
$(FLOW_DIR)/reports/5_3_eco_opens.txt: private export EXTRACT_STAGE = 5_3_eco
$(FLOW_DIR)/reports/5_3_eco_opens.txt: $(call changed,eco_opens) | $(FLOW_DIR)/5_3_eco.odb
	$(call record_start,eco_opens)
	$(call run_stage,open_check,5_3_open_check)
	@# The list mixes database names (nets without wire) with the timer's names (nets in pieces),
	@# which leave the brackets of bus nets unescaped; the reroute looks the nets up in the
	@# database, so every name is written as the database writes it (run 017: the hit nets).
	sed -i -e 's/\\\[/[/g' -e 's/\\\]/]/g' -e 's/\[/\\[/g' -e 's/\]/\\]/g' $@
	$(call record_end,eco_opens)

$(FLOW_DIR)/5_4_reroute.odb: $(call changed,reroute) | $(FLOW_DIR)/reports/5_3_eco_opens.txt
	$(call record_start,reroute)
	$(call run_stage,reroute,5_4_reroute)
	$(call reroute_rounds,5_4_reroute)
	$(call record_end,reroute)

$(FLOW_DIR)/reports/5_4_reroute_opens.txt: private export EXTRACT_STAGE = 5_4_reroute
$(FLOW_DIR)/reports/5_4_reroute_opens.txt: private export OPENS_FATAL = 1
$(FLOW_DIR)/reports/5_4_reroute_opens.txt: $(call changed,reroute_opens) | $(FLOW_DIR)/5_4_reroute.odb
	$(call record_start,reroute_opens)
	$(call run_stage,open_check,5_4_open_check)
	$(call record_end,reroute_opens)

$(FLOW_DIR)/reports/5_3_eco_after.rpt: private export EXTRACT_STAGE = 5_4_reroute
$(FLOW_DIR)/reports/5_3_eco_after.rpt: $(call changed,eco_report) | $(FLOW_DIR)/reports/5_4_reroute_opens.txt
	$(call record_start,eco_report)
	$(call run_stage,eco_report,5_3_eco_report)
	$(call record_end,eco_report)

# SETUP ECO
# Resizing and pin swaps on the extracted route of the ECO, for the paths that its route left below
# the setup margin, then the open check again, which stops the flow on any open net.
$(FLOW_DIR)/5_5_setup.odb: $(call changed,setup_eco) | $(FLOW_DIR)/reports/5_3_eco_after.rpt
	$(call record_start,setup_eco)
	$(call run_stage,setup_eco,5_5_setup)
	$(call record_end,setup_eco)

# The setup ECO's route can leave nets in pieces as the ECO's did (run 025: the register tree's tap
# net, clock_trunk_3_clock), so its open nets are routed again in the same way, and the second
# check stops the flow.
$(FLOW_DIR)/reports/5_5_setup_opens.txt: private export EXTRACT_STAGE = 5_5_setup
$(FLOW_DIR)/reports/5_5_setup_opens.txt: $(call changed,setup_opens) | $(FLOW_DIR)/5_5_setup.odb
	$(call record_start,setup_opens)
	$(call run_stage,open_check,5_5_open_check)
	sed -i -e 's/\\\[/[/g' -e 's/\\\]/]/g' -e 's/\[/\\[/g' -e 's/\]/\\]/g' $@
	$(call record_end,setup_opens)

$(FLOW_DIR)/5_6_setup_reroute.odb: private export REROUTE_FROM = 5_5_setup
$(FLOW_DIR)/5_6_setup_reroute.odb: private export REROUTE_TO = 5_6_setup_reroute
$(FLOW_DIR)/5_6_setup_reroute.odb: $(call changed,setup_reroute) | $(FLOW_DIR)/reports/5_5_setup_opens.txt
	$(call record_start,setup_reroute)
	$(call run_stage,reroute,5_6_setup_reroute)
	$(call reroute_rounds,5_6_setup_reroute)
	$(call record_end,setup_reroute)

$(FLOW_DIR)/reports/5_6_setup_reroute_opens.txt: private export EXTRACT_STAGE = 5_6_setup_reroute
$(FLOW_DIR)/reports/5_6_setup_reroute_opens.txt: private export OPENS_FATAL = 1
$(FLOW_DIR)/reports/5_6_setup_reroute_opens.txt: $(call changed,setup_reroute_opens) | $(FLOW_DIR)/5_6_setup_reroute.odb
	$(call record_start,setup_reroute_opens)
	$(call run_stage,open_check,5_6_open_check)
	$(call record_end,setup_reroute_opens)

$(FLOW_DIR)/reports/5_5_setup_after.rpt: private export EXTRACT_STAGE = 5_6_setup_reroute
$(FLOW_DIR)/reports/5_5_setup_after.rpt: $(call changed,setup_report) | $(FLOW_DIR)/reports/5_6_setup_reroute_opens.txt
	$(call record_start,setup_report)
	$(call run_stage,setup_report,5_5_setup_report)
	$(call record_end,setup_report)

# CLOSING ECO
# Setup repair at the slow corner alone, in the functional mode as sign-off holds it, and the
# electrical pass in the functional and the test modes, on the setup ECO's extracted route; then
# the open checks and reroute as after the setup ECO, and the report on the new extraction.
$(FLOW_DIR)/5_7_close.odb: private export CLOSE_FROM = 5_6_setup_reroute
$(FLOW_DIR)/5_7_close.odb: private export CLOSE_TO = 5_7_close
$(FLOW_DIR)/5_7_close.odb: $(call changed,close_eco) | $(FLOW_DIR)/reports/5_5_setup_after.rpt
	$(call record_start,close_eco)
	$(call run_stage,close_eco,5_7_close)
	$(call record_end,close_eco)

$(FLOW_DIR)/reports/5_7_close_opens.txt: private export EXTRACT_STAGE = 5_7_close
$(FLOW_DIR)/reports/5_7_close_opens.txt: $(call changed,close_opens) | $(FLOW_DIR)/5_7_close.odb
	$(call record_start,close_opens)
	$(call run_stage,open_check,5_7_open_check)
	sed -i -e 's/\\\[/[/g' -e 's/\\\]/]/g' -e 's/\[/\\[/g' -e 's/\]/\\]/g' $@
	$(call record_end,close_opens)

$(FLOW_DIR)/5_8_close_reroute.odb: private export REROUTE_FROM = 5_7_close
$(FLOW_DIR)/5_8_close_reroute.odb: private export REROUTE_TO = 5_8_close_reroute
$(FLOW_DIR)/5_8_close_reroute.odb: $(call changed,close_reroute) | $(FLOW_DIR)/reports/5_7_close_opens.txt
	$(call record_start,close_reroute)
	$(call run_stage,reroute,5_8_close_reroute)
	$(call reroute_rounds,5_8_close_reroute)
	$(call record_end,close_reroute)

$(FLOW_DIR)/reports/5_8_close_reroute_opens.txt: private export EXTRACT_STAGE = 5_8_close_reroute
$(FLOW_DIR)/reports/5_8_close_reroute_opens.txt: private export OPENS_FATAL = 1
$(FLOW_DIR)/reports/5_8_close_reroute_opens.txt: $(call changed,close_reroute_opens) | $(FLOW_DIR)/5_8_close_reroute.odb
	$(call record_start,close_reroute_opens)
	$(call run_stage,open_check,5_8_open_check)
	$(call record_end,close_reroute_opens)

$(FLOW_DIR)/reports/5_7_close_after.rpt: private export EXTRACT_STAGE = 5_8_close_reroute
$(FLOW_DIR)/reports/5_7_close_after.rpt: $(call changed,close_report) | $(FLOW_DIR)/reports/5_8_close_reroute_opens.txt
	$(call record_start,close_report)
	$(call run_stage,close_report,5_7_close_report)
	$(call record_end,close_report)

# FINISH
# Fill cells and the final netlist come from OpenROAD. KLayout then streams the DEF with the cell,
# pad and SRAM layouts and the seal ring, and adds the density fill.
KLAYOUT_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
CELL_GDS = $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds \
           $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_io.gds \
           $(FLOW_HOME)/platforms/ihp-sg13g2/gds/bondpad_70x70.gds \
           $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_1024x32_c2_bm_bist.gds
export GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

finish: final
$(FLOW_DIR)/6_final.odb: private export FINISH_FROM = 5_8_close_reroute
$(FLOW_DIR)/6_final.odb: $(call changed,finish) | $(FLOW_DIR)/reports/5_7_close_after.rpt
	$(call record_start,finish)
	$(call run_stage,finish,6_final)
	$(call record_end,finish)

# Streams $(1)/$(2).def with the cell, pad and SRAM layouts and the seal ring into $(1)/$(2).gds,
# with the density fill.
define stream_gds
	@mkdir -p $(1)/logs
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt \
	  --output $(1)/klayout.lyt --lef-files $(LAYOUT_LEFS) --reference-dir $(abspath $(1)) \
	  --map-files $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map > $(1)/logs/$(2)_klayout_tech.log 2>&1
	@# sealring.py takes the die height as its width.
	die=($$(awk '/^DIEAREA/ {print $$7 / 1000, $$8 / 1000; exit}' $(1)/$(2).def)); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_DIR) klayout -n sg13g2 -zz -r $(KLAYOUT_DIR)/tech/scripts/sealring.py \
	  -rd width=$${die[1]} -rd height=$${die[0]} -rd output=$(abspath $(1))/sealring.gds \
	  > $(1)/logs/$(2)_sealring.log 2>&1
	klayout -zz -rd design_name=prinia_tdc -rd in_def=$(1)/$(2).def -rd in_files="$(CELL_GDS)" \
	  -rd seal_file=$(1)/sealring.gds -rd out_file=$(1)/$(2)_merged.gds \
	  -rd tech_file=$(1)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(1)/logs/$(2)_merge.log 2>&1 || { tail -20 $(1)/logs/$(2)_merge.log; exit 1; }
	klayout -zz -rd input=$(1)/$(2)_merged.gds -rd output=$(1)/$(2).gds \
	  -r flow/density_fill.py > $(1)/logs/$(2)_fill.log 2>&1 || { tail -20 $(1)/logs/$(2)_fill.log; exit 1; }
endef

$(FLOW_DIR)/6_final.gds: $(call changed,gds) | $(FLOW_DIR)/6_final.odb
	$(call record_start,gds)
	$(call stream_gds,$(FLOW_DIR),6_final)
	$(call record_end,gds)

# The routed layout, with the signal layers drawn over the placement.
$(eval $(call stamp,final_image,flow/layout_image.py,finish))
final-image: $(FLOW_DIR)/6_final.png
$(FLOW_DIR)/6_final.png: $(call changed,final_image) | $(FLOW_DIR)/6_final.odb
	$(call record_start,final_image)
	@mkdir -p $(FLOW_DIR)/logs
	IMAGE_DEF=$(FLOW_DIR)/6_final.def IMAGE_LEFS="$(LAYOUT_LEFS)" IMAGE_PNG=$(abspath $@) \
	  IMAGE_LAYERS="Metal2:#c0c0c0 Metal3:#a0d0a0 Metal4:#d0a0d0" \
	  klayout -zz -r flow/layout_image.py > $(FLOW_DIR)/logs/6_final_image.log 2>&1
	$(call record_end,final_image)

# The names that the sign-off configuration and our own checks read. A link is made only where it
# is missing, so a finished folder plans nothing here.
.PHONY: final
final: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.v
$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.v: | $(FLOW_DIR)/6_final.gds
	ln -sf 6_final$(suffix $@) $@

# HAND-OFF VIEWS
# Each view is written from whatever 6_final.odb exists, without rebuilding it. The SDC views
# are the sign-off modes, so scan_en is held as sign-off holds it.
VIEW_RUN = env -u SCAN_EN_FREE $(OPENROAD) flow/views.tcl
views: gds lef lib netlist spef sdc lvs-netlist

gds: $(FLOW_DIR)/6_final.gds

netlist: | $(FLOW_DIR)/6_final.odb
	@ls -l $(FLOW_DIR)/6_final.v

lef: | $(FLOW_DIR)/6_final.odb
	@mkdir -p $(FLOW_DIR)/logs
	VIEW=lef $(VIEW_RUN) > $(FLOW_DIR)/logs/view_lef.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/view_lef.log; exit 1; }

lib: | $(FLOW_DIR)/6_final.odb
	@mkdir -p $(FLOW_DIR)/logs
	@for corner in slow typ fast; do for attempt in 1 2; do \
	  VIEW=lib CORNER=$$corner $(VIEW_RUN) > $(FLOW_DIR)/logs/view_lib_$$corner.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/view_lib_$$corner.log; exit 1; }; \
	  python3 flow/check_lib.py $(FLOW_DIR)/views/prinia_tdc_$$corner.lib && break; \
	  if [ $$attempt = 2 ]; then exit 1; fi; echo "writing the $$corner model again"; \
	done; done

# The model check must fail a model with one table of 6.2e25 (tests/cases/garbage_model.lib).
.PHONY: check-lib-fails
check-lib-fails:
	@python3 flow/check_lib.py tests/cases/garbage_model.lib > build/check_lib_fails.log 2>&1; status=$$?; \
	cat build/check_lib_fails.log; \
	if [ $$status -eq 0 ] || ! grep -q "not finite or over" build/check_lib_fails.log; then \
	  echo "the model check did not fail garbage_model as it should"; exit 1; fi; \
	echo "the model check failed garbage_model as expected"

spef: | $(FLOW_DIR)/6_final.odb
	@mkdir -p $(FLOW_DIR)/logs
	VIEW=spef $(VIEW_RUN) > $(FLOW_DIR)/logs/view_spef.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/view_spef.log; exit 1; }

sdc: | $(FLOW_DIR)/6_final.odb
	@mkdir -p $(FLOW_DIR)/logs
	@for mode in func shift capture bist; do \
	  VIEW=sdc MODE=$$mode $(VIEW_RUN) > $(FLOW_DIR)/logs/view_sdc_$$mode.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/view_sdc_$$mode.log; exit 1; }; \
	done

lvs-netlist: | $(FLOW_DIR)/6_final.odb
	@mkdir -p $(FLOW_DIR)/logs
	VIEW=lvs $(VIEW_RUN) > $(FLOW_DIR)/logs/view_lvs.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/view_lvs.log; exit 1; }
