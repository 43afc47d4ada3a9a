SHELL := /bin/bash
FLOW_DIR ?= build/flow
OWNSIM_DIR ?= build/ownsim
OWNSIM_NETLIST ?= $(OWNSIM_DIR)/placed.v
CHAIN_LOG ?= $(FLOW_DIR)/logs/3_3_scan.log
export CHAIN_LOG

.PHONY: own-sims scan-sim scan-sim-fails reset-x-sim reset-x-sim-fails reset-x-netlist-sim bist-sim bist-sim-fails \
        bist-drops-sim bist-drops-sim-fails

own-sims: scan-sim reset-x-sim reset-x-netlist-sim bist-sim scan-sim-fails reset-x-sim-fails bist-sim-fails \
          fifo-latency-sim half-wrap-sim-fails bist-drops-sim bist-drops-sim-fails

# NETLIST
# Until the flow writes its final netlist, the placed and stitched database stands in for it.
$(OWNSIM_DIR)/placed.v: $(FLOW_DIR)/3_place.odb
	@mkdir -p $(@D)
	openroad -no_init -exit -threads 4 <(echo "read_db $<; write_verilog $@") > $(OWNSIM_DIR)/placed_v.log 2>&1

# SCAN SHIFT
scan-sim: $(OWNSIM_NETLIST)
	bash scripts/scan_shift_sim.sh $(OWNSIM_NETLIST) $(OWNSIM_DIR)/scan

scan-sim-fails: $(OWNSIM_NETLIST)
	@if bash scripts/scan_shift_sim.sh $(OWNSIM_NETLIST) $(OWNSIM_DIR)/scan_stuck +stuck_chain=2 \
	     > $(OWNSIM_DIR)/scan_stuck.out 2>&1; then \
	  echo "stuck scan_in2: scan check passed"; exit 1; fi
	@grep -q "^chain 2: pattern never arrived" $(OWNSIM_DIR)/scan_stuck/scan.log \
	  || { echo "stuck scan_in2: failed for another reason"; exit 1; }
	@grep "^chain 2:" $(OWNSIM_DIR)/scan_stuck/scan.log
	@echo "stuck scan_in2: failed as expected"
	python3 tests/cases/swap_scan_inputs.py $(OWNSIM_NETLIST) $(OWNSIM_DIR)/swapped.v --chain 1
	@if bash scripts/scan_shift_sim.sh $(OWNSIM_DIR)/swapped.v $(OWNSIM_DIR)/scan_swapped \
	     > $(OWNSIM_DIR)/scan_swapped.out 2>&1; then \
	  echo "swapped scan inputs: scan check passed"; exit 1; fi
	@grep -q "^chain 1: pattern arrived after [0-9]* shifts, stitched length" $(OWNSIM_DIR)/scan_swapped/scan.log \
	  || { echo "swapped scan inputs: failed for another reason"; exit 1; }
	@grep "^chain 1:" $(OWNSIM_DIR)/scan_swapped/scan.log
	@grep -q "^SCAN FAIL: chain 1 traced through" $(OWNSIM_DIR)/scan_swapped.out \
	  || { echo "swapped scan inputs: structural trace passed"; exit 1; }
	@grep "^SCAN FAIL: chain 1 traced through" $(OWNSIM_DIR)/scan_swapped.out
	@echo "swapped scan inputs: failed as expected"

# RESET TO KNOWN OUTPUTS
reset-x-sim:
	bash scripts/reset_x_sim.sh $(OWNSIM_DIR)/reset_x

reset-x-sim-fails:
	@if bash scripts/reset_x_sim.sh $(OWNSIM_DIR)/reset_x_patched tests/cases/mbist_done_no_reset.patch \
	     > $(OWNSIM_DIR)/reset_x_patched.out 2>&1; then \
	  echo "bist_done without reset: reset check passed"; exit 1; fi
	@grep -q "unknown at .*bist_done" $(OWNSIM_DIR)/reset_x_patched/reset_x.log \
	  || { echo "bist_done without reset: failed for another reason"; exit 1; }
	@grep -m 2 "unknown at" $(OWNSIM_DIR)/reset_x_patched/reset_x.log
	@echo "bist_done without reset: failed as expected"

# The same bench on the netlist, where flops without reset stay unknown until clocked.
reset-x-netlist-sim: $(OWNSIM_NETLIST)
	RESET_X_NETLIST=$(OWNSIM_NETLIST) bash scripts/reset_x_sim.sh $(OWNSIM_DIR)/reset_x_netlist

# MEMORY TEST
bist-sim: $(OWNSIM_NETLIST)
	bash scripts/bist_sim.sh $(OWNSIM_NETLIST) $(OWNSIM_DIR)/bist

# SRAM 5 gets a stuck cell. The good-memory run must fail, and the run that expects that
# SRAM's flag must pass.
bist-sim-fails: $(OWNSIM_NETLIST)
	@if SRAM_MODEL=tests/cases/sram_stuck_bit.v bash scripts/bist_sim.sh $(OWNSIM_NETLIST) \
	     $(OWNSIM_DIR)/bist_stuck +stuck_sram=5 > $(OWNSIM_DIR)/bist_stuck.out 2>&1; then \
	  echo "stuck SRAM cell: memory test passed"; exit 1; fi
	@grep -q "bist_fail 1" $(OWNSIM_DIR)/bist_stuck/bist.log \
	  || { echo "stuck SRAM cell: failed for another reason"; exit 1; }
	@grep "STATUS" $(OWNSIM_DIR)/bist_stuck/bist.log
	@echo "stuck SRAM cell: failed as expected"
	SRAM_MODEL=tests/cases/sram_stuck_bit.v bash scripts/bist_sim.sh $(OWNSIM_NETLIST) \
	  $(OWNSIM_DIR)/bist_flagged +stuck_sram=5 +faulty_sram=5

# DROPS DURING THE MEMORY TEST
# Hits on every channel while the test runs, then every channel's drop counters and FIFO level over
# SPI. BIST_DROPS_RTL names a folder that holds another copy of rtl/.
BIST_DROPS_DIR ?= build/bist_drops
BIST_DROPS_RTL ?= .

bist-drops-sim:
	RTL_ROOT=$(BIST_DROPS_RTL) bash scripts/bist_drops_sim.sh $(BIST_DROPS_DIR)/plain

# The full-drop counters of this copy stay closed while the test holds the FIFOs, so every channel
# must read FULL_DROPS short, with its dead-time drops and FIFO level still right.
bist-drops-sim-fails:
	@mkdir -p $(BIST_DROPS_DIR)
	@if RTL_ROOT=$(BIST_DROPS_RTL) bash scripts/bist_drops_sim.sh $(BIST_DROPS_DIR)/held_count \
	     tests/cases/full_drops_held_in_bist.patch > $(BIST_DROPS_DIR)/held_count.out 2>&1; then \
	  echo "full drops held during the memory test: drop check passed"; exit 1; fi
	@test "$$(grep -c '^channel .*wrong: FULL_DROPS$$' $(BIST_DROPS_DIR)/held_count/bist_drops.log 2>/dev/null)" = 16 \
	  || { echo "full drops held during the memory test: failed for another reason"; \
	       tail -n 5 $(BIST_DROPS_DIR)/held_count.out; exit 1; }
	@grep -m 3 "^channel .*wrong: FULL_DROPS" $(BIST_DROPS_DIR)/held_count/bist_drops.log
	@echo "full drops held during the memory test: failed as expected"

# BENCH BUILT OUTSIDE SIGN-OFF
# The sign-off bench may not reach inside the design, so checks that need an internal signal bind a
# probe into their own build of the same bench. BENCH_TESTS names the tests of bench-run, and BENCH_RTL
# a folder that holds another copy of rtl/.
.PHONY: bench-run fifo-latency-sim half-wrap-sim-fails

BENCH_DIR ?= build/bench_direct
BENCH_TESTS ?= saturation,short_pulses
BENCH_RTL ?= .
HALF_WRAP_MESSAGE ?= head is half a wrap old
SRAM_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
DESIGN_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
VERILATOR_BENCH = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN -DFUNCTIONAL \
  --x-initial unique --x-assign unique -j 8 --top-module prinia_tdc_tb -o bench

# $(1) build folder, $(2) folder that holds rtl/, $(3) further files
define build_bench
	@mkdir -p $(1)
	python3 scripts/icarus_sources.py cells --kit $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v \
	  --own sim/*.v --out $(1)/cells.v > $(1)/cells.log
	$(VERILATOR_BENCH) --Mdir $(1)/obj sim/*.v -v $(1)/cells.v tests/cases/pad_models.v \
	  $(SRAM_VERILOG)/RM_IHPSG13_2P_1024x32_c2_bm_bist.v $(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	  $(addprefix $(2)/,$(DESIGN_FILES)) tb/prinia_tdc_tb.sv $(3) > $(1)/build.log 2>&1 \
	  || { grep -m 20 "%Error" $(1)/build.log; exit 1; }
endef

bench-run:
	$(call build_bench,$(BENCH_DIR)/plain,$(BENCH_RTL),)
	$(BENCH_DIR)/plain/obj/bench +test=$(BENCH_TESTS) +period_ns=10 | tee $(BENCH_DIR)/plain/run.log
	@tail -n 1 $(BENCH_DIR)/plain/run.log | grep -qx "BENCH PASS"

# FALLING EDGE TO SRAM WRITE
# Pulses at every phase, each falling edge timed to the write of its word in the SRAM. The short pulse
# test leaves SRAM pairs 0 and 2 out, so the phase sweep over all channels runs first.
fifo-latency-sim:
	$(call build_bench,$(BENCH_DIR)/latency,$(BENCH_RTL),tests/cases/fifo_write_probe.sv)
	$(BENCH_DIR)/latency/obj/bench +test=phase,short_pulses +fifo_latency +period_ns=10 > $(BENCH_DIR)/latency/run.log
	@grep "^fifo latency:\|^FIFO LATENCY\|^BENCH" $(BENCH_DIR)/latency/run.log
	@grep -qx "BENCH PASS" $(BENCH_DIR)/latency/run.log
	@grep -q "^FIFO LATENCY PASS" $(BENCH_DIR)/latency/run.log

# HALF-WRAP ASSERTION
# Odd channels never drop their expired heads in this copy, so the 400 us stall must trip the
# merger's half-wrap assertion.
half-wrap-sim-fails:
	rm -rf $(BENCH_DIR)/odd_no_drop/patched
	mkdir -p $(BENCH_DIR)/odd_no_drop/patched
	cp -r rtl $(BENCH_DIR)/odd_no_drop/patched/
	patch -p1 -d $(BENCH_DIR)/odd_no_drop/patched < tests/cases/merger_odd_never_drops.patch
	$(call build_bench,$(BENCH_DIR)/odd_no_drop,$(BENCH_DIR)/odd_no_drop/patched,)
	@if $(BENCH_DIR)/odd_no_drop/obj/bench +test=stall400 +period_ns=10 > $(BENCH_DIR)/odd_no_drop/run.log 2>&1 \
	     && tail -n 1 $(BENCH_DIR)/odd_no_drop/run.log | grep -qx "BENCH PASS"; then \
	  echo "odd channels without age drops: stall400 passed"; exit 1; fi
	@grep -q "$(HALF_WRAP_MESSAGE)" $(BENCH_DIR)/odd_no_drop/run.log \
	  || { echo "odd channels without age drops: failed for another reason"; tail -n 5 $(BENCH_DIR)/odd_no_drop/run.log; exit 1; }
	@grep -m 2 "$(HALF_WRAP_MESSAGE)" $(BENCH_DIR)/odd_no_drop/run.log
	@echo "odd channels without age drops: failed as expected"

# PIN-LEVEL BENCHES
# Own benches at the pins, each built with Verilator and --assert, so that the RTL's concurrent
# assertions are live. Each passes on rtl/ and fails on a copy with one repair taken back or one fault put in.
.PHONY: pin-benches pin-benches-fail ready-pattern-sim marker-reset-sim bist-start-sim bist-reset-sim \
        ready-pattern-sim-fails marker-reset-sim-fails bist-start-sim-fails bist-reset-sim-fails \
        bist-start-wait-count-sim-fails dead-drops-sim dead-drops-saturation-sim dead-drops-bit12-sim-fails \
        dead-drops-wrap-sim-fails edge-order-sim edge-order-by-state-sim-fails limit-close-sim \
        limit-close-unmended-sim-fails

pin-benches: ready-pattern-sim marker-reset-sim bist-start-sim bist-reset-sim dead-drops-sim dead-drops-saturation-sim \
             edge-order-sim limit-close-sim

pin-benches-fail: ready-pattern-sim-fails marker-reset-sim-fails bist-start-sim-fails bist-reset-sim-fails \
                  bist-start-wait-count-sim-fails dead-drops-bit12-sim-fails dead-drops-wrap-sim-fails \
                  edge-order-by-state-sim-fails limit-close-unmended-sim-fails

# READY PATTERNS
# Two ready edges in three at each phase, then an overload with out_ready low at random edges.
# READY_PATTERN_RTL names a folder that holds another copy of rtl/.
READY_PATTERN_DIR ?= build/ready_pattern
READY_PATTERN_RTL ?= .

ready-pattern-sim:
	RTL_ROOT=$(READY_PATTERN_RTL) bash scripts/pin_bench_sim.sh ready_pattern $(READY_PATTERN_DIR)/plain

# MARKERS ACROSS A SOFT RESET OR A MEMORY TEST
# out_ready falls around the first beat of a T0 or epoch marker, then a soft reset or a memory test
# starts. MARKER_RESET_RTL names a folder that holds another copy of rtl/.
MARKER_RESET_DIR ?= build/marker_reset
MARKER_RESET_RTL ?= .

marker-reset-sim:
	RTL_ROOT=$(MARKER_RESET_RTL) bash scripts/pin_bench_sim.sh marker_reset $(MARKER_RESET_DIR)/plain

# MEMORY TEST START AND RESET
# Both benches are built with Verilator and --assert, so the RTL's concurrent assertions are live.
# BIST_START_RTL and BIST_RESET_RTL name a folder that holds another copy of rtl/.
BIST_START_DIR ?= build/bist_start
BIST_START_RTL ?= .
BIST_RESET_DIR ?= build/bist_reset
BIST_RESET_RTL ?= .
BIST_RESET_SEED ?= 1

# A rising edge of bist_en in the first and in the second cycle after reset, at five delays each;
# starts after a completed test without a reset between (well after it, and first sampled one edge
# before, at and one edge after the edge at which bist_done rises), each of which must again end at
# E + 10,252, and an edge first sampled two edges before it, which must start nothing; and bist_en
# held high through reset or raised during it, which must start nothing.
bist-start-sim:
	RTL_ROOT=$(BIST_START_RTL) bash scripts/pin_bench_sim.sh bist_start $(BIST_START_DIR)/plain

# rst_n at the specification's minimum length in every phase of a test, then a new test and hits.
bist-reset-sim:
	RTL_ROOT=$(BIST_RESET_RTL) bash scripts/pin_bench_sim.sh bist_reset $(BIST_RESET_DIR)/plain "" +seed=$(BIST_RESET_SEED)

# DEAD-TIME DROPS
# Groups of one accepted pulse and 63 dropped ones at the full rate on every channel, then every
# DEAD_DROPS over SPI: 67 groups (4,221 drops, so bit 12 counts), and 1,041 groups (65,583 drops),
# where every counter must stop at 65,535. The short run is also one of sign-off's extra benches.
# DEAD_DROPS_RTL names a folder that holds another copy of rtl/.
DEAD_DROPS_DIR ?= build/dead_drops
comma := ,
DEAD_DROPS_RTL ?= .

dead-drops-sim:
	RTL_ROOT=$(DEAD_DROPS_RTL) bash scripts/pin_bench_sim.sh dead_drops $(DEAD_DROPS_DIR)/plain "" +groups=67

dead-drops-saturation-sim:
	RTL_ROOT=$(DEAD_DROPS_RTL) bash scripts/pin_bench_sim.sh dead_drops $(DEAD_DROPS_DIR)/saturation "" +groups=1041

# Each of these copies takes back one repair, so its bench must fail for the reason that the repair
# removed. $(1) target, $(2) script, $(3) build folder, $(4) patch, $(5) expected message
define expect_sim_failure
	@mkdir -p $(strip $(3))
	@if RTL_ROOT=. bash $(strip $(2)) $(strip $(3))/broken $(strip $(4)) > $(strip $(3))/broken.out 2>&1; then \
	  echo "$(1): passed a copy without the repair"; exit 1; fi
	@grep -aq "$(strip $(5))" $(strip $(3))/broken.out \
	  || { echo "$(1): failed for another reason"; tail -n 5 $(strip $(3))/broken.out; exit 1; }
	@grep -a -m 3 "$(strip $(5))" $(strip $(3))/broken.out
	@echo "$(1): failed as expected"
endef

# The merger decides only when out_ready was high at the edge just before, so one phase starves.
ready-pattern-sim-fails:
	$(call expect_sim_failure,ready-pattern-sim-fails,scripts/pin_bench_sim.sh ready_pattern,$(READY_PATTERN_DIR), \
	  tests/cases/ready_at_decision_only.patch,READY-PATTERN FAIL: phase [0-2]: [0-9]* hits still missing)

# Decided markers never return to their queues, so a marker in a cleared port is lost.
marker-reset-sim-fails:
	$(call expect_sim_failure,marker-reset-sim-fails,scripts/pin_bench_sim.sh marker_reset,$(MARKER_RESET_DIR), \
	  tests/cases/markers_not_restored.patch,marker never came)

# The start synchronizer is held by the reset, so an edge right after it is taken for a level.
bist-start-sim-fails:
	$(call expect_sim_failure,bist-start-sim-fails,scripts/pin_bench_sim.sh bist_start,$(BIST_START_DIR), \
	  tests/cases/bist_start_sync_in_reset.patch,right after reset started no test)

# The start leaves the sequence counter as the test before left it, so every test after a completed
# one, without a reset between, ends three cycles late. A fault, not a repair taken back.
bist-start-wait-count-sim-fails:
	$(call expect_sim_failure,bist-start-wait-count-sim-fails,scripts/pin_bench_sim.sh bist_start,$(BIST_START_DIR)/wait_count, \
	  tests/cases/mbist_start_keeps_wait_count.patch,after a completed test: bist_done after 10255 cycles, expected 10252)

# Bit 12 of channel 8's dead-drop counter is stuck at 0, so after 4,221 drops it reads 125. A fault,
# not a repair taken back.
dead-drops-bit12-sim-fails:
	$(call expect_sim_failure,dead-drops-bit12-sim-fails,scripts/pin_bench_sim.sh dead_drops,$(DEAD_DROPS_DIR)/bit12, \
	  tests/cases/dead_drops_bit12_stuck.patch,DEAD_DROPS\[8\] reads 125$(comma) expected 4221)

# The dead-drop counters of this copy count past 65,535 and wrap, so after 65,583 drops every
# channel reads 47. A fault, not a repair taken back.
dead-drops-wrap-sim-fails:
	@mkdir -p $(DEAD_DROPS_DIR)/wrap
	@if RTL_ROOT=. bash scripts/pin_bench_sim.sh dead_drops $(DEAD_DROPS_DIR)/wrap/broken tests/cases/dead_drops_wrap.patch \
	     +groups=1041 > $(DEAD_DROPS_DIR)/wrap/broken.out 2>&1; then \
	  echo "dead-drops-wrap-sim-fails: passed a copy whose counters wrap"; exit 1; fi
	@test "$$(grep -c 'ns: DEAD_DROPS\[[0-9]*\] reads 47, expected 65535' $(DEAD_DROPS_DIR)/wrap/broken/dead_drops.log)" = 16 \
	  || { echo "dead-drops-wrap-sim-fails: failed for another reason"; tail -n 5 $(DEAD_DROPS_DIR)/wrap/broken.out; exit 1; }
	@grep -a -m 3 "DEAD_DROPS\[[0-9]*\] reads 47, expected 65535" $(DEAD_DROPS_DIR)/wrap/broken.out
	@echo "dead-drops-wrap-sim-fails: failed as expected"

# The SRAM wrapper checks BIST_EN changes forced by rst_n as well.
bist-reset-sim-fails:
	$(call expect_sim_failure,bist-reset-sim-fails,scripts/pin_bench_sim.sh bist_reset,$(BIST_RESET_DIR), \
	  tests/cases/bist_enable_check_in_reset.patch,BIST-RESET FAIL: [0-9]* RTL assertion failures)

# EDGE ORDER
# On every channel a pulse whose two edges reach the channel in one cycle, while an earlier pulse that
# broke the input rules is still open or saturated, then a 20 ns pulse 400 ns later. Both must come
# out with their own time and width, and no drop counter may count. EDGE_ORDER_RTL names a folder
# that holds another copy of rtl/.
EDGE_ORDER_DIR ?= build/edge_order
EDGE_ORDER_RTL ?= .

edge-order-sim:
	RTL_ROOT=$(EDGE_ORDER_RTL) bash scripts/pin_bench_sim.sh edge_order $(EDGE_ORDER_DIR)/plain

# With a pulse in progress this copy closes it with the falling edge and lets the rising edge wait,
# so the short pulse is never sent.
edge-order-by-state-sim-fails:
	$(call expect_sim_failure,edge-order-by-state-sim-fails,scripts/pin_bench_sim.sh edge_order,$(EDGE_ORDER_DIR), \
	  tests/cases/edge_order_by_state.patch,variant 1 channel 0: step 2 pulse never sent)

# CLOSE AT THE WIDTH LIMIT
# After a soft reset one channel of every pair keeps a pulse open until the close at the width limit,
# and both channels then send a legal pulse around that close, 262 to 285 cycles after the open pulse.
# Each offset runs once with either channel of the pair first at the write arbiter. Every legal pulse
# must come out with its own time and width, in time order, and no drop counter may count.
# LIMIT_CLOSE_RTL names a folder that holds another copy of rtl/.
LIMIT_CLOSE_DIR ?= build/limit_close
LIMIT_CLOSE_RTL ?= .

limit-close-sim:
	RTL_ROOT=$(LIMIT_CLOSE_RTL) bash scripts/pin_bench_sim.sh limit_close $(LIMIT_CLOSE_DIR)/plain

# This copy closes at the limit even when a falling edge arrives in the next cycle. At offset 269 that
# edge closes step 3 while the limit word still waits behind the other channel's word, and step 3 is
# never sent.
limit-close-unmended-sim-fails:
	$(call expect_sim_failure,limit-close-unmended-sim-fails,scripts/pin_bench_sim.sh limit_close,$(LIMIT_CLOSE_DIR), \
	  tests/cases/limit_close_unmended.patch,pass [0-9]* channel [0-9]*: step 3 pulse never sent)
