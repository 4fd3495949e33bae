# ==============================================================================
# fabric.mk                Crossbar, pipes, channels and memory arbiter
# ==============================================================================
#
# Run from the repository root. Every stage depends on a content stamp
# (scripts/content_stamp.sh), so a fresh checkout with unchanged files redoes
# nothing. A simulation passes only when its log holds its PASS line and no
# ERROR or SRAM COLLISION line. Outputs go to build/fabric/.

FABRIC_DIR   := build/fabric
FABRIC_TB    := tb/unit/fabric
FABRIC_RTL   := rtl/tile/fabric
FABRIC_STAMP := scripts/content_stamp.sh

FABRIC_CROSSBAR_RTL := $(FABRIC_RTL)/sb_crossbar.v $(FABRIC_RTL)/sb_crossbar_table.vh \
                       $(FABRIC_RTL)/sb_crossbar_port.v $(FABRIC_RTL)/sb_pipe.v
FABRIC_CHANNEL_RTL  := $(FABRIC_RTL)/sb_column_channel.v
FABRIC_ARBITER_RTL  := $(FABRIC_RTL)/sb_tile_memory_arbiter.v
FABRIC_SRAM         := rtl/asic/sb_sram_1r1w.v
FABRIC_PLACEMENT    := model/starboard/placement.py

FABRIC_IVERILOG  := iverilog -g2012 -DSIMULATION -I$(FABRIC_RTL)
FABRIC_VERILATOR := verilator --binary --timing -j 2 --unroll-count 1 -DSIMULATION -Wno-fatal -Wno-lint -Wno-style \
                    -I$(FABRIC_RTL)
FABRIC_SEEDS     := 1 2

# pass test: $(call fabric_check,log,pass line)
fabric_check = python3 tb/top/simulation_log.py $(1) --require "$(2)" || { tail -5 $(1); exit 1; }

.PHONY: fabric-force fabric-table fabric-table-check fabric-lint fabric-arbiter fabric-channel \
        fabric-crossbar fabric-test fabric-ooc fabric-full

fabric-force:

# ------------------------------------------------------------------------------
# Crossbar table, generated from the placement model
# ------------------------------------------------------------------------------

fabric-table:
	python3 scripts/gen_crossbar_table.py

$(FABRIC_DIR)/table.stamp: fabric-force
	@$(FABRIC_STAMP) $@ scripts/gen_crossbar_table.py $(FABRIC_PLACEMENT) \
	    $(FABRIC_RTL)/sb_crossbar_table.vh doc/crossbar_table.rst

$(FABRIC_DIR)/table.pass: $(FABRIC_DIR)/table.stamp
	@mkdir -p $(FABRIC_DIR)/table
	python3 scripts/gen_crossbar_table.py --include $(FABRIC_DIR)/table/sb_crossbar_table.vh \
	    --document $(FABRIC_DIR)/table/crossbar_table.rst
	diff -u $(FABRIC_RTL)/sb_crossbar_table.vh $(FABRIC_DIR)/table/sb_crossbar_table.vh
	diff -u doc/crossbar_table.rst $(FABRIC_DIR)/table/crossbar_table.rst
	touch $@

fabric-table-check: $(FABRIC_DIR)/table.pass

# ------------------------------------------------------------------------------
# Lint, with and without the simulation checks
# ------------------------------------------------------------------------------

$(FABRIC_DIR)/lint.stamp: fabric-force
	@$(FABRIC_STAMP) $@ $(FABRIC_CROSSBAR_RTL) $(FABRIC_CHANNEL_RTL) $(FABRIC_ARBITER_RTL) $(FABRIC_SRAM)

$(FABRIC_DIR)/lint.pass: $(FABRIC_DIR)/lint.stamp
	for define in -USIMULATION -DSIMULATION; do \
	    verilator --lint-only -Wall $$define -I$(FABRIC_RTL) $(filter %.v,$(FABRIC_CROSSBAR_RTL)) \
	        $(FABRIC_SRAM) --top-module sb_crossbar || exit 1; \
	    verilator --lint-only -Wall $$define $(FABRIC_CHANNEL_RTL) $(FABRIC_SRAM) \
	        --top-module sb_column_channel || exit 1; \
	    verilator --lint-only -Wall $$define $(FABRIC_ARBITER_RTL) --top-module sb_tile_memory_arbiter || exit 1; \
	done
	touch $@

fabric-lint: $(FABRIC_DIR)/lint.pass

# ------------------------------------------------------------------------------
# Memory arbiter: rotation, fairness, four-cycle rule, routing, trace replies
# ------------------------------------------------------------------------------

FABRIC_ARBITER_SIM := $(FABRIC_TB)/tb_tile_memory_arbiter.v $(FABRIC_ARBITER_RTL)

$(FABRIC_DIR)/arbiter.stamp: fabric-force
	@$(FABRIC_STAMP) $@ $(FABRIC_ARBITER_SIM)

$(FABRIC_DIR)/arbiter.pass: $(FABRIC_DIR)/arbiter.stamp
	@mkdir -p $(FABRIC_DIR)/sim
	$(FABRIC_IVERILOG) -o $(FABRIC_DIR)/sim/arbiter.vvp $(FABRIC_ARBITER_SIM)
	for seed in $(FABRIC_SEEDS); do \
	    vvp -n $(FABRIC_DIR)/sim/arbiter.vvp +seed=$$seed > $(FABRIC_DIR)/sim/arbiter_$$seed.log; \
	    $(call fabric_check,$(FABRIC_DIR)/sim/arbiter_$$seed.log,PASS tb_tile_memory_arbiter); \
	    grep -E "^(saturated|grants)" $(FABRIC_DIR)/sim/arbiter_$$seed.log; \
	done
	touch $@

fabric-arbiter: $(FABRIC_DIR)/arbiter.pass

# ------------------------------------------------------------------------------
# Channels: eight on one arbiter against a memory model with L = 16
# ------------------------------------------------------------------------------

FABRIC_CHANNEL_SIM := $(FABRIC_TB)/tb_column_channel.v $(FABRIC_TB)/fabric_memory_model.v \
                      $(FABRIC_CHANNEL_RTL) $(FABRIC_ARBITER_RTL) $(FABRIC_SRAM)

$(FABRIC_DIR)/channel.stamp: fabric-force
	@$(FABRIC_STAMP) $@ $(FABRIC_CHANNEL_SIM)

$(FABRIC_DIR)/channel.pass: $(FABRIC_DIR)/channel.stamp
	@mkdir -p $(FABRIC_DIR)/sim
	$(FABRIC_IVERILOG) -s tb_column_channel -o $(FABRIC_DIR)/sim/channel.vvp $(FABRIC_CHANNEL_SIM)
	for seed in $(FABRIC_SEEDS); do \
	    vvp -n $(FABRIC_DIR)/sim/channel.vvp +seed=$$seed > $(FABRIC_DIR)/sim/channel_$$seed.log; \
	    $(call fabric_check,$(FABRIC_DIR)/sim/channel_$$seed.log,PASS tb_column_channel); \
	    grep -E "^(channel 0 alone|jobs|memory)" $(FABRIC_DIR)/sim/channel_$$seed.log; \
	done
	touch $@

fabric-channel: $(FABRIC_DIR)/channel.pass

# ------------------------------------------------------------------------------
# Crossbar: every connection, random configurations, flush in mid-traffic
# ------------------------------------------------------------------------------
# Verilator runs the full length and checks that every connection carried a
# word. Icarus runs a short length as a second simulator.

FABRIC_CROSSBAR_SIM := $(FABRIC_TB)/tb_crossbar.v $(FABRIC_TB)/crossbar_memory_port.v \
                       $(filter %.v,$(FABRIC_CROSSBAR_RTL)) $(FABRIC_CHANNEL_RTL) $(FABRIC_SRAM)

$(FABRIC_DIR)/crossbar.stamp: fabric-force
	@$(FABRIC_STAMP) $@ $(FABRIC_CROSSBAR_SIM) $(FABRIC_RTL)/sb_crossbar_table.vh

$(FABRIC_DIR)/crossbar.pass: $(FABRIC_DIR)/crossbar.stamp
	@mkdir -p $(FABRIC_DIR)/sim
	$(FABRIC_VERILATOR) --top-module tb_crossbar -Mdir $(FABRIC_DIR)/obj_crossbar -o tb_crossbar \
	    $(FABRIC_CROSSBAR_SIM) > $(FABRIC_DIR)/sim/crossbar_build.log
	for seed in $(FABRIC_SEEDS); do \
	    $(FABRIC_DIR)/obj_crossbar/tb_crossbar +seed=$$seed \
	        > $(FABRIC_DIR)/sim/crossbar_$$seed.log; \
	    $(call fabric_check,$(FABRIC_DIR)/sim/crossbar_$$seed.log,PASS tb_crossbar); \
	    grep -E "rounds," $(FABRIC_DIR)/sim/crossbar_$$seed.log; \
	done
	$(FABRIC_IVERILOG) -s tb_crossbar -o $(FABRIC_DIR)/sim/crossbar.vvp $(FABRIC_CROSSBAR_SIM)
	vvp -n $(FABRIC_DIR)/sim/crossbar.vvp +seed=3 +rounds=12 +coverage=0 \
	    > $(FABRIC_DIR)/sim/crossbar_icarus.log
	@$(call fabric_check,$(FABRIC_DIR)/sim/crossbar_icarus.log,PASS tb_crossbar)
	touch $@

fabric-crossbar: $(FABRIC_DIR)/crossbar.pass

# ------------------------------------------------------------------------------
# Out-of-context timing, a third above the 50 MHz tile clock (outside CI)
# ------------------------------------------------------------------------------

$(FABRIC_DIR)/ooc.stamp: fabric-force
	@$(FABRIC_STAMP) $@ $(FABRIC_CROSSBAR_RTL) $(FABRIC_CHANNEL_RTL) fpga/asic_map/sb_sram_1r1w.v \
	    scripts/flow/ooc.sh scripts/flow/synth.tcl

$(FABRIC_DIR)/ooc.pass: $(FABRIC_DIR)/ooc.stamp
	scripts/flow/ooc.sh sb_crossbar 50 $(FABRIC_DIR)/ooc/crossbar $(filter %.v,$(FABRIC_CROSSBAR_RTL)) & \
	crossbar=$$!; \
	scripts/flow/ooc.sh sb_column_channel 50 $(FABRIC_DIR)/ooc/channel $(FABRIC_CHANNEL_RTL) & \
	channel=$$!; \
	status=0; wait $$crossbar || status=1; wait $$channel || status=1; test $$status = 0
	touch $@

fabric-ooc: $(FABRIC_DIR)/ooc.pass

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

fabric-test: fabric-table-check fabric-lint fabric-arbiter fabric-channel fabric-crossbar
fabric-full: fabric-test fabric-ooc
