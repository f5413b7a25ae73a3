# hand-off views of the routed block, from route/final.odb into views/; no flow stage is
# rebuilt here, so make route comes first

.PHONY: views views-abstract views-netlist views-spef views-models views-sdc views-gds check-views

VIEWS_DIR ?= $(FLOW_BUILD)/views
VIEWS_THREADS ?= 4
VIEWS_ODB := $(FLOW_BUILD)/route/final.odb
VIEWS_SDC := constraints/views.sdc
VIEWS_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

# extraction rules of each corner, paired as sign-off pairs them
views_rules_ss_100C_1v60 := max
views_rules_tt_025C_1v80 := nom
views_rules_ff_n40C_1v95 := min

export VIEWS_DIR VIEWS_SDC

VIEWS_OPENROAD := openroad -exit -no_init -threads $(VIEWS_THREADS)

# one views stage: name, script, inputs besides the script and common.tcl, environment
define views_stage
	$(STAGE) $(VIEWS_DIR)/$(1).hash flow/common.tcl flow/$(2).tcl $(3) -- \
	    sh -c '$(4) $(VIEWS_OPENROAD) flow/$(2).tcl > $(VIEWS_DIR)/$(1).log 2>&1 || { tail -30 $(VIEWS_DIR)/$(1).log; exit 1; }'
endef

views: views-abstract views-netlist views-spef views-models views-sdc views-gds

# abstract, and the pin table of the integration notes written from it
views-abstract:
	$(call views_stage,abstract,views_abstract,$(VIEWS_ODB) $(SETUP_DIR)/setup.hash)
	$(STAGE) $(VIEWS_DIR)/pins.hash flow/views_pins.tcl $(VIEWS_DIR)/dunkeld_sse.lef -- \
	    tclsh flow/views_pins.tcl $(VIEWS_DIR)/dunkeld_sse.lef $(VIEWS_DIR)/pins.rst
	grep "^views:" $(VIEWS_DIR)/abstract.log

views-netlist:
	$(call views_stage,netlist,views_netlist,$(VIEWS_ODB) $(SETUP_DIR)/setup.hash)
	grep "^views:" $(VIEWS_DIR)/netlist.log

# each corner extracted in a session of its own
views-spef: $(addprefix views-spef-,$(VIEWS_CORNERS))

views-spef-%:
	$(call views_stage,spef_$*,views_spef,$(VIEWS_ODB),VIEWS_CORNER=$* VIEWS_RULES=$(views_rules_$*))

# one session a corner, with that corner's libraries and parasitics only
views-models: $(addprefix views-model-,$(VIEWS_CORNERS))

views-model-%: views-spef-%
	$(call views_stage,model_$*,views_model,$(VIEWS_ODB) $(VIEWS_DIR)/dunkeld_sse.$*.spef $(VIEWS_SDC) \
	    $(SDC) constraints/crossings.sdc /opt/signoff/sdc.tcl $(SETUP_DIR)/setup.hash,VIEWS_CORNER=$*)

# the sign-off modes written out by the timer, with all three corners loaded
views-sdc: views-sdc-func views-sdc-shift

views-sdc-%: views-spef
	$(call views_stage,sdc_$*,views_sdc,$(VIEWS_ODB) $(addprefix $(VIEWS_DIR)/dunkeld_sse.,$(addsuffix .spef,$(VIEWS_CORNERS))) \
	    constraints/$*.sdc $(SDC) constraints/crossings.sdc /opt/signoff/sdc.tcl $(SETUP_DIR)/setup.hash,VIEWS_MODE=$*)

views-gds:
	$(STAGE) $(VIEWS_DIR)/gds.hash $(FLOW_BUILD)/route/final.gds -- cp $(FLOW_BUILD)/route/final.gds $(VIEWS_DIR)/dunkeld_sse.gds

# the views against flat timing of the routed block at every corner; each step leaves its
# files, and the report fails on any that is missing
CHECK_VIEWS_DIR ?= $(VIEWS_DIR)/check
CHECK_VIEWS_SECONDS ?= 1800
CHECK_VIEWS := timeout $(CHECK_VIEWS_SECONDS) openroad -exit -no_init -threads $(VIEWS_THREADS) scripts/check_views.tcl

export CHECK_VIEWS_DIR

check-views:
	rm -rf $(CHECK_VIEWS_DIR)
	mkdir -p $(CHECK_VIEWS_DIR)
	-for corner in $(VIEWS_CORNERS); do \
	    for step in flat wrapper; do \
	        CHECK_VIEWS_STEP=$$step CHECK_VIEWS_CORNER=$$corner $(CHECK_VIEWS) > $(CHECK_VIEWS_DIR)/$$step.$$corner.log 2>&1; \
	    done; \
	done
	@CHECK_VIEWS_STEP=report $(CHECK_VIEWS) > $(CHECK_VIEWS_DIR)/report.log 2>&1; status=$$?; \
	    grep -E "^(PASS|FAIL|VIEWS|check_views)" $(CHECK_VIEWS_DIR)/report.log; exit $$status
