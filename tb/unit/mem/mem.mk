# ==============================================================================
# mem.mk                   Memory subsystem and CDC cell tests
# ==============================================================================
#
# Every stage depends on a content stamp (scripts/content_stamp.sh), so a fresh
# checkout with unchanged files redoes nothing and any change of content redoes
# the stage. A stage passes only when its log holds its PASS line and no ERROR
# or SRAM COLLISION line. Outputs go to build/mem/.

MEM_DIR   := build/mem
MEM_TB    := tb/unit/mem
MEM_STAMP := scripts/content_stamp.sh

MEM_CDC_RTL   := rtl/common/sb_sync.v rtl/common/sb_reset_sync.v rtl/common/sb_async_fifo.v \
                 rtl/common/sb_handshake_cdc.v
MEM_SDRAM_RTL := rtl/shell/sdram/sb_sdram_controller.v rtl/shell/sdram/sb_memory_arbiter.v \
                 rtl/shell/sdram/sb_sdram_phy.v rtl/common/sb_request_slice.v
MEM_IO        := fpga/io/sb_oddr.v fpga/io/sb_output_register.v fpga/io/sb_input_register.v
MEM_IO_MODELS := tb/models/ecp5_ddr_model.v tb/models/ofs1p3dx_model.v tb/models/ifs1p3dx_model.v
MEM_BOARD     := $(MEM_TB)/sdram_board.v tb/models/sdram_model.v
MEM_SDRAM_SIM := $(MEM_TB)/tb_sdram.v $(MEM_BOARD) $(MEM_SDRAM_RTL) $(MEM_IO) $(MEM_IO_MODELS)
MEM_BRIDGE_SIM := $(MEM_TB)/tb_bridge.v $(MEM_BOARD) $(MEM_SDRAM_RTL) \
                  rtl/shell/bridge/sb_speed_bridge.v $(MEM_CDC_RTL) $(MEM_IO) $(MEM_IO_MODELS)

MEM_IVERILOG  := iverilog -g2012
MEM_VERILATOR := verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
                 -Wno-MULTIDRIVEN -Wno-ZERODLY

# pass test: $(call mem_check,log,pass line[,options of the log check])
mem_check = python3 tb/top/simulation_log.py $(1) --require "$(2)" $(3) || { tail -30 $(1); exit 1; }

.PHONY: mem-force mem-lint mem-cdc mem-model-checks mem-sdram mem-sdram-verilator \
        mem-turnaround mem-bridge mem-determinism mem-reset mem-rate mem-ooc mem-capture \
        mem-test mem-full

mem-force:

# ------------------------------------------------------------------------------
# Lint
# ------------------------------------------------------------------------------

$(MEM_DIR)/lint.stamp: mem-force
	@$(MEM_STAMP) $@ $(MEM_CDC_RTL) $(MEM_SDRAM_RTL) rtl/shell/bridge/sb_speed_bridge.v \
	    rtl/asic/sb_sram_2c.v $(MEM_IO) $(MEM_IO_MODELS)

$(MEM_DIR)/lint.pass: $(MEM_DIR)/lint.stamp
	verilator --lint-only -Wall $(MEM_CDC_RTL) --top-module sb_async_fifo
	verilator --lint-only -Wall -GUSE_SRAM=1 $(MEM_CDC_RTL) rtl/asic/sb_sram_2c.v \
	    --top-module sb_async_fifo
	verilator --lint-only -Wall $(MEM_CDC_RTL) --top-module sb_handshake_cdc
	verilator --lint-only -Wall -GSTAGES=3 rtl/common/sb_sync.v --top-module sb_sync
	verilator --lint-only -Wall rtl/shell/sdram/sb_sdram_controller.v --top-module sb_sdram_controller
	verilator --lint-only -Wall rtl/shell/sdram/sb_memory_arbiter.v rtl/common/sb_request_slice.v \
	    --top-module sb_memory_arbiter
	verilator --lint-only -Wall --timescale 1ps/1ps -Wno-DECLFILENAME -Wno-UNUSEDPARAM \
	    -Wno-PROCASSINIT rtl/shell/sdram/sb_sdram_phy.v $(MEM_IO) $(MEM_IO_MODELS) \
	    --top-module sb_sdram_phy
	verilator --lint-only -Wall $(MEM_CDC_RTL) rtl/shell/bridge/sb_speed_bridge.v \
	    --top-module sb_speed_bridge
	touch $@

mem-lint: $(MEM_DIR)/lint.pass

# ------------------------------------------------------------------------------
# CDC cells
# ------------------------------------------------------------------------------

$(MEM_DIR)/cdc.stamp: mem-force
	@$(MEM_STAMP) $@ $(MEM_TB)/tb_cdc.v $(MEM_CDC_RTL) rtl/asic/sb_sram_2c.v

$(MEM_DIR)/cdc.pass: $(MEM_DIR)/cdc.stamp
	$(MEM_IVERILOG) -o $(MEM_DIR)/tb_cdc.vvp $(MEM_TB)/tb_cdc.v $(MEM_CDC_RTL) rtl/asic/sb_sram_2c.v
	vvp -n $(MEM_DIR)/tb_cdc.vvp > $(MEM_DIR)/cdc.log
	@$(call mem_check,$(MEM_DIR)/cdc.log,PASS tb_cdc)
	touch $@

mem-cdc: $(MEM_DIR)/cdc.pass

# ------------------------------------------------------------------------------
# SDRAM model against deliberate violations
# ------------------------------------------------------------------------------

$(MEM_DIR)/model_checks.stamp: mem-force
	@$(MEM_STAMP) $@ $(MEM_TB)/tb_sdram_model_checks.v tb/models/sdram_model.v

$(MEM_DIR)/model_checks.pass: $(MEM_DIR)/model_checks.stamp
	$(MEM_IVERILOG) -o $(MEM_DIR)/tb_model_checks.vvp $(MEM_TB)/tb_sdram_model_checks.v \
	    tb/models/sdram_model.v
	vvp -n $(MEM_DIR)/tb_model_checks.vvp > $(MEM_DIR)/model_checks.log
	@$(call mem_check,$(MEM_DIR)/model_checks.log,PASS tb_sdram_model_checks,--allow "^SDRAM ERROR")
	touch $@

mem-model-checks: $(MEM_DIR)/model_checks.pass

# ------------------------------------------------------------------------------
# Controller and arbiter, random traffic on both ports
# ------------------------------------------------------------------------------

$(MEM_DIR)/sdram.stamp: mem-force
	@$(MEM_STAMP) $@ $(MEM_SDRAM_SIM)

$(MEM_DIR)/sdram.pass: $(MEM_DIR)/sdram.stamp
	$(MEM_IVERILOG) -s tb_sdram -o $(MEM_DIR)/tb_sdram.vvp $(MEM_SDRAM_SIM)
	vvp -n $(MEM_DIR)/tb_sdram.vvp > $(MEM_DIR)/sdram.log
	@$(call mem_check,$(MEM_DIR)/sdram.log,PASS tb_sdram)
	touch $@

$(MEM_DIR)/sdram_verilator.pass: $(MEM_DIR)/sdram.stamp
	$(MEM_VERILATOR) --top-module tb_sdram -Mdir $(MEM_DIR)/obj_sdram $(MEM_SDRAM_SIM) \
	    > $(MEM_DIR)/sdram_verilator_build.log
	$(MEM_DIR)/obj_sdram/Vtb_sdram > $(MEM_DIR)/sdram_verilator.log
	@$(call mem_check,$(MEM_DIR)/sdram_verilator.log,PASS tb_sdram)
	touch $@

mem-sdram: $(MEM_DIR)/sdram.pass
mem-sdram-verilator: $(MEM_DIR)/sdram_verilator.pass

# ------------------------------------------------------------------------------
# DQ drive at the pins around bus turnarounds
# ------------------------------------------------------------------------------
# The second run spaces a WRITE 11 cycles after a READ, one less than the
# budget allows, and must fail on contention at the SDRAM pins.

MEM_TURNAROUND_SIM := $(MEM_TB)/tb_sdram_turnaround.v tb/models/sdram_model.v \
                      rtl/shell/sdram/sb_sdram_controller.v rtl/shell/sdram/sb_sdram_phy.v \
                      $(MEM_IO) $(MEM_IO_MODELS)

$(MEM_DIR)/turnaround.stamp: mem-force
	@$(MEM_STAMP) $@ $(MEM_TURNAROUND_SIM)

$(MEM_DIR)/turnaround.pass: $(MEM_DIR)/turnaround.stamp
	$(MEM_IVERILOG) -s tb_sdram_turnaround -o $(MEM_DIR)/tb_turnaround.vvp $(MEM_TURNAROUND_SIM)
	$(MEM_IVERILOG) -s tb_sdram_turnaround -Ptb_sdram_turnaround.READ_TO_WRITE=11 \
	    -o $(MEM_DIR)/tb_turnaround_short.vvp $(MEM_TURNAROUND_SIM)
	vvp -n $(MEM_DIR)/tb_turnaround.vvp > $(MEM_DIR)/turnaround.log
	@$(call mem_check,$(MEM_DIR)/turnaround.log,PASS tb_sdram_turnaround)
	@grep -E "^(turnarounds|drive|contention):" $(MEM_DIR)/turnaround.log
	vvp -n $(MEM_DIR)/tb_turnaround_short.vvp > $(MEM_DIR)/turnaround_short.log
	@grep -q "^FAIL tb_sdram_turnaround: [0-9]* errors" $(MEM_DIR)/turnaround_short.log && \
	    grep -q "driven from both ends at the SDRAM pins" $(MEM_DIR)/turnaround_short.log || \
	    { tail -12 $(MEM_DIR)/turnaround_short.log; echo "mem: 11-cycle turnaround not caught"; exit 1; }
	@grep "^contention:" $(MEM_DIR)/turnaround_short.log
	touch $@

mem-turnaround: $(MEM_DIR)/turnaround.pass

# ------------------------------------------------------------------------------
# Bridge: tile script, determinism, tile reset
# ------------------------------------------------------------------------------

$(MEM_DIR)/bridge.stamp: mem-force
	@$(MEM_STAMP) $@ $(MEM_BRIDGE_SIM)

# Run B changes host traffic, the refresh phase (start delay), the mem_clk
# phase and period. The tile transcripts must be identical.
$(MEM_DIR)/bridge.pass: $(MEM_DIR)/bridge.stamp
	$(MEM_IVERILOG) -s tb_bridge -o $(MEM_DIR)/tb_bridge_a.vvp \
	    '-Ptb_bridge.TRANSCRIPT="$(MEM_DIR)/transcript_a.txt"' $(MEM_BRIDGE_SIM)
	$(MEM_IVERILOG) -s tb_bridge -o $(MEM_DIR)/tb_bridge_b.vvp -Ptb_bridge.HOST_SEED=99 \
	    -Ptb_bridge.START_DELAY=3300000 -Ptb_bridge.MEM_PERIOD=10010 -Ptb_bridge.MEM_PHASE=3700 \
	    '-Ptb_bridge.TRANSCRIPT="$(MEM_DIR)/transcript_b.txt"' $(MEM_BRIDGE_SIM)
	vvp -n $(MEM_DIR)/tb_bridge_a.vvp > $(MEM_DIR)/bridge_a.log & \
	    vvp -n $(MEM_DIR)/tb_bridge_b.vvp > $(MEM_DIR)/bridge_b.log; wait
	@$(call mem_check,$(MEM_DIR)/bridge_a.log,PASS tb_bridge mode 0)
	@$(call mem_check,$(MEM_DIR)/bridge_b.log,PASS tb_bridge mode 0)
	grep "stalled tile cycles" $(MEM_DIR)/bridge_a.log $(MEM_DIR)/bridge_b.log
	cmp $(MEM_DIR)/transcript_a.txt $(MEM_DIR)/transcript_b.txt
	touch $@

$(MEM_DIR)/reset.pass: $(MEM_DIR)/bridge.stamp
	$(MEM_IVERILOG) -s tb_bridge -o $(MEM_DIR)/tb_bridge_reset.vvp -Ptb_bridge.MODE=1 $(MEM_BRIDGE_SIM)
	vvp -n $(MEM_DIR)/tb_bridge_reset.vvp > $(MEM_DIR)/reset.log
	@$(call mem_check,$(MEM_DIR)/reset.log,PASS tb_bridge mode 1)
	touch $@

mem-bridge mem-determinism: $(MEM_DIR)/bridge.pass
mem-reset: $(MEM_DIR)/reset.pass

# ------------------------------------------------------------------------------
# Rates, full length in Verilator
# ------------------------------------------------------------------------------
# Host frames at line rate on the host port. The tile reads two columns and
# writes one, all 4 MB apart, with the host buffer 32 MB up. TILE_RATE 3 asks
# for 150 MB/s, TILE_RATE 0 for as much as the tile can take.

MEM_RATE_TIME := 20000000000

$(MEM_DIR)/rate%.pass: $(MEM_DIR)/bridge.stamp
	$(MEM_VERILATOR) --top-module tb_bridge -GMODE=2 -GHOST_MODE=2 -GTILE_RATE=$* \
	    -GTILE_REQUESTS=1000000000 -GRATE_TIME=$(MEM_RATE_TIME) -Mdir $(MEM_DIR)/obj_rate$* \
	    $(MEM_BRIDGE_SIM) > $(MEM_DIR)/rate$*_build.log
	$(MEM_DIR)/obj_rate$*/Vtb_bridge > $(MEM_DIR)/rate$*.log
	@$(call mem_check,$(MEM_DIR)/rate$*.log,PASS tb_bridge mode 2)
	grep "^rate:" $(MEM_DIR)/rate$*.log
	touch $@

mem-rate: $(MEM_DIR)/rate3.pass $(MEM_DIR)/rate0.pass

# ------------------------------------------------------------------------------
# Out-of-context timing, a third above 100 MHz and 50 MHz
# ------------------------------------------------------------------------------

MEM_OOC_CORE   := $(MEM_TB)/ooc_memory_core.v rtl/shell/sdram/sb_memory_arbiter.v \
                  rtl/shell/sdram/sb_sdram_controller.v rtl/common/sb_request_slice.v
MEM_OOC_BRIDGE := rtl/shell/bridge/sb_speed_bridge.v $(MEM_CDC_RTL)

$(MEM_DIR)/ooc.stamp: mem-force
	@$(MEM_STAMP) $@ $(MEM_OOC_CORE) $(MEM_OOC_BRIDGE) $(MEM_TB)/ooc_bridge_clocks.py \
	    scripts/flow/ooc.sh scripts/flow/synth.tcl

$(MEM_DIR)/ooc.pass: $(MEM_DIR)/ooc.stamp
	scripts/flow/ooc.sh ooc_memory_core 100 $(MEM_DIR)/ooc/core $(MEM_OOC_CORE)
	@mkdir -p $(MEM_DIR)/ooc/bridge
	SYNTH_TOP=sb_speed_bridge SYNTH_SOURCES="$(MEM_OOC_BRIDGE)" \
	    SYNTH_JSON=$(MEM_DIR)/ooc/bridge/sb_speed_bridge.json SYNTH_OUT_OF_CONTEXT=1 \
	    TMPDIR=/tmp yosys -q -l $(MEM_DIR)/ooc/bridge/synth.log -c scripts/flow/synth.tcl
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
	    --pre-pack $(MEM_TB)/ooc_bridge_clocks.py --json $(MEM_DIR)/ooc/bridge/sb_speed_bridge.json \
	    --report $(MEM_DIR)/ooc/bridge/report.json -l $(MEM_DIR)/ooc/bridge/pnr.log > /dev/null 2>&1
	grep "Max frequency" $(MEM_DIR)/ooc/bridge/pnr.log | tail -2
	touch $@

mem-ooc: $(MEM_DIR)/ooc.pass

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

mem-test: mem-lint mem-cdc mem-model-checks mem-sdram mem-turnaround mem-bridge mem-reset
mem-full: mem-test mem-capture mem-sdram-verilator mem-rate mem-ooc

# ------------------------------------------------------------------------------
# Read capture sweep: the capture edge and the board delays
# ------------------------------------------------------------------------------
# Each line: capture delay, clock and command delay (ps), data back delay (ps),
# expected result.
MEM_SWEEP := 1:4500:1000:PASS 0:4500:1000:FAIL 2:4500:1000:FAIL 1:2000:500:PASS 1:8000:1500:PASS

$(MEM_DIR)/capture.pass: $(MEM_DIR)/sdram.stamp
	@for point in $(MEM_SWEEP); do \
	    set -- $$(echo $$point | tr ':' ' '); \
	    $(MEM_IVERILOG) -s tb_sdram -o $(MEM_DIR)/tb_capture.vvp -Ptb_sdram.CAPTURE_DELAY=$$1 \
	        -Ptb_sdram.CLOCK_OUT_DELAY=$$2 -Ptb_sdram.DATA_BACK_DELAY=$$3 \
	        -Ptb_sdram.DENSE_TIME=20000000 -Ptb_sdram.SPARSE_TIME=5000000 \
	        -Ptb_sdram.FRAME_TIME=10000000 $(MEM_SDRAM_SIM) || exit 1; \
	    log=$(MEM_DIR)/capture_$$1_$$2_$$3.log; \
	    vvp -n $(MEM_DIR)/tb_capture.vvp > $$log; \
	    result=$$(grep -o -E '^(PASS|FAIL)' $$log | head -1); \
	    echo "capture $$1, clock out $$2 ps, data back $$3 ps: $$result"; \
	    test "$$result" = "$$4" || { echo "expected $$4"; exit 1; }; \
	    if [ "$$4" = PASS ]; then python3 tb/top/simulation_log.py $$log || exit 1; fi; \
	done | tee $(MEM_DIR)/capture.log
	@test $$(grep -c "^capture" $(MEM_DIR)/capture.log) -eq 5 || { echo "sweep incomplete"; exit 1; }
	@! grep -q -E "^expected|failure lines" $(MEM_DIR)/capture.log || { echo "sweep failed"; exit 1; }
	touch $@

mem-capture: $(MEM_DIR)/capture.pass
