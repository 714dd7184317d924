# ============================================================================
# Makefile                    Unit benches of the top-level units
# ============================================================================

ROOT    := $(abspath ../../..)
BUILD   := $(ROOT)/build/unit/orkney
KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
RTL     := $(ROOT)/rtl/orkney
COMMON  := $(ROOT)/rtl/common

KIT_MODELS := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
              $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
              $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

VERILATOR := verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps

BENCHES := view registers fetch pixels top

# ----------------------------------------------------------------------------
# Sources of each bench
# ----------------------------------------------------------------------------
view_SOURCES      := $(RTL)/orkney_view.sv $(RTL)/orkney_cordic.sv $(RTL)/orkney_multiplier.sv \
                     $(RTL)/orkney_rays.sv
registers_SOURCES := $(RTL)/orkney_registers.sv $(RTL)/orkney_clocks.sv $(COMMON)/clock_gate.sv \
                     $(COMMON)/reset_sync.sv $(COMMON)/sync_2ff.sv $(KIT_MODELS)
fetch_SOURCES     := $(RTL)/orkney_fetch.sv $(RTL)/orkney_staging.sv $(RTL)/orkney_queue.sv \
                     $(COMMON)/sram_2p_512x32.sv $(KIT_MODELS)
pixels_SOURCES    := $(RTL)/orkney_pixels.sv $(RTL)/orkney_record_queue.sv $(COMMON)/chain_rx.sv
top_SOURCES       := $(wildcard $(RTL)/*.sv) $(wildcard $(COMMON)/*.sv) $(wildcard $(ROOT)/rtl/march/*.sv) \
                     $(KIT_MODELS)

.PHONY: all $(BENCHES)
all: $(BENCHES)

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
.SECONDEXPANSION:
$(BUILD)/%/run: %_tb.sv $$($$*_SOURCES)
	mkdir -p $(BUILD)/$*
	$(VERILATOR) --top-module $*_tb -Mdir $(BUILD)/$*/obj -o $@ $< $($*_SOURCES) > $(BUILD)/$*/build.log 2>&1

$(BUILD)/view/view_inputs.hex: view_reference.py
	mkdir -p $(BUILD)/view
	python3 view_reference.py $(BUILD)/view

view: $(BUILD)/view/run $(BUILD)/view/view_inputs.hex
	cd $(BUILD)/view && ./run | tee run.log | grep UNIT
	grep -q "UNIT PASS" $(BUILD)/view/run.log

registers fetch pixels top: %: $(BUILD)/%/run
	cd $(BUILD)/$* && ./run | tee run.log | grep UNIT
	grep -q "UNIT PASS" $(BUILD)/$*/run.log
