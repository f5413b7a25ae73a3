# flow set-up against the final block and sign-off's timing of it; reads the saved stage
# databases and the sign-off run's output, and rebuilds none, so make signoff runs it after
# the sign-off run

.PHONY: correlation

CORRELATION_DIR ?= build/correlation
CORRELATION_SDC ?= constraints/func.sdc
CORRELATION_LAYER_RC ?= $(SETUP_DIR)/layer_rc.tcl
CORRELATION_MARGINS ?= $(SETUP_DIR)/margins.tcl
CORRELATION_FINAL ?= $(FLOW_BUILD)/route/final.odb
CORRELATION_SIGNOFF_TIMING ?= build/signoff/dunkeld_sse/timing/func/ss_100C_1v60/sta.tsv
CORRELATION_THREADS ?= 4
CORRELATION_SECONDS ?= 7200
CORRELATION_STAGES := floorplan place cts grt route eco

export CORRELATION_DIR CORRELATION_SDC CORRELATION_LAYER_RC CORRELATION_MARGINS CORRELATION_FINAL CORRELATION_SIGNOFF_TIMING

# a session that hangs on its way out has already written its file
CORRELATION := timeout $(CORRELATION_SECONDS) openroad -exit -no_init -threads $(CORRELATION_THREADS) scripts/correlation.tcl

# each step leaves its file, and the report fails on any that is missing
correlation:
	@test -f $(CORRELATION_FINAL) || { echo "FAIL correlation: no final database $(CORRELATION_FINAL)"; exit 1; }
	@test -f $(CORRELATION_SIGNOFF_TIMING) || { echo "FAIL correlation: no sign-off timing $(CORRELATION_SIGNOFF_TIMING) (the sign-off run comes first)"; exit 1; }
	rm -rf $(CORRELATION_DIR)
	mkdir -p $(CORRELATION_DIR)
	-for step in extraction signoff $(CORRELATION_STAGES); do \
	    CORRELATION_STEP=$$step $(CORRELATION) > $(CORRELATION_DIR)/$$step.log 2>&1; \
	done
	@grep -h -E "^(correlation|FAIL)" $(addprefix $(CORRELATION_DIR)/,$(addsuffix .log,extraction signoff $(CORRELATION_STAGES))) || true
	@CORRELATION_STEP=report $(CORRELATION) > $(CORRELATION_DIR)/report.log 2>&1; status=$$?; \
	    grep -v -E "^(\[INFO|OpenROAD |Features |This program |Components )" $(CORRELATION_DIR)/report.log; exit $$status
