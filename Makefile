# =============================================================================
# Makefile  Build, test and full-size runs of the prototype
# =============================================================================

SHELL := /bin/bash
.DEFAULT_GOAL := help

PYTHON ?= python3

.PHONY: help test model-tests top-lint full ooc

help:
	@echo "make test     CI: lint, model tests, unit and top-level testbenches, synthesis and pack"
	@echo "make model    Murphi protocol models (outside CI)"
	@echo "make full     full-size runs: four seeds, reports, rate runs, coverage, bitstream"
	@echo "make ooc      every unit alone, out of context"

# -----------------------------------------------------------------------------
# Model tests
# -----------------------------------------------------------------------------

model-tests:
	$(PYTHON) -m pytest -q tests/model

# -----------------------------------------------------------------------------
# Lint of the whole design
# -----------------------------------------------------------------------------

TOP_LINT_SOURCES := fpga/starboard_top.v fpga/sb_clock_reset.v $(sort $(wildcard fpga/io/*.v \
                    rtl/common/*.v rtl/shell/*.v rtl/shell/*/*.v rtl/tile/*.v rtl/tile/*/*.v \
                    rtl/asic/*.v)) tb/models/ehxplll_model.v tb/models/ecp5_ddr_model.v \
                    tb/models/ofs1p3dx_model.v tb/models/ifs1p3dx_model.v tb/models/usrmclk_model.v \
                    tb/models/dcca_model.v

top-lint:
	verilator --lint-only -Wall --timing --timescale 1ps/1ps -Irtl/tile/fabric fpga/lint_top.vlt \
	    $(TOP_LINT_SOURCES) --top-module starboard_top

# -----------------------------------------------------------------------------
# CI
# -----------------------------------------------------------------------------

TEST_STAGES := model-tests top-lint fpga-lint engines-test fabric-test mem-test net-test control-test \
               fpga-flow-test fpga-pack top faults vboard-short

test: $(TEST_STAGES)
	@echo "$(words $(TEST_STAGES)) passed, 0 failed"

# -----------------------------------------------------------------------------
# Full-size runs, outside CI
# -----------------------------------------------------------------------------

full: fpga-full top-full top-icarus top-netlist top-coverage top-rate top-extremes-rate mem-full vboard

ooc: engines-ooc fabric-ooc mem-ooc net-ooc control-ooc

-include fpga/flow.mk
-include tb/unit/mem/mem.mk
-include tb/unit/engines/engines.mk
-include tb/unit/fabric/fabric.mk
-include tb/unit/control/control.mk
-include tb/unit/net/net.mk
-include tb/top/top.mk
-include proto/model.mk
-include tests/faults/faults.mk
-include tb/vboard/vboard.mk
