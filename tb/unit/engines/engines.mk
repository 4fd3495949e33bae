# ==============================================================================
# engines.mk               Lint, unit tests and timing of the engines
# ==============================================================================
#
# Included from the top-level Makefile and run from the repository root.
# Every stage depends on a content stamp, which is rewritten only when the
# hash of its inputs, tool versions and options changes. Fresh checkouts with
# new file dates therefore rebuild nothing.

ENGINES_RTL       := rtl/tile/engines
ENGINES_TB        := tb/unit/engines
ENGINES_BUILD     := build/engines
ENGINES_CHECK     := python3 $(ENGINES_TB)/engines_check.py
ENGINES_NAMES     := select multiply_add aggregate regex
ENGINES_TARGET_MHZ := 66.7

ENGINES_SOURCES_select       := $(ENGINES_RTL)/sb_select_engine.v $(ENGINES_RTL)/sb_engine_join.v
ENGINES_SOURCES_multiply_add := $(ENGINES_RTL)/sb_multiply_add_engine.v $(ENGINES_RTL)/sb_engine_join.v
ENGINES_SOURCES_aggregate    := $(ENGINES_RTL)/sb_aggregate_engine.v $(ENGINES_RTL)/sb_engine_join.v
ENGINES_SOURCES_regex        := $(ENGINES_RTL)/sb_regex_engine.v

ENGINES_ASIC     := rtl/asic/sb_sram_1r1w.v rtl/asic/sb_register_file.v
ENGINES_ASIC_MAP := fpga/asic_map/sb_sram_1r1w.v fpga/asic_map/sb_register_file.v

# Timing runs wrap each engine in registered ports
ENGINES_SHELL_select             := engines_timing_shell_stream
ENGINES_SHELL_multiply_add       := engines_timing_shell_stream
ENGINES_SHELL_aggregate          := engines_timing_shell_aggregate
ENGINES_SHELL_regex              := engines_timing_shell_regex
ENGINES_SHELL_SETUP_select       := -p "chparam -set KIND 0 engines_timing_shell_stream"
ENGINES_SHELL_SETUP_multiply_add := -p "chparam -set KIND 1 engines_timing_shell_stream"

# Matcher cases from the Python model, run after the bench's own jobs
ENGINES_REGEX_CASES       := tests/cases/engines/regex_vectors.txt
ENGINES_REGEX_VECTORS     := $(ENGINES_BUILD)/sim/regex_vectors
ENGINES_SIM_INPUTS_regex  := $(ENGINES_TB)/regex_vectors.py $(ENGINES_REGEX_CASES) \
                             $(wildcard model/starboard/*.py)
ENGINES_SIM_PREPARE_regex := python3 $(ENGINES_TB)/regex_vectors.py $(ENGINES_REGEX_CASES) \
                             $(ENGINES_REGEX_VECTORS)
ENGINES_SIM_ARGS_regex    := +vectors=$(ENGINES_REGEX_VECTORS)

# Exact counts checked after place and route
ENGINES_MULT18_select       := 0
ENGINES_MULT18_multiply_add := 16
ENGINES_MULT18_aggregate    := 0
ENGINES_MULT18_regex        := 0

ENGINES_SIM_FLAGS  := -g2012 -Wall -Wno-timescale
ENGINES_LINT_FLAGS := --lint-only -Wall
ENGINES_PNR_FLAGS  := --85k --package CABGA554 --speed 8 --out-of-context --placer static \
                      --freq $(ENGINES_TARGET_MHZ) --seed 1

.PHONY: engines engines-lint engines-test engines-ooc engines-clean engines-force

engines: engines-lint engines-test

engines-lint: $(foreach name,$(ENGINES_NAMES),$(ENGINES_BUILD)/lint/$(name).pass)

engines-test: $(foreach name,$(ENGINES_NAMES),$(ENGINES_BUILD)/sim/$(name).pass) \
              $(ENGINES_BUILD)/sim/regex_build.pass $(ENGINES_BUILD)/sim/aggregate_extremes.pass

engines-ooc: $(foreach name,$(ENGINES_NAMES),$(ENGINES_BUILD)/ooc/$(name).summary)
	@{ printf '%-14s %6s %6s %4s %6s %8s\n' engine LUT4 FF EBR MULT18 Fmax; cat $^; } \
	    | tee $(ENGINES_BUILD)/ooc/summary.txt

engines-clean:
	rm -rf $(ENGINES_BUILD)

engines-force:

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------
# $(1) files, $(2) a command whose output is hashed with them
define engines_stamp
	@ls $(1) > /dev/null
	@mkdir -p $(@D)
	@{ $(2); cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# ------------------------------------------------------------------------------
# Per-engine rules
# ------------------------------------------------------------------------------
define engines_rules

# lint
$(ENGINES_BUILD)/lint/$(1).stamp: engines-force
	$$(call engines_stamp,$(ENGINES_SOURCES_$(1)) $(ENGINES_ASIC),verilator --version; echo $(ENGINES_LINT_FLAGS))

$(ENGINES_BUILD)/lint/$(1).pass: $(ENGINES_BUILD)/lint/$(1).stamp
	verilator $(ENGINES_LINT_FLAGS) --top-module sb_$(1)_engine $(ENGINES_SOURCES_$(1)) $(ENGINES_ASIC)
	touch $$@

# unit test
$(ENGINES_BUILD)/sim/$(1).stamp: engines-force
	$$(call engines_stamp,$(ENGINES_SOURCES_$(1)) $(ENGINES_ASIC) $(ENGINES_TB)/engines_streams.v $(ENGINES_TB)/tb_$(1)_engine.v $(ENGINES_TB)/engines_check.py $(ENGINES_SIM_INPUTS_$(1)),iverilog -V 2>&1 | head -1; python3 --version; echo $(ENGINES_SIM_FLAGS))

$(ENGINES_BUILD)/sim/$(1).pass: $(ENGINES_BUILD)/sim/$(1).stamp
	$(ENGINES_SIM_PREPARE_$(1))
	iverilog $(ENGINES_SIM_FLAGS) -s tb_$(1)_engine -o $(ENGINES_BUILD)/sim/$(1).vvp \
	    $(ENGINES_SOURCES_$(1)) $(ENGINES_ASIC) $(ENGINES_TB)/engines_streams.v \
	    $(ENGINES_TB)/tb_$(1)_engine.v
	{ vvp -n $(ENGINES_BUILD)/sim/$(1).vvp $(ENGINES_SIM_ARGS_$(1)); echo "exit $$$$?"; } > $(ENGINES_BUILD)/sim/$(1).log 2>&1
	$(ENGINES_CHECK) simulation tb_$(1)_engine $(ENGINES_BUILD)/sim/$(1).log
	touch $$@

# out-of-context synthesis, place and route
$(ENGINES_BUILD)/ooc/$(1).stamp: engines-force
	$$(call engines_stamp,$(ENGINES_SOURCES_$(1)) $(ENGINES_ASIC_MAP) $(ENGINES_TB)/engines_timing_shell.v $(ENGINES_TB)/engines_check.py,yosys -V; nextpnr-ecp5 --version 2>&1; echo $(ENGINES_PNR_FLAGS) $(ENGINES_SHELL_$(1)))

$(ENGINES_BUILD)/ooc/$(1).stat: $(ENGINES_BUILD)/ooc/$(1).stamp
	TMPDIR=/tmp yosys -q -l $(ENGINES_BUILD)/ooc/$(1).yosys.log \
	    -p "read_verilog $(ENGINES_ASIC_MAP) $(ENGINES_SOURCES_$(1))" \
	    -p "synth_ecp5 -top sb_$(1)_engine -nowidelut" \
	    -p "tee -q -o $$@.tmp stat"
	mv -f $$@.tmp $$@

$(ENGINES_BUILD)/ooc/$(1).json: $(ENGINES_BUILD)/ooc/$(1).stamp
	TMPDIR=/tmp yosys -q -l $(ENGINES_BUILD)/ooc/$(1).shell.yosys.log \
	    -p "read_verilog $(ENGINES_ASIC_MAP) $(ENGINES_SOURCES_$(1)) $(ENGINES_TB)/engines_timing_shell.v" \
	    $(ENGINES_SHELL_SETUP_$(1)) \
	    -p "synth_ecp5 -top $(ENGINES_SHELL_$(1)) -nowidelut -json $$@.tmp"
	mv -f $$@.tmp $$@

$(ENGINES_BUILD)/ooc/$(1).summary: $(ENGINES_BUILD)/ooc/$(1).json $(ENGINES_BUILD)/ooc/$(1).stat
	nextpnr-ecp5 $(ENGINES_PNR_FLAGS) --json $$< --log $(ENGINES_BUILD)/ooc/$(1).pnr.log > /dev/null 2>&1 || \
	    { tail -20 $(ENGINES_BUILD)/ooc/$(1).pnr.log; exit 1; }
	$(ENGINES_CHECK) timing $(1) $(ENGINES_BUILD)/ooc/$(1).stat $(ENGINES_BUILD)/ooc/$(1).pnr.log $$@ \
	    --target-mhz $(ENGINES_TARGET_MHZ) --mult18 $(ENGINES_MULT18_$(1))

endef

$(foreach name,$(ENGINES_NAMES),$(eval $(call engines_rules,$(name))))

# ------------------------------------------------------------------------------
# Matcher follow table build
# ------------------------------------------------------------------------------
$(ENGINES_BUILD)/sim/regex_build.stamp: engines-force
	$(call engines_stamp,$(ENGINES_SOURCES_regex) $(ENGINES_ASIC) $(ENGINES_TB)/engines_streams.v $(ENGINES_TB)/tb_regex_build.v $(ENGINES_TB)/engines_check.py,iverilog -V 2>&1 | head -1; echo $(ENGINES_SIM_FLAGS))

$(ENGINES_BUILD)/sim/regex_build.pass: $(ENGINES_BUILD)/sim/regex_build.stamp
	iverilog $(ENGINES_SIM_FLAGS) -s tb_regex_build -o $(ENGINES_BUILD)/sim/regex_build.vvp \
	    $(ENGINES_SOURCES_regex) $(ENGINES_ASIC) $(ENGINES_TB)/engines_streams.v \
	    $(ENGINES_TB)/tb_regex_build.v
	{ vvp -n $(ENGINES_BUILD)/sim/regex_build.vvp; echo "exit $$?"; } > $(ENGINES_BUILD)/sim/regex_build.log 2>&1
	$(ENGINES_CHECK) simulation tb_regex_build $(ENGINES_BUILD)/sim/regex_build.log
	touch $@

# ------------------------------------------------------------------------------
# Aggregation minimum and maximum, vectors from the model
# ------------------------------------------------------------------------------
ENGINES_EXTREMES_CASES   := tests/cases/engines/aggregate_extremes.txt
ENGINES_EXTREMES_VECTORS := $(ENGINES_BUILD)/sim/aggregate_extremes
ENGINES_EXTREMES_INPUTS  := $(ENGINES_SOURCES_aggregate) $(ENGINES_ASIC) $(ENGINES_TB)/engines_streams.v \
                            $(ENGINES_TB)/tb_aggregate_extremes.v $(ENGINES_TB)/aggregate_extremes_vectors.py \
                            $(ENGINES_EXTREMES_CASES) $(wildcard model/starboard/*.py) $(ENGINES_TB)/engines_check.py

$(ENGINES_BUILD)/sim/aggregate_extremes.stamp: engines-force
	$(call engines_stamp,$(ENGINES_EXTREMES_INPUTS),iverilog -V 2>&1 | head -1; python3 --version; echo $(ENGINES_SIM_FLAGS))

$(ENGINES_BUILD)/sim/aggregate_extremes.pass: $(ENGINES_BUILD)/sim/aggregate_extremes.stamp
	python3 $(ENGINES_TB)/aggregate_extremes_vectors.py $(ENGINES_EXTREMES_CASES) $(ENGINES_EXTREMES_VECTORS)
	iverilog $(ENGINES_SIM_FLAGS) -s tb_aggregate_extremes -o $(ENGINES_BUILD)/sim/aggregate_extremes.vvp \
	    $(ENGINES_SOURCES_aggregate) $(ENGINES_ASIC) $(ENGINES_TB)/engines_streams.v \
	    $(ENGINES_TB)/tb_aggregate_extremes.v
	{ vvp -n $(ENGINES_BUILD)/sim/aggregate_extremes.vvp +vectors=$(ENGINES_EXTREMES_VECTORS); echo "exit $$?"; } \
	    > $(ENGINES_BUILD)/sim/aggregate_extremes.log 2>&1
	$(ENGINES_CHECK) simulation tb_aggregate_extremes $(ENGINES_BUILD)/sim/aggregate_extremes.log
	touch $@
