# Hand-off of both hardened levels into one folder, with its manifest and checks

HANDOFF ?= $(BUILD)/handoff
PYTHON_EXE ?= python3
HANDOFF_LEVELS := pme_lane pme_top
HANDOFF_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyt
HANDOFF_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# The rule has no prerequisites on purpose: it takes what make signoff left and only checks that it is
# there, so it never rebuilds a level. Every check runs, and the failures are summed at the end.
.PHONY: handoff
handoff:
	python3 scripts/handoff_manifest.py collect --build $(BUILD) --signoff $(SIGNOFF_OUT) --out $(HANDOFF) --levels $(HANDOFF_LEVELS)
	@status=0; \
	python3 scripts/handoff_manifest.py runs --build $(BUILD) --signoff $(SIGNOFF_OUT) --levels $(HANDOFF_LEVELS) \
	  > $(HANDOFF)/checks/signoff_runs.txt 2>&1 || status=1; \
	tail -1 $(HANDOFF)/checks/signoff_runs.txt; \
	for level in $(HANDOFF_LEVELS); do \
	  $(PYTHON_EXE) scripts/check_abstract.py --lef $(HANDOFF)/$$level/$$level.lef --gds $(HANDOFF)/$$level/$$level.gds \
	    --map $(HANDOFF_MAP) --tech-lef $(HANDOFF_TECH_LEF) > $(HANDOFF)/checks/abstract_$$level.txt 2>&1 || status=1; \
	  tail -1 $(HANDOFF)/checks/abstract_$$level.txt; \
	done; \
	mkdir -p $(LIBERTY_LOGS); \
	$(foreach corner,$(CORNERS),$(call liberty_check,$(corner),$(HANDOFF)/pme_lane,$(HANDOFF)/checks) || status=1;) \
	python3 scripts/handoff_manifest.py covered --report $(SIGNOFF_OUT)/pme_lane/report.json --check rebuilt \
	  --build $(BUILD) --liberty $(foreach corner,SS TT FF,$(HANDOFF)/pme_lane/pme_lane_$(corner).lib) \
	  > $(HANDOFF)/checks/liberty_pme_lane_rebuilt.txt 2>&1 || status=1; \
	cat $(HANDOFF)/checks/liberty_pme_lane_rebuilt.txt; \
	python3 scripts/handoff_manifest.py finish --out $(HANDOFF) || status=1; \
	exit $$status

# The lane's Liberty against the routed lane's own timing, one sta session a corner: make -j3
# liberty-check runs the three at once, and the hand-off runs them on its own copies of the Liberty.
# A session that stops before its verdict still leaves a FAIL line in its report.
LIBERTY_DIR ?= $(LANE)/views
LIBERTY_REPORTS ?= $(CHECKS)/liberty
LIBERTY_LOGS ?= $(CHECKS)/liberty
LIBERTY_CORNERS := $(addprefix liberty-check-,$(CORNERS))

# Corner, Liberty folder, report folder
define liberty_check
{ rm -f $(3)/liberty_pme_lane_$(1).txt; \
  CORNER=$(1) LANE_DIR=$(abspath $(LANE)) LIBERTY=$(2)/pme_lane_$(1).lib REPORT=$(3)/liberty_pme_lane_$(1).txt \
    sta -no_init -no_splash -threads 1 -exit scripts/check_liberty.tcl > $(LIBERTY_LOGS)/liberty_pme_lane_$(1).log 2>&1; \
  tail -1 $(3)/liberty_pme_lane_$(1).txt 2>/dev/null | grep -q '^liberty pme_lane $(1): ' \
    || echo "liberty pme_lane $(1): FAIL, sta stopped without a verdict, see $(LIBERTY_LOGS)/liberty_pme_lane_$(1).log" \
    >> $(3)/liberty_pme_lane_$(1).txt; \
  sed -n '/^liberty pme_lane $(1)/,$$p' $(LIBERTY_LOGS)/liberty_pme_lane_$(1).log; \
  grep -q '^liberty pme_lane $(1): PASS' $(3)/liberty_pme_lane_$(1).txt; }
endef

# No prerequisites, as for the hand-off: the check reads the views and the routed lane as they are
.PHONY: liberty-check $(LIBERTY_CORNERS)
liberty-check: $(LIBERTY_CORNERS)

$(LIBERTY_CORNERS): liberty-check-%:
	@mkdir -p $(LIBERTY_REPORTS) $(LIBERTY_LOGS)
	@$(call liberty_check,$*,$(LIBERTY_DIR),$(LIBERTY_REPORTS))
