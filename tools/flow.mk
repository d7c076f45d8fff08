# Tool commands of the build

KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBS = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $(KIT_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
            $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib

# Synthesis. With clock gating on, gatesyn reads the reset block without the soft-reset terms,
# which would keep it from gating any core register, and gate_netlist.py puts them back, opens every
# inferred gate in reset and lists the gates. A register named among the ungated that synthesis
# does not find stops it.
CLOCK_GATING ?= 0
SYNTH_INPUTS = tools/synth.tcl tools/flow.mk
ifeq ($(CLOCK_GATING),1)
SYNTH_INPUTS += tools/reset_view.py tools/gate_netlist.py
SYNTH_SOURCES = $(patsubst rtl/clock_reset.sv,$(SYNTH_DIR)/view/clock_reset.sv,$(RTL_FILES))
define synthesize
	mkdir -p $(SYNTH_DIR)/view
	python3 tools/reset_view.py rtl/clock_reset.sv $(SYNTH_DIR)/view/clock_reset.sv
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_CLOCK_GATING=1 SYNTH_THREADS=$(THREADS) $(1) gatesyn tools/synth.tcl $(SYNTH_DIR)/gatesyn.v $(SYNTH_DIR)/reports \
	  $(SYNTH_DIR)/stages constraints/func.sdc $(SYNTH_SOURCES) 2>&1 | tee $(SYNTH_DIR)/synth.log; test $${PIPESTATUS[0]} -eq 0
	! grep 'SEQ-012' $(SYNTH_DIR)/synth.log
	grep 'SEQ-011' $(SYNTH_DIR)/synth.log
	python3 tools/gate_netlist.py $(SYNTH_DIR)/gatesyn.v -o $(NETLIST) --gates $(SYNTH_DIR)/reports/gates.tsv
endef
else
define synthesize
	mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_CLOCK_GATING=0 SYNTH_THREADS=$(THREADS) $(1) gatesyn tools/synth.tcl $(NETLIST) $(SYNTH_DIR)/reports \
	  $(SYNTH_DIR)/stages constraints/func.sdc $(RTL_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log; test $${PIPESTATUS[0]} -eq 0
endef
endif

# Layout flow, one stage of it per call
LAYOUT_MAKE = env TEST_CONTROLS_FREE=1 CLOCK_GATING=$(CLOCK_GATING) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(LAYOUT_HOME)) \
  OPENROAD_EXE=$(shell command -v laypnr) SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) NUM_CORES=$(THREADS)

# Layout scripts outside the flow
LAYOUT_SCRIPT = laypnr -exit -no_splash -threads $(THREADS)

# Equivalence of a netlist with the RTL: $(1) run name, $(2) netlist. The checker takes pad cells for
# boxes, which would keep the held test controls from reaching the logic, so it reads a run-time copy
# of the pad Liberty without the pad marks, where each pad is the buffer that its function says.
# The inferred clock gates count as the enables of their flops. Each gate also opens while its
# flops' reset is low, which changes nothing but the edge on which that reset ends, so the edge
# that ends a clear counts as settled (race: hold). Sign-off's recovery and removal checks time it.
EQUIV_HOME = $(or $(realpath build),$(abspath build))/$(DESIGN)/equivalence
EQUIV_SECONDS ?= 900
IO_LIB = $(KIT_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
define equivalence
	rm -rf $(EQUIV_HOME)/$(1)
	mkdir -p $(EQUIV_HOME)/$(1)/in
	sed -e '/pad_cell *: *true/d' -e '/is_pad *: *true/d' $(IO_LIB) > $(EQUIV_HOME)/$(1)/in/pads.lib
	gatesyn ref --top $(DESIGN) --unit-per-file $(addprefix --lib ,$(SLOW_LIBS)) \
	  -o $(EQUIV_HOME)/$(1)/in/reference.v --findings $(EQUIV_HOME)/$(1)/in/reference.findings $(RTL_FILES)
	cp $(2) $(EQUIV_HOME)/$(1)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_HOME)/$(1)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: '$(DESIGN)'" \
	  "verilog_design2_top: '$(DESIGN)'" \
	  "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(subst $(IO_LIB),in/pads.lib,$(SLOW_LIBS))))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [core_clk, arr_clk, ring_clk]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0, test_mode: 0}" \
	  "clock_gates: as_enables" \
	  "race: hold" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(EQUIV_SECONDS)" \
	  "report_json: report.json" \
	  "log_file: equivalence.log" \
	  > $(EQUIV_HOME)/$(1)/job.yaml
	cd $(EQUIV_HOME)/$(1) && eqcheck --config job.yaml
endef
comma := ,
empty :=
space := $(empty) $(empty)
