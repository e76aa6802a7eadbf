# PME physical flow: Yosys and OpenROAD, one script and one database a stage

THREADS ?= 4
# Placement and routing repeat exactly only at one thread count, so each level's stages
# run at the count that built the figures in the README. The stage scripts take their
# count from THREADS, which the stage rule sets to the level's.
LANE_THREADS ?= 4
TOP_THREADS ?= 10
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
	@start=$$SECONDS; DESIGN=$(1) BUILD_DIR=$(abspath $(BUILD))/$(1) THREADS=$(if $(filter pme_lane,$(1)),$(LANE_THREADS),$(TOP_THREADS)) \
	  openroad -threads $(if $(filter pme_lane,$(1)),$(LANE_THREADS),$(TOP_THREADS)) -no_init -exit flow/$(2).tcl \
	  > $(BUILD)/$(1)/logs/$(2).log 2>&1 || { tail -30 $(BUILD)/$(1)/logs/$(2).log; exit 1; }; \
	  echo "openroad $(2) ($(1)): $$((SECONDS - start)) s"
endef

# A routed stage that stops on a pin without an access point exits with code 3 after naming
# the pin's net (flow/route_access.tcl), and runs again from its source database with that
# net's wires removed, at most four times; each run keeps its log
define openroad_retry
	@mkdir -p $(BUILD)/$(1)/logs
	@start=$$SECONDS; for attempt in 1 2 3 4; do \
	  DESIGN=$(1) BUILD_DIR=$(abspath $(BUILD))/$(1) THREADS=$(if $(filter pme_lane,$(1)),$(LANE_THREADS),$(TOP_THREADS)) ROUTE_ATTEMPT=$$attempt \
	    openroad -threads $(if $(filter pme_lane,$(1)),$(LANE_THREADS),$(TOP_THREADS)) -no_init -exit flow/$(2).tcl \
	    > $(BUILD)/$(1)/logs/$(2).log 2>&1; rc=$$?; \
	  [ $$rc -eq 3 ] || break; \
	  cp $(BUILD)/$(1)/logs/$(2).log $(BUILD)/$(1)/logs/$(2)_run$$attempt.log; \
	  echo "openroad $(2) ($(1)): run $$attempt stopped: $$(grep -h "route access:" $(BUILD)/$(1)/logs/$(2).log | tail -1)"; \
	done; \
	[ $$rc -eq 0 ] || { tail -30 $(BUILD)/$(1)/logs/$(2).log; exit 1; }; \
	echo "openroad $(2) ($(1)): $$((SECONDS - start)) s"
endef

define yosys
	@mkdir -p $(BUILD)/$(1)/logs
	@start=$$SECONDS; DESIGN=$(1) BUILD_DIR=$(abspath $(BUILD))/$(1) yosys -c flow/synth.tcl > $(BUILD)/$(1)/logs/synth.log 2>&1 \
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

$(LANE)/5_stitch.odb $(LANE)/5_stitch.v &: $(LANE)/5_gplace.odb flow/scan_stitch.tcl
	$(call openroad,pme_lane,scan_stitch)

$(LANE)/6_dplace.odb: $(LANE)/5_stitch.odb flow/detail_place.tcl
	$(call openroad,pme_lane,detail_place)

$(LANE)/7_groute.odb: $(LANE)/6_dplace.odb flow/route_trial.tcl
	$(call openroad,pme_lane,route_trial)

$(LANE)/7_cts.odb: $(LANE)/6_dplace.odb flow/cts_lane.tcl flow/clock_balance.tcl
	$(call openroad,pme_lane,cts_lane)

$(LANE)/8_groute.odb: $(LANE)/7_cts.odb flow/global_route.tcl flow/lane_budgets.tcl flow/sram_clock_tune.tcl
	$(call openroad,pme_lane,global_route)

$(LANE)/9_route.odb: $(LANE)/8_groute.odb flow/detail_route.tcl
	$(call openroad,pme_lane,detail_route)

# Hold repair on the extracted lane. Without it the lane's hold at FF came out at 2.2 ps,
# under the 10 ps margin that global route had repaired to, and 2.8 ps in flat timing.
$(LANE)/9_route.spef: export EXTRACT_STAGE = 9_route
$(LANE)/9_route.spef: $(LANE)/9_route.odb flow/extract.tcl
	$(call openroad,pme_lane,extract)

$(LANE)/10_hold.odb: export ECO_SOURCE = 9_route
$(LANE)/10_hold.odb: export ECO_STAGE = 10_hold
$(LANE)/10_hold.odb: export ECO_CLOCK_SIZING = 0
$(LANE)/10_hold.odb: $(LANE)/9_route.odb $(LANE)/9_route.spef flow/eco.tcl flow/route_access.tcl flow/sram_clock_tune.tcl flow/register_clock_trim.tcl $(LANE_SETTINGS)
	$(call openroad_retry,pme_lane,eco)

$(LANE)/11_fix.odb: export FIX_SOURCE = 10_hold
$(LANE)/11_fix.odb: export FIX_STAGE = 11_fix
$(LANE)/11_fix.odb: $(LANE)/10_hold.odb flow/route_fix.tcl
	$(call openroad,pme_lane,route_fix)

$(LANE)/final.odb: export FINAL_SOURCE = 11_fix
$(LANE)/final.odb: $(LANE)/11_fix.odb flow/final.tcl
	$(call openroad,pme_lane,final)

# Views of the placed lane, one corner a session; the slow one writes the LEF too
define abstract
	@mkdir -p $(LANE)/logs
	@start=$$SECONDS; DESIGN=pme_lane BUILD_DIR=$(abspath $(LANE)) CORNER=$(1) openroad -threads $(THREADS) -no_init -exit flow/abstract.tcl \
	  > $(LANE)/logs/abstract_$(1).log 2>&1 || { tail -30 $(LANE)/logs/abstract_$(1).log; exit 1; }; \
	  echo "openroad abstract ($(1)): $$((SECONDS - start)) s"
endef

$(LANE)/pme_lane.lef $(LANE)/pme_lane_SS.lib &: $(LANE)/6_dplace.odb flow/abstract.tcl $(CONSTRAINTS)
	$(call abstract,SS)

$(LANE)/pme_lane_TT.lib: $(LANE)/6_dplace.odb flow/abstract.tcl $(CONSTRAINTS)
	$(call abstract,TT)

$(LANE)/pme_lane_FF.lib: $(LANE)/6_dplace.odb flow/abstract.tcl $(CONSTRAINTS)
	$(call abstract,FF)

# GDS: the routed DEF merged with the cells' layouts by the platform's KLayout script.
# The fakeram macros ship no layout, so their cells stay empty.
PLATFORM_DIR := /opt/orfs/flow/platforms/asap7
FLOW_HOME ?= /opt/orfs/flow
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach ram,fakeram_256x64 fakeram7_64x256 fakeram7_256x256,$(PLATFORM_DIR)/lef/$(ram).lef)
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

define gds
	@start=$$SECONDS; \
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD)/$(1)/klayout.lyt --lef-files $(CELL_LEFS) $(2) --reference-dir $(abspath $(BUILD)/$(1)) \
	  > $(BUILD)/$(1)/logs/gds.log 2>&1 && \
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(1) -rd in_def=$(BUILD)/$(1)/final.def \
	  -rd in_files="$(CELL_GDS) $(3)" -rd seal_file="" -rd out_file=$(BUILD)/$(1)/final.gds \
	  -rd tech_file=$(BUILD)/$(1)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
	  >> $(BUILD)/$(1)/logs/gds.log 2>&1 || { tail -30 $(BUILD)/$(1)/logs/gds.log; rm -f $(BUILD)/$(1)/final.gds; exit 1; }; \
	echo "klayout gds ($(1)): $$((SECONDS - start)) s"
endef

$(LANE)/final.gds: $(LANE)/final.odb
	$(call gds,pme_lane,,)

# Hand-off views of a routed level, one corner a session; the slow one writes the LEF
# and netlist too
define views
	@mkdir -p $(BUILD)/$(2)/views
	@start=$$SECONDS; DESIGN=$(2) BUILD_DIR=$(abspath $(BUILD))/$(2) CORNER=$(1) openroad -threads $(THREADS) -no_init -exit flow/views.tcl \
	  > $(BUILD)/$(2)/logs/views_$(1).log 2>&1 || { tail -30 $(BUILD)/$(2)/logs/views_$(1).log; exit 1; }; \
	  echo "openroad views ($(2), $(1)): $$((SECONDS - start)) s"
endef

lane-views: $(LANE)/views/pme_lane_SS.lib $(LANE)/views/pme_lane_TT.lib $(LANE)/views/pme_lane_FF.lib

$(LANE)/reports/clock_latency.txt: $(LANE)/views/pme_lane_SS.lib $(LANE)/views/pme_lane_TT.lib $(LANE)/views/pme_lane_FF.lib
	cat $(foreach corner,SS TT FF,$(LANE)/views/clock_latency_$(corner).txt) > $@

$(LANE)/views/pme_lane.lef $(LANE)/views/pme_lane_SS.lib &: $(LANE)/final.odb flow/views.tcl $(CONSTRAINTS)
	$(call views,SS,pme_lane)

$(LANE)/views/pme_lane_TT.lib: $(LANE)/final.odb flow/views.tcl $(CONSTRAINTS)
	$(call views,TT,pme_lane)

$(LANE)/views/pme_lane_FF.lib: $(LANE)/final.odb flow/views.tcl $(CONSTRAINTS)
	$(call views,FF,pme_lane)

top-views: $(TOP)/views/pme_top_SS.lib $(TOP)/views/pme_top_TT.lib $(TOP)/views/pme_top_FF.lib

$(TOP)/views/pme_top.lef $(TOP)/views/pme_top_SS.lib &: $(TOP)/final.odb flow/views.tcl $(CONSTRAINTS)
	$(call views,SS,pme_top)

$(TOP)/views/pme_top_TT.lib: $(TOP)/final.odb flow/views.tcl $(CONSTRAINTS)
	$(call views,TT,pme_top)

$(TOP)/views/pme_top_FF.lib: $(TOP)/final.odb flow/views.tcl $(CONSTRAINTS)
	$(call views,FF,pme_top)

# Top, on the lane's views
top: $(TOP)/6_dplace.odb

$(TOP)/1_synth.v: flow/synth.tcl flow/abc_speed.script $(COMMON) $(TOP_SETTINGS) $(TOP_RTL)
	$(call yosys,pme_top)

$(TOP)/2_floorplan.odb: $(TOP)/1_synth.v flow/floorplan_top.tcl $(OPENROAD_COMMON) $(TOP_SETTINGS) $(LANE)/views/pme_lane.lef $(LANE)/views/pme_lane_SS.lib
	$(call openroad,pme_top,floorplan_top)

$(TOP)/3_scan.odb: $(TOP)/2_floorplan.odb flow/scan_swap.tcl
	$(call openroad,pme_top,scan_swap)

$(TOP)/4_pdn.odb: $(TOP)/3_scan.odb flow/pdn_top.tcl
	$(call openroad,pme_top,pdn_top)

$(TOP)/5_gplace.odb: $(TOP)/4_pdn.odb flow/global_place.tcl $(CONSTRAINTS) $(TOP_SETTINGS)
	$(call openroad,pme_top,global_place)

$(TOP)/5_stitch.odb $(TOP)/5_stitch.v &: $(TOP)/5_gplace.odb flow/scan_stitch.tcl
	$(call openroad,pme_top,scan_stitch)

$(TOP)/6_dplace.odb: $(TOP)/5_stitch.odb flow/detail_place.tcl
	$(call openroad,pme_top,detail_place)

$(TOP)/7_cts.odb: $(TOP)/6_dplace.odb flow/cts_top.tcl flow/clock_report.tcl $(CONSTRAINTS) $(LANE)/reports/clock_latency.txt
	$(call openroad,pme_top,cts_top)

# Clock tree figures at the other corners, one session a corner
define clock_report
	@mkdir -p $(TOP)/logs
	@start=$$SECONDS; DESIGN=pme_top BUILD_DIR=$(abspath $(TOP)) CORNER=$(1) openroad -threads $(THREADS) -no_init -exit flow/clock_report.tcl \
	  > $(TOP)/logs/clock_report_$(1).log 2>&1 || { tail -30 $(TOP)/logs/clock_report_$(1).log; exit 1; }; \
	  echo "openroad clock_report ($(1)): $$((SECONDS - start)) s"
endef

$(TOP)/reports/clock_tree_%.txt: $(TOP)/7_cts.odb flow/clock_report.tcl $(LANE)/views/pme_lane_%.lib
	$(call clock_report,$*)

$(TOP)/8_groute.odb: $(TOP)/7_cts.odb flow/global_route.tcl flow/lane_budgets.tcl flow/clock_report.tcl $(LANE)/reports/clock_latency.txt $(TOP_SETTINGS)
	$(call openroad,pme_top,global_route)

$(TOP)/9_route.odb: $(TOP)/8_groute.odb flow/detail_route.tcl
	$(call openroad,pme_top,detail_route)

# Clock trim and timing ECO on the routed top. Extraction drops the router's patches
# from the database, so it runs in a session of its own after each stage that changes
# wires or cells. The second trim changes flavours only, so no wire moves after the
# arrivals it was measured on.
TOP_EXTRACTS := $(foreach stage,9_route 10_trim 11_trim 12_eco 13_trim 14_hold,$(TOP)/$(stage).spef)
$(TOP_EXTRACTS): export EXTRACT_STAGE = $(basename $(notdir $@))
$(TOP_EXTRACTS): $(TOP)/%.spef: $(TOP)/%.odb flow/extract.tcl
	$(call openroad,pme_top,extract)
	@mv $(TOP)/logs/extract.log $(TOP)/logs/extract_$*.log

$(TOP)/10_trim.odb: export TRIM_SOURCE = 9_route
$(TOP)/10_trim.odb: export TRIM_STAGE = 10_trim
$(TOP)/10_trim.odb: export TRIM_SIZES = 1
$(TOP)/10_trim.odb: $(TOP)/9_route.odb $(TOP)/9_route.spef flow/clock_trim.tcl flow/route_access.tcl
	$(call openroad_retry,pme_top,clock_trim)
	@mv $(TOP)/logs/clock_trim.log $(TOP)/logs/clock_trim_10.log

$(TOP)/11_trim.odb: export TRIM_SOURCE = 10_trim
$(TOP)/11_trim.odb: export TRIM_STAGE = 11_trim
$(TOP)/11_trim.odb: export TRIM_SIZES = 0
$(TOP)/11_trim.odb: $(TOP)/10_trim.odb $(TOP)/10_trim.spef flow/clock_trim.tcl flow/route_access.tcl
	$(call openroad_retry,pme_top,clock_trim)
	@mv $(TOP)/logs/clock_trim.log $(TOP)/logs/clock_trim_11.log

$(TOP)/12_eco.odb: export ECO_SOURCE = 11_trim
$(TOP)/12_eco.odb: export ECO_STAGE = 12_eco
# Set here too, since a target's variables reach its prerequisites: without it the first
# pass took the second pass's ECO_CLOCK_SIZING = 0
$(TOP)/12_eco.odb: export ECO_CLOCK_SIZING = 1
$(TOP)/12_eco.odb: $(TOP)/11_trim.odb $(TOP)/11_trim.spef flow/eco.tcl flow/sram_clock_tune.tcl $(TOP_SETTINGS) flow/lane_budgets.tcl flow/route_access.tcl flow/clock_report.tcl $(LANE)/reports/clock_latency.txt
	$(call openroad_retry,pme_top,eco)
	@mv $(TOP)/logs/eco.log $(TOP)/logs/eco_12.log

# The first ECO sizes clock drivers for slew, which moves their groups after the trims had
# placed them (on the top of commit ac5748c the strip's registers went from 26.0 to 37.6 ps
# of spread against their taps). A third trim, of flavours only, sets the groups again on
# the ECO's wires and extraction, before the last hold repair is measured.
$(TOP)/13_trim.odb: export TRIM_SOURCE = 12_eco
$(TOP)/13_trim.odb: export TRIM_STAGE = 13_trim
$(TOP)/13_trim.odb: export TRIM_SIZES = 0
$(TOP)/13_trim.odb: $(TOP)/12_eco.odb $(TOP)/12_eco.spef flow/clock_trim.tcl flow/route_access.tcl
	$(call openroad_retry,pme_top,clock_trim)
	@mv $(TOP)/logs/clock_trim.log $(TOP)/logs/clock_trim_13.log

# The first ECO's clock sizing and reroute also move arrivals after its hold repair was
# measured (-13.7 ps at FF once extracted). A second pass, on the new wires and with every
# clock cell left as it is, repairs what that left.
$(TOP)/14_hold.odb: export ECO_SOURCE = 13_trim
$(TOP)/14_hold.odb: export ECO_STAGE = 14_hold
$(TOP)/14_hold.odb: export ECO_CLOCK_SIZING = 0
$(TOP)/14_hold.odb: $(TOP)/13_trim.odb $(TOP)/13_trim.spef flow/eco.tcl flow/sram_clock_tune.tcl $(TOP_SETTINGS) flow/lane_budgets.tcl flow/route_access.tcl flow/clock_report.tcl $(LANE)/reports/clock_latency.txt
	$(call openroad_retry,pme_top,eco)
	@mv $(TOP)/logs/eco.log $(TOP)/logs/eco_14.log

# The ECO passes size only buffers and inverters for slew; a last stage sizes the driver of
# any pin still over its limit on the extracted wires (flow/slew_fix.tcl)
$(TOP)/15_slew.odb: export FIX_SOURCE = 14_hold
$(TOP)/15_slew.odb: export FIX_STAGE = 15_slew
$(TOP)/15_slew.odb: $(TOP)/14_hold.odb $(TOP)/14_hold.spef flow/slew_fix.tcl flow/route_access.tcl
	$(call openroad_retry,pme_top,slew_fix)

# scan_en's buffer strings reach a few loads far down: the lanes' scan_en pins and the reset
# gating before the outputs get repeater paths of their own from the port (flow/scan_enable_fix.tcl)
$(TOP)/16_scan_en.odb: export FIX_SOURCE = 15_slew
$(TOP)/16_scan_en.odb: export FIX_STAGE = 16_scan_en
$(TOP)/16_scan_en.odb: $(TOP)/15_slew.odb flow/scan_enable_fix.tcl flow/route_access.tcl
	$(call openroad_retry,pme_top,scan_enable_fix)

$(TOP)/final.odb: export FINAL_SOURCE = 16_scan_en
$(TOP)/final.odb: $(TOP)/16_scan_en.odb flow/final.tcl
	$(call openroad,pme_top,final)

$(TOP)/final.gds: $(TOP)/final.odb $(LANE)/final.gds $(LANE)/views/pme_lane.lef
	$(call gds,pme_top,$(abspath $(LANE)/views/pme_lane.lef),$(abspath $(LANE)/final.gds))

# Coverage alone, and the four-state run of the RTL in Icarus
.PHONY: coverage four-state
coverage:
	signoff run signoff/pme_lane.toml --only coverage -j 3 --out $(BUILD)/verif/pme_lane.coverage
	signoff run signoff/pme_top.toml --only coverage -j 3 --out $(BUILD)/verif/pme_top.coverage

four-state:
	python3 scripts/four_state.py --work $(BUILD)/four_state

# Scan shift through every chain of both levels
.PHONY: scan-sim
scan-sim: $(LANE)/5_stitch.v $(TOP)/5_stitch.v $(LANE)/views/pme_lane.lef scripts/scan_shift.py tb/scan/scan_shift_tb.sv
	python3 scripts/scan_shift.py --design pme_lane
	python3 scripts/scan_shift.py --design pme_top --lane-lef $(LANE)/views/pme_lane.lef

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
SIGNOFF_FUNCTION := lock,design,bench,coverage,mutants

.PHONY: ci ci-model ci-function-lane ci-function-top ci-place ci-early-lane ci-early-top ci-own
ci:
	$(MAKE) --no-print-directory ci-model
	$(MAKE) --no-print-directory -j3 ci-function-lane ci-function-top ci-place THREADS=4
	$(MAKE) --no-print-directory -j3 ci-early-lane ci-early-top ci-own THREADS=4

# Own checks that need no layout: the four-state run, and the lane's scan shift
ci-own: $(LANE)/5_stitch.v
	python3 scripts/four_state.py --work $(CI)/four_state
	python3 scripts/scan_shift.py --design pme_lane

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

# Our own checks of targets that signoff does not measure, on the routed levels. Each exits
# non-zero on a target missed that no row of signoff/pending names, and each session's verdict
# file is written only when it passes, so a failed session runs again.
CHECKS ?= $(BUILD)/checks
CORNERS := SS TT FF
LANE_VIEWS := $(foreach corner,$(CORNERS),$(LANE)/views/pme_lane_$(corner).lib)
VERDICT_INPUTS := scripts/own_verdict.tcl signoff/pending
FLAT_INPUTS := $(TOP)/final.odb $(LANE_VIEWS) scripts/flat_timing.tcl $(CONSTRAINTS) $(VERDICT_INPUTS)
export CHECKS_DIR := $(abspath $(CHECKS))

# Log, verdict pattern and verdict file of a session that has just run; its status is in $status
define verdict
	grep -h '$(2)' $(1); \
	[ $$status -eq 0 ] || { tail -20 $(1); exit 1; }; \
	grep -h '$(2)' $(1) > $(3)
endef

.PHONY: flat-timing scan-enable clock-targets physical-targets idle-power ir-sum

# One sta session a mode and corner, on final.v and final.spef of the top and the lane's views;
# make -j3 runs three at once
flat-timing: $(foreach mode,func shift,$(foreach corner,$(CORNERS),$(CHECKS)/flat_timing/flat_$(mode)_$(corner).verdict))

$(CHECKS)/flat_timing/flat_%.verdict: $(FLAT_INPUTS)
	@mkdir -p $(CHECKS)/flat_timing && rm -f $@
	@SIGNOFF_MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) sta -no_init -no_splash -exit \
	  scripts/flat_timing.tcl > $(CHECKS)/flat_timing/flat_$*.log 2>&1; status=$$?; \
	  $(call verdict,$(CHECKS)/flat_timing/flat_$*.log,^flat timing,$@)

# scan_en in shift, left free from the port, at the lane alone and on the flat top
scan-enable: $(foreach level,pme_lane pme_top,$(foreach corner,$(CORNERS),$(CHECKS)/scan_enable/scan_enable_$(level)_$(corner).verdict))

$(CHECKS)/scan_enable/scan_enable_pme_lane_%.verdict: $(LANE)/views/pme_lane_%.lib scripts/scan_enable.tcl $(CONSTRAINTS) $(VERDICT_INPUTS)
	@mkdir -p $(CHECKS)/scan_enable && rm -f $@
	@LEVEL=pme_lane CORNER=$* sta -no_init -no_splash -exit scripts/scan_enable.tcl \
	  > $(CHECKS)/scan_enable/scan_enable_pme_lane_$*.log 2>&1; status=$$?; \
	  $(call verdict,$(CHECKS)/scan_enable/scan_enable_pme_lane_$*.log,^scan enable,$@)

$(CHECKS)/scan_enable/scan_enable_pme_top_%.verdict: $(FLAT_INPUTS) scripts/scan_enable.tcl
	@mkdir -p $(CHECKS)/scan_enable && rm -f $@
	@LEVEL=pme_top CORNER=$* sta -no_init -no_splash -exit scripts/scan_enable.tcl \
	  > $(CHECKS)/scan_enable/scan_enable_pme_top_$*.log 2>&1; status=$$?; \
	  $(call verdict,$(CHECKS)/scan_enable/scan_enable_pme_top_$*.log,^scan enable,$@)

clock-targets: $(foreach corner,$(CORNERS),$(CHECKS)/flat_timing/clock_targets_$(corner).verdict)

$(CHECKS)/flat_timing/clock_targets_%.verdict: $(FLAT_INPUTS) scripts/clock_targets.tcl
	@mkdir -p $(CHECKS)/flat_timing && rm -f $@
	@CORNER=$* sta -no_init -no_splash -exit scripts/clock_targets.tcl > $(CHECKS)/flat_timing/clock_targets_$*.log 2>&1; \
	  status=$$?; $(call verdict,$(CHECKS)/flat_timing/clock_targets_$*.log,^[a-z_]*_ps .*target\|^clock targets,$@)

physical-targets: $(CHECKS)/pme_lane/physical_targets.verdict $(CHECKS)/pme_top/physical_targets.verdict

$(CHECKS)/%/physical_targets.verdict: $(BUILD)/%/final.odb scripts/physical_targets.tcl $(VERDICT_INPUTS)
	@mkdir -p $(CHECKS)/$* && rm -f $@
	@DESIGN=$* FIGURES=$(CHECKS)/$*/physical_targets.figures openroad -threads $(THREADS) -no_init -exit \
	  scripts/physical_targets.tcl > $(CHECKS)/physical_targets_$*.log 2>&1; status=$$?; \
	  $(call verdict,$(CHECKS)/physical_targets_$*.log,target\|^excluded,$@)

idle-power: $(TOP)/final.odb $(LANE)/views/pme_lane_TT.lib scripts/idle_power.py scripts/idle_power.tcl tb/pme_tb.sv
	python3 scripts/idle_power.py --threads $(THREADS) --work $(CHECKS)/idle_power

ir-sum: ir-spread
	python3 scripts/ir_sum.py --lane $(SIGNOFF_OUT)/pme_lane/report.json --figures $(CHECKS)/ir_sum.figures

include flow/boundary.mk

# Full sign-off: both levels to GDS, the lane first, then signoff and our own checks.
# Failures are reported at the end, so one miss does not hide the others.
SIGNOFF_OUT := $(BUILD)/signoff
OWN_CHECKS := scan-sim four-state flat-timing boundary-timing scan-enable clock-targets physical-targets \
  idle-power ir-sum

.PHONY: signoff signoff-lane signoff-top own-checks
signoff: $(LANE)/final.gds lane-views $(TOP)/final.gds top-views
	@status=0; \
	$(MAKE) --no-print-directory signoff-lane || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	exit $$status

signoff-lane: $(LANE)/final.gds
	signoff run signoff/pme_lane.toml -j 6 --out $(SIGNOFF_OUT)/pme_lane

signoff-top: $(TOP)/final.gds lane-views
	signoff run signoff/pme_top.toml -j 6 --out $(SIGNOFF_OUT)/pme_top

own-checks: $(OWN_CHECKS)

# Layout pictures
images: doc/images/pme_lane_placed.png doc/images/pme_top_placed.png doc/images/pme_lane_routed.png \
  doc/images/pme_top_routed.png doc/images/pme_top_htree.png

doc/images/pme_top_htree.png: export STAGE = final
doc/images/pme_top_htree.png: export VIEW = tree
doc/images/pme_top_htree.png: $(TOP)/final.odb flow/image.tcl flow/image.py
	$(call openroad,pme_top,image)

doc/images/%_placed.png: $(BUILD)/%/6_dplace.odb flow/image.tcl flow/image.py
	$(call openroad,$*,image)

doc/images/%_routed.png: export STAGE = final
doc/images/%_routed.png: $(BUILD)/%/final.odb flow/image.tcl flow/image.py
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

# Hand-off folder, our own IR spread and the lanes' boundary timing
include flow/handoff.mk
include flow/ir.mk
