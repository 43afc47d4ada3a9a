ECO_DIR ?= build/eco
ECO_SDC = eco/capture_scan_enable.sdc
ECO_CORNERS = slow typ fast
CORNER_NAMES = slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C

.PHONY: eco-scan-enable eco-final eco-misses-before eco-misses-after

# RELEASE 1.1: SCAN-ENABLE TREE
# A metal-only ECO on the final database of release 1.0, which the flow in FLOW_DIR rebuilds. Its
# parts run in ECO_DIR: extraction of the start, the miss list at every corner with scan_en free,
# the splits on spare buffers and the route of the changed nets, then extraction, the open check
# and the miss list again, which must be empty.
$(call stamp,eco_scan,eco/scan_enable.tcl eco/misses.tcl $(ECO_SDC) flow/extract.tcl flow/opens.tcl \
  flow/open_check.tcl flow/checks/corner.tcl $(SETTINGS_FILES) $(SDC_FILES),finish)

eco-scan-enable: $(ECO_DIR)/6_1_eco.gds

$(ECO_DIR)/6_final.odb: $(FLOW_DIR)/6_final.odb
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	ln -sf $(abspath $<) $@

# Extracted parasitics of a stage in ECO_DIR, one SPEF a corner under the names that
# flow/checks/corner.tcl reads. The typical corner is the nominal extraction.
define eco_extract
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports $(ECO_DIR)/spef_$(1)
	@start=$$(date +%s); \
	FLOW_DIR=$(ECO_DIR) EXTRACT_STAGE=$(1) $(if $(2),OPENS_FATAL=1) $(OPENROAD) flow/open_check.tcl \
	  > $(ECO_DIR)/logs/$(1)_extract.log 2>&1 || { tail -20 $(ECO_DIR)/logs/$(1)_extract.log; exit 1; }; \
	echo "$(1)_extract $$(( $$(date +%s) - start )) s" | tee -a $(ECO_DIR)/logs/stage_times.txt
	sed "s/^\*C_UNIT 1.12 PF/*C_UNIT 1 PF/" $(ECO_DIR)/$(1)_slow.spef > $(ECO_DIR)/spef_$(1)/typ_1p20V_25C.spef
	grep -q "^\*C_UNIT 1 PF" $(ECO_DIR)/spef_$(1)/typ_1p20V_25C.spef
	ln -sf ../$(1)_slow.spef $(ECO_DIR)/spef_$(1)/slow_1p08V_125C.spef
	ln -sf ../$(1)_fast.spef $(ECO_DIR)/spef_$(1)/fast_1p32V_m40C.spef
endef

# The miss list of a stage at every corner; $(2) set makes any miss fail.
define eco_misses
	@status=0; for corner in $(ECO_CORNERS); do \
	  CORNER=$$corner CHECK_DB=$(ECO_DIR)/$(1).odb SPEF_DIR=$(ECO_DIR)/spef_$(1) MODE_SDC=$(ECO_SDC) \
	    MISS_FILE=$(ECO_DIR)/reports/$(1)_misses_$$corner.tsv $(if $(2),MISSES_FATAL=1) \
	    $(OPENROAD) eco/misses.tcl > $(ECO_DIR)/reports/$(1)_misses_$$corner.log 2>&1 || status=1; \
	  grep -aE "^(corner|tree|worst|latest|hold|over|misses|PASS|FAIL)" $(ECO_DIR)/reports/$(1)_misses_$$corner.log; \
	  grep -aqE "^(PASS|FAIL)" $(ECO_DIR)/reports/$(1)_misses_$$corner.log || { tail -5 $(ECO_DIR)/reports/$(1)_misses_$$corner.log; status=1; }; \
	done; exit $$status
endef

$(ECO_DIR)/6_final_slow.spef: $(HASH_DIR)/eco_scan.sha $(ECO_DIR)/6_final.odb
	$(call eco_extract,6_final,)

$(ECO_DIR)/reports/6_final_misses.done: $(ECO_DIR)/6_final_slow.spef
	$(call eco_misses,6_final,)
	touch $@

$(ECO_DIR)/6_1_eco.odb: $(ECO_DIR)/reports/6_final_misses.done
	@start=$$(date +%s); \
	ECO_DIR=$(ECO_DIR) MISS_FILES="$(foreach corner,$(ECO_CORNERS),$(ECO_DIR)/reports/6_final_misses_$(corner).tsv)" \
	  $(OPENROAD) eco/scan_enable.tcl > $(ECO_DIR)/logs/6_1_eco.log 2>&1 || { tail -20 $(ECO_DIR)/logs/6_1_eco.log; exit 1; }; \
	echo "6_1_eco $$(( $$(date +%s) - start )) s" | tee -a $(ECO_DIR)/logs/stage_times.txt
	@grep -aE "^(nets with|hold|split|spare cells|nets routed|antenna)" $(ECO_DIR)/logs/6_1_eco.log

$(ECO_DIR)/6_1_eco_slow.spef: $(ECO_DIR)/6_1_eco.odb
	$(call eco_extract,6_1_eco,fatal)

$(ECO_DIR)/reports/6_1_eco_misses.done: $(ECO_DIR)/6_1_eco_slow.spef
	$(call eco_misses,6_1_eco,fatal)
	touch $@

$(ECO_DIR)/6_1_eco.gds: $(ECO_DIR)/reports/6_1_eco_misses.done flow/density_fill.py
	$(call stream_gds,$(ECO_DIR),6_1_eco)

eco-misses-before: $(ECO_DIR)/reports/6_final_misses.done
eco-misses-after: $(ECO_DIR)/reports/6_1_eco_misses.done

# Slew and capacitance of the tree against their limits before and after the ECO, at every corner,
# for the run record (eco/tree_margins.tcl; a report that judges nothing, and fails when it
# cannot read the tree).
.PHONY: eco-margins
eco-margins: $(ECO_DIR)/reports/6_1_eco_misses.done
	@status=0; for stage in 6_final 6_1_eco; do for corner in $(ECO_CORNERS); do \
	  CORNER=$$corner CHECK_DB=$(ECO_DIR)/$$stage.odb SPEF_DIR=$(ECO_DIR)/spef_$$stage MODE_SDC=$(ECO_SDC) \
	    $(OPENROAD) eco/tree_margins.tcl > $(ECO_DIR)/reports/$${stage}_margins_$$corner.log 2>&1 || status=1; \
	  echo "$$stage:"; grep -aE "^(tree (slew|capacitance)|FAIL)" $(ECO_DIR)/reports/$${stage}_margins_$$corner.log; \
	  grep -aq "^PASS: margins" $(ECO_DIR)/reports/$${stage}_margins_$$corner.log || status=1; \
	done; done; exit $$status

# Picture of the ECO for the run record (eco/eco_image.py): wires added (red) and removed (blue)
# against the release 1.0 database, over the cell outlines, and the spare cells that the ECO's log
# names as taken in orange. The window holds the four spare groups at the scan_en pad and the
# tree's first buffer; differences elsewhere (nets that the router changed) are printed with
# their box. When the ECO took no cell, no cell is drawn in orange.
ECO_IMAGE_WINDOW ?= 520 250 1220 600
.PHONY: eco-image
eco-image: $(ECO_DIR)/6_1_eco.gds
	taken=$$(grep -a "^spare cells taken:" $(ECO_DIR)/logs/6_1_eco.log | cut -d" " -f5- | tr " " "|"); \
	IMAGE_LEFS="$(LAYOUT_LEFS)" IMAGE_PNG=$(abspath $(ECO_DIR))/eco.png ECO_WINDOW="$(ECO_IMAGE_WINDOW)" \
	  ECO_START_DEF=$(FLOW_DIR)/6_final.def ECO_FINAL_DEF=$(ECO_DIR)/6_1_eco.def ECO_TAKEN="^($$taken)$$" \
	  klayout -zz -r eco/eco_image.py > $(ECO_DIR)/logs/eco_image.log 2>&1 || { tail -5 $(ECO_DIR)/logs/eco_image.log; exit 1; }
	@grep -aE "^(differences|taken|window|written)" $(ECO_DIR)/logs/eco_image.log

# The names that our own checks read, as for the flow's final stage.
eco-final: $(ECO_DIR)/6_1_eco.gds
	ln -sf 6_1_eco.odb $(ECO_DIR)/final.odb
	ln -sf 6_1_eco.gds $(ECO_DIR)/final.gds
	ln -sf 6_1_eco.v $(ECO_DIR)/final.v
	ln -sf 6_1_eco.def $(ECO_DIR)/final.def

# HAND-OFF VIEWS OF RELEASE 1.1
# As make views, from the ECO's database into ECO_DIR/views, with the ECO's capture mode.
ECO_VIEW_RUN = env -u SCAN_EN_FREE FLOW_DIR=$(ECO_DIR) VIEW_STAGE=6_1_eco $$extra $(OPENROAD) flow/views.tcl
.PHONY: eco-views
eco-views: | $(ECO_DIR)/6_1_eco.gds
	VIEW=lef $(ECO_VIEW_RUN) > $(ECO_DIR)/logs/view_lef.log 2>&1 || { tail -20 $(ECO_DIR)/logs/view_lef.log; exit 1; }
	@for corner in slow typ fast; do for attempt in 1 2; do \
	  VIEW=lib CORNER=$$corner $(ECO_VIEW_RUN) > $(ECO_DIR)/logs/view_lib_$$corner.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/logs/view_lib_$$corner.log; exit 1; }; \
	  python3 flow/check_lib.py $(ECO_DIR)/views/prinia_tdc_$$corner.lib && break; \
	  if [ $$attempt = 2 ]; then exit 1; fi; echo "writing the $$corner model again"; \
	done; done
	VIEW=spef $(ECO_VIEW_RUN) > $(ECO_DIR)/logs/view_spef.log 2>&1 || { tail -20 $(ECO_DIR)/logs/view_spef.log; exit 1; }
	@for mode in func shift capture bist; do \
	  extra=; if [ $$mode = capture ]; then extra=VIEW_SDC=$(ECO_SDC); fi; \
	  VIEW=sdc MODE=$$mode $(ECO_VIEW_RUN) > $(ECO_DIR)/logs/view_sdc_$$mode.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/logs/view_sdc_$$mode.log; exit 1; }; \
	done
	VIEW=lvs $(ECO_VIEW_RUN) > $(ECO_DIR)/logs/view_lvs.log 2>&1 || { tail -20 $(ECO_DIR)/logs/view_lvs.log; exit 1; }
	ls -l $(ECO_DIR)/views $(ECO_DIR)/6_1_eco.gds $(ECO_DIR)/6_1_eco.v

# BROKEN CASE
# Ten more scan-enable pins on one net of the tree must fail the miss list on fanout. The copy has
# no extracted parasitics of its own, so it is timed on the placement estimate.
.PHONY: eco-misses-fails
own-layout-checks-fail: eco-misses-fails
eco-misses-fails: $(OWN_DIR)/tests/overloaded_scan_enable.odb
	@if CORNER=slow CHECK_DB=$< PARASITICS=estimate MODE_SDC=$(ECO_SDC) MISSES_FATAL=1 $(CHECK_OPENROAD) eco/misses.tcl \
	  > $(OWN_DIR)/tests/overloaded_scan_enable_misses.log 2>&1; then \
	  echo "the miss list passed the broken copy overloaded_scan_enable"; exit 1; fi
	@grep -aE "^over: fanout" $(OWN_DIR)/tests/overloaded_scan_enable_misses.log
	@grep -aqE "^FAIL.*misses on the scan-enable tree" $(OWN_DIR)/tests/overloaded_scan_enable_misses.log \
	  || { echo "the miss list failed overloaded_scan_enable for another reason"; exit 1; }
	@echo "the miss list failed overloaded_scan_enable as expected"
