# implementation flow of dunkeld_sse; each stage reruns only when the content of its inputs changes

.DEFAULT_GOAL := place

FLOW_BUILD := build/flow
SETUP_DIR := build/setup
THREADS := 8

# sources from the design description; the flow constraints leave scan_en and test_mode free
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := constraints/dunkeld_sse.sdc

export FLOW_BUILD SETUP_DIR SDC

KIT := $(PDK_ROOT)/sky130A
KIT_FILES := $(KIT)/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
    $(KIT)/libs.tech/openlane/sky130_fd_sc_hd/drc_exclude.cells \
    $(KIT)/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
    $(KIT)/libs.tech/magic/sky130A.tech \
    $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
    $(sort $(wildcard $(KIT)/libs.ref/sky130_sram_macros/lib/sky130_sram_*_TT_1p8V_25C.lib)) \
    $(sort $(wildcard $(KIT)/libs.ref/sky130_sram_macros/lef/sky130_sram_*.lef))

STAGE := sh flow/stage.sh
OPENROAD := openroad -exit -no_init -threads $(THREADS)
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
    WORK_HOME=$(FLOW_BUILD)/orfs NUM_CORES=$(THREADS) DSS_SETUP=$(SETUP_DIR) DSS_SDC=$(SDC) \
    DSS_RTL_FILES="$(RTL_FILES)"
YOSYS_NETLIST := $(FLOW_BUILD)/orfs/results/sky130hd/dunkeld_sse/base/1_2_yosys.v
NETLIST := $(FLOW_BUILD)/1_synth.v

.PHONY: setup synth floorplan scan pdn global-place detail-place place ci-flow image clean-flow

setup:
	$(STAGE) $(SETUP_DIR)/setup.hash flow/setup.tcl $(KIT_FILES) -- tclsh flow/setup.tcl $(SETUP_DIR)

synth: setup
	$(STAGE) $(FLOW_BUILD)/1_synth.hash flow/config.mk $(RTL_FILES) $(SDC) $(SETUP_DIR)/setup.hash -- \
	    sh -c '$(ORFS) clean_synth && $(ORFS) $(YOSYS_NETLIST) > $(FLOW_BUILD)/1_synth.log 2>&1 || { tail -40 $(FLOW_BUILD)/1_synth.log; exit 1; }'
	# the timer's verilog reader rejects signed port and wire declarations, which mean nothing in a netlist
	sed -E 's/^(\s*(input|output|inout|wire|reg))\s+signed\b/\1/' $(YOSYS_NETLIST) > $(NETLIST)
	grep -A3 "Chip area for top module" $(FLOW_BUILD)/orfs/reports/sky130hd/dunkeld_sse/base/synth_stat.txt

floorplan: synth
	$(STAGE) $(FLOW_BUILD)/2_1_floorplan.hash flow/common.tcl flow/floorplan.tcl $(NETLIST) $(SDC) $(SETUP_DIR)/setup.hash -- \
	    sh -c 'NETLIST=$(NETLIST) $(OPENROAD) flow/floorplan.tcl > $(FLOW_BUILD)/2_1_floorplan.log 2>&1 || { tail -20 $(FLOW_BUILD)/2_1_floorplan.log; exit 1; }'
	grep -E "^(outline|rows|macro|floorplan):" $(FLOW_BUILD)/2_1_floorplan.log

# one openroad stage: its script, the stage before it and the set-up
define openroad_stage
	$(STAGE) $(FLOW_BUILD)/$(1).hash flow/common.tcl flow/$(2).tcl $(3) $(SDC) $(SETUP_DIR)/setup.hash -- \
	    sh -c '$(OPENROAD) flow/$(2).tcl > $(FLOW_BUILD)/$(1).log 2>&1 || { tail -30 $(FLOW_BUILD)/$(1).log; exit 1; }'
endef

scan: floorplan
	$(call openroad_stage,2_2_scan,scan,$(FLOW_BUILD)/2_1_floorplan.hash)
	grep "^scan:" $(FLOW_BUILD)/2_2_scan.log

pdn: scan
	$(call openroad_stage,3_pdn,pdn,$(FLOW_BUILD)/2_2_scan.hash)

global-place: pdn
	$(call openroad_stage,4_1_global_place,global_place,flow/scan_stitch.tcl $(FLOW_BUILD)/3_pdn.hash)
	grep -E "^scan:|^(worst slack|tns)" $(FLOW_BUILD)/4_1_global_place.log

detail-place: global-place
	$(call openroad_stage,4_2_detail_place,detail_place,$(FLOW_BUILD)/4_1_global_place.hash)
	grep -E "^(worst slack|tns)|^Design area" $(FLOW_BUILD)/4_2_detail_place.log

place: detail-place

# the flow through global placement, failing on an unconstrained endpoint, a constraint that
# matches nothing, an illegal macro or an unconnected supply, then the floorplan check
ci-flow: global-place
	$(OPENROAD) flow/ci_checks.tcl > $(FLOW_BUILD)/ci_checks.log 2>&1 || { tail -30 $(FLOW_BUILD)/ci_checks.log; exit 1; }
	! grep -E "STA-[0-9]+\] .*(not found|no valid objects)" $(FLOW_BUILD)/4_1_global_place.log $(FLOW_BUILD)/ci_checks.log
	grep "^ci:" $(FLOW_BUILD)/ci_checks.log
	$(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_BUILD)/check_floorplan.log 2>&1 || { cat $(FLOW_BUILD)/check_floorplan.log; exit 1; }
	grep -E "^(PASS|FAIL|NOTE|floorplan)" $(FLOW_BUILD)/check_floorplan.log

# picture of the placed design for the run records
image: detail-place
	klayout -zz -r flow/layout_image.py -rd layout=$(FLOW_BUILD)/4_2_detail_place.def -rd image=runs/dunkeld_sse_placed.png

clean-flow:
	rm -rf $(FLOW_BUILD)/orfs $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/*.hash $(FLOW_BUILD)/*.log $(SETUP_DIR)

# targets of the other areas
-include checks.mk
-include route.mk
-include correlation.mk
-include views.mk
