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

# Soft resets against running domains: the testbench's reset runs around tests/reset_skew, with the
# FIFO read or write side's reset net late, on the RTL (SKEW_RTL names a folder whose files replace
# those of rtl/). Every run must end in BENCH PASS and RESET SKEW PASS.
SKEW_DIR ?= build/reset_skew
SKEW_RTL ?=
SKEW_RUNS ?= resets:rd_skew_ns=6 reset_sweep:rd_skew_ns=6 resets:wr_skew_ns=3 reset_sweep:wr_skew_ns=3
SKEW_SEEDS ?= 1 5 6
SKEW_SOURCES = $(foreach file,$(RTL_FILES),$(if $(and $(SKEW_RTL),$(wildcard $(SKEW_RTL)/$(notdir $(file)))),$(SKEW_RTL)/$(notdir $(file)),$(file)))

.PHONY: reset-skew reset-skew-case

reset-skew:
	mkdir -p $(SKEW_DIR)
	@failed=0; for seed in $(SKEW_SEEDS); do for run in $(SKEW_RUNS); do \
	  test=$${run%%:*}; skew=$${run#*:}; log=$(SKEW_DIR)/$$test.$${skew%%_ns=*}$${skew##*=}.seed$$seed.log; \
	  poppy sim -nospecify +define+FUNCTIONAL --timescale 1ns/1ps --seed $$seed --cache $(SKEW_DIR)/cache \
	    --top reset_skew_tb +incdir+tb $(SIM_MODELS) $(SKEW_SOURCES) model/acr_model.sv tb/acr_tb.sv \
	    tests/reset_skew/reset_skew_tb.sv +test=$$test +$$skew +period_ns=7.5 > $$log 2>&1; status=$$?; \
	  grep -e '^reset skew' -e 'RESET SKEW' -e '^BENCH' $$log | head -20; \
	  if test $$status -eq 0 && grep -q '^BENCH PASS' $$log && grep -q '^RESET SKEW PASS' $$log; then \
	    echo "reset skew, run $$test with $$skew, seed $$seed: passed"; \
	  else echo "reset skew, run $$test with $$skew, seed $$seed: FAILED (log in $$log)"; failed=1; fi; \
	done; done; test $$failed -eq 0

# Bad input: release 1.4's reset block, whose soft resets assert at once in every domain. The core must
# be seen to pop an all-zero descriptor with the read side's reset late, and arr_accept to fall off an
# arr_clk edge at a core soft reset.
reset-skew-case:
	mkdir -p $(CASES_DIR)
	@$(call expect_failure,reset_async_assert_head,$(MAKE) --no-print-directory reset-skew \
	  SKEW_RTL=tests/cases/reset_async_assert SKEW_DIR=$(CASES_DIR)/reset_async_assert \
	  SKEW_RUNS=resets:rd_skew_ns=6 SKEW_SEEDS=5,the core popped descriptor 0000000000000000)
	@$(call expect_failure,reset_async_assert_accept,$(MAKE) --no-print-directory reset-skew \
	  SKEW_RTL=tests/cases/reset_async_assert SKEW_DIR=$(CASES_DIR)/reset_async_assert \
	  SKEW_RUNS=resets:wr_skew_ns=3 SKEW_SEEDS=1,arr_accept changed to 0 off an arr_clk edge)
