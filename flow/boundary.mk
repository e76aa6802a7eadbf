# Lane edges against the lane's port budgets, in all four placements

.PHONY: boundary-timing

# One sta session a mode and corner; make -j3 runs three at once. The inputs are the routed
# files themselves, so a stale stage is never rebuilt under a finished build.
BOUNDARY_INPUTS := $(TOP)/final.v $(TOP)/final.spef $(TOP)/final.def $(LANE)/views/pme_lane.v \
  $(foreach corner,$(CORNERS),$(LANE)/views/pme_lane_$(corner).spef) \
  scripts/boundary_timing.tcl scripts/flat_timing.tcl $(CONSTRAINTS) $(VERDICT_INPUTS)

boundary-timing: $(foreach mode,func shift,$(foreach corner,$(CORNERS),$(CHECKS)/boundary_timing/boundary_$(mode)_$(corner).verdict))

$(CHECKS)/boundary_timing/boundary_%.verdict: $(BOUNDARY_INPUTS)
	@mkdir -p $(CHECKS)/boundary_timing && rm -f $@
	@mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	SIGNOFF_MODE=$$mode CORNER=$$corner CHECKS_DIR=$(abspath $(CHECKS)) \
	  TOP_NETLIST=$(abspath $(TOP))/final.v TOP_SPEF=$(abspath $(TOP))/final.spef TOP_DEF=$(abspath $(TOP))/final.def \
	  LANE_NETLIST=$(abspath $(LANE))/views/pme_lane.v LANE_SPEF=$(abspath $(LANE))/views/pme_lane_$$corner.spef \
	  sta -no_init -no_splash -exit scripts/boundary_timing.tcl > $(CHECKS)/boundary_timing/boundary_$*.log 2>&1; \
	  status=$$?; $(call verdict,$(CHECKS)/boundary_timing/boundary_$*.log,^boundary timing [a-z]* [A-Z]*:,$@)
