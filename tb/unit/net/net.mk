# ==============================================================================
# net.mk                   Ethernet, host link and console unit targets
# ==============================================================================
#
# Each stage depends on a content stamp (scripts/content_stamp.sh) of its
# inputs, so a fresh checkout with unchanged files redoes nothing. Outputs go
# to build/net/.

NET_DIR    := build/net
NET_TB     := tb/unit/net
NET_STAMP  := scripts/content_stamp.sh
NET_VVP    := vvp -n

.PHONY: net-force net-lint net-mac net-link net-link-rate net-console net-console-reset \
        net-request-slice net-test net-ooc net-mutants net-all

net-force:

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

NET_COMMON := rtl/common/sb_sync.v rtl/common/sb_reset_sync.v rtl/common/sb_async_fifo.v
NET_MAC_RTL := rtl/shell/net/sb_crc32_byte.v rtl/shell/net/sb_mac_rx.v \
               rtl/shell/net/sb_mac_tx.v rtl/shell/net/sb_net_rx_buffer.v \
               rtl/shell/net/sb_net_link_monitor.v rtl/shell/net/sb_net_mac.v \
               $(NET_COMMON)
NET_CORE_RTL := $(NET_MAC_RTL) rtl/shell/net/sb_host_link.v rtl/shell/net/sb_net_core.v
NET_IO_RTL := rtl/shell/net/sb_rgmii_io.v fpga/io/sb_iddr.v fpga/io/sb_oddr.v
NET_FULL_RTL := $(NET_CORE_RTL) $(NET_IO_RTL) rtl/shell/net/sb_net.v rtl/shell/sb_register_bus.v
NET_CONSOLE_RTL := rtl/shell/sb_uart_console.v rtl/shell/sb_register_bus.v \
                   rtl/shell/sb_flash_master.v rtl/shell/sb_usrmclk.v rtl/common/sb_sync.v
NET_MODELS := tb/models/ecp5_ddr_model.v tb/models/rgmii_phy_model.v

NET_MAC_SIM  := $(NET_MAC_RTL) $(NET_IO_RTL) rtl/asic/sb_sram_2c.v $(NET_MODELS) \
                $(NET_TB)/tb_net_mac.v
NET_LINK_SIM := $(NET_FULL_RTL) rtl/asic/sb_sram_2c.v $(NET_MODELS) \
                $(NET_TB)/net_memory_stub.v $(NET_TB)/tb_net_link.v
NET_CONSOLE_SIM := $(NET_CONSOLE_RTL) tb/models/usrmclk_model.v $(NET_TB)/tb_uart_console.v
NET_CONSOLE_RESET_SIM := rtl/shell/sb_uart_console.v rtl/common/sb_sync.v fpga/io/sb_input_register.v \
                         tb/models/ifs1p3dx_model.v $(NET_TB)/tb_console_reset.v
NET_SLICE_SIM := rtl/common/sb_request_slice.v $(NET_TB)/tb_request_slice.v

# ------------------------------------------------------------------------------
# Lint
# ------------------------------------------------------------------------------

NET_LINT := verilator --lint-only -Wall $(NET_TB)/lint.vlt

$(NET_DIR)/lint.stamp: net-force
	@$(NET_STAMP) $@ $(NET_TB)/net.mk $(NET_TB)/lint.vlt $(NET_FULL_RTL) $(NET_CONSOLE_RTL) \
	    rtl/asic/sb_sram_2c.v tb/models/ecp5_ddr_model.v tb/models/usrmclk_model.v

$(NET_DIR)/lint.pass: $(NET_DIR)/lint.stamp
	$(NET_LINT) --top-module sb_net $(NET_FULL_RTL) rtl/asic/sb_sram_2c.v tb/models/ecp5_ddr_model.v
	$(NET_LINT) --top-module sb_register_bus rtl/shell/sb_register_bus.v rtl/common/sb_sync.v
	$(NET_LINT) --top-module sb_uart_console rtl/shell/sb_uart_console.v rtl/common/sb_sync.v
	$(NET_LINT) --top-module sb_flash_master rtl/shell/sb_flash_master.v rtl/shell/sb_usrmclk.v \
	    tb/models/usrmclk_model.v
	touch $@

net-lint: $(NET_DIR)/lint.pass

# ------------------------------------------------------------------------------
# Simulations (Icarus)
# ------------------------------------------------------------------------------

# A run passes only on its PASS line, so a crash or time-out fails, and only
# without ERROR or SRAM COLLISION lines.
define net_run
	$(NET_VVP) $(1) $(2) > $(3).log 2>&1; \
	if grep -q '^PASS' $(3).log && ! grep -q '^FAIL' $(3).log && \
	    python3 tb/top/simulation_log.py $(3).log; then \
	    grep -E '^(PASS|line rate|tb_)' $(3).log; \
	else \
	    tail -30 $(3).log; echo "net: $(3) failed"; exit 1; \
	fi
endef

$(NET_DIR)/mac.stamp: net-force
	@$(NET_STAMP) $@ $(NET_TB)/net.mk $(NET_MAC_SIM)

$(NET_DIR)/mac.pass: $(NET_DIR)/mac.stamp
	iverilog -g2012 -o $(NET_DIR)/tb_net_mac.vvp -s tb_net_mac $(NET_MAC_SIM)
	$(call net_run,$(NET_DIR)/tb_net_mac.vvp,+ppm=100 +drift=150,$(NET_DIR)/mac_fast)
	$(call net_run,$(NET_DIR)/tb_net_mac.vvp,+ppm=-100 +drift=200 +seed=7,$(NET_DIR)/mac_slow)
	touch $@

$(NET_DIR)/link.stamp: net-force
	@$(NET_STAMP) $@ $(NET_TB)/net.mk $(NET_LINK_SIM)

$(NET_DIR)/tb_net_link.vvp: $(NET_DIR)/link.stamp
	iverilog -g2012 -o $@ -s tb_net_link $(NET_LINK_SIM)

$(NET_DIR)/link.pass: $(NET_DIR)/tb_net_link.vvp
	$(call net_run,$<,+test=rules,$(NET_DIR)/link_rules)
	$(call net_run,$<,+test=window,$(NET_DIR)/link_window)
	$(call net_run,$<,+test=link,$(NET_DIR)/link_drop)
	$(call net_run,$<,+test=connect,$(NET_DIR)/link_connect)
	touch $@

$(NET_DIR)/link_rate.pass: $(NET_DIR)/tb_net_link.vvp
	$(call net_run,$<,+test=rate,$(NET_DIR)/link_rate)
	touch $@

$(NET_DIR)/console.stamp: net-force
	@$(NET_STAMP) $@ $(NET_TB)/net.mk $(NET_CONSOLE_SIM)

$(NET_DIR)/console.pass: $(NET_DIR)/console.stamp
	iverilog -g2012 -o $(NET_DIR)/tb_uart_console.vvp -s tb_uart_console $(NET_CONSOLE_SIM)
	iverilog -g2012 -P tb_uart_console.CLOCKS_PER_BIT=868 -P tb_uart_console.FULL_RUN=0 \
	    -o $(NET_DIR)/tb_uart_console_baud.vvp -s tb_uart_console $(NET_CONSOLE_SIM)
	$(call net_run,$(NET_DIR)/tb_uart_console.vvp,,$(NET_DIR)/console_fast)
	$(call net_run,$(NET_DIR)/tb_uart_console_baud.vvp,,$(NET_DIR)/console_baud)
	touch $@

# Commands in the first cycles after a console reset, through the pin's input
# register. The fast run starts them up to two bits after the release, the
# run at the board's baud rate in the first four cycles.
$(NET_DIR)/console_reset.stamp: net-force
	@$(NET_STAMP) $@ $(NET_TB)/net.mk $(NET_CONSOLE_RESET_SIM)

$(NET_DIR)/console_reset.pass: $(NET_DIR)/console_reset.stamp
	iverilog -g2012 -o $(NET_DIR)/tb_console_reset.vvp -s tb_console_reset $(NET_CONSOLE_RESET_SIM)
	iverilog -g2012 -P tb_console_reset.CLOCKS_PER_BIT=868 -P tb_console_reset.LAST_DELAY=3 \
	    -o $(NET_DIR)/tb_console_reset_baud.vvp -s tb_console_reset $(NET_CONSOLE_RESET_SIM)
	$(call net_run,$(NET_DIR)/tb_console_reset.vvp,,$(NET_DIR)/console_reset_fast)
	$(call net_run,$(NET_DIR)/tb_console_reset_baud.vvp,,$(NET_DIR)/console_reset_baud)
	touch $@

# Slice runs, as width:seed
NET_SLICE_WIDTHS := 22 7 64
NET_SLICE_RUNS   := 22:1 22:2 22:3 7:4 7:5 64:6

$(NET_DIR)/request_slice.stamp: net-force
	@$(NET_STAMP) $@ $(NET_TB)/net.mk $(NET_SLICE_SIM)

$(NET_DIR)/request_slice.pass: $(NET_DIR)/request_slice.stamp
	for width in $(NET_SLICE_WIDTHS); do \
	    iverilog -g2012 -P tb_request_slice.WIDTH=$$width -o $(NET_DIR)/tb_request_slice_w$$width.vvp \
	        -s tb_request_slice $(NET_SLICE_SIM) || exit 1; \
	done
	@failed=0; \
	for run in $(NET_SLICE_RUNS); do \
	    width=$${run%%:*}; seed=$${run#*:}; log=$(NET_DIR)/request_slice_w$${width}_s$$seed.log; \
	    $(NET_VVP) $(NET_DIR)/tb_request_slice_w$$width.vvp +seed=$$seed > $$log 2>&1; \
	    if python3 tb/top/simulation_log.py $$log --require 'PASS tb_request_slice'; then \
	        grep -E '^(PASS|tb_)' $$log; \
	    else \
	        tail -12 $$log; echo "net: $$log failed"; failed=1; \
	    fi; \
	done; \
	[ $$failed = 0 ]
	touch $@

net-mac: $(NET_DIR)/mac.pass
net-link: $(NET_DIR)/link.pass
net-link-rate: $(NET_DIR)/link_rate.pass
net-console: $(NET_DIR)/console.pass
net-console-reset: $(NET_DIR)/console_reset.pass
net-request-slice: $(NET_DIR)/request_slice.pass
net-test: net-lint net-mac net-link net-link-rate net-console net-console-reset net-request-slice

# ------------------------------------------------------------------------------
# Out-of-context timing, each clock a third above its target
# ------------------------------------------------------------------------------

NET_OOC_DEVICE := --85k --package CABGA554 --speed 8 --out-of-context --placer static
NET_OOC_SEEDS  := 1 2 3 4
NET_CORE_CLOCKS := rx_clock=166.67 tx_clock=166.67 clock=133.33
NET_BUS_CLOCKS  := clock=133.33 tile_clock=66.67
NET_BUS_RTL     := $(NET_TB)/net_ooc_registers.v rtl/shell/sb_uart_console.v \
                   rtl/shell/sb_register_bus.v rtl/common/sb_sync.v

$(NET_DIR)/ooc/core.stamp: net-force
	@$(NET_STAMP) $@ $(NET_TB)/net.mk $(NET_CORE_RTL) scripts/flow/synth.tcl \
	    $(sort $(wildcard fpga/asic_map/*.v))

$(NET_DIR)/ooc/core/sb_net_core.json: $(NET_DIR)/ooc/core.stamp
	@mkdir -p $(dir $@)
	SYNTH_TOP=sb_net_core SYNTH_SOURCES="$(NET_CORE_RTL)" SYNTH_JSON=$@ SYNTH_OUT_OF_CONTEXT=1 \
	    TMPDIR=/tmp yosys -q -l $(dir $@)synth.log -c scripts/flow/synth.tcl

$(NET_DIR)/ooc/bus.stamp: net-force
	@$(NET_STAMP) $@ $(NET_TB)/net.mk $(NET_BUS_RTL) scripts/flow/synth.tcl

$(NET_DIR)/ooc/bus/net_ooc_registers.json: $(NET_DIR)/ooc/bus.stamp
	@mkdir -p $(dir $@)
	SYNTH_TOP=net_ooc_registers SYNTH_SOURCES="$(NET_BUS_RTL)" SYNTH_JSON=$@ SYNTH_OUT_OF_CONTEXT=1 \
	    TMPDIR=/tmp yosys -q -l $(dir $@)synth.log -c scripts/flow/synth.tcl

# nextpnr stops with an error when a clock misses, so its status is kept
# and the report script judges the seed.
define net_pnr
	NET_OOC_CLOCKS="$(3)" nextpnr-ecp5 $(NET_OOC_DEVICE) --seed $(2) --json $(1) \
	    --pre-pack $(NET_TB)/net_ooc_clocks.py --report $(4)/report.json \
	    --detailed-timing-report -l $(4)/pnr.log > /dev/null 2>&1 || true
endef

$(NET_DIR)/ooc/core/seed%/report.txt: $(NET_DIR)/ooc/core/sb_net_core.json $(NET_TB)/net_ooc_report.py
	@mkdir -p $(dir $@)
	$(call net_pnr,$<,$*,$(NET_CORE_CLOCKS),$(dir $@))
	python3 $(NET_TB)/net_ooc_report.py $(NET_DIR)/ooc/core/sb_net_core.stat $(dir $@)report.json \
	    $(NET_CORE_CLOCKS) > $@ || true
	python3 $(NET_TB)/net_critical_paths.py $(dir $@)pnr.log > $(dir $@)paths.txt

$(NET_DIR)/ooc/bus/seed%/report.txt: $(NET_DIR)/ooc/bus/net_ooc_registers.json $(NET_TB)/net_ooc_report.py
	@mkdir -p $(dir $@)
	$(call net_pnr,$<,$*,$(NET_BUS_CLOCKS),$(dir $@))
	python3 $(NET_TB)/net_ooc_report.py $(NET_DIR)/ooc/bus/net_ooc_registers.stat $(dir $@)report.json \
	    $(NET_BUS_CLOCKS) > $@ || true
	python3 $(NET_TB)/net_critical_paths.py $(dir $@)pnr.log > $(dir $@)paths.txt

NET_OOC_REPORTS := $(foreach seed,$(NET_OOC_SEEDS),$(NET_DIR)/ooc/core/seed$(seed)/report.txt \
                                                     $(NET_DIR)/ooc/bus/seed$(seed)/report.txt)

# Every seed is reported. The target fails unless each unit meets its
# clocks on at least one seed.
net-ooc: $(NET_OOC_REPORTS)
	@for unit in core bus; do \
	    met=0; \
	    for seed in $(NET_OOC_SEEDS); do \
	        echo "== $$unit seed $$seed"; cat $(NET_DIR)/ooc/$$unit/seed$$seed/report.txt; \
	        grep -q MISSES $(NET_DIR)/ooc/$$unit/seed$$seed/report.txt || \
	            { grep -q meets $(NET_DIR)/ooc/$$unit/seed$$seed/report.txt && met=1; }; \
	    done; \
	    [ $$met = 1 ] || { echo "net-ooc: $$unit misses its clocks on every seed"; exit 1; }; \
	done

# ------------------------------------------------------------------------------
# Planted bugs, each of which a unit testbench must catch
# ------------------------------------------------------------------------------

$(NET_DIR)/mutants.stamp: net-force
	@$(NET_STAMP) $@ $(NET_TB)/net.mk $(NET_TB)/net_mutants.sh $(NET_LINK_SIM) $(NET_MAC_SIM) \
	    $(NET_CONSOLE_SIM)

$(NET_DIR)/mutants.pass: $(NET_DIR)/mutants.stamp
	sh $(NET_TB)/net_mutants.sh $(NET_DIR)/mutants
	touch $@

net-mutants: $(NET_DIR)/mutants.pass

net-all: net-test net-mutants net-ooc
