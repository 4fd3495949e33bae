# ==============================================================================
# control.mk               Dispatcher, tile registers, trace and tile top
# ==============================================================================
#
# Run from the repository root. Every stage depends on a content stamp
# (scripts/content_stamp.sh), so a fresh checkout with unchanged files redoes
# nothing. Outputs go to build/control/, the out-of-context runs to
# build/control-ooc/.

CONTROL_DIR   := build/control
CONTROL_TB    := tb/unit/control
CONTROL_STAMP := scripts/content_stamp.sh

CONTROL_RTL   := $(sort $(wildcard rtl/tile/control/*.v))
CONTROL_TILE  := rtl/tile/sb_tile.v $(CONTROL_RTL) \
                 $(sort $(wildcard rtl/tile/fabric/*.v rtl/tile/fabric/*.vh rtl/tile/engines/*.v)) \
                 rtl/asic/sb_sram_1r1w.v rtl/asic/sb_sram_2c.v rtl/asic/sb_clock_gate.v \
                 rtl/asic/sb_register_file.v
CONTROL_BENCH := $(sort $(wildcard $(CONTROL_TB)/*.py model/starboard/*.py))
CONTROL_LINT  := verilator --lint-only -Wall -Irtl/tile/fabric

# run a cocotb bench: $(call control_bench,name)
control_bench = python3 $(CONTROL_TB)/run.py $(1) --build $(CONTROL_DIR)/$(1) \
                    > $(CONTROL_DIR)/$(1).log 2>&1 || \
                { grep -E "FAIL|Error|assert|ERROR|COLLISION" $(CONTROL_DIR)/$(1).log | head -20; \
                  tail -3 $(CONTROL_DIR)/$(1).log; echo "$(CONTROL_DIR)/$(1).log: failed"; exit 1; }

# run test modules on the tile bench: $(call control_modules,name,modules)
control_modules = python3 $(CONTROL_TB)/run.py tile --module $(2) --build $(CONTROL_DIR)/$(1) \
                    > $(CONTROL_DIR)/$(1).log 2>&1 || \
                { grep -E "FAIL|Error|assert|ERROR|COLLISION" $(CONTROL_DIR)/$(1).log | head -20; \
                  tail -3 $(CONTROL_DIR)/$(1).log; echo "$(CONTROL_DIR)/$(1).log: failed"; exit 1; }

.PHONY: control-force control-lint control-icarus control-placer control-trace control-tile \
        control-no-matchers control-contract control-writer control-writer-cx control-long control-test \
        control-ooc control-side-by-side control-side-by-side-long

control-force:

# ------------------------------------------------------------------------------
# Lint of every control unit and of the tile with and without matchers
# ------------------------------------------------------------------------------

$(CONTROL_DIR)/lint.stamp: control-force
	@$(CONTROL_STAMP) $@ $(CONTROL_TILE)

$(CONTROL_DIR)/lint.pass: $(CONTROL_DIR)/lint.stamp
	$(CONTROL_LINT) rtl/tile/control/sb_dispatcher.v rtl/tile/control/sb_dispatch_placer.v \
	    rtl/asic/sb_sram_1r1w.v rtl/asic/sb_register_file.v --top-module sb_dispatcher
	$(CONTROL_LINT) rtl/tile/control/sb_trace.v rtl/asic/sb_sram_2c.v --top-module sb_trace
	$(CONTROL_LINT) rtl/tile/control/sb_tile_registers.v --top-module sb_tile_registers
	$(CONTROL_LINT) $(filter %.v,$(CONTROL_TILE)) --top-module sb_tile
	$(CONTROL_LINT) -GREGEX_ENGINES=0 $(filter %.v,$(CONTROL_TILE)) --top-module sb_tile
	touch $@

control-lint: $(CONTROL_DIR)/lint.pass

# Four-state run: no unknown tile output after reset
$(CONTROL_DIR)/icarus.pass: $(CONTROL_DIR)/lint.stamp $(CONTROL_TB)/tb_tile_reset.v
	iverilog -g2012 -DSIMULATION -Irtl/tile/fabric -s tb_tile_reset -o $(CONTROL_DIR)/tile_reset.vvp \
	    $(CONTROL_TB)/tb_tile_reset.v $(filter %.v,$(CONTROL_TILE))
	vvp -n $(CONTROL_DIR)/tile_reset.vvp > $(CONTROL_DIR)/tile_reset.log
	python3 tb/top/simulation_log.py $(CONTROL_DIR)/tile_reset.log --require "PASS tb_tile_reset" || \
	    { tail -30 $(CONTROL_DIR)/tile_reset.log; exit 1; }
	touch $@

control-icarus: $(CONTROL_DIR)/icarus.pass

# ------------------------------------------------------------------------------
# Placer against model/starboard/placement.py
# ------------------------------------------------------------------------------

$(CONTROL_DIR)/placer.stamp: control-force
	@$(CONTROL_STAMP) $@ rtl/tile/control/sb_dispatch_placer.v rtl/tile/fabric/sb_crossbar_table.vh \
	    $(CONTROL_BENCH)

$(CONTROL_DIR)/placer.pass: $(CONTROL_DIR)/placer.stamp
	@mkdir -p $(CONTROL_DIR)
	$(call control_bench,placer)
	touch $@

control-placer: $(CONTROL_DIR)/placer.pass

# ------------------------------------------------------------------------------
# Trace unit against a cycle reference
# ------------------------------------------------------------------------------

$(CONTROL_DIR)/trace.stamp: control-force
	@$(CONTROL_STAMP) $@ rtl/tile/control/sb_trace.v rtl/asic/sb_sram_2c.v $(CONTROL_BENCH)

$(CONTROL_DIR)/trace.pass: $(CONTROL_DIR)/trace.stamp
	@mkdir -p $(CONTROL_DIR)
	$(call control_bench,trace)
	touch $@

control-trace: $(CONTROL_DIR)/trace.pass

# ------------------------------------------------------------------------------
# Tile with its real units, behavioural memory of latency 16 and random stalls
# ------------------------------------------------------------------------------

$(CONTROL_DIR)/tile.stamp: control-force
	@$(CONTROL_STAMP) $@ $(CONTROL_TILE) $(CONTROL_BENCH)

$(CONTROL_DIR)/tile.pass: $(CONTROL_DIR)/tile.stamp
	@mkdir -p $(CONTROL_DIR)
	$(call control_bench,tile)
	touch $@

$(CONTROL_DIR)/no_matchers.pass: $(CONTROL_DIR)/tile.stamp
	@mkdir -p $(CONTROL_DIR)
	$(call control_bench,no_matchers)
	touch $@

control-tile: $(CONTROL_DIR)/tile.pass

control-no-matchers: $(CONTROL_DIR)/no_matchers.pass

# End service, the dispatcher model's counterexamples, meetings of the ordering
# table and a sample of join graphs
CONTROL_CONTRACT := test_end_service,test_counterexamples,test_ordering,test_graphs

$(CONTROL_DIR)/contract.pass: $(CONTROL_DIR)/tile.stamp
	@mkdir -p $(CONTROL_DIR)
	$(call control_modules,contract,$(CONTROL_CONTRACT))
	touch $@

control-contract: $(CONTROL_DIR)/contract.pass

# Every join graph on the tile and eight busy states per graph in the placer (outside CI)
control-long:
	@mkdir -p $(CONTROL_DIR)
	CONTROL_GRAPHS=all $(call control_modules,graphs_all,test_graphs)
	CONTROL_PLACER_BUSY=8 python3 $(CONTROL_TB)/run.py placer --build $(CONTROL_DIR)/placer_long \
	    > $(CONTROL_DIR)/placer_long.log 2>&1 || { tail -20 $(CONTROL_DIR)/placer_long.log; exit 1; }

# ------------------------------------------------------------------------------
# Result writer, with jobs alone measured on the tile of release 1.1
# ------------------------------------------------------------------------------

WRITER_DIR     := build/control-writer
WRITER_RELEASE := f55b230
WRITER_OLD     := $(WRITER_DIR)/release_1_1

# The aggregation engine forwards minimum and maximum from release 1.3 on, which
# changes the tile cycles of such jobs alone, so both tiles take it from the
# working tree and the comparison stays one of the dispatcher.
WRITER_OWN     := rtl/tile/engines/sb_aggregate_engine.v
WRITER_SOURCES := $(filter-out $(WRITER_OWN),$(sort $(wildcard rtl/tile/*.v rtl/tile/control/*.v \
                    rtl/tile/fabric/*.v rtl/tile/engines/*.v rtl/asic/*.v)))

$(WRITER_DIR)/writer.stamp: control-force
	@$(CONTROL_STAMP) $@ $(CONTROL_TILE) $(CONTROL_BENCH)

# Every tile source is built from its release copy, and a file added since
# then from an empty one. Headers come from the working tree, so they must
# not have changed.
$(WRITER_DIR)/release_1_1.json: $(WRITER_DIR)/writer.stamp
	rm -rf $(WRITER_OLD) && mkdir -p $(WRITER_OLD)
	git archive $(WRITER_RELEASE) rtl | tar -x -C $(WRITER_OLD)
	git diff --quiet $(WRITER_RELEASE) -- 'rtl/*.vh' || \
	    { echo "tile headers changed since $(WRITER_RELEASE)"; exit 1; }
	touch $(WRITER_OLD)/empty.v
	WRITER_RECORD=$(abspath $@).new python3 $(CONTROL_TB)/run.py tile --module test_writer \
	    --tests jobs_alone --build $(WRITER_OLD)/tile \
	    $$(for source in $(WRITER_SOURCES); do \
	        if [ -f $(WRITER_OLD)/$$source ]; then echo --replace $$source=$(WRITER_OLD)/$$source; \
	        else echo --replace $$source=$(WRITER_OLD)/empty.v; fi; done) \
	    > $(WRITER_DIR)/release_1_1.log 2>&1 || \
	    { tail -5 $(WRITER_DIR)/release_1_1.log; echo "$(WRITER_DIR)/release_1_1.log: failed"; exit 1; }
	mv $@.new $@

$(WRITER_DIR)/writer.pass: $(WRITER_DIR)/release_1_1.json
	WRITER_FIGURES=$(abspath $<) python3 $(CONTROL_TB)/run.py tile --module test_writer \
	    --build $(WRITER_DIR)/tile > $(WRITER_DIR)/writer.log 2>&1 || \
	    { grep -E "FAIL|Error|assert|ERROR|COLLISION" $(WRITER_DIR)/writer.log | head -20; \
	      tail -3 $(WRITER_DIR)/writer.log; echo "$(WRITER_DIR)/writer.log: failed"; exit 1; }
	touch $@

control-writer: $(WRITER_DIR)/writer.pass

# Cases from the writer model's counterexamples
WRITER_CX_DIR := build/control-cx

$(WRITER_CX_DIR)/writer_cx.stamp: control-force
	@$(CONTROL_STAMP) $@ $(CONTROL_TILE) $(CONTROL_BENCH)

$(WRITER_CX_DIR)/writer_cx.pass: $(WRITER_CX_DIR)/writer_cx.stamp
	python3 $(CONTROL_TB)/run.py tile --module test_writer_counterexamples --build $(WRITER_CX_DIR)/tile \
	    > $(WRITER_CX_DIR)/writer_cx.log 2>&1 || \
	    { grep -E "FAIL|Error|assert|ERROR" $(WRITER_CX_DIR)/tile/simulation.log | head -20; \
	      tail -3 $(WRITER_CX_DIR)/writer_cx.log; echo "$(WRITER_CX_DIR)/writer_cx.log: failed"; exit 1; }
	touch $@

control-writer-cx: $(WRITER_CX_DIR)/writer_cx.pass

# ------------------------------------------------------------------------------
# Read-outs side by side: tile cases, and the dispatcher with scripted units
# ------------------------------------------------------------------------------

SIDE_SOURCES := $(CONTROL_TILE) $(CONTROL_BENCH) $(CONTROL_TB)/tb_dispatcher.v

# run one side-by-side bench: $(call side_bench,name,command)
side_bench = $(2) --build $(CONTROL_DIR)/$(1) > $(CONTROL_DIR)/$(1).log 2>&1 || \
                { grep -E "FAIL|Failure|Error|assert" $(CONTROL_DIR)/$(1)/simulation.log | head -20; \
                  tail -3 $(CONTROL_DIR)/$(1).log; echo "$(CONTROL_DIR)/$(1).log: failed"; exit 1; }

$(CONTROL_DIR)/side_by_side.stamp: control-force
	@$(CONTROL_STAMP) $@ $(SIDE_SOURCES)

$(CONTROL_DIR)/side_by_side.pass: $(CONTROL_DIR)/side_by_side.stamp
	@mkdir -p $(CONTROL_DIR)
	$(call side_bench,side_by_side,python3 $(CONTROL_TB)/run.py tile --module test_side_by_side)
	touch $@

$(CONTROL_DIR)/store_port.pass: $(CONTROL_DIR)/side_by_side.stamp
	@mkdir -p $(CONTROL_DIR)
	$(call side_bench,store_port,python3 $(CONTROL_TB)/run_dispatcher.py dispatcher)
	touch $@

control-side-by-side: $(CONTROL_DIR)/side_by_side.pass $(CONTROL_DIR)/store_port.pass

# Four 512-group read-outs beside a longer streaming job (outside CI)
control-side-by-side-long:
	@mkdir -p $(CONTROL_DIR)
	$(call side_bench,side_by_side_long,SIDE_BY_SIDE_GROUPS=512 SIDE_BY_SIDE_ROWS=12000 \
	    python3 $(CONTROL_TB)/run.py tile --module test_side_by_side)

control-test: control-lint control-icarus control-placer control-trace control-tile control-no-matchers \
              control-contract control-writer control-writer-cx control-side-by-side

# ------------------------------------------------------------------------------
# Out-of-context timing at 50 MHz with a third of margin (outside CI)
# ------------------------------------------------------------------------------

CONTROL_OOC_DIR     := build/control-ooc
CONTROL_OOC_UNITS   := sb_dispatcher sb_trace
CONTROL_OOC_SOURCES := $(CONTROL_RTL) $(sort $(wildcard rtl/tile/fabric/*.v))

$(CONTROL_OOC_DIR)/sources.stamp: control-force
	@$(CONTROL_STAMP) $@ $(CONTROL_OOC_SOURCES) rtl/tile/fabric/sb_crossbar_table.vh \
	    scripts/flow/ooc.sh scripts/flow/synth.tcl

# A unit that misses the margin keeps its report but gets no pass file, so the
# next run redoes it instead of taking the old report as current.
$(CONTROL_OOC_DIR)/%.pass: $(CONTROL_OOC_DIR)/sources.stamp
	scripts/flow/ooc.sh $* 50 $(CONTROL_OOC_DIR)/$* $(CONTROL_OOC_SOURCES)
	touch $@

control-ooc:
	$(MAKE) -j 2 $(foreach unit,$(CONTROL_OOC_UNITS),$(CONTROL_OOC_DIR)/$(unit).pass)
