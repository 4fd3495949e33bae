# =============================================================================
# Makefile  Build, test and full-size runs of the prototype
# =============================================================================

SHELL := /bin/bash
.DEFAULT_GOAL := help

PYTHON ?= python3

.PHONY: help test lint model-tests model full ooc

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

-include fpga/flow.mk
-include tb/unit/mem/mem.mk
-include tb/unit/engines/engines.mk
-include tb/unit/fabric/fabric.mk
-include tb/unit/control/control.mk
-include tb/unit/net/net.mk
-include tb/top/top.mk
-include proto/model.mk
-include tests/faults/faults.mk
