# Rovereto-ACR build

SHELL = /bin/bash
DESIGN = acr_chip
THREADS ?= 4

BUILD = build/$(DESIGN)
SYNTH_DIR = $(BUILD)/synth
NETLIST = $(SYNTH_DIR)/$(DESIGN).v
LAYOUT_HOME = $(BUILD)/layout
LAYOUT_RESULTS = $(LAYOUT_HOME)/results/ihp-sg13g2/$(DESIGN)/base
PLACED_DIR = $(BUILD)/placed
FINAL_DIR = $(BUILD)/final
RECORDS = $(BUILD)/inputs

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS = $(sort $(wildcard constraints/*.sdc))
FLOW_FILES = $(sort $(wildcard flow/*)) tools/flow.mk
SIGNOFF_CONFIG = signoff/$(DESIGN).toml

include tools/flow.mk
-include tools/sim.mk

.PHONY: all synth counts floorplan global_place placed place cts route final signoff early ci \
        equivalence equivalence_synth equivalence_placed floorplan_check clean FORCE
.DELETE_ON_ERROR:

all: final

# Record the content of a stage's inputs. The record is rewritten, and the stage redone, only when
# that content changes, so neither dates nor a fresh checkout start a stage again.
define record
$(RECORDS)/$(1).sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "Inputs of $(1) changed"; fi
endef

# Synthesis
$(eval $(call record,synth,design.json $(RTL_FILES) constraints/func.sdc tools/synth.tcl tools/flow.mk))
$(NETLIST): $(RECORDS)/synth.sha256
	$(synthesize)

synth: $(NETLIST)
	python3 scripts/cell_counts.py $(NETLIST) $(SLOW_LIBS) | tee $(SYNTH_DIR)/counts.txt

counts: synth

# Floorplan, with the netlist read into the layout database
$(eval $(call record,floorplan,$(NETLIST) $(CONSTRAINTS) $(FLOW_FILES)))
$(LAYOUT_RESULTS)/2_floorplan.odb: $(RECORDS)/floorplan.sha256
	$(LAYOUT_MAKE) do-yosys do-1_synth do-floorplan

floorplan: $(LAYOUT_RESULTS)/2_floorplan.odb

# Global placement, with the scan chains stitched after its first pass
$(eval $(call record,global_place,$(LAYOUT_RESULTS)/2_floorplan.odb $(FLOW_FILES)))
$(LAYOUT_RESULTS)/3_3_place_gp.odb: $(RECORDS)/global_place.sha256
	$(LAYOUT_MAKE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

global_place: $(LAYOUT_RESULTS)/3_3_place_gp.odb

# Placed views and checks
$(eval $(call record,placed,$(LAYOUT_RESULTS)/3_3_place_gp.odb constraints/func.sdc scripts/write_layout.tcl scripts/check_placement.tcl))
$(PLACED_DIR)/$(DESIGN).def: $(RECORDS)/placed.sha256
	mkdir -p $(PLACED_DIR)
	LAYOUT_LIBS="$(SLOW_LIBS)" LAYOUT_DB=$(LAYOUT_RESULTS)/3_3_place_gp.odb LAYOUT_DEF=$(PLACED_DIR)/$(DESIGN).def \
	  LAYOUT_NETLIST=$(PLACED_DIR)/$(DESIGN).v $(LAYOUT_SCRIPT) scripts/write_layout.tcl
	TEST_CONTROLS_FREE=1 LAYOUT_LIBS="$(SLOW_LIBS)" LAYOUT_DB=$(LAYOUT_RESULTS)/3_3_place_gp.odb \
	  LAYOUT_SDC=constraints/func.sdc LAYOUT_REPORTS=$(PLACED_DIR) $(LAYOUT_SCRIPT) scripts/check_placement.tcl

placed: $(PLACED_DIR)/$(DESIGN).def

# Detailed placement
$(eval $(call record,place,$(LAYOUT_RESULTS)/3_3_place_gp.odb $(FLOW_FILES)))
$(LAYOUT_RESULTS)/3_place.odb: $(RECORDS)/place.sha256
	$(LAYOUT_MAKE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

place: $(LAYOUT_RESULTS)/3_place.odb

# Clock tree
$(eval $(call record,cts,$(LAYOUT_RESULTS)/3_place.odb $(FLOW_FILES)))
$(LAYOUT_RESULTS)/4_cts.odb: $(RECORDS)/cts.sha256
	$(LAYOUT_MAKE) do-cts

cts: $(LAYOUT_RESULTS)/4_cts.odb

# Routing
$(eval $(call record,route,$(LAYOUT_RESULTS)/4_cts.odb $(FLOW_FILES)))
$(LAYOUT_RESULTS)/5_route.odb: $(RECORDS)/route.sha256
	$(LAYOUT_MAKE) do-route

route: $(LAYOUT_RESULTS)/5_route.odb

# Final layout, DEF and GDS
$(eval $(call record,final,$(LAYOUT_RESULTS)/5_route.odb $(FLOW_FILES)))
$(FINAL_DIR)/$(DESIGN).gds: $(RECORDS)/final.sha256
	$(LAYOUT_MAKE) do-finish do-gds
	mkdir -p $(FINAL_DIR)
	cp $(LAYOUT_RESULTS)/6_final.def $(FINAL_DIR)/$(DESIGN).def
	cp $(LAYOUT_RESULTS)/6_final.gds $(FINAL_DIR)/$(DESIGN).gds

final: $(FINAL_DIR)/$(DESIGN).gds

# Equivalence with the RTL
equivalence: equivalence_synth equivalence_placed

equivalence_synth: $(NETLIST)
	$(call equivalence,synth,$(NETLIST))

equivalence_placed: $(PLACED_DIR)/$(DESIGN).def
	$(call equivalence,placed,$(PLACED_DIR)/$(DESIGN).v)

# Constraints and taps on the placed layout
early: $(PLACED_DIR)/$(DESIGN).def
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DIR)/$(DESIGN).def

# Floorplan and scan targets of a layout: $(1) DEF
check_floorplan = CHECK_DEF=$(1) openroad -no_init -exit scripts/check_floorplan.tcl

# Full sign-off
signoff: final
	signoff run $(SIGNOFF_CONFIG)
	$(call check_floorplan,$(FINAL_DIR)/$(DESIGN).def)

# Checks of every landing
CI_FUNCTION = lock,design,bench,mutants
ci:
	@passed=0; failed=0; \
	step() { echo "== $$1"; if "$${@:2}"; then passed=$$((passed + 1)); echo "== $$1: passed"; \
	  else failed=$$((failed + 1)); echo "== $$1: FAILED"; return 1; fi; }; \
	step "function" signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION); \
	step "synthesis" $(MAKE) --no-print-directory synth; \
	if step "placement" $(MAKE) --no-print-directory placed; then \
	  step "equivalence" $(MAKE) --no-print-directory equivalence_placed; \
	  step "early" $(MAKE) --no-print-directory early; \
	  step "floorplan" $(MAKE) --no-print-directory floorplan_check; \
	else failed=$$((failed + 3)); echo "equivalence, early and floorplan checks not run"; fi; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

floorplan_check: placed
	$(call check_floorplan,$(PLACED_DIR)/$(DESIGN).def)

clean:
	rm -rf $(BUILD)
