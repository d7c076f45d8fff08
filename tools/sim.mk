# Simulator targets

KIT_REF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_ROOT ?= .
XCHECK_DIR ?= build/xcheck
XCHECK_SEED ?= 1

# Kit models of the cells, pads and SRAM that the RTL instantiates
SIM_MODELS = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
             $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
             $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v \
             $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
             $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: xcheck

# Four-state run from unknown flops: it fails when play_clk, ring_out or irq is unknown once reset has acted
xcheck:
	mkdir -p $(XCHECK_DIR)
	poppy sim -nospecify +define+FUNCTIONAL --timescale 1ns/1ps --seed $(XCHECK_SEED) --cache $(XCHECK_DIR)/cache \
	  --top acr_xcheck_tb +incdir+tb $(SIM_MODELS) $(addprefix $(RTL_ROOT)/,$(RTL_FILES)) tb/acr_xcheck_tb.sv \
	  > $(XCHECK_DIR)/xcheck.log 2>&1; status=$$?; cat $(XCHECK_DIR)/xcheck.log; \
	  test $$status -eq 0 && grep -q '^XCHECK PASS' $(XCHECK_DIR)/xcheck.log
