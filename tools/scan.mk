# Scan shift simulation

KIT_REF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_NETLIST ?= build/acr_chip/placed/acr_chip.v
SCAN_DIR ?= build/scan_shift
SCAN_SEED ?= 1
SCAN_THREADS ?= 3

# Kit models of the cells, pads and SRAM, and the Liberty that gives the pin directions
SCAN_MODELS = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v \
              $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
              $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SCAN_LIBERTY = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
               $(KIT_REF)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
               $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib

.PHONY: scan-shift

# Shift a pattern through every chain of SCAN_NETLIST, with the chain lengths counted from its scan connections
scan-shift:
	mkdir -p $(SCAN_DIR)
	python3 scripts/scan_chains.py $(SCAN_NETLIST) $(addprefix --liberty ,$(SCAN_LIBERTY)) -o $(SCAN_DIR)/chains.txt
	poppy sim -nospecify +define+FUNCTIONAL --timescale 1ns/1ps --seed $(SCAN_SEED) --threads $(SCAN_THREADS) \
	  --cache $(SCAN_DIR)/cache --top scan_shift_tb +incdir+tb $(SCAN_MODELS) $(SCAN_NETLIST) tb/scan_shift_tb.sv \
	  +chains=$(SCAN_DIR)/chains.txt > $(SCAN_DIR)/scan_shift.log 2>&1; status=$$?; cat $(SCAN_DIR)/scan_shift.log; \
	  test $$status -eq 0 && grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/scan_shift.log
