# Our own static drop of the top, each lane's current spread along its supply straps

IR_SPREAD = $(CHECKS)/ir_spread
IR_SIGNOFF = $(SIGNOFF_OUT)/pme_top/ir
IR_THREADS ?= 3

# No prerequisite on the database: the check reads the settings that the top's sign-off
# IR run wrote, so it runs on what make signoff left and never rebuilds a level.
.PHONY: ir-spread
ir-spread:
	@mkdir -p $(IR_SPREAD) && rm -f $(IR_SPREAD)/ir_spread.figures
	@DB=$(TOP)/final.odb SIGNOFF_IR=$(IR_SIGNOFF) FIGURES=$(IR_SPREAD)/ir_spread.figures \
	  openroad -threads $(IR_THREADS) -no_init -no_splash -exit scripts/ir_spread.tcl > $(IR_SPREAD)/ir_spread.log 2>&1 \
	  || { tail -20 $(IR_SPREAD)/ir_spread.log; exit 1; }
	@grep -h '^VDD\|^VSS\|^power' $(IR_SPREAD)/ir_spread.log
