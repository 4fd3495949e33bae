# ==============================================================================
# vboard.mk                Virtual board on a veth pair
# ==============================================================================
#
# Included from the top-level Makefile and run from the repository root. Each
# run depends on a content stamp of its inputs, tool versions and options.

VBOARD_DIR   := build/vboard
VBOARD_TB    := tb/vboard
VBOARD_RUN   := python3 $(VBOARD_TB)/run_vboard.py
VBOARD_STAMP := scripts/content_stamp.sh

VBOARD_RTL    := $(sort $(wildcard fpga/*.v fpga/io/*.v rtl/common/*.v rtl/shell/*.v \
                   rtl/shell/*/*.v rtl/tile/*.v rtl/tile/*/*.v rtl/tile/*/*.vh rtl/asic/*.v))
VBOARD_INPUTS := $(sort $(wildcard $(VBOARD_TB)/*.py tb/top/tb_top.v tb/top/top.vlt \
                   tb/top/run_top.py tb/top/simulation_log.py tb/models/*.v \
                   model/starboard/*.py)) doc/host_guide.rst $(VBOARD_STAMP)

VBOARD_TIMEOUT_short ?= 15m
VBOARD_TIMEOUT_full  ?= 60m

.PHONY: vboard vboard-short vboard-failures vboard-clean vboard-force
.PRECIOUS: $(VBOARD_DIR)/%.settings $(VBOARD_DIR)/%.stamp

vboard: $(VBOARD_DIR)/full.pass

vboard-short: $(VBOARD_DIR)/failures.pass $(VBOARD_DIR)/short.pass

vboard-failures: $(VBOARD_DIR)/failures.pass

vboard-clean:
	rm -rf $(VBOARD_DIR)

vboard-force:

# ------------------------------------------------------------------------------
# Settings and content stamps
# ------------------------------------------------------------------------------

VBOARD_TOOLS = $(shell verilator --version) $(shell python3 -c 'import cocotb; print(cocotb.__version__)') \
               $(shell uname -r)

$(VBOARD_DIR)/%.settings: vboard-force
	@mkdir -p $(VBOARD_DIR)
	@printf '%s\n' "$* $(VBOARD_TIMEOUT_$*) $(VBOARD_TOOLS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(VBOARD_DIR)/%.stamp: $(VBOARD_DIR)/%.settings vboard-force
	@$(VBOARD_STAMP) $@ $< $(VBOARD_RTL) $(VBOARD_INPUTS)

$(VBOARD_DIR)/failures.stamp: $(VBOARD_DIR)/failures.settings vboard-force
	@$(VBOARD_STAMP) $@ $< $(VBOARD_TB)/run_vboard.py $(VBOARD_STAMP)

# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------
# The pass file is written only when the session and the bridge both passed.

define vboard_run
	@mkdir -p $(VBOARD_DIR)
	timeout $(VBOARD_TIMEOUT_$(1)) $(VBOARD_RUN) --build $(VBOARD_DIR)/$(1) --size $(1) \
	    --summary $(VBOARD_DIR)/$(1).json > $(VBOARD_DIR)/$(1).log 2>&1 || \
	    { grep -E "^vboard:|failed|Error|ERROR" $(VBOARD_DIR)/$(1).log | tail -30; \
	      echo "vboard: $(1) session failed, log in $(VBOARD_DIR)/$(1).log"; exit 1; }
	@grep -E "^vboard:" $(VBOARD_DIR)/$(1).log
	touch $@
endef

$(VBOARD_DIR)/short.pass: $(VBOARD_DIR)/short.stamp
	$(call vboard_run,short)

$(VBOARD_DIR)/full.pass: $(VBOARD_DIR)/full.stamp
	$(call vboard_run,full)

# ------------------------------------------------------------------------------
# Forced failures
# ------------------------------------------------------------------------------
# Each run must fail with its plain message, before any simulation starts.

VBOARD_FAILURE_namespace := cannot create a user and network namespace
VBOARD_FAILURE_veth      := cannot create the veth pair
VBOARD_FAILURE_socket    := cannot open a packet socket
VBOARD_FAILURE_mtu       := MTU of vb is 1400, below the largest payload

$(VBOARD_DIR)/failures.pass: $(VBOARD_DIR)/failures.stamp
	@mkdir -p $(VBOARD_DIR)
	@for step in namespace veth socket mtu; do \
	    case $$step in \
	        namespace) expected='$(VBOARD_FAILURE_namespace)' ;; \
	        veth)      expected='$(VBOARD_FAILURE_veth)' ;; \
	        socket)    expected='$(VBOARD_FAILURE_socket)' ;; \
	        mtu)       expected='$(VBOARD_FAILURE_mtu)' ;; \
	    esac; \
	    if $(VBOARD_RUN) --build $(VBOARD_DIR)/forced --force $$step \
	        > $(VBOARD_DIR)/forced_$$step.log 2>&1; then \
	        echo "vboard: forced $$step failure passed"; exit 1; fi; \
	    grep "^vboard: $$expected" $(VBOARD_DIR)/forced_$$step.log || \
	        { cat $(VBOARD_DIR)/forced_$$step.log; \
	          echo "vboard: forced $$step failure without its message"; exit 1; }; \
	done
	touch $@
