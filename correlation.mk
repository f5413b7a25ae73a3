# flow set-up against the routed block; reads the saved stage databases and rebuilds none

.PHONY: correlation

CORRELATION_DIR ?= build/correlation
CORRELATION_SDC ?= constraints/func.sdc
CORRELATION_LAYER_RC ?= $(SETUP_DIR)/layer_rc.tcl
CORRELATION_MARGINS ?= $(SETUP_DIR)/margins.tcl
CORRELATION_THREADS ?= 4
CORRELATION_SECONDS ?= 7200
CORRELATION_STAGES := floorplan place cts grt route

export CORRELATION_DIR CORRELATION_SDC CORRELATION_LAYER_RC CORRELATION_MARGINS

# a session that hangs on its way out has already written its file
CORRELATION := timeout $(CORRELATION_SECONDS) openroad -exit -no_init -threads $(CORRELATION_THREADS) scripts/correlation.tcl

# each step leaves its file, and the report fails on any that is missing
correlation:
	@test -f $(FLOW_BUILD)/7_drt.odb || { echo "FAIL correlation: no routed database $(FLOW_BUILD)/7_drt.odb"; exit 1; }
	rm -rf $(CORRELATION_DIR)
	mkdir -p $(CORRELATION_DIR)
	-CORRELATION_STEP=signoff $(CORRELATION) > $(CORRELATION_DIR)/signoff.log 2>&1
	-for stage in $(CORRELATION_STAGES); do \
	    CORRELATION_STEP=$$stage $(CORRELATION) > $(CORRELATION_DIR)/$$stage.log 2>&1; \
	done
	@grep -h -E "^(correlation|FAIL)" $(addprefix $(CORRELATION_DIR)/,signoff.log $(addsuffix .log,$(CORRELATION_STAGES))) || true
	@CORRELATION_STEP=report $(CORRELATION) > $(CORRELATION_DIR)/report.log 2>&1; status=$$?; \
	    grep -v -E "^(\[INFO|OpenROAD |Features |This program |Components )" $(CORRELATION_DIR)/report.log; exit $$status
