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
	python3 scripts/handoff_manifest.py covered --report $(SIGNOFF_OUT)/pme_lane/report.json --check rebuilt \
	  --build $(BUILD) --liberty $(foreach corner,SS TT FF,$(HANDOFF)/pme_lane/pme_lane_$(corner).lib) \
	  > $(HANDOFF)/checks/liberty_pme_lane.txt 2>&1 || status=1; \
	cat $(HANDOFF)/checks/liberty_pme_lane.txt; \
	python3 scripts/handoff_manifest.py finish --out $(HANDOFF) || status=1; \
	exit $$status
