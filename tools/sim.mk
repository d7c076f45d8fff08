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

GATE_NETLIST ?= $(NETLIST)
GATE_DIR ?= build/gatelevel
GATE_SEEDS ?= 1 2 3

.PHONY: gatelevel-reset

# Gate-level runs of GATE_NETLIST from random start states, with the pad reset low from the start: every
# clock gate must pass the clock in reset and every register must take its reset value
gatelevel-reset: $(GATE_NETLIST)
	mkdir -p $(GATE_DIR)
	python3 scripts/reset_checks.py $(GATE_NETLIST) -o $(GATE_DIR)/reset_checks.svh --gates $(GATE_DIR)/gate_edges.svh
	for seed in $(GATE_SEEDS); do \
	  echo "Gate-level reset run, start state $$seed"; \
	  poppy sim -nospecify +define+FUNCTIONAL --timescale 1ns/1ps --seed $$seed --threads 4 --cache $(GATE_DIR)/cache \
	    --two-state=random:$$seed --two-state-module acr_chip --top gate_reset_tb +incdir+$(GATE_DIR) \
	    $(SIM_MODELS) $(GATE_NETLIST) tests/gatelevel/gate_reset_tb.sv > $(GATE_DIR)/seed$$seed.log 2>&1; status=$$?; \
	  grep -e '^GATE RESET' -e '^closed in reset' -e '^not reset' $(GATE_DIR)/seed$$seed.log; \
	  test $$status -eq 0 && grep -q '^GATE RESET PASS' $(GATE_DIR)/seed$$seed.log || exit 1; \
	done
