# ==============================================================================
# top.mk                   Top-level testbench of the prototype
# ==============================================================================
#
# Included from the top-level Makefile and run from the repository root. Each
# run depends on a content stamp of its inputs, tool versions and options, so a
# fresh checkout with unchanged content redoes nothing.

TOP_DIR     ?= build/top
TOP_TB      := tb/top
TOP_RUN     := python3 $(TOP_TB)/run_top.py
TOP_STAMP   := scripts/content_stamp.sh
TOP_NETLIST := build/flow/full/starboard_top.json

TOP_RTL   := $(sort $(wildcard fpga/*.v fpga/io/*.v rtl/common/*.v rtl/shell/*.v rtl/shell/*/*.v \
               rtl/tile/*.v rtl/tile/*/*.v rtl/tile/*/*.vh rtl/asic/*.v))
TOP_BENCH := $(sort $(wildcard $(TOP_TB)/*.v $(TOP_TB)/*.vlt $(TOP_TB)/*.py tb/models/*.v \
               model/starboard/*.py)) $(TOP_STAMP)

.PHONY: top top-full top-icarus top-netlist top-coverage top-plants top-rate top-clean top-force
.PRECIOUS: $(TOP_DIR)/%.settings $(TOP_DIR)/%.stamp

top: $(TOP_DIR)/ci.pass $(TOP_DIR)/plants.pass

top-full: $(TOP_DIR)/full.pass

top-icarus: $(TOP_DIR)/icarus.pass

top-netlist: $(TOP_DIR)/netlist.pass

top-coverage: $(TOP_DIR)/coverage.pass

top-plants: $(TOP_DIR)/plants.pass

top-rate: $(TOP_DIR)/rate.pass

top-clean:
	rm -rf $(TOP_DIR)

top-force:

# ------------------------------------------------------------------------------
# Settings and content stamps
# ------------------------------------------------------------------------------

TOP_SETTINGS_ci       = --set ci --size small
TOP_SETTINGS_full     = --set full --size full
TOP_SETTINGS_icarus   = --simulator icarus --set smoke --size small
TOP_SETTINGS_netlist  = --simulator icarus --set smoke --size small
TOP_SETTINGS_coverage = --set full --size small --coverage
TOP_SETTINGS_plants   = --simulator icarus --tests q6 --size small
TOP_SETTINGS_rate     = --module test_rate --tests rate --size full --public sb_shell

TOP_TOOLS = $(shell verilator --version) $(shell iverilog -V 2>&1 | head -1) \
            $(shell python3 -c 'import cocotb; print(cocotb.__version__)')

# Settings file, rewritten only when its text changes
$(TOP_DIR)/%.settings: top-force
	@mkdir -p $(TOP_DIR)
	@printf '%s\n' "$(TOP_SETTINGS_$*) $(TOP_TOOLS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP_DIR)/%.stamp: $(TOP_DIR)/%.settings top-force
	@$(TOP_STAMP) $@ $< $(TOP_RTL) $(TOP_BENCH)

$(TOP_DIR)/netlist.stamp: $(TOP_DIR)/netlist.settings $(TOP_NETLIST) top-force
	@$(TOP_STAMP) $@ $< $(TOP_NETLIST) $(TOP_BENCH)

$(TOP_DIR)/plants.stamp: $(TOP_DIR)/plants.settings top-force
	@$(TOP_STAMP) $@ $< $(TOP_RTL) $(TOP_BENCH) $(TOP_PLANTS)

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------
# A run writes its log and a JSON summary with the build and test times. The
# pass file is written only when every test of the set passed.

define top_run
	@mkdir -p $(TOP_DIR)
	$(TOP_ENV_$(1)) $(TOP_RUN) --build $(TOP_DIR)/$(1) $(TOP_SETTINGS_$(1)) $(2) \
	    --summary $(TOP_DIR)/$(1).json > $(TOP_DIR)/$(1).log 2>&1 || \
	    { grep -E "failed|Error|error|ERROR|COLLISION|no line starting" $(TOP_DIR)/$(1).log | tail -40; \
	      echo "top: $(1) failed, log in $(TOP_DIR)/$(1).log"; exit 1; }
	@cat $(TOP_DIR)/$(1).json
	touch $@
endef

$(TOP_DIR)/ci.pass: $(TOP_DIR)/ci.stamp
	$(call top_run,ci)

$(TOP_DIR)/full.pass: $(TOP_DIR)/full.stamp $(TOP_DIR)/writer_1_3_full.json
	$(call top_run,full)

$(TOP_DIR)/icarus.pass: $(TOP_DIR)/icarus.stamp
	$(call top_run,icarus)

$(TOP_DIR)/netlist/starboard_top.v: $(TOP_DIR)/netlist.stamp
	@mkdir -p $(dir $@)
	TMPDIR=/tmp yosys -q -p "read_json $(TOP_NETLIST); hierarchy -top starboard_top; \
	    write_verilog -noattr $@.raw"
	python3 $(TOP_TB)/netlist_pads.py $@.raw $@
	rm $@.raw

$(TOP_DIR)/netlist.pass: $(TOP_DIR)/netlist/starboard_top.v
	$(call top_run,netlist,--netlist $<)

# ------------------------------------------------------------------------------
# Memory rates with host writes at line rate
# ------------------------------------------------------------------------------
# The bars can be raised from the command line, never lowered below the
# specification's, and they are part of the run's settings.

TOP_RATE_BARS    ?= RATE_TILE_BAR=150 RATE_HOST_BAR=118
TOP_RATE_TIMEOUT ?= 3h

$(TOP_DIR)/rate.settings: TOP_TOOLS += $(TOP_RATE_BARS)

$(TOP_DIR)/rate.pass: $(TOP_DIR)/rate.stamp
	@mkdir -p $(TOP_DIR)
	env $(TOP_RATE_BARS) timeout $(TOP_RATE_TIMEOUT) $(TOP_RUN) --build $(TOP_DIR)/rate \
	    $(TOP_SETTINGS_rate) --summary $(TOP_DIR)/rate.json > $(TOP_DIR)/rate.log 2>&1 || \
	    { grep -E "rate:|failed|Error|error|ERROR" $(TOP_DIR)/rate.log | tail -40; \
	      echo "top: rate run failed, log in $(TOP_DIR)/rate.log"; exit 1; }
	@grep -o "rate: .*" $(TOP_DIR)/rate.log
	@cat $(TOP_DIR)/rate.json $(TOP_DIR)/rate/rate_figures.json
	touch $@

# ------------------------------------------------------------------------------
# Aggregation rates with minimum and maximum
# ------------------------------------------------------------------------------

.PHONY: top-extremes-rate

TOP_SETTINGS_extremes_rate  = --module test_extremes_rate --tests extremes_rate --size full \
                              --public sb_shell sb_tile_registers
TOP_EXTREMES_RATE_TIMEOUT  ?= 1h

top-extremes-rate: $(TOP_DIR)/extremes_rate.pass

$(TOP_DIR)/extremes_rate.pass: $(TOP_DIR)/extremes_rate.stamp
	@mkdir -p $(TOP_DIR)
	timeout $(TOP_EXTREMES_RATE_TIMEOUT) $(TOP_RUN) --build $(TOP_DIR)/extremes_rate \
	    $(TOP_SETTINGS_extremes_rate) --summary $(TOP_DIR)/extremes_rate.json \
	    > $(TOP_DIR)/extremes_rate.log 2>&1 || \
	    { grep -E "extremes:|failed|Error|error|ERROR" $(TOP_DIR)/extremes_rate.log | tail -40; \
	      echo "top: extremes rate run failed, log in $(TOP_DIR)/extremes_rate.log"; exit 1; }
	@grep -o "extremes: .*" $(TOP_DIR)/extremes_rate.log
	@cat $(TOP_DIR)/extremes_rate.json $(TOP_DIR)/extremes_rate/extremes_rate_figures.json
	touch $@

# ------------------------------------------------------------------------------
# Planted faults
# ------------------------------------------------------------------------------
# Each plant is a testbench module that breaks one RTL rule while Q6 runs in
# Icarus. The run must fail on the log check alone, with every test passing
# and every failure line matching the fault's pattern below.

TOP_PLANT_DIR    := tests/cases/top_plants
TOP_PLANT_NAMES  := credit_overflow sram_collision
TOP_PLANTS       := $(foreach name,$(TOP_PLANT_NAMES),$(TOP_PLANT_DIR)/plant_$(name).v)

TOP_FAULT_credit_overflow := ERROR: tb_top.dut.u_tile.u_crossbar.source_credits.[0-7]. credit overflow
TOP_FAULT_sram_collision  := SRAM COLLISION( COUNT)? tb_top.dut.u_tile.aggregation.3..u_engine.group_table

$(TOP_DIR)/plant_%.pass: $(TOP_DIR)/plants.stamp
	@test -n '$(TOP_FAULT_$*)' || { echo "top: no fault pattern for plant $*"; exit 1; }
	$(TOP_RUN) --build $(TOP_DIR)/plant_$* $(TOP_SETTINGS_plants) \
	    --plant $(TOP_PLANT_DIR)/plant_$*.v --expect-failure '$(TOP_FAULT_$*)' \
	    --summary $(TOP_DIR)/plant_$*.json > $(TOP_DIR)/plant_$*.log 2>&1 || \
	    { grep -E "^top:|failed|ERROR|COLLISION" $(TOP_DIR)/plant_$*.log | tail -20; \
	      echo "top: plant $* was not caught by the log check alone, log in $(TOP_DIR)/plant_$*.log"; \
	      exit 1; }
	@grep -E "^top:" $(TOP_DIR)/plant_$*.log
	touch $@

$(TOP_DIR)/plants.pass: $(foreach name,$(TOP_PLANT_NAMES),$(TOP_DIR)/plant_$(name).pass)
	touch $@

# ------------------------------------------------------------------------------
# Line coverage of rtl/
# ------------------------------------------------------------------------------

# The figure is written even when a test fails, and the target then fails too.
$(TOP_DIR)/coverage.pass: $(TOP_DIR)/coverage.stamp $(TOP_DIR)/writer_1_3_small.json
	@mkdir -p $(TOP_DIR)
	rm -f $(TOP_DIR)/coverage/coverage.dat
	$(TOP_ENV_coverage) $(TOP_RUN) --build $(TOP_DIR)/coverage $(TOP_SETTINGS_coverage) \
	    --summary $(TOP_DIR)/coverage.json > $(TOP_DIR)/coverage.log 2>&1; \
	    echo $$? > $(TOP_DIR)/coverage.status
	verilator_coverage --write-info $(TOP_DIR)/coverage/coverage.info \
	    $(TOP_DIR)/coverage/coverage.dat
	python3 $(TOP_TB)/line_coverage.py --info $(TOP_DIR)/coverage/coverage.info \
	    --root $(CURDIR) --under rtl/ --minimum 90 > $(TOP_DIR)/coverage.txt; \
	    echo $$? > $(TOP_DIR)/coverage.figure
	cat $(TOP_DIR)/coverage.txt
	@test "$$(cat $(TOP_DIR)/coverage.status)" = 0 || \
	    { echo "top: tests failed in the coverage run, log in $(TOP_DIR)/coverage.log"; exit 1; }
	@test "$$(cat $(TOP_DIR)/coverage.figure)" = 0
	touch $@

# ------------------------------------------------------------------------------
# Four read-outs on the result writer of release 1.3
# ------------------------------------------------------------------------------
# four_readouts compares its last status with the same case on a top level
# whose dispatcher is taken from the release, which records its figures first.

TOP_WRITER_RELEASE := 38b80ef
TOP_WRITER_SOURCE  := rtl/tile/control/sb_dispatcher.v
TOP_WRITER_OLD     := $(TOP_DIR)/writer_1_3

TOP_SETTINGS_writer_1_3_small = --tests four_readouts --size small
TOP_SETTINGS_writer_1_3_full  = --tests four_readouts --size full

TOP_ENV_full     = SIDE_BY_SIDE_RELEASE_1_3=$(abspath $(TOP_DIR)/writer_1_3_full.json)
TOP_ENV_coverage = SIDE_BY_SIDE_RELEASE_1_3=$(abspath $(TOP_DIR)/writer_1_3_small.json)

$(TOP_DIR)/writer_1_3_%.json: $(TOP_DIR)/writer_1_3_%.stamp
	@mkdir -p $(TOP_WRITER_OLD)
	git show $(TOP_WRITER_RELEASE):$(TOP_WRITER_SOURCE) > $(TOP_WRITER_OLD)/sb_dispatcher.v
	SIDE_BY_SIDE_RECORD=$(abspath $@).new $(TOP_RUN) --build $(TOP_WRITER_OLD)/$* \
	    $(TOP_SETTINGS_writer_1_3_$*) \
	    --replace $(TOP_WRITER_SOURCE)=$(TOP_WRITER_OLD)/sb_dispatcher.v \
	    > $(TOP_DIR)/writer_1_3_$*.log 2>&1 || \
	    { grep -E "failed|Error|error|ERROR" $(TOP_DIR)/writer_1_3_$*.log | tail -20; \
	      echo "top: release 1.3 writer run failed, log in $(TOP_DIR)/writer_1_3_$*.log"; exit 1; }
	mv $@.new $@
