# ==============================================================================
# flow.mk                  FPGA flow targets for the top-level Makefile
# ==============================================================================
#
# Every stage depends on a content stamp (scripts/content_stamp.sh), so a fresh
# checkout with unchanged files redoes nothing and any change of content redoes
# the stage. Outputs go to build/flow/.

FLOW_DIR     := build/flow
FLOW         := scripts/flow
FLOW_STAMP   := scripts/content_stamp.sh
FLOW_YOSYS   := TMPDIR=/tmp yosys -q
FLOW_DEVICE  := --85k --package CABGA554 --speed 8

FLOW_SYNTH_INPUTS := $(FLOW)/synth.tcl $(FLOW)/gate_convert.py $(FLOW)/tile_scope.py \
                     $(sort $(wildcard fpga/asic_map/*.v))
FLOW_CHECK_INPUTS := $(FLOW)/check_netlist.py $(FLOW)/check_pins.py $(FLOW)/check_crossings.py \
                     $(FLOW)/timing_report.py $(FLOW)/seed_summary.py $(FLOW)/placement_png.py \
                     $(FLOW)/check_enable_fanout.py $(FLOW)/floorplan.py

.PHONY: fpga-force fpga-lint fpga-pinplan fpga-pins fpga-synth fpga-pack fpga-full fpga-ooc \
        fpga-flow-test fpga-io-timing

# ------------------------------------------------------------------------------
# Full design settings
# ------------------------------------------------------------------------------

FPGA_TOP           ?= starboard_top
FPGA_SOURCES       ?= $(sort $(wildcard fpga/*.v fpga/io/*.v rtl/common/*.v rtl/shell/*.v \
                        rtl/shell/*/*.v rtl/tile/*.v rtl/tile/*/*.v))
# Included files, which the synthesis stamp reads but Yosys is not given
FPGA_INCLUDES      := $(sort $(wildcard rtl/*/*.vh rtl/*/*/*.vh fpga/*.vh))
FPGA_TILE_SOURCES  ?= rtl/tile/
FPGA_SHELL_SOURCES ?= rtl/shell/ fpga/
FPGA_LPF           := fpga/starboard.lpf
FPGA_FLOORPLAN     := fpga/starboard.floorplan
FPGA_CROSSINGS     := fpga/crossings.list
FPGA_SEED          := 1
FPGA_OTHER_SEEDS   := 2 3 4
FPGA_JOBS          ?= 4
FPGA_PNR_TIMEOUT   ?= 4h

# Design variant: full, or no_matchers for the tile without its eight
# matchers, which keep their crossbar ports in the connection table
FPGA_VARIANT                ?= full
FPGA_PARAMETERS_full        :=
FPGA_PARAMETERS_no_matchers := REGEX_ENGINES 0
FPGA_PARAMETERS             := $(FPGA_PARAMETERS_$(FPGA_VARIANT))
FPGA_FLOORPLAN_FILTER_full        := cat
FPGA_FLOORPLAN_FILTER_no_matchers := grep -v 'u_tile..matchers'

FULL_DIR       := $(FLOW_DIR)/$(FPGA_VARIANT)
FULL_JSON      := $(FULL_DIR)/$(FPGA_TOP).json
FULL_SEEDS     := $(FPGA_SEED) $(FPGA_OTHER_SEEDS)
FULL_FLOORPLAN := $(FULL_DIR)/floorplan.txt

fpga-force:

# Settings file, rewritten only when its text changes
$(FLOW_DIR)/%.settings: fpga-force
	@mkdir -p $(dir $@)
	@printf '%s\n' "$(FLOW_SETTINGS_$*)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FLOW_SETTINGS_$(FPGA_VARIANT) = $(FPGA_TOP) $(FPGA_SOURCES) $(FPGA_TILE_SOURCES) $(FPGA_SHELL_SOURCES) \
                     $(FULL_SEEDS) $(FPGA_PARAMETERS) $(shell yosys -V) $(shell nextpnr-ecp5 --version 2>&1)

# Place-and-route inputs, and the checks that read its results
FPGA_PNR_OPTIONS := --placer static --router router1
FLOW_SETTINGS_$(FPGA_VARIANT)-pnr = $(FPGA_PNR_OPTIONS)

$(FULL_DIR)/pnr.stamp: $(FULL_DIR)/synth.stamp $(FLOW_DIR)/$(FPGA_VARIANT)-pnr.settings fpga-force
	@$(FLOW_STAMP) $@ $(FULL_DIR)/synth.stamp $(FLOW_DIR)/$(FPGA_VARIANT)-pnr.settings $(FPGA_LPF) \
	    $(FPGA_FLOORPLAN) $(FLOW)/floorplan.py

$(FULL_DIR)/checks.stamp: $(FULL_DIR)/synth.stamp fpga-force
	@$(FLOW_STAMP) $@ $(FULL_DIR)/synth.stamp $(FLOW_CHECK_INPUTS) $(FPGA_LPF) $(FPGA_CROSSINGS) \
	    $(FPGA_FLOORPLAN)

# ------------------------------------------------------------------------------
# Lint
# ------------------------------------------------------------------------------

fpga-lint:
	verilator --lint-only -Wall rtl/asic/sb_clock_gate.v --top-module sb_clock_gate
	verilator --lint-only -Wall rtl/asic/sb_sram_1r1w.v --top-module sb_sram_1r1w
	verilator --lint-only -Wall rtl/asic/sb_sram_2c.v --top-module sb_sram_2c
	verilator --lint-only -Wall fpga/asic_map/sb_sram_1r1w.v --top-module sb_sram_1r1w
	verilator --lint-only -Wall fpga/asic_map/sb_sram_2c.v --top-module sb_sram_2c
	verilator --lint-only -Wall rtl/asic/sb_register_file.v --top-module sb_register_file
	verilator --lint-only -Wall fpga/asic_map/sb_register_file.v --top-module sb_register_file
	verilator --lint-only -Wall --timing --timescale 1ps/1ps fpga/sb_clock_reset.v \
	    rtl/common/sb_reset_sync.v rtl/common/sb_sync.v tb/models/ehxplll_model.v \
	    --top-module sb_clock_reset
	# The waivers are for the primitive models, which the wrappers need to elaborate.
	for unit in sb_oddr sb_iddr sb_output_register sb_input_register sb_global_buffer; do \
	    verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-PROCASSINIT --timescale 1ps/1ps \
	        fpga/io/$$unit.v \
	        -v tb/models/ecp5_ddr_model.v -v tb/models/ofs1p3dx_model.v \
	        -v tb/models/ifs1p3dx_model.v -v tb/models/dcca_model.v --top-module $$unit || exit 1; \
	done

# ------------------------------------------------------------------------------
# Pin plan
# ------------------------------------------------------------------------------

FLOW_IODB := /usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json

# Rewrites the committed LPF and pin table.
fpga-pinplan:
	python3 $(FLOW)/pinplan.py --iodb $(FLOW_IODB) --lpf $(FPGA_LPF) --table doc/pinout.rst

$(FLOW_DIR)/pins/pins.stamp: fpga-force
	@$(FLOW_STAMP) $@ $(FLOW)/pinplan.py $(FLOW_IODB) $(FPGA_LPF) doc/pinout.rst

$(FLOW_DIR)/pins/fresh.ok: $(FLOW_DIR)/pins/pins.stamp
	python3 $(FLOW)/pinplan.py --iodb $(FLOW_IODB) --lpf $(FLOW_DIR)/pins/starboard.lpf \
	    --table $(FLOW_DIR)/pins/pinout.rst
	cmp $(FLOW_DIR)/pins/starboard.lpf $(FPGA_LPF) || \
	    { echo "$(FPGA_LPF) is stale, run make fpga-pinplan"; exit 1; }
	cmp $(FLOW_DIR)/pins/pinout.rst doc/pinout.rst || \
	    { echo "doc/pinout.rst is stale, run make fpga-pinplan"; exit 1; }
	touch $@

fpga-pins: $(FLOW_DIR)/pins/fresh.ok $(FULL_DIR)/pins.ok

# ------------------------------------------------------------------------------
# Synthesis of the full design
# ------------------------------------------------------------------------------

$(FULL_DIR)/synth.stamp: $(FLOW_DIR)/$(FPGA_VARIANT).settings fpga-force
	@$(FLOW_STAMP) $@ $(FLOW_DIR)/$(FPGA_VARIANT).settings $(FPGA_SOURCES) $(FPGA_INCLUDES) \
	    $(FLOW_SYNTH_INPUTS)

$(FULL_JSON): $(FULL_DIR)/synth.stamp
	SYNTH_TOP=$(FPGA_TOP) SYNTH_SOURCES="$(FPGA_SOURCES)" SYNTH_JSON=$@ \
	    SYNTH_PARAMETERS="$(FPGA_PARAMETERS)" \
	    SYNTH_TILE_INSTANCE=u_tile SYNTH_TILE_CLOCK=tile_clk \
	    $(FLOW_YOSYS) -l $(FULL_DIR)/synth.log -c $(FLOW)/synth.tcl

$(FULL_DIR)/netlist.ok: $(FULL_JSON) $(FULL_DIR)/checks.stamp
	python3 $(FLOW)/check_netlist.py --netlist $< --scope $(FULL_DIR)/$(FPGA_TOP).scope.json \
	    --tile-instance u_tile --tile-clock tile_clk \
	    $(addprefix --tile-source ,$(FPGA_TILE_SOURCES)) \
	    $(addprefix --outside-source ,$(FPGA_SHELL_SOURCES)) > $(FULL_DIR)/netlist_check.txt || \
	    { cat $(FULL_DIR)/netlist_check.txt; exit 1; }
	cat $(FULL_DIR)/netlist_check.txt
	touch $@

$(FULL_DIR)/pins.ok: $(FULL_JSON) $(FULL_DIR)/checks.stamp
	python3 $(FLOW)/check_pins.py --lpf $(FPGA_LPF) --netlist $(FULL_JSON) --iodb $(FLOW_IODB)
	touch $@

$(FULL_DIR)/enable.ok: $(FULL_JSON) $(FULL_DIR)/checks.stamp
	python3 $(FLOW)/check_enable_fanout.py --netlist $< --log $(FULL_DIR)/synth.log \
	    > $(FULL_DIR)/enable_check.txt || { cat $(FULL_DIR)/enable_check.txt; exit 1; }
	cat $(FULL_DIR)/enable_check.txt
	touch $@

# Every multiplier and block RAM has its floorplan line; a table without the
# trace line must be refused, and so must one that holds a register loaded
# through a LUT
$(FULL_FLOORPLAN): $(FULL_DIR)/checks.stamp
	$(FPGA_FLOORPLAN_FILTER_$(FPGA_VARIANT)) $(FPGA_FLOORPLAN) > $@

$(FULL_DIR)/floorplan.ok: $(FULL_JSON) $(FULL_FLOORPLAN) $(FULL_DIR)/checks.stamp
	python3 $(FLOW)/floorplan.py --netlist $< --floorplan $(FULL_FLOORPLAN) \
	    > $(FULL_DIR)/floorplan_check.txt || { cat $(FULL_DIR)/floorplan_check.txt; exit 1; }
	grep -v 'u_trace' $(FULL_FLOORPLAN) > $(FULL_DIR)/floorplan_no_trace.txt
	! python3 $(FLOW)/floorplan.py --netlist $< --floorplan $(FULL_DIR)/floorplan_no_trace.txt \
	    2> $(FULL_DIR)/floorplan_negative.txt
	grep -q 'u_tile.u_trace.* matches no line' $(FULL_DIR)/floorplan_negative.txt
	sed 's/u_sdram_phy..dq_release_pins_/u_sdram_controller.dq_release_TRELLIS_FF_Q/' \
	    $(FULL_FLOORPLAN) > $(FULL_DIR)/floorplan_lut_fed.txt
	! python3 $(FLOW)/floorplan.py --netlist $< --floorplan $(FULL_DIR)/floorplan_lut_fed.txt \
	    2> $(FULL_DIR)/floorplan_negative_register.txt
	grep -q 'dq_release_TRELLIS_FF_Q is loaded from .*(LUT4), not from a register' \
	    $(FULL_DIR)/floorplan_negative_register.txt
	cat $(FULL_DIR)/floorplan_check.txt
	touch $@

fpga-synth: $(FULL_DIR)/netlist.ok $(FULL_DIR)/pins.ok $(FULL_DIR)/enable.ok $(FULL_DIR)/floorplan.ok

# Packing for the device, the CI stage short of placement
$(FULL_DIR)/pack.ok: $(FULL_JSON) $(FULL_DIR)/pins.ok
	nextpnr-ecp5 $(FLOW_DEVICE) --json $(FULL_JSON) --lpf $(FPGA_LPF) --pack-only \
	    -l $(FULL_DIR)/pack.log > /dev/null 2>&1 || { tail -20 $(FULL_DIR)/pack.log; exit 1; }
	grep -A32 'Device utilisation' $(FULL_DIR)/pack.log | grep -E 'TRELLIS_(COMB|FF|RAMW)|DP16KD|MULT18X18D|TRELLIS_IO' \
	    > $(FULL_DIR)/pack_utilisation.txt
	test $$(wc -l < $(FULL_DIR)/pack_utilisation.txt) -eq 6 || \
	    { echo "pack: utilisation section missing from $(FULL_DIR)/pack.log"; exit 1; }
	cat $(FULL_DIR)/pack_utilisation.txt
	touch $@

fpga-pack: fpga-synth $(FULL_DIR)/pack.ok

# ------------------------------------------------------------------------------
# Place and route on four seeds, timing, crossings, picture, bitstream
# ------------------------------------------------------------------------------

.PRECIOUS: $(FULL_DIR)/seed%/report.json $(FULL_DIR)/seed%/checked

# nextpnr stops with an error when a clock fails, so its exit status is kept
# and the seed is judged by timing_report.py, which fails a seed that ran out
# of FPGA_PNR_TIMEOUT and left no routed summary. router1 is used because
# router2's overuse on the whole design falls to about 1,500 to 3,000 wires and
# then climbs on every seed, while router1 routes it in about half an hour.
# The floorplan check only has to pass first. Its inputs that reach nextpnr are
# in pnr.stamp, so an edit of a check script reruns the checks, not the routing.
$(FULL_DIR)/seed%/report.json: $(FULL_JSON) $(FULL_DIR)/pnr.stamp | $(FULL_DIR)/floorplan.ok
	@mkdir -p $(dir $@)
	rm -f $@ $(dir $@)routed.config
	SB_FLOORPLAN=$(FULL_FLOORPLAN) timeout $(FPGA_PNR_TIMEOUT) nextpnr-ecp5 $(FLOW_DEVICE) --json $(FULL_JSON) --lpf $(FPGA_LPF) \
	    --pre-place $(FLOW)/floorplan.py $(FPGA_PNR_OPTIONS) \
	    --seed $* --report $@ --detailed-timing-report --write $(dir $@)routed.json \
	    --textcfg $(dir $@)routed.config -l $(dir $@)pnr.log > /dev/null 2>&1; \
	    echo $$? > $(dir $@)nextpnr.status
	test -f $@ || echo '{}' > $@

$(FULL_DIR)/seed%/checked: $(FULL_DIR)/seed%/report.json $(FULL_DIR)/checks.stamp
	python3 $(FLOW)/timing_report.py --report $< --log $(dir $@)pnr.log --label seed$* --lpf $(FPGA_LPF) \
	    --summary $(dir $@)timing.json > $(dir $@)timing.txt; echo $$? > $(dir $@)timing.status
	python3 $(FLOW)/check_crossings.py --report $< --routed $(dir $@)routed.json --list $(FPGA_CROSSINGS) \
	    > $(dir $@)crossings.txt; echo $$? > $(dir $@)crossings.status
	touch $@

# I/O delays of each routed seed against the SDRAM and RGMII budgets. The SDF
# is written from the routed netlist without placing or routing it again.
FLOW_TRELLIS_CELLS := $(dir $(FLOW_IODB))../timing/speed_8/cells.json
FLOW_IO_BUDGETS    := doc/sdram_timing.rst doc/rgmii_timing.rst

.PRECIOUS: $(FULL_DIR)/seed%/io_timing.txt

$(FULL_DIR)/io_timing.stamp: fpga-force
	@$(FLOW_STAMP) $@ $(FLOW)/io_timing.py $(FLOW)/placed_timing.py $(FLOW_IO_BUDGETS) $(FPGA_LPF) \
	    $(FLOW_TRELLIS_CELLS)

$(FULL_DIR)/seed%/io_timing.txt: $(FULL_DIR)/seed%/checked $(FULL_DIR)/io_timing.stamp
	rm -f $(dir $@)routed.sdf $(dir $@)io_timing.status
	nextpnr-ecp5 $(FLOW_DEVICE) --json $(dir $@)routed.json --no-pack --no-place --no-route \
	    --sdf $(dir $@)routed.sdf -l $(dir $@)sdf.log > /dev/null 2>&1 || rm -f $(dir $@)routed.sdf
	python3 $(FLOW)/io_timing.py --routed $(dir $@)routed.json --sdf $(dir $@)routed.sdf \
	    --lpf $(FPGA_LPF) --sdram-budget doc/sdram_timing.rst --rgmii-budget doc/rgmii_timing.rst \
	    --label seed$* > $@ 2>&1; echo $$? > $(dir $@)io_timing.status
	tail -1 $@

fpga-io-timing:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -j$(FPGA_JOBS) \
	    $(foreach seed,$(FULL_SEEDS),$(FULL_DIR)/seed$(seed)/io_timing.txt)
	for seed in $(FULL_SEEDS); do \
	    test "$$(cat $(FULL_DIR)/seed$$seed/io_timing.status)" = 0 || failed=1; \
	done; test -z "$$failed"

$(FULL_DIR)/placement.png: $(FULL_DIR)/seed$(FPGA_SEED)/checked
	python3 $(FLOW)/placement_png.py --routed $(FULL_DIR)/seed$(FPGA_SEED)/routed.json \
	    --png $@ --legend $(FULL_DIR)/placement.txt

$(FULL_DIR)/utilization.txt: $(FULL_DIR)/seed$(FPGA_SEED)/checked
	python3 $(FLOW)/unit_utilization.py $(FULL_DIR)/seed$(FPGA_SEED)/routed.json \
	    --label "$(FPGA_VARIANT) seed $(FPGA_SEED)" > $@

$(FULL_DIR)/$(FPGA_TOP).bit: $(FULL_DIR)/seed$(FPGA_SEED)/checked
	ecppack --compress --input $(FULL_DIR)/seed$(FPGA_SEED)/routed.config --bit $@

# The picture and bitstream of the committed seed are made whenever it routed,
# also when timing fails, and the summary's verdict is the target's status.
fpga-full: $(FULL_DIR)/netlist.ok $(FULL_DIR)/pins.ok $(FULL_DIR)/enable.ok $(FULL_DIR)/floorplan.ok
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -j$(FPGA_JOBS) \
	    $(foreach seed,$(FULL_SEEDS),$(FULL_DIR)/seed$(seed)/checked)
	python3 $(FLOW)/seed_summary.py --committed $(FPGA_SEED) \
	    --runs $(foreach seed,$(FULL_SEEDS),$(FULL_DIR)/seed$(seed)) \
	    --summary $(FULL_DIR)/summary.txt; echo $$? > $(FULL_DIR)/summary.status
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) fpga-io-timing; echo $$? > $(FULL_DIR)/io_timing.status
	if grep -q 'Info: Routing complete.' $(FULL_DIR)/seed$(FPGA_SEED)/pnr.log; then \
	    $(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(FULL_DIR)/placement.png \
	        $(FULL_DIR)/utilization.txt $(FULL_DIR)/$(FPGA_TOP).bit; \
	else \
	    echo "seed $(FPGA_SEED) did not route: no picture or bitstream"; \
	fi
	test "$$(cat $(FULL_DIR)/summary.status)" = 0
	test "$$(cat $(FULL_DIR)/io_timing.status)" = 0

# ------------------------------------------------------------------------------
# Out-of-context unit, make fpga-ooc UNIT=<module> FREQ=<MHz> FILES="<sources>"
# ------------------------------------------------------------------------------

fpga-ooc:
	@test -n "$(UNIT)" -a -n "$(FREQ)" -a -n "$(FILES)" || \
	    { echo "usage: make fpga-ooc UNIT=<module> FREQ=<MHz> FILES=\"<sources>\""; exit 1; }
	$(FLOW)/ooc.sh $(UNIT) $(FREQ) $(FLOW_DIR)/ooc/$(UNIT) $(FILES)

# ------------------------------------------------------------------------------
# Cells per unit from a synthesis with one module per unit
# ------------------------------------------------------------------------------

.PHONY: fpga-unit-stat

UNIT_STAT_DIR := $(FLOW_DIR)/unit_stat/$(FPGA_VARIANT)

$(UNIT_STAT_DIR)/synth.stamp: $(FLOW_DIR)/$(FPGA_VARIANT).settings fpga-force
	@$(FLOW_STAMP) $@ $(FLOW_DIR)/$(FPGA_VARIANT).settings $(FPGA_SOURCES) $(FPGA_INCLUDES) \
	    $(FLOW_SYNTH_INPUTS) $(FLOW)/unit_synth.tcl $(FLOW)/unit_split.py $(FLOW)/unit_utilization.py

$(UNIT_STAT_DIR)/stat.json: $(UNIT_STAT_DIR)/synth.stamp
	rm -f $@
	SYNTH_TOP=$(FPGA_TOP) SYNTH_SOURCES="$(FPGA_SOURCES)" SYNTH_PARAMETERS="$(FPGA_PARAMETERS)" \
	    UNIT_STAT=$@ $(FLOW_YOSYS) -l $(UNIT_STAT_DIR)/synth.log -c $(FLOW)/unit_synth.tcl

fpga-unit-stat: $(UNIT_STAT_DIR)/stat.json
	python3 $(FLOW)/unit_utilization.py --stat $< --top $(FPGA_TOP) --label $(FPGA_VARIANT) \
	    > $(UNIT_STAT_DIR)/units.txt || { cat $(UNIT_STAT_DIR)/units.txt; exit 1; }
	cat $(UNIT_STAT_DIR)/units.txt

# ------------------------------------------------------------------------------
# Flow tests for CI
# ------------------------------------------------------------------------------

TEST_DIR      := $(FLOW_DIR)/test
TEST_CASES    := tests/cases/flow
TEST_ASIC     := rtl/asic/sb_clock_gate.v rtl/asic/sb_sram_1r1w.v rtl/asic/sb_sram_2c.v
GATE_RTL      := $(TEST_CASES)/flow_gate_top.v $(TEST_CASES)/flow_gate_tile.v
REPLICATE_RTL := $(TEST_CASES)/flow_replicate_top.v $(TEST_CASES)/flow_replicate_tile.v
BOARD_RTL     := $(TEST_CASES)/flow_board_top.v $(TEST_CASES)/flow_board_tile.v \
                 $(TEST_CASES)/flow_gate_tile.v fpga/sb_clock_reset.v fpga/io/sb_oddr.v \
                 fpga/io/sb_iddr.v fpga/io/sb_output_register.v fpga/io/sb_input_register.v \
                 rtl/common/sb_reset_sync.v rtl/common/sb_sync.v
FLOW_TEST_INPUTS := $(FLOW_SYNTH_INPUTS) $(sort $(wildcard $(TEST_CASES)/*.*) $(wildcard $(TEST_CASES)/*/*)) $(TEST_ASIC) \
                    $(BOARD_RTL) $(wildcard $(FLOW)/*.py $(FLOW)/*.sh) $(FPGA_LPF) \
                    tb/models/dp16kd_model.v tb/models/ehxplll_model.v $(FLOW_STAMP) fpga/flow.mk

$(TEST_DIR)/test.stamp: fpga-force
	@$(FLOW_STAMP) $@ $(FLOW_TEST_INPUTS)

# Gated-clock conversion: synthesized netlist against RTL
$(TEST_DIR)/gate.ok: $(TEST_DIR)/test.stamp
	@mkdir -p $(TEST_DIR)/gate
	SYNTH_TOP=flow_gate_top SYNTH_SOURCES="$(GATE_RTL)" SYNTH_JSON=$(TEST_DIR)/gate/gate.json \
	    SYNTH_VERILOG=$(TEST_DIR)/gate/gate.v SYNTH_TILE_INSTANCE=u_tile SYNTH_TILE_CLOCK=clock \
	    $(FLOW_YOSYS) -l $(TEST_DIR)/gate/synth.log -c $(FLOW)/synth.tcl
	python3 $(FLOW)/check_netlist.py --netlist $(TEST_DIR)/gate/gate.json \
	    --scope $(TEST_DIR)/gate/gate.scope.json --tile-clock clock \
	    --tile-source $(TEST_CASES)/flow_gate_tile.v
	$(FLOW)/netlist_sim.sh $(TEST_DIR)/gate/sim $(TEST_CASES)/flow_gate_tb.v \
	    $(TEST_DIR)/gate/gate.v $(GATE_RTL) $(TEST_ASIC)
	touch $@

# Enable replication at 16 bits: leaf copies, their fanout, netlist against RTL
$(TEST_DIR)/replicate.ok: $(TEST_DIR)/test.stamp
	@mkdir -p $(TEST_DIR)/replicate
	SYNTH_TOP=flow_replicate_top SYNTH_SOURCES="$(REPLICATE_RTL)" SYNTH_ENABLE_FANOUT=16 \
	    SYNTH_JSON=$(TEST_DIR)/replicate/replicate.json SYNTH_VERILOG=$(TEST_DIR)/replicate/replicate.v \
	    SYNTH_TILE_INSTANCE=u_tile SYNTH_TILE_CLOCK=clock \
	    $(FLOW_YOSYS) -l $(TEST_DIR)/replicate/synth.log -c $(FLOW)/synth.tcl
	grep -q "u_logic_gate: enable is not driven by a flip-flop" $(TEST_DIR)/replicate/synth.log
	grep -q "at 16 bits: 9 groups, 6 copies" $(TEST_DIR)/replicate/synth.log
	python3 $(FLOW)/check_netlist.py --netlist $(TEST_DIR)/replicate/replicate.json \
	    --scope $(TEST_DIR)/replicate/replicate.scope.json --tile-clock clock \
	    --tile-source $(TEST_CASES)/flow_replicate_tile.v
	python3 $(FLOW)/check_enable_fanout.py --netlist $(TEST_DIR)/replicate/replicate.json \
	    --log $(TEST_DIR)/replicate/synth.log
	$(FLOW)/netlist_sim.sh $(TEST_DIR)/replicate/sim $(TEST_CASES)/flow_replicate_tb.v \
	    $(TEST_DIR)/replicate/replicate.v $(REPLICATE_RTL) $(TEST_ASIC)
	touch $@

# Checks that must reject bad input, each for the reason given
$(TEST_DIR)/negative.ok: $(TEST_DIR)/test.stamp $(TEST_DIR)/gate.ok $(TEST_DIR)/board.ok \
                         $(TEST_DIR)/replicate.ok
	@mkdir -p $(TEST_DIR)/negative
	! SYNTH_TOP=flow_bad_gate_top SYNTH_SOURCES=$(TEST_CASES)/flow_bad_gate_top.v \
	    SYNTH_JSON=$(TEST_DIR)/negative/gate.json \
	    $(FLOW_YOSYS) -l $(TEST_DIR)/negative/gate.log -c $(FLOW)/synth.tcl 2> /dev/null
	grep -q "used as data" $(TEST_DIR)/negative/gate.log
	grep -q "falling-edge register" $(TEST_DIR)/negative/gate.log
	! SYNTH_TOP=flow_bad_clock_top SYNTH_SOURCES=$(TEST_CASES)/flow_bad_clock_top.v \
	    SYNTH_JSON=$(TEST_DIR)/negative/clock.json SYNTH_TILE_INSTANCE=u_tile \
	    SYNTH_TILE_CLOCK=clock \
	    $(FLOW_YOSYS) -l $(TEST_DIR)/negative/clock_synth.log -c $(FLOW)/synth.tcl 2> /dev/null
	grep -q "not on clock" $(TEST_DIR)/negative/clock_synth.log
	SYNTH_TOP=flow_bad_clock_top SYNTH_SOURCES=$(TEST_CASES)/flow_bad_clock_top.v \
	    SYNTH_JSON=$(TEST_DIR)/negative/clock.json \
	    $(FLOW_YOSYS) -l $(TEST_DIR)/negative/clock_map.log -c $(FLOW)/synth.tcl
	! python3 $(FLOW)/check_netlist.py --netlist $(TEST_DIR)/negative/clock.json \
	    --scope $(TEST_DIR)/negative/clock.scope.json --tile-clock clock \
	    --tile-source $(TEST_CASES)/flow_bad_clock_top.v > $(TEST_DIR)/negative/clock_check.txt
	grep -q "on u_tile.half_clock" $(TEST_DIR)/negative/clock_check.txt
	sed 's/"u_tile.u_buffer"/"u_tile.u_missing"/' $(TEST_DIR)/gate/gate.scope.json \
	    > $(TEST_DIR)/negative/missing.scope.json
	! python3 $(FLOW)/check_netlist.py --netlist $(TEST_DIR)/gate/gate.json \
	    --scope $(TEST_DIR)/negative/missing.scope.json --tile-clock clock \
	    > $(TEST_DIR)/negative/ebr_check.txt
	grep -q "u_tile.u_missing has no EBR" $(TEST_DIR)/negative/ebr_check.txt
	sed '/LOCATE COMP "uart_tx"/s/SITE "[A-Z0-9]*"/SITE "W2"/' $(FPGA_LPF) \
	    > $(TEST_DIR)/negative/shared_pin.lpf
	! python3 $(FLOW)/check_pins.py --lpf $(TEST_DIR)/negative/shared_pin.lpf \
	    --netlist $(TEST_DIR)/board/board.json > $(TEST_DIR)/negative/pins.txt
	grep -q "pin W2 used by" $(TEST_DIR)/negative/pins.txt
	sed 's/IO_TYPE=LVCMOS25/IO_TYPE=LVCMOS33/' $(FPGA_LPF) > $(TEST_DIR)/negative/bank.lpf
	! python3 $(FLOW)/check_pins.py --lpf $(TEST_DIR)/negative/bank.lpf \
	    --netlist $(TEST_DIR)/board/board.json > $(TEST_DIR)/negative/bank.txt
	grep -q "which the board supplies at 2.5 V" $(TEST_DIR)/negative/bank.txt
	sed 's/Routing complete/Routing finished/' $(TEST_DIR)/board/pnr.log \
	    > $(TEST_DIR)/negative/no_summary.log
	! python3 $(FLOW)/timing_report.py --report $(TEST_DIR)/board/report.json \
	    --log $(TEST_DIR)/negative/no_summary.log > $(TEST_DIR)/negative/timing.txt
	grep -q "no post-route timing summary" $(TEST_DIR)/negative/timing.txt
	cp $(TEST_DIR)/board/pnr.log $(TEST_DIR)/negative/hold.log
	echo "Info: 1 Hold/min time violations (showing 10 worst paths):" >> $(TEST_DIR)/negative/hold.log
	! python3 $(FLOW)/timing_report.py --report $(TEST_DIR)/board/report.json \
	    --log $(TEST_DIR)/negative/hold.log > $(TEST_DIR)/negative/hold.txt
	grep -q "1 hold violations" $(TEST_DIR)/negative/hold.txt
	sed '/FREQUENCY NET  "mem_clk"/s/100.0/90.0/' $(FPGA_LPF) > $(TEST_DIR)/negative/target.lpf
	! python3 $(FLOW)/timing_report.py --report $(TEST_DIR)/board/report.json \
	    --log $(TEST_DIR)/board/pnr.log --lpf $(TEST_DIR)/negative/target.lpf > $(TEST_DIR)/negative/target.txt
	grep -q "clock mem_clk was timed at 100.00 MHz, the constraints give 90.00 MHz" $(TEST_DIR)/negative/target.txt
	printf 'sink *.no_such_synchronizer*\n' > $(TEST_DIR)/negative/crossings.list
	! python3 $(FLOW)/check_crossings.py --report $(TEST_DIR)/board/report.json \
	    --routed $(TEST_DIR)/board/routed.json --list $(TEST_DIR)/negative/crossings.list \
	    > $(TEST_DIR)/negative/crossings.txt
	grep -q "matches no crossing" $(TEST_DIR)/negative/crossings.txt
	printf 'stage *u_count_sync.sync_stage0_TRELLIS_FF*\n' > $(TEST_DIR)/negative/stage.list
	! python3 $(FLOW)/check_crossings.py --report $(TEST_DIR)/board/report.json \
	    --routed $(TEST_DIR)/board/routed.json --list $(TEST_DIR)/negative/stage.list \
	    > $(TEST_DIR)/negative/stage.txt
	grep -q "u_count_sync.sync_stage0.* not by a register in an I/O cell" $(TEST_DIR)/negative/stage.txt
	sed '/glbnet\$$mem_clk/s/"constraint": 100}/"constraint": 10000}/' $(TEST_DIR)/board/report.json \
	    > $(TEST_DIR)/negative/stage_slow.json
	! python3 $(FLOW)/check_crossings.py --report $(TEST_DIR)/negative/stage_slow.json \
	    --routed $(TEST_DIR)/board/routed.json --list $(TEST_CASES)/flow_crossings.list \
	    > $(TEST_DIR)/negative/stage_slow.txt
	grep -q "FAIL stage .*u_uart_sync.sync_stage0.* exceeds 0.100 ns" $(TEST_DIR)/negative/stage_slow.txt
	sed 's/: 9 groups,/: 10 groups,/' $(TEST_DIR)/replicate/synth.log > $(TEST_DIR)/negative/merged.log
	! python3 $(FLOW)/check_enable_fanout.py --netlist $(TEST_DIR)/replicate/replicate.json \
	    --log $(TEST_DIR)/negative/merged.log > $(TEST_DIR)/negative/merged.txt
	grep -q "10 enable groups in the log, 9 leaf registers" $(TEST_DIR)/negative/merged.txt
	sed 's/at 16 bits:/at 1 bits:/' $(TEST_DIR)/replicate/synth.log > $(TEST_DIR)/negative/fanout.log
	sed 's/"sb_enable_widest": "[0-9]* *"/"sb_enable_widest": "0"/' \
	    $(TEST_DIR)/replicate/replicate.json > $(TEST_DIR)/negative/fanout.json
	! python3 $(FLOW)/check_enable_fanout.py --netlist $(TEST_DIR)/negative/fanout.json \
	    --log $(TEST_DIR)/negative/fanout.log > $(TEST_DIR)/negative/fanout.txt
	grep -q "drives 24 loads, above 1 + 0" $(TEST_DIR)/negative/fanout.txt
	! SYNTH_TOP=flow_replicate_top SYNTH_SOURCES="$(REPLICATE_RTL)" SYNTH_ENABLE_FANOUT=-1 \
	    SYNTH_JSON=$(TEST_DIR)/negative/replicate.json \
	    $(FLOW_YOSYS) -l $(TEST_DIR)/negative/option.log -c $(FLOW)/synth.tcl 2> /dev/null
	grep -q "usage: sb_convert_gates" $(TEST_DIR)/negative/option.log
	touch $@

# PLLs and reset release in Icarus and Verilator
$(TEST_DIR)/clock_reset.ok: $(TEST_DIR)/test.stamp
	@mkdir -p $(TEST_DIR)/clock_reset
	iverilog -g2005 -o $(TEST_DIR)/clock_reset/tb.vvp $(TEST_CASES)/clock_reset_tb.v \
	    fpga/sb_clock_reset.v rtl/common/sb_reset_sync.v rtl/common/sb_sync.v \
	    tb/models/ehxplll_model.v
	vvp -n $(TEST_DIR)/clock_reset/tb.vvp | tee $(TEST_DIR)/clock_reset/icarus.log
	grep -q "clock_reset_tb: PASS" $(TEST_DIR)/clock_reset/icarus.log
	verilator --binary --timing --top-module clock_reset_tb -Mdir $(TEST_DIR)/clock_reset/obj \
	    -o clock_reset_tb $(TEST_CASES)/clock_reset_tb.v fpga/sb_clock_reset.v \
	    rtl/common/sb_reset_sync.v rtl/common/sb_sync.v tb/models/ehxplll_model.v > /dev/null
	$(TEST_DIR)/clock_reset/obj/clock_reset_tb | tee $(TEST_DIR)/clock_reset/verilator.log
	grep -q "clock_reset_tb: PASS" $(TEST_DIR)/clock_reset/verilator.log
	touch $@

# Board-level design through the whole flow on the real pin plan
$(TEST_DIR)/board.ok: $(TEST_DIR)/test.stamp
	@mkdir -p $(TEST_DIR)/board
	SYNTH_TOP=flow_board_top SYNTH_SOURCES="$(BOARD_RTL)" SYNTH_JSON=$(TEST_DIR)/board/board.json \
	    SYNTH_TILE_INSTANCE=u_tile SYNTH_TILE_CLOCK=tile_clk \
	    $(FLOW_YOSYS) -l $(TEST_DIR)/board/synth.log -c $(FLOW)/synth.tcl
	python3 $(FLOW)/check_netlist.py --netlist $(TEST_DIR)/board/board.json \
	    --scope $(TEST_DIR)/board/board.scope.json --tile-clock tile_clk \
	    --tile-source $(TEST_CASES)/flow_board_tile.v --tile-source $(TEST_CASES)/flow_gate_tile.v \
	    --outside-source $(TEST_CASES)/flow_board_top.v --outside-source fpga/
	python3 $(FLOW)/check_pins.py --lpf $(FPGA_LPF) --netlist $(TEST_DIR)/board/board.json
	nextpnr-ecp5 $(FLOW_DEVICE) --json $(TEST_DIR)/board/board.json --lpf $(FPGA_LPF) \
	    --placer static --seed $(FPGA_SEED) --report $(TEST_DIR)/board/report.json \
	    --detailed-timing-report --write $(TEST_DIR)/board/routed.json \
	    --textcfg $(TEST_DIR)/board/routed.config -l $(TEST_DIR)/board/pnr.log > /dev/null 2>&1
	python3 $(FLOW)/timing_report.py --report $(TEST_DIR)/board/report.json \
	    --log $(TEST_DIR)/board/pnr.log --label seed$(FPGA_SEED) --lpf $(FPGA_LPF)
	python3 $(FLOW)/check_crossings.py --report $(TEST_DIR)/board/report.json \
	    --routed $(TEST_DIR)/board/routed.json --list $(TEST_CASES)/flow_crossings.list
	python3 $(FLOW)/placement_png.py --routed $(TEST_DIR)/board/routed.json \
	    --png $(TEST_DIR)/board/placement.png --legend $(TEST_DIR)/board/placement.txt
	ecppack --compress --input $(TEST_DIR)/board/routed.config --bit $(TEST_DIR)/board/board.bit
	touch $@

# Placed-design timing estimate: its cell model against nextpnr's routed
# figures, and its refusal of bad netlists
$(TEST_DIR)/placed_timing.ok: $(TEST_DIR)/test.stamp
	$(TEST_CASES)/placed_timing/run.sh $(TEST_DIR)/placed_timing 1 > $(TEST_DIR)/placed_timing.txt 2>&1 || \
	    { tail -20 $(TEST_DIR)/placed_timing.txt; exit 1; }
	touch $@

# Held-data buses of a routed two-clock design bounded, bad lists and a slow
# report refused
$(TEST_DIR)/held_crossing.ok: $(TEST_DIR)/test.stamp
	$(TEST_CASES)/held_crossing/run.sh $(TEST_DIR)/held_crossing > $(TEST_DIR)/held_crossing.txt 2>&1 || \
	    { tail -20 $(TEST_DIR)/held_crossing.txt; exit 1; }
	touch $@

# I/O timing check on synthetic routed pins, and its refusal of bad ones
$(TEST_DIR)/io_timing.stamp: fpga-force
	@$(FLOW_STAMP) $@ $(FLOW)/io_timing.py $(FLOW)/placed_timing.py $(FLOW_IO_BUDGETS) $(FPGA_LPF) \
	    $(FLOW_TRELLIS_CELLS) $(TEST_CASES)/io_timing/run.sh $(TEST_CASES)/io_timing/make_case.py

$(TEST_DIR)/io_timing.ok: $(TEST_DIR)/io_timing.stamp
	$(TEST_CASES)/io_timing/run.sh $(TEST_DIR)/io_timing > $(TEST_DIR)/io_timing.txt 2>&1 || \
	    { tail -20 $(TEST_DIR)/io_timing.txt; exit 1; }
	touch $@

# Unit attribution on a small netlist and on the routed board design
$(TEST_DIR)/units.ok: $(TEST_DIR)/test.stamp $(TEST_DIR)/board.ok
	$(TEST_CASES)/unit_attribution/run.sh $(TEST_DIR)/units > $(TEST_DIR)/units.txt 2>&1 || \
	    { tail -20 $(TEST_DIR)/units.txt; exit 1; }
	python3 $(FLOW)/unit_utilization.py $(TEST_DIR)/board/routed.json --label board \
	    >> $(TEST_DIR)/units.txt || { tail -20 $(TEST_DIR)/units.txt; exit 1; }
	touch $@

fpga-flow-test: $(TEST_DIR)/units.ok

fpga-flow-test: $(FLOW_DIR)/pins/fresh.ok $(TEST_DIR)/gate.ok $(TEST_DIR)/clock_reset.ok \
                $(TEST_DIR)/board.ok $(TEST_DIR)/replicate.ok $(TEST_DIR)/negative.ok \
                $(TEST_DIR)/placed_timing.ok $(TEST_DIR)/io_timing.ok $(TEST_DIR)/held_crossing.ok
	@echo "fpga-flow-test: pass"
