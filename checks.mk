# checks and generated inputs outside the implementation flow

.PHONY: ci cases lanes model-check bench fourstate clocks scan-shift

ci:
	bash scripts/ci.sh

# regenerates tests/cases from the reference model
cases:
	cd model && python3 make_cases.py
	python3 tb/make_bench_cases.py

model-check:
	python3 model/check_model.py

# the bench at the two ends of the lane range, against the model's cases; rowstep and extremes
# drop searches at a fall at six lanes and keep them at twelve
lanes:
	bash scripts/lanes.sh 6 rowstep extremes workload flat
	bash scripts/lanes.sh 12 rowstep extremes workload flat

bench:
	signoff run signoff/dunkeld_sse.toml -j 8 --only lock,design,bench --out build/signoff/bench

# four-state simulation: no control output unknown after reset
fourstate:
	bash scripts/fourstate.sh

# clock arrival and skew at the port registers and macros of the clock-tree database, before
# routing; the sign-off clocks check judges the final layout
clocks:
	CLOCK_ODB=build/flow/5_cts.odb openroad -exit -no_init -threads 4 scripts/clock_report.tcl

# scan shift through every chain of the placed netlist
scan-shift:
	bash scripts/scan_shift.sh

# worst read of each SRAM at ss on the routed block, with the sign-off run's extraction
READ_SPEF ?= build/signoff/dunkeld_sse/parasitics/ss_100C_1v60.spef
.PHONY: read-paths
read-paths:
	READ_ODB=$(FLOW_BUILD)/route/final.odb READ_SPEF=$(READ_SPEF) $(OPENROAD) scripts/read_paths.tcl > $(FLOW_BUILD)/read_paths.log 2>&1; \
	    status=$$?; grep -v -E "^(\[INFO|\[WARNING|OpenROAD |Features |This program |Components )" $(FLOW_BUILD)/read_paths.log; exit $$status
