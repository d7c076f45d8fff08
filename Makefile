# Rovereto-ACR build

SHELL = /bin/bash
DESIGN = acr_chip
THREADS ?= 8

BUILD = build/$(DESIGN)
SYNTH_DIR = $(BUILD)/synth
NETLIST = $(SYNTH_DIR)/$(DESIGN).v
LAYOUT_HOME = $(BUILD)/layout
LAYOUT_RESULTS = $(LAYOUT_HOME)/results/ihp-sg13g2/$(DESIGN)/base
ECO_RESULTS = $(LAYOUT_HOME)/results/ihp-sg13g2/$(DESIGN)/eco
PLACED_DIR = $(BUILD)/placed
RECORDS = $(BUILD)/inputs

# The layout that the final stages, views and checks work on
CONFIG_BUILD = $(BUILD)
FINAL_VARIANT = eco
SIGNOFF_CONFIG = signoff/$(DESIGN).toml
SIGNOFF_NAME = $(DESIGN)
XCHECK_DIR = $(CONFIG_BUILD)/checks/xcheck
FINAL_DIR = $(CONFIG_BUILD)/final
FINAL_RESULTS = $(LAYOUT_HOME)/results/ihp-sg13g2/$(DESIGN)/$(FINAL_VARIANT)

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS = $(sort $(wildcard constraints/*.sdc))

include tools/flow.mk
-include tools/sim.mk
-include tools/scan.mk

.PHONY: all synth counts floorplan global_place placed place cts route final eco gds handoff signoff early ci \
        equivalence equivalence_synth equivalence_placed floorplan_check clean FORCE \
        signoff-run clock-report clock-branches clock-slew gate-trace pad-list tm2-spacing floorplan-final unloaded-cells scan-final \
        cases gating-cases gating-exclusions leaf-stage worst-paths picture \
        gate-slack gate-table gating-power \

.DELETE_ON_ERROR:

all: final

# Record the content of a stage's inputs: the files named with the stage, every project file that
# its session opened for reading in its last run, and the thread count. The record is rewritten,
# and the stage redone, only when that content changes, so neither dates nor a fresh checkout
# start a stage again. A stage's commands run under a trace of the files they open, and the
# stage ends by listing those files and recording them.
STAGE_INPUTS = python3 scripts/stage_inputs.py
STAGE_SETTINGS = CLOCK_GATING=$(CLOCK_GATING)
define record
$(RECORDS)/$(1).sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@$(STAGE_INPUTS) record $(1) --records $(RECORDS) --threads $(THREADS) --settings '$(STAGE_SETTINGS)' $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "Inputs of $(1) changed"; fi
endef
traced = strace -f -qq --seccomp-bpf -e trace=open,openat,openat2 -e status=successful -e signal=none -A \
  -o $(abspath $(RECORDS))/$(1).trace
stage_start = $(STAGE_INPUTS) start $(1) --records $(RECORDS) --threads $(THREADS)
stage_finish = $(STAGE_INPUTS) finish $(1) --records $(RECORDS) --threads $(THREADS) --settings '$(STAGE_SETTINGS)' $(2) && touch $@

# Synthesis
SYNTH_STAGE_INPUTS = design.json $(RTL_FILES) constraints/func.sdc $(wildcard constraints/synthesis/*) $(SYNTH_INPUTS)
$(eval $(call record,synth,$(SYNTH_STAGE_INPUTS)))
$(NETLIST): $(RECORDS)/synth.sha256
	@$(call stage_start,synth)
	$(call synthesize,$(call traced,synth))
	python3 scripts/cell_counts.py $(NETLIST) $(SLOW_LIBS) > $(SYNTH_DIR)/counts.txt
	@$(call stage_finish,synth,$(SYNTH_STAGE_INPUTS))

synth: $(NETLIST)
	cat $(SYNTH_DIR)/counts.txt

counts: synth

# Floorplan, with the netlist read into the layout database and held to the
# frozen outline at the floorplan check's utilization
FLOORPLAN_INPUTS = $(NETLIST) $(CONSTRAINTS) flow/config.mk tools/flow.mk scripts/check_floorplan.tcl
$(eval $(call record,floorplan,$(FLOORPLAN_INPUTS)))
$(LAYOUT_RESULTS)/2_floorplan.odb: $(RECORDS)/floorplan.sha256
	@$(call stage_start,floorplan)
	$(call traced,floorplan) $(LAYOUT_MAKE) do-yosys do-1_synth do-floorplan
	@$(call stage_finish,floorplan,$(FLOORPLAN_INPUTS))

floorplan: $(LAYOUT_RESULTS)/2_floorplan.odb

# Global placement, with the scan chains stitched after its first pass
GLOBAL_PLACE_INPUTS = $(LAYOUT_RESULTS)/2_floorplan.odb flow/config.mk tools/flow.mk
$(eval $(call record,global_place,$(GLOBAL_PLACE_INPUTS)))
$(LAYOUT_RESULTS)/3_3_place_gp.odb: $(RECORDS)/global_place.sha256
	@$(call stage_start,global_place)
	$(call traced,global_place) $(LAYOUT_MAKE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	@$(call stage_finish,global_place,$(GLOBAL_PLACE_INPUTS))

global_place: $(LAYOUT_RESULTS)/3_3_place_gp.odb

# Placed views and checks
PLACED_INPUTS = $(LAYOUT_RESULTS)/3_3_place_gp.odb constraints/func.sdc scripts/write_layout.tcl scripts/check_placement.tcl
$(eval $(call record,placed,$(PLACED_INPUTS)))
$(PLACED_DIR)/$(DESIGN).def: $(RECORDS)/placed.sha256
	@$(call stage_start,placed)
	mkdir -p $(PLACED_DIR)
	LAYOUT_LIBS="$(SLOW_LIBS)" LAYOUT_DB=$(LAYOUT_RESULTS)/3_3_place_gp.odb LAYOUT_DEF=$(PLACED_DIR)/$(DESIGN).def \
	  LAYOUT_NETLIST=$(PLACED_DIR)/$(DESIGN).v $(call traced,placed) $(LAYOUT_SCRIPT) scripts/write_layout.tcl
	TEST_CONTROLS_FREE=1 LAYOUT_LIBS="$(SLOW_LIBS)" LAYOUT_DB=$(LAYOUT_RESULTS)/3_3_place_gp.odb \
	  LAYOUT_SDC=constraints/func.sdc LAYOUT_REPORTS=$(PLACED_DIR) $(call traced,placed) $(LAYOUT_SCRIPT) scripts/check_placement.tcl
	@$(call stage_finish,placed,$(PLACED_INPUTS))

placed: $(PLACED_DIR)/$(DESIGN).def

# Detailed placement
PLACE_INPUTS = $(LAYOUT_RESULTS)/3_3_place_gp.odb flow/config.mk tools/flow.mk
$(eval $(call record,place,$(PLACE_INPUTS)))
$(LAYOUT_RESULTS)/3_place.odb: $(RECORDS)/place.sha256
	@$(call stage_start,place)
	$(call traced,place) $(LAYOUT_MAKE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	@$(call stage_finish,place,$(PLACE_INPUTS))

place: $(LAYOUT_RESULTS)/3_place.odb

# Clock tree
CTS_INPUTS = $(LAYOUT_RESULTS)/3_place.odb flow/config.mk tools/flow.mk
$(eval $(call record,cts,$(CTS_INPUTS)))
$(LAYOUT_RESULTS)/4_cts.odb: $(RECORDS)/cts.sha256
	@$(call stage_start,cts)
	$(call traced,cts) $(LAYOUT_MAKE) do-cts
	@$(call stage_finish,cts,$(CTS_INPUTS))

cts: $(LAYOUT_RESULTS)/4_cts.odb

# Routing
ROUTE_INPUTS = $(LAYOUT_RESULTS)/4_cts.odb flow/config.mk tools/flow.mk
$(eval $(call record,route,$(ROUTE_INPUTS)))
$(LAYOUT_RESULTS)/5_route.odb: $(RECORDS)/route.sha256
	@$(call stage_start,route)
	$(call traced,route) $(LAYOUT_MAKE) do-route
	@$(call stage_finish,route,$(ROUTE_INPUTS))

route: $(LAYOUT_RESULTS)/5_route.odb

# Timing ECO on the routed layout, as a flow variant of its own. Its routed
# layout is the one that the chip is finished and signed off from, so that a
# later ECO starts from the signed-off database.
ECO_INPUTS = $(LAYOUT_RESULTS)/5_route.odb flow/config.mk tools/flow.mk
$(eval $(call record,eco,$(ECO_INPUTS)))
$(ECO_RESULTS)/5_route.odb: $(RECORDS)/eco.sha256
	@$(call stage_start,eco)
	$(call traced,eco) $(LAYOUT_MAKE) FLOW_VARIANT=eco ECO_FROM=$(abspath $(LAYOUT_RESULTS)) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl \
	  RUN_LOG_NAME_STEM=5_4_eco run
	cat $(LAYOUT_HOME)/reports/ihp-sg13g2/$(DESIGN)/eco/eco.rpt
	@$(call stage_finish,eco,$(ECO_INPUTS))

eco: $(ECO_RESULTS)/5_route.odb

# Final layout and DEF, from the ECO stage
FINAL_INPUTS = $(FINAL_RESULTS)/5_route.odb flow/config.mk tools/flow.mk
$(eval $(call record,final,$(FINAL_INPUTS)))
$(FINAL_DIR)/$(DESIGN).def: $(RECORDS)/final.sha256
	@$(call stage_start,final)
	$(call traced,final) $(LAYOUT_MAKE) FLOW_VARIANT=$(FINAL_VARIANT) do-finish do-gds
	mkdir -p $(FINAL_DIR)
	cp $(FINAL_RESULTS)/6_final.def $(FINAL_DIR)/$(DESIGN).def
	@$(call stage_finish,final,$(FINAL_INPUTS))

final: $(FINAL_DIR)/$(DESIGN).def

# Seal ring and fill, added to the GDS that the flow streams from the final database. The kit's
# scripts draw the seal ring and the TopMetal fill, and flow/finish.py the rest of the fill.
KLAYOUT_TECH = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KLAYOUT_KIT = env PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) klayout -n sg13g2 -zz
FLOW_GDS = $(FINAL_RESULTS)/6_final.gds
FINISH_DIR = $(CONFIG_BUILD)/finish
GDS_INPUTS = $(FINAL_DIR)/$(DESIGN).def $(FLOW_GDS) flow/finish.py
$(eval $(call record,gds,$(GDS_INPUTS)))
$(FINAL_DIR)/$(DESIGN).gds: $(RECORDS)/gds.sha256
	@$(call stage_start,gds)
	mkdir -p $(FINISH_DIR)
	read left bottom width height < <(awk '/^DIEAREA/ { print $$3 / 1000, $$4 / 1000, ($$7 - $$3) / 1000, ($$8 - $$4) / 1000; exit }' \
	  $(FINAL_DIR)/$(DESIGN).def); \
	$(call traced,gds) $(KLAYOUT_KIT) -r $(KLAYOUT_TECH)/tech/scripts/sealring.py -rd width=$$width -rd height=$$height \
	  -rd offset_x=$$left -rd offset_y=$$bottom -rd input=$(abspath $(FLOW_GDS)) -rd output=$(abspath $(FINISH_DIR)/sealed.gds)
	$(call traced,gds) python3 flow/finish.py $(FINISH_DIR)/sealed.gds $(FINISH_DIR)/filled.gds --threads $(THREADS)
	$(call traced,gds) $(KLAYOUT_KIT) -r $(KLAYOUT_TECH)/tech/scripts/filler.py -rd output_file=$(abspath $@) -rd no_activ -rd no_metal \
	  $(abspath $(FINISH_DIR)/filled.gds)
	@$(call stage_finish,gds,$(GDS_INPUTS))

gds: $(FINAL_DIR)/$(DESIGN).gds

# Hand-off views, from sessions of one corner or mode each
HANDOFF_DIR = $(CONFIG_BUILD)/handoff
FINAL_DB = $(FINAL_RESULTS)/6_final.odb
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
SLOW_CORNER = slow_1p08V_125C
view_session = VIEW_CORNER=$(1) VIEW_MODE=$$(basename $(2) .sdc) LAYOUT_SDC=$(2) VIEW_DIR=$(HANDOFF_DIR) \
  LAYOUT_DB=$(FINAL_DB) $(call traced,views) $(LAYOUT_SCRIPT) scripts/write_views.tcl
VIEWS_INPUTS = $(FINAL_DIR)/$(DESIGN).def $(CONSTRAINTS) scripts/write_views.tcl
$(eval $(call record,views,$(VIEWS_INPUTS)))
$(HANDOFF_DIR)/$(DESIGN).lef: $(RECORDS)/views.sha256
	@$(call stage_start,views)
	mkdir -p $(HANDOFF_DIR)
	for corner in $(VIEW_CORNERS); do $(call view_session,$$corner,constraints/func.sdc) || exit 1; done
	for sdc in $(filter-out constraints/func.sdc,$(CONSTRAINTS)); do $(call view_session,$(SLOW_CORNER),$$sdc) || exit 1; done
	@$(call stage_finish,views,$(VIEWS_INPUTS))

# Checks of the final layout, each a target of its own
CHECKS_DIR = $(CONFIG_BUILD)/checks
SPEF_OF = $(HANDOFF_DIR)/$(DESIGN)_$(1).spef
LAYOUT_SPEFS = LAYOUT_SPEF_SLOW=$(call SPEF_OF,slow_1p08V_125C) LAYOUT_SPEF_TYP=$(call SPEF_OF,typ_1p20V_25C) \
  LAYOUT_SPEF_FAST=$(call SPEF_OF,fast_1p32V_m40C)

# The pad plan that the layout places, read from the layout settings once, on first use
PAD_PLAN = $(eval PAD_PLAN := $(shell $(LAYOUT_MAKE) print-PAD_PLAN | sed -n 's/^PAD_PLAN: //p'))$(PAD_PLAN)

pad-list:
	PAD_PLAN=$(PAD_PLAN) PAD_LIST=$(HANDOFF_DIR)/$(DESIGN).pads.rst LAYOUT_DB=$(FINAL_DB) $(LAYOUT_SCRIPT) scripts/pad_list.tcl

clock-report:
	CLOCK_REPORT=$(HANDOFF_DIR)/$(DESIGN).clocks.rst LAYOUT_SDC=constraints/func.sdc LAYOUT_DB=$(FINAL_DB) \
	  $(LAYOUT_SPEFS) $(LAYOUT_SCRIPT) scripts/clock_report.tcl

# The slew of every clock tree at each corner and mode: $(1) report, $(2) constraints of the modes
clock_slew = SLEW_REPORT=$(1) LAYOUT_SDCS="$(2)" LAYOUT_DB=$(FINAL_DB) $(LAYOUT_SPEFS) $(LAYOUT_SCRIPT) scripts/clock_slew.tcl
clock_slew_case = $(call clock_slew,$(CASES_DIR)/$(1).txt,$(CASES_DIR)/$(1).sdc)

# Arrival of each branch of the core clock tree at every corner, on the hand-off SPEFs
clock-branches:
	mkdir -p $(CHECKS_DIR)
	for corner in $(VIEW_CORNERS); do \
	  CLOCK_CORNER=$$corner BRANCH_REPORT=$(CHECKS_DIR)/clock_branches.$$corner.txt LAYOUT_SDC=constraints/func.sdc \
	    LAYOUT_DB=$(FINAL_DB) LAYOUT_SPEF=$(call SPEF_OF,$$corner) $(LAYOUT_SCRIPT) scripts/clock_branches.tcl || exit 1; \
	done

# Trace of the core clock at its registers: each inferred gate's clock pin, its own arc, its leaf and
# wire, and its registers' offset from the free flops of its tap, and the free flops leaf by leaf, on
# the clock tree stage's estimated wires and on the final layout's extracted ones
TRACE_DIR = $(CONFIG_BUILD)/trace
gate-trace:
	for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  TRACE_CORNER=$$corner TRACE_DIR=$(TRACE_DIR)/cts LAYOUT_SDC=constraints/func.sdc \
	    LAYOUT_DB=$(LAYOUT_RESULTS)/4_cts.odb $(LAYOUT_SCRIPT) scripts/gate_trace.tcl || exit 1; \
	done
	for corner in $(VIEW_CORNERS); do \
	  TRACE_CORNER=$$corner TRACE_DIR=$(TRACE_DIR)/final LAYOUT_SDC=constraints/func.sdc LAYOUT_DB=$(FINAL_DB) \
	    $(LAYOUT_SPEFS) $(LAYOUT_SCRIPT) scripts/gate_trace.tcl || exit 1; \
	done

clock-slew:
	$(call clock_slew,$(CHECKS_DIR)/$(DESIGN).clock_slew.txt,$(CONSTRAINTS))

tm2-spacing:
	python3 scripts/tm2_spacing.py $(FINAL_DIR)/$(DESIGN).gds --report $(CHECKS_DIR)/$(DESIGN).tm2_spacing.txt

floorplan-final: $(PLACED_DIR)/$(DESIGN).def
	$(call check_floorplan,$(PLACED_DIR)/$(DESIGN).def,placed)
	$(call check_floorplan,$(FINAL_DIR)/$(DESIGN).def,final)

# Standard cells of a layout that drive no load: $(1) DEF, $(2) report
check_loads = CHECK_DEF=$(1) CHECK_REPORT=$(2) $(LAYOUT_SCRIPT) scripts/check_loads.tcl

unloaded-cells:
	mkdir -p $(CHECKS_DIR)
	$(call check_loads,$(FINAL_DIR)/$(DESIGN).def,$(CHECKS_DIR)/$(DESIGN).unloaded.txt)

scan-final:
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(HANDOFF_DIR)/$(DESIGN).v SCAN_DIR=$(CHECKS_DIR)/scan_shift

$(HANDOFF_DIR)/$(DESIGN).gds: $(FINAL_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).lef
	cp $< $@

handoff: $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).gds
	$(MAKE) --no-print-directory pad-list
	$(MAKE) --no-print-directory clock-report

# Pictures of the final layout, for the run records and the README: $(1) file name, $(2) size
draw_picture = PICTURE_DEF=$(FINAL_DIR)/$(DESIGN).def PICTURE_PNG=$(CHECKS_DIR)/$(1) $(if $(2),PICTURE_SIZE=$(2)) \
  QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl

picture:
	mkdir -p $(CHECKS_DIR)
	$(call draw_picture,$(DESIGN).png)
	$(call draw_picture,$(DESIGN)_small.png,360)

# Worst setup and hold path of each mode and corner, from the sign-off run's reports
worst-paths:
	python3 scripts/worst_paths.py build/signoff/$(SIGNOFF_NAME)/timing --run "the sign-off run" -o $(CHECKS_DIR)/worst_paths.rst

# Timing correlation: the flow's timing of the final layout under each mode's constraints against
# sign-off's reports, and the gap split into its parts. It fails where a report or figure it needs
# is missing, and where the gap exceeds the tolerance on func setup at the slow corner or on hold at
# the fast one.
CORRELATION_DB ?= $(FINAL_DB)
CORRELATION_SIGNOFF ?= build/signoff/$(SIGNOFF_NAME)
CORRELATION_DIR ?= $(CHECKS_DIR)/correlation
CORRELATION_FLAGS ?=
flow_setting = $$($(LAYOUT_MAKE) print-$(1) | sed -n 's/^$(1): //p')
correlation:
	PLATFORM_DIR=$(call flow_setting,PLATFORM_DIR) RCX_RULES=$(call flow_setting,RCX_RULES) \
	python3 scripts/timing_correlation.py --config $(SIGNOFF_CONFIG) --signoff $(CORRELATION_SIGNOFF) \
	  --db $(CORRELATION_DB) --slow-libs "$(call flow_setting,SLOW_LIB_FILES)" \
	  --fast-libs "$(call flow_setting,FAST_LIB_FILES)" --timer "$(LAYOUT_SCRIPT)" --out $(CORRELATION_DIR) \
	  $(CORRELATION_FLAGS)

# A sign-off report without its worst setup line must stop the correlation
correlation-case:
	mkdir -p $(CASES_DIR)
	tests/cases/correlation_report/make_case.sh $(CORRELATION_SIGNOFF) $(CASES_DIR)/correlation_report/signoff
	@$(call expect_failure,correlation_report,$(MAKE) --no-print-directory correlation \
	  CORRELATION_SIGNOFF=$(CASES_DIR)/correlation_report/signoff CORRELATION_DIR=$(CASES_DIR)/correlation_report/out,no worst setup slack)

.PHONY: correlation correlation-case

# Bad inputs: each of the project's own checks must fail on its case: $(1) case, $(2) check, and
# $(3) a pattern that the log must hold, where the check can fail for more than one reason
CASES_DIR = $(BUILD)/cases
expect_failure = if $(2) > $(CASES_DIR)/$(1).log 2>&1; then echo "$(1): the check passed a bad input"; exit 1; \
  $(if $(3),elif ! grep -q -e '$(3)' $(CASES_DIR)/$(1).log; then \
  echo "$(1): failed for another reason than '$(3)' (log in $(CASES_DIR)/$(1).log)"; exit 1;) \
  else echo "$(1): failed, as it must (log in $(CASES_DIR)/$(1).log)"; fi

cases: $(FINAL_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).lef $(PLACED_DIR)/$(DESIGN).def
	rm -rf $(CASES_DIR)
	mkdir -p $(CASES_DIR)
	python3 tests/cases/outline_growth/make_case.py $(NETLIST) $(CASES_DIR)/outline_growth.v
	@$(call expect_failure,outline_growth,$(LAYOUT_MAKE) WORK_HOME=$(abspath $(CASES_DIR)/outline_growth) \
	  SYNTH_NETLIST_FILES=$(abspath $(CASES_DIR)/outline_growth.v) do-yosys do-1_synth do-2_1_floorplan,Outline: netlist at .* more than)
	@grep -h "^Outline: " $(CASES_DIR)/outline_growth.log
	CASE_INPUT=$(PLACED_DIR)/$(DESIGN).def CASE_OUTPUT=$(CASES_DIR)/pad_swap.def \
	  openroad -no_init -exit tests/cases/pad_swap/make_case.tcl
	@$(call expect_failure,pad_swap_floorplan,$(call check_floorplan,$(CASES_DIR)/pad_swap.def,placed))
	@$(call expect_failure,pad_swap_pad_list,PAD_PLAN=$(PAD_PLAN) PAD_LIST=$(CASES_DIR)/pad_swap.rst LAYOUT_DEF=$(CASES_DIR)/pad_swap.def \
	  $(LAYOUT_SCRIPT) scripts/pad_list.tcl)
	$(MAKE) --no-print-directory gating-cases
	CASE_INPUT=$(FINAL_DIR)/$(DESIGN).def CASE_OUTPUT=$(CASES_DIR)/scan_en_inverted.def \
	  openroad -no_init -exit tests/cases/scan_en_inverted/make_case.tcl
	@$(call expect_failure,scan_en_inverted,$(call check_floorplan,$(CASES_DIR)/scan_en_inverted.def,final),pairs of inverters (1 not))
	python3 tests/cases/high_metal/make_case.py $(FINAL_DIR)/$(DESIGN).def $(CASES_DIR)/high_metal.def
	@$(call expect_failure,high_metal,$(call check_floorplan,$(CASES_DIR)/high_metal.def,final))
	CASE_INPUT=$(FINAL_DIR)/$(DESIGN).def CASE_OUTPUT=$(CASES_DIR)/unloaded_cell.def \
	  openroad -no_init -exit tests/cases/unloaded_cell/make_case.tcl
	@$(call expect_failure,unloaded_cell,$(call check_loads,$(CASES_DIR)/unloaded_cell.def,$(CASES_DIR)/unloaded_cell.txt),2 standard cells)
	@$(call expect_failure,hold_miss,CASE_DIR=$(CASES_DIR)/hold_miss \
	  $(LAYOUT_SCRIPT) tests/cases/hold_miss/run_case.tcl,Hold misses left after repair)
	python3 tests/cases/push_out_large/make_case.py $(SWITCHING_DIR)/cases.tsv $(CASES_DIR)/push_out_large.tsv
	@$(call expect_failure,push_out_large,python3 scripts/port_paths.py build/signoff/$(SIGNOFF_NAME)/timing \
	  --pad-list $(HANDOFF_DIR)/$(DESIGN).pads.rst --push-out $(CASES_DIR)/push_out_large.tsv \
	  -o $(CASES_DIR)/push_out_large.rst,push-out >)
	tests/cases/clock_missing/make_case.sh constraints/func.sdc $(CASES_DIR)/clock_missing.sdc
	@$(call expect_failure,clock_missing,CLOCK_REPORT=$(CASES_DIR)/clock_missing.rst \
	  LAYOUT_SDC=$(CASES_DIR)/clock_missing.sdc LAYOUT_DB=$(FINAL_DB) $(LAYOUT_SPEFS) $(LAYOUT_SCRIPT) scripts/clock_report.tcl)
	tests/cases/clock_slew_limit/make_case.sh constraints/func.sdc $(CASES_DIR)/clock_slew_limit.sdc
	@$(call expect_failure,clock_slew_limit,$(call clock_slew_case,clock_slew_limit),pins over the)
	tests/cases/clock_slew_unset/make_case.sh constraints/func.sdc $(CASES_DIR)/clock_slew_unset.sdc
	@$(call expect_failure,clock_slew_unset,$(call clock_slew_case,clock_slew_unset),sets no clock-path transition limit)
	python3 tests/cases/tm2_close/make_case.py $(CASES_DIR)/tm2_close.gds
	@$(call expect_failure,tm2_close,python3 scripts/tm2_spacing.py $(CASES_DIR)/tm2_close.gds \
	  --report $(CASES_DIR)/tm2_close.txt)
	python3 tests/cases/scan_bypass/make_case.py $(HANDOFF_DIR)/$(DESIGN).v $(CASES_DIR)/scan_bypass.v
	@$(call expect_failure,scan_bypass,$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(CASES_DIR)/scan_bypass.v \
	  SCAN_DIR=$(CASES_DIR)/scan_bypass)
	tests/cases/irq_unreset/make_case.sh rtl $(CASES_DIR)/irq_unreset
	@$(call expect_failure,irq_unreset,$(MAKE) --no-print-directory xcheck RTL_ROOT=$(CASES_DIR)/irq_unreset \
	  XCHECK_DIR=$(CASES_DIR)/irq_unreset/xcheck)

# Registers left ungated: those whose setup slack in the release's sign-off is under the target plus
# the gates' clock lead. The lead comes from the leaf stage of the release's core clock tree.
RELEASE_BUILD ?= $(REBUILD_DIR)/build
RELEASE_DESIGN = $(DESIGN)_eco1
gating-exclusions:
	python3 scripts/gating_exclusions.py $(RELEASE_BUILD)/signoff/$(RELEASE_DESIGN)/timing --target 0.45 \
	  --earliness-from constraints/synthesis/gate_earliness.sdc --release $(RELEASE) \
	  -o constraints/synthesis/ungated_registers.txt

leaf-stage:
	mkdir -p $(BUILD)/leaf
	LEAF_REPORT=$(BUILD)/leaf/leaf_stage.tsv LAYOUT_SDC=constraints/func.sdc \
	  LAYOUT_DEF=$(RELEASE_BUILD)/$(RELEASE_DESIGN)/final/$(DESIGN).def \
	  LAYOUT_SPEF_SLOW=$(RELEASE_BUILD)/signoff/$(RELEASE_DESIGN)/parasitics/slow_1p08V_125C.spef \
	  $(LAYOUT_SCRIPT) scripts/leaf_stage.tcl

# Enable slack of every clock gate in the placed layout, with the gates' clock lead, and the table of
# the inferred gates with their registers and slacks in the release's sign-off and the placed layout
gate-slack: $(PLACED_DIR)/$(DESIGN).def
	GATE_REPORT=$(PLACED_DIR)/gate_slack.tsv LAYOUT_SDC=constraints/func.sdc \
	  GATE_LEAD_SDC=constraints/synthesis/gate_earliness.sdc LAYOUT_DB=$(LAYOUT_RESULTS)/3_3_place_gp.odb \
	  $(LAYOUT_SCRIPT) scripts/gate_slack.tcl

gate-table: gate-slack
	python3 scripts/gate_table.py $(PLACED_DIR)/$(DESIGN).v --release $(RELEASE) \
	  --release-timing $(RELEASE_BUILD)/signoff/$(RELEASE_DESIGN)/timing --enables $(PLACED_DIR)/gate_slack.tsv \
	  -o runs/clock_gates.tsv

# Estimate of the power that the gates save, from the release's sign-off power and activity
gating-power: $(PLACED_DIR)/$(DESIGN).def
	python3 scripts/gating_power.py $(PLACED_DIR)/$(DESIGN).v --release-signoff $(RELEASE_BUILD)/signoff/$(RELEASE_DESIGN)

# Sign-off power item by item, of this build's layout beside a base layout, each given by its hand-off
# netlist and its sign-off power table (report.json two folders up). A gated build also gets the
# projection of the next gated layout, with the base as the ungated reference.
BUDGET_NETLIST ?= $(HANDOFF_DIR)/$(DESIGN).v
BUDGET_POWER ?= build/signoff/$(SIGNOFF_NAME)/power/instances.tsv
BUDGET_ACTIVITY ?= build/signoff/$(SIGNOFF_NAME)/activity/activity.tcl
BUDGET_LABEL ?= built
BUDGET_BASE_NETLIST ?= $(RELEASE_BUILD)/$(RELEASE_DESIGN)/handoff/$(DESIGN).v
BUDGET_BASE_POWER ?= $(RELEASE_BUILD)/signoff/$(RELEASE_DESIGN)/power/instances.tsv
BUDGET_BASE_LABEL ?= release-$(RELEASE)
BUDGET_DIR ?= $(CHECKS_DIR)/power_budget
power-budget:
	mkdir -p $(BUDGET_DIR)
	python3 scripts/power_budget.py --layout $(BUDGET_LABEL) $(BUDGET_NETLIST) $(BUDGET_POWER) \
	  --layout $(BUDGET_BASE_LABEL) $(BUDGET_BASE_NETLIST) $(BUDGET_BASE_POWER) -o $(BUDGET_DIR)/power_budget.tsv \
	  $(if $(filter 1,$(CLOCK_GATING)),--project $(BUDGET_LABEL) $(BUDGET_BASE_LABEL) --activity $(BUDGET_ACTIVITY) \
	  --projection-output $(BUDGET_DIR)/power_projection.tsv)

# A power table with a row that the netlist lacks must stop the budget
power-budget-case:
	rm -rf $(CASES_DIR)/power_row_orphan
	python3 tests/cases/power_row_orphan/make_case.py $(BUDGET_NETLIST) $(BUDGET_POWER) $(CASES_DIR)/power_row_orphan
	@$(call expect_failure,power_row_orphan,python3 scripts/power_budget.py --layout case \
	  $(CASES_DIR)/power_row_orphan/netlist.v $(CASES_DIR)/power_row_orphan/signoff/power/instances.tsv,power rows not in the netlist)

.PHONY: power-budget power-budget-case

# Bad inputs of the clock gating checks, on the placed layout and the synthesized netlist
gating-cases: $(PLACED_DIR)/$(DESIGN).def $(NETLIST)
	mkdir -p $(CASES_DIR)
	CASE_INPUT=$(PLACED_DIR)/$(DESIGN).def CASE_OUTPUT=$(CASES_DIR)/gate_test_enable.def \
	  openroad -no_init -exit tests/cases/gate_test_enable/make_case.tcl
	@$(call expect_failure,gate_test_enable,$(call check_floorplan,$(CASES_DIR)/gate_test_enable.def,placed),test enable is reached)
ifeq ($(CLOCK_GATING),1)
	python3 tests/cases/gate_reset_open/make_case.py $(NETLIST) $(CASES_DIR)/gate_reset_open.v
	@$(call expect_failure,gate_reset_open,$(MAKE) --no-print-directory gatelevel-reset GATE_SEEDS=1 \
	  GATE_NETLIST=$(CASES_DIR)/gate_reset_open.v GATE_DIR=$(CASES_DIR)/gate_reset_open,closed in reset)
else
	@echo "gate_reset_open: not run, since with clock gating off the netlist has no inferred gate to break"
endif

# Equivalence with the RTL
equivalence: equivalence_synth equivalence_placed

equivalence_synth: $(NETLIST)
	$(call equivalence,synth,$(NETLIST))

equivalence_placed: $(PLACED_DIR)/$(DESIGN).def
	$(call equivalence,placed,$(PLACED_DIR)/$(DESIGN).v)

# Constraints and taps on the placed layout
early: $(PLACED_DIR)/$(DESIGN).def
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DIR)/$(DESIGN).def

# Floorplan and scan targets of a layout: $(1) DEF, $(2) placed or final
check_floorplan = CHECK_DEF=$(1) CHECK_STAGE=$(2) openroad -no_init -exit scripts/check_floorplan.tcl

# Full sign-off of the chip, followed by the project's own checks of its final layout. Every check
# runs, and the target fails if any of them does.
SIGNOFF_CHECKS = signoff-run worst-paths correlation correlation-case picture clock-report clock-branches clock-slew gate-trace \
  pad-list port-paths tm2-spacing floorplan-final unloaded-cells scan-final $(if $(wildcard tools/sim.mk),xcheck gatelevel-reset reset-skew reset-skew-case) readback cases readback-case

signoff: $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).lef
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/summary.txt
	@for check in $(SIGNOFF_CHECKS); do \
	  echo "== $$check"; start=$$SECONDS; \
	  if $(MAKE) --no-print-directory $$check; then result=pass; else result=FAIL; fi; \
	  printf '%-16s %-5s %6d s\n' $$check $$result $$((SECONDS - start)) >> $(CHECKS_DIR)/summary.txt; \
	  echo "== $$check: $$result"; \
	done; \
	echo; printf '%-16s %-5s %8s\n' check result time; cat $(CHECKS_DIR)/summary.txt; \
	! grep -q FAIL $(CHECKS_DIR)/summary.txt

# Write the run's figures to runs/signoff.csv, to be committed with the run's record. With
# SIGNOFF_FLAGS empty, they are compared with their record instead.
SIGNOFF_FLAGS ?= --record
signoff-run:
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)

# Checks of every landing
CI_FUNCTION = lock,design,bench,coverage,mutants
ci:
	@passed=0; failed=0; \
	step() { echo "== $$1"; if "$${@:2}"; then passed=$$((passed + 1)); echo "== $$1: passed"; \
	  else failed=$$((failed + 1)); echo "== $$1: FAILED"; return 1; fi; }; \
	step "function" signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION); \
	step "synthesis" $(MAKE) --no-print-directory synth; \
	$(if $(wildcard tools/sim.mk),step "gate-level reset" $(MAKE) --no-print-directory gatelevel-reset;) \
	$(if $(wildcard tools/sim.mk),step "reset skew" $(MAKE) --no-print-directory reset-skew;) \
	$(if $(wildcard tools/sim.mk),step "reset skew case" $(MAKE) --no-print-directory reset-skew-case;) \
	if step "placement" $(MAKE) --no-print-directory placed; then \
	  step "equivalence" $(MAKE) --no-print-directory equivalence_placed; \
	  step "early" $(MAKE) --no-print-directory early; \
	  step "floorplan" $(MAKE) --no-print-directory floorplan_check; \
	else failed=$$((failed + 3)); echo "equivalence, early and floorplan checks not run"; fi; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

floorplan_check: placed
	$(call check_floorplan,$(PLACED_DIR)/$(DESIGN).def,placed)

clean:
	rm -rf $(BUILD)

# Hand-off views read back
# Each view is read in a fresh session, as integration would read it, and the summary cross-checks
# them. READBACK_VIEWS may name another folder of views, which is how the bad-input case runs.
READBACK_VIEWS ?= $(HANDOFF_DIR)
READBACK_GDS ?= $(FINAL_DIR)/$(DESIGN).gds
READBACK_LAYOUT ?= $(FINAL_DB)
READBACK_DIR ?= $(CHECKS_DIR)/readback
READBACK_SUMMARY ?= $(CHECKS_DIR)/readback.txt
READBACK_MODES = func shift capture
readback_step = echo "== read-back: $(1)"; if $(2) > $(READBACK_DIR)/$(1).log 2>&1; then echo "$(1) pass" >> $(READBACK_DIR)/status.txt; \
  else echo "$(1) FAIL" >> $(READBACK_DIR)/status.txt; echo "$(1): FAILED"; tail -3 $(READBACK_DIR)/$(1).log; fi

.PHONY: readback readback-case io-supply

readback:
	@rm -rf $(READBACK_DIR)
	@mkdir -p $(READBACK_DIR)
	@$(call readback_step,lef,env READBACK_LEF=$(READBACK_VIEWS)/$(DESIGN).lef READBACK_LAYOUT=$(READBACK_LAYOUT) \
	  READBACK_REPORT=$(READBACK_DIR)/lef.txt $(LAYOUT_SCRIPT) scripts/read_back_lef.tcl)
	@$(call readback_step,gds,python3 scripts/read_back_gds.py $(READBACK_GDS) --report $(READBACK_DIR)/gds.txt)
	@for corner in $(VIEW_CORNERS); do \
	  $(call readback_step,liberty_$$corner,env READBACK_LIBERTY=$(READBACK_VIEWS)/$(DESIGN)_$$corner.lib \
	    READBACK_REPORT=$(READBACK_DIR)/liberty_$$corner.txt $(LAYOUT_SCRIPT) scripts/read_back_liberty.tcl); \
	  for mode in $(READBACK_MODES); do \
	    $(call readback_step,timing_$${corner}_$$mode,env READBACK_CORNER=$$corner READBACK_MODE=$$mode \
	      READBACK_VIEWS=$(READBACK_VIEWS) READBACK_REPORT=$(READBACK_DIR)/timing_$${corner}_$$mode.txt \
	      $(LAYOUT_SCRIPT) scripts/read_back_timing.tcl); \
	  done; \
	done
	python3 scripts/read_back_summary.py $(READBACK_DIR) --corners $(VIEW_CORNERS) --modes $(READBACK_MODES) \
	  --gds-copy $(READBACK_VIEWS)/$(DESIGN).gds --gds $(READBACK_GDS) --known-warnings tools/readback_warnings.tsv \
	  -o $(READBACK_SUMMARY)

# A SPEF with one loaded net taken out must make the read-back fail, and so must an abstract with a
# VDD pin moved off its supply pad's bond pad
readback-case:
	rm -rf $(CASES_DIR)/readback_spef $(CASES_DIR)/supply_pin_off_pad
	tests/cases/spef_net_missing/make_case.sh $(HANDOFF_DIR) $(CASES_DIR)/readback_spef/views
	@$(call expect_failure,readback_spef,$(MAKE) --no-print-directory readback READBACK_VIEWS=$(CASES_DIR)/readback_spef/views \
	  READBACK_DIR=$(CASES_DIR)/readback_spef/reads READBACK_SUMMARY=$(CASES_DIR)/readback_spef/readback.txt)
	tests/cases/supply_pin_off_pad/make_case.sh $(HANDOFF_DIR)/$(DESIGN).lef $(CASES_DIR)/supply_pin_off_pad/$(DESIGN).lef
	@$(call expect_failure,supply_pin_off_pad,env READBACK_LEF=$(CASES_DIR)/supply_pin_off_pad/$(DESIGN).lef \
	  READBACK_LAYOUT=$(READBACK_LAYOUT) READBACK_REPORT=$(CASES_DIR)/supply_pin_off_pad/lef.txt \
	  $(LAYOUT_SCRIPT) scripts/read_back_lef.tcl,not on a supply pad)

# Pad supply current and ring drop, the project's own estimate
io-supply:
	@mkdir -p $(CHECKS_DIR)
	PAD_PLAN=$(PAD_PLAN) python3 scripts/io_supply.py | tee $(CHECKS_DIR)/io_supply.txt; test $${PIPESTATUS[0]} -eq 0

# Simultaneous switching of the output pads
# A plan is a named pad plan under flow/pad_plans/ or a layout's pad list, by default the plan that the
# layout places, which the pad list holds the final layout to. The full sweep takes longer than
# sign-off can carry, so the release run calls it as a target of its own, ahead of make signoff,
# whose port paths add its push-out.
SWITCHING_DIR = $(BUILD)/switching/$(basename $(notdir $(PAD_PLAN)))
SWITCHING_FLAGS ?=

pad-switching:
	@mkdir -p $(SWITCHING_DIR)
	@start=$$SECONDS; python3 scripts/pad_switching.py $(PAD_PLAN) --out $(SWITCHING_DIR) --threads $(THREADS) \
	  $(SWITCHING_FLAGS) 2>&1 | tee $(SWITCHING_DIR).log; status=$${PIPESTATUS[0]}; \
	echo "pad switching: $(PAD_PLAN) exit $$status after $$((SECONDS - start)) s at $(THREADS) threads" | tee -a $(SWITCHING_DIR).log; \
	test $$status -eq 0

# Bad input: one IO supply pair for the whole north side at twice the stated lead inductance
pad-switching-case:
	@mkdir -p $(CASES_DIR)
	@$(call expect_failure,pad_switching_one_pair,$(MAKE) --no-print-directory pad-switching \
	  PAD_PLAN=tests/cases/pad_switching_one_pair/one_pair.tsv \
	  SWITCHING_FLAGS="--corners fast --sweep stated --stated-nh 10 --cases 'N15_(fall_low|rise_high)_far'",misses its budget)

# Clock-to-out of every output by stagger group, at every corner and mode, from sign-off's timing, with
# the worst push-out at the slow corner from the switching analysis of the layout's plan added
port-paths:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/port_paths.py build/signoff/$(SIGNOFF_NAME)/timing --pad-list $(HANDOFF_DIR)/$(DESIGN).pads.rst \
	  --push-out $(SWITCHING_DIR)/cases.tsv -o $(CHECKS_DIR)/port_paths.rst

.PHONY: pad-switching pad-switching-case port-paths

# Strict antenna deck
# The kit's antenna deck passes a gate as soon as any diffusion shares its net, even where only a
# higher metal joins the two. This copy counts a layer's metal only while no diffusion is joined at
# that layer, and takes over half an hour on the chip, so it runs apart from sign-off.
STRICT_DIR = $(BUILD)/antenna_strict
STRICT_GDS ?= $(FINAL_DIR)/$(DESIGN).gds
STRICT_TOP ?= $(DESIGN)
STRICT_NAME ?= $(DESIGN)
STRICT_SECONDS ?= 4500
STRICT_RATIO ?= 220
ANTENNA_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

$(STRICT_DIR)/strict.drc: $(ANTENNA_DECKS)/antenna.drc
	mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@
	@if [ $$(grep -c 'area(d) > 0.16 ? 0 :' $@) -ne 1 ] || grep -q 'has_diode.*? 1 : 0' $@; then \
	  echo "The kit's antenna deck has changed: the strict copy was not made"; rm -f $@; exit 1; fi

antenna-strict: $(STRICT_GDS) $(STRICT_DIR)/strict.drc
	@echo "Strict antenna deck on $(STRICT_GDS), at most $(STRICT_SECONDS) s"
	@start=$$SECONDS; \
	timeout $(STRICT_SECONDS) klayout -b -r $(STRICT_DIR)/strict.drc -rd input=$(abspath $(STRICT_GDS)) \
	  -rd topcell=$(STRICT_TOP) -rd report=$(abspath $(STRICT_DIR)/$(STRICT_NAME).lyrdb) -rd threads=$(THREADS) \
	  > $(STRICT_DIR)/$(STRICT_NAME).log 2>&1; status=$$?; \
	echo "Strict antenna deck: exit $$status after $$((SECONDS - start)) s" | tee -a $(STRICT_DIR)/$(STRICT_NAME).log; \
	test $$status -eq 0
	python3 scripts/antenna_strict.py $(STRICT_DIR)/$(STRICT_NAME).lyrdb --gds $(STRICT_GDS) --top $(STRICT_TOP) \
	  --ratio $(STRICT_RATIO) --report $(STRICT_DIR)/$(STRICT_NAME).txt

# Bad input: an inverter with a long line on its input must be flagged, while an output pad with
# the same line on c2p, and an input pad, must not
antenna-strict-case: $(STRICT_DIR)/strict.drc
	mkdir -p $(CASES_DIR)
	python3 tests/cases/pad_antenna/make_case.py $(CASES_DIR)/pad_antenna.gds
	@$(call expect_failure,pad_antenna,$(MAKE) --no-print-directory antenna-strict STRICT_GDS=$(CASES_DIR)/pad_antenna.gds \
	  STRICT_TOP=pad_antenna STRICT_NAME=pad_antenna)
	@if grep -q sg13g2_inv_1 $(STRICT_DIR)/pad_antenna.txt && ! grep -q IOPad $(STRICT_DIR)/pad_antenna.txt; then \
	  echo "pad_antenna: the inverter alone was flagged"; else echo "pad_antenna: wrong nets flagged"; exit 1; fi

.PHONY: antenna-strict antenna-strict-case

# Rebuild an earlier release from its own commit: export the commit into the build folder and
# run that commit's own `make signoff` there, comparing its figures with the commit's record.
# Release 1.1's line ends at e51ba3a, commit 7a3f337 with its clean run's record and the ECO
# script's tidy-up that left its final DEF unchanged; its `make signoff` rebuilds release 1.0 first.
# Release 1.2's line ends at 9b2de10, whose clean build gives release 1.2's final DEF. Release 1.3 is
# da8ea5d, whose final DEF has the SHA-256 a390b6175e3978474adf715861b4523cfeb2961fbe497ad37c5bfdce66c98a0f.
# Release 1.4 is f9bd92d, whose final DEF has the SHA-256
# ea7c9c20a99a556d54e75a650c9d52cc49e6127212f2b6a2300c16c1848f0ae3. Its port paths read the switching
# analysis's case table, so its own `make pad-switching` runs first, as its README's release order says;
# that analysis exits 1 on the three cases that miss their budget, which the rebuild reports and passes over.
RELEASE ?= 1.1
RELEASE_COMMIT_1.0 = 25e151a
RELEASE_COMMIT_1.1 = e51ba3a
RELEASE_COMMIT_1.2 = 9b2de10
RELEASE_COMMIT_1.3 = da8ea5d
RELEASE_COMMIT_1.4 = f9bd92d
RELEASE_FIRST_1.4 = pad-switching SWITCHING_FLAGS="--sweep stated"
REBUILD_DIR = build/rebuild-$(RELEASE)
rebuild-release:
	@test -n "$(RELEASE_COMMIT_$(RELEASE))" || { echo "no commit for release $(RELEASE)"; exit 1; }
	rm -rf $(REBUILD_DIR) && mkdir -p $(REBUILD_DIR)
	git archive $(RELEASE_COMMIT_$(RELEASE)) | tar -x -C $(REBUILD_DIR)
	$(if $(RELEASE_FIRST_$(RELEASE)),@status=0; $(MAKE) -C $(REBUILD_DIR) $(RELEASE_FIRST_$(RELEASE)) THREADS=$(THREADS) \
	  > $(REBUILD_DIR)/first.log 2>&1 || status=$$?; \
	echo "release $(RELEASE) first step exit $$status (log $(REBUILD_DIR)/first.log)")
	@status=0; $(MAKE) -C $(REBUILD_DIR) signoff SIGNOFF_FLAGS= THREADS=$(THREADS) > $(REBUILD_DIR)/signoff.log 2>&1 || status=$$?; \
	echo "release $(RELEASE) sign-off exit $$status (log $(REBUILD_DIR)/signoff.log)"; \
	find $(REBUILD_DIR)/build -path '*/final/*.def' -exec sha256sum {} + | sed 's|$(REBUILD_DIR)/||' | tee $(REBUILD_DIR)/final_def.sha256
.PHONY: rebuild-release
