# stages after detailed placement: clock tree, global and detailed route, fill, gds

.PHONY: cts global-route detail-route eco fill gds route

cts: detail-place
	$(call openroad_stage,5_cts,cts,flow/clock_balance.tcl $(FLOW_BUILD)/4_2_detail_place.hash)
	grep -E "^(cts:|worst slack|tns)" $(FLOW_BUILD)/5_cts.log

global-route: cts
	$(call openroad_stage,6_grt,global_route,flow/clock_balance.tcl $(FLOW_BUILD)/5_cts.hash)
	grep -E "^(grt:|worst slack|tns)|^Total " $(FLOW_BUILD)/6_grt.log

detail-route: global-route
	$(call openroad_stage,7_drt,detail_route,$(FLOW_BUILD)/6_grt.hash)
	grep -E "^(drt:|worst slack|tns)|Number of violations|antenna" $(FLOW_BUILD)/7_drt.log | tail -12

# repair on the routed block with extracted parasitics: tie cells beside far-tied macro pins,
# wire, hold and setup repair, then the changed nets routed again; round 2 repairs what the
# route of round 1 left, on its extraction, and is kept only when it leaves less (eco_pick.tcl)
eco: detail-route
	$(call openroad_stage,7_eco,eco,flow/extract.tcl flow/net_names.tcl $(FLOW_BUILD)/7_drt.hash)
	grep -E "^eco:|^(worst slack|tns)" $(FLOW_BUILD)/7_eco.log
	$(STAGE) $(FLOW_BUILD)/7_eco2.hash flow/common.tcl flow/eco.tcl flow/extract.tcl flow/net_names.tcl $(FLOW_BUILD)/7_eco.hash $(SDC) $(SETUP_DIR)/setup.hash -- \
	    sh -c 'ECO_ROUND=2 $(OPENROAD) flow/eco.tcl > $(FLOW_BUILD)/7_eco2.log 2>&1 || { tail -30 $(FLOW_BUILD)/7_eco2.log; exit 1; }'
	grep -E "^eco:|^(worst slack|tns)" $(FLOW_BUILD)/7_eco2.log
	$(call openroad_stage,7_eco_pick,eco_pick,$(FLOW_BUILD)/7_eco.hash $(FLOW_BUILD)/7_eco2.hash)
	grep "^eco:" $(FLOW_BUILD)/7_eco_pick.log

fill: eco
	$(call openroad_stage,8_fill,fill,flow/net_names.tcl $(FLOW_BUILD)/7_eco_pick.hash)

# the layout streamed from the filled database with the cells' and macros' own GDS; sign-off
# reads the database and the GDS under route/
gds: fill
	$(STAGE) $(FLOW_BUILD)/9_gds.hash flow/gds.py $(FLOW_BUILD)/8_fill.hash $(SETUP_DIR)/setup.hash -- \
	    sh -c 'klayout -zz -r flow/gds.py -rd setup=$(SETUP_DIR) -rd design=dunkeld_sse \
	        -rd def_file=$(FLOW_BUILD)/8_fill.def -rd tech_copy=$(FLOW_BUILD)/9_gds.lyt \
	        -rd gds_file=$(FLOW_BUILD)/9_gds.gds > $(FLOW_BUILD)/9_gds.log 2>&1 || { tail -20 $(FLOW_BUILD)/9_gds.log; exit 1; }; \
	        mkdir -p $(FLOW_BUILD)/route && cp $(FLOW_BUILD)/8_fill.odb $(FLOW_BUILD)/route/final.odb && \
	        cp $(FLOW_BUILD)/9_gds.gds $(FLOW_BUILD)/route/final.gds'
	grep "^gds:" $(FLOW_BUILD)/9_gds.log

route: gds

# everything from a clean checkout to gds, the sign-off command and the project's own checks;
# it takes hours, so it runs outside ci
.PHONY: signoff
signoff:
	bash scripts/signoff.sh

# picture of the routed design for the run records
image-routed: fill
	klayout -zz -r flow/layout_image.py -rd layout=$(FLOW_BUILD)/8_fill.def -rd image=runs/dunkeld_sse_routed.png -rd content=routed
