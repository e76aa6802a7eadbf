# PME physical flow: Yosys and OpenROAD, one script and one database a stage

THREADS ?= 4
MODE ?= func
BUILD := build
LANE := $(BUILD)/pme_lane
TOP := $(BUILD)/pme_top

SHELL := /bin/bash
export THREADS MODE

COMMON := flow/common.tcl
OPENROAD_COMMON := $(COMMON) flow/openroad.tcl
LANE_SETTINGS := flow/pme_lane.tcl
TOP_SETTINGS := flow/pme_top.tcl
LANE_RTL := $(wildcard rtl/pme_pkg.sv rtl/pme_lane*.sv rtl/pme_sram_*.sv)
TOP_RTL := $(wildcard rtl/*.sv)
CONSTRAINTS := $(wildcard constraints/*.sdc constraints/*.tcl)

# A stage's log goes to its level's logs folder; a failing stage shows its tail
define openroad
	@mkdir -p $(BUILD)/$(1)/logs
	@start=$$SECONDS; DESIGN=$(1) openroad -threads $(THREADS) -no_init -exit flow/$(2).tcl \
	  > $(BUILD)/$(1)/logs/$(2).log 2>&1 || { tail -30 $(BUILD)/$(1)/logs/$(2).log; exit 1; }; \
	  echo "openroad $(2) ($(1)): $$((SECONDS - start)) s"
endef

define yosys
	@mkdir -p $(BUILD)/$(1)/logs
	@start=$$SECONDS; DESIGN=$(1) yosys -c flow/synth.tcl > $(BUILD)/$(1)/logs/synth.log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/logs/synth.log; exit 1; }; \
	  echo "yosys synth ($(1)): $$((SECONDS - start)) s"
endef

.PHONY: all lane top ci-flow check check-lane check-top abstract route-trial images report clean-lane clean-top
.DELETE_ON_ERROR:

all: lane top

# Lane
lane: $(LANE)/6_dplace.odb
route-trial: $(LANE)/7_groute.odb
abstract: $(LANE)/pme_lane.lef $(LANE)/pme_lane_SS.lib $(LANE)/pme_lane_TT.lib $(LANE)/pme_lane_FF.lib

$(LANE)/1_synth.v: flow/synth.tcl flow/abc_speed.script $(COMMON) $(LANE_SETTINGS) $(LANE_RTL)
	$(call yosys,pme_lane)

$(LANE)/2_floorplan.odb: $(LANE)/1_synth.v flow/floorplan_lane.tcl $(OPENROAD_COMMON) $(LANE_SETTINGS)
	$(call openroad,pme_lane,floorplan_lane)

$(LANE)/3_scan.odb: $(LANE)/2_floorplan.odb flow/scan_swap.tcl
	$(call openroad,pme_lane,scan_swap)

$(LANE)/4_pdn.odb: $(LANE)/3_scan.odb flow/pdn_lane.tcl
	$(call openroad,pme_lane,pdn_lane)

$(LANE)/5_gplace.odb: $(LANE)/4_pdn.odb flow/global_place.tcl $(CONSTRAINTS)
	$(call openroad,pme_lane,global_place)

$(LANE)/6_dplace.odb: $(LANE)/5_gplace.odb flow/detail_place.tcl
	$(call openroad,pme_lane,detail_place)

$(LANE)/7_groute.odb: $(LANE)/6_dplace.odb flow/route_trial.tcl
	$(call openroad,pme_lane,route_trial)

# Views of the placed lane, one corner a session; the slow one writes the LEF too
define abstract
	@mkdir -p $(LANE)/logs
	@start=$$SECONDS; DESIGN=pme_lane CORNER=$(1) openroad -threads $(THREADS) -no_init -exit flow/abstract.tcl \
	  > $(LANE)/logs/abstract_$(1).log 2>&1 || { tail -30 $(LANE)/logs/abstract_$(1).log; exit 1; }; \
	  echo "openroad abstract ($(1)): $$((SECONDS - start)) s"
endef

$(LANE)/pme_lane.lef $(LANE)/pme_lane_SS.lib &: $(LANE)/6_dplace.odb flow/abstract.tcl $(CONSTRAINTS)
	$(call abstract,SS)

$(LANE)/pme_lane_TT.lib: $(LANE)/6_dplace.odb flow/abstract.tcl $(CONSTRAINTS)
	$(call abstract,TT)

$(LANE)/pme_lane_FF.lib: $(LANE)/6_dplace.odb flow/abstract.tcl $(CONSTRAINTS)
	$(call abstract,FF)

# Top, on the lane's views
top: $(TOP)/6_dplace.odb

$(TOP)/1_synth.v: flow/synth.tcl flow/abc_speed.script $(COMMON) $(TOP_SETTINGS) $(TOP_RTL)
	$(call yosys,pme_top)

$(TOP)/2_floorplan.odb: $(TOP)/1_synth.v flow/floorplan_top.tcl $(OPENROAD_COMMON) $(TOP_SETTINGS) $(LANE)/pme_lane.lef $(LANE)/pme_lane_SS.lib
	$(call openroad,pme_top,floorplan_top)

$(TOP)/3_scan.odb: $(TOP)/2_floorplan.odb flow/scan_swap.tcl
	$(call openroad,pme_top,scan_swap)

$(TOP)/4_pdn.odb: $(TOP)/3_scan.odb flow/pdn_top.tcl
	$(call openroad,pme_top,pdn_top)

$(TOP)/5_gplace.odb: $(TOP)/4_pdn.odb flow/global_place.tcl $(CONSTRAINTS)
	$(call openroad,pme_top,global_place)

$(TOP)/6_dplace.odb: $(TOP)/5_gplace.odb flow/detail_place.tcl
	$(call openroad,pme_top,detail_place)

# Floorplan and scan targets on the placed databases
check: check-lane check-top

check-lane: $(LANE)/6_dplace.odb scripts/check_floorplan.tcl
	@DESIGN=pme_lane STAGE=6_dplace openroad -threads $(THREADS) -no_init -exit scripts/check_floorplan.tcl

check-top: $(TOP)/6_dplace.odb scripts/check_floorplan.tcl
	@DESIGN=pme_top STAGE=6_dplace openroad -threads $(THREADS) -no_init -exit scripts/check_floorplan.tcl

# CI: the lane from synthesis through global placement. The stages stop on unmatched
# constraint names, unconstrained endpoints, illegal macros and open supplies.
ci-flow: $(LANE)/5_gplace.odb

# The test command: model, bench and mutants at both levels, the lane flow with its
# checks, and the early sign-off of every level. The function checks and the flow
# run side by side, three cores each.
CI := $(BUILD)/ci
SIGNOFF_FUNCTION := lock,design,bench,mutants

.PHONY: ci ci-model ci-function-lane ci-function-top ci-place ci-early-lane ci-early-top
ci:
	$(MAKE) --no-print-directory ci-model
	$(MAKE) --no-print-directory -j3 ci-function-lane ci-function-top ci-place THREADS=4
	$(MAKE) --no-print-directory -j2 ci-early-lane ci-early-top THREADS=4

ci-model:
	python3 model/test_model.py

ci-function-lane:
	signoff run signoff/pme_lane.toml --only $(SIGNOFF_FUNCTION) -j 3 --out $(CI)/pme_lane

ci-function-top:
	signoff run signoff/pme_top.toml --only $(SIGNOFF_FUNCTION) -j 3 --out $(CI)/pme_top

ci-place: $(LANE)/6_dplace.odb scripts/check_floorplan.tcl
	@DESIGN=pme_lane STAGE=6_dplace openroad -threads $(THREADS) -no_init -exit scripts/check_floorplan.tcl

ci-early-lane: $(LANE)/5_gplace.odb
	signoff run signoff/pme_lane.toml --early $(LANE)/5_gplace.odb -j 2 --out $(CI)/pme_lane.early

ci-early-top: $(TOP)/1_synth.v
	signoff run signoff/pme_top.toml --early $(TOP)/1_synth.v -j 2 --out $(CI)/pme_top.early

# Layout pictures
images: doc/images/pme_lane_placed.png doc/images/pme_top_placed.png

doc/images/%_placed.png: $(BUILD)/%/6_dplace.odb flow/image.tcl flow/image.py
	$(call openroad,$*,image)

report:
	@for level in pme_lane pme_top; do \
	  for figures in $(BUILD)/$$level/reports/*.figures; do \
	    [ -f $$figures ] && echo "$$figures: $$(tr '\n' ' ' < $$figures)"; \
	  done; \
	done; true

clean-lane:
	rm -rf $(LANE)

clean-top:
	rm -rf $(TOP)
