# resampler unit bench, from the repository root: make -f tb/unit/resampler/Makefile [run|lint|synth]

HERE := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(HERE)/../../..)
BUILD ?= $(ROOT)/build/resampler
RTL ?= $(ROOT)/rtl
BENCH_DIR := $(abspath $(HERE))
SRAM_MODEL := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_8x1024_8.v
SEEDS ?= 1 2 3
LINES ?= 150

DESIGN := $(RTL)/dss_resampler.v $(RTL)/dss_resampler_coefficients.v $(RTL)/dss_resampler_vertical.v \
    $(RTL)/dss_resampler_window.v $(RTL)/dss_resampler_horizontal.v
GATE := $(RTL)/dss_clock_gate.v
CELL := tb/models/sky130_fd_sc_hd__sdlclkp_1.v
BENCH := $(BENCH_DIR)/dss_resampler_tb.sv $(RTL)/dss_sram_8x1024.v $(BUILD)/sky130_sram_1kbyte_1rw1r_8x1024_8.v

.PHONY: all run lint synth clean

all: lint run

# registers and macro words start at random values, as in gate simulation
run: $(BUILD)/obj/Vdss_resampler_tb
	set -e; for seed in $(SEEDS); do \
	    python3 $(BENCH_DIR)/resampler_model.py --seed $$seed --lines $(LINES) --out $(BUILD)/vectors$$seed; \
	    $(BUILD)/obj/Vdss_resampler_tb +vectors=$(BUILD)/vectors$$seed +verilator+seed+$$seed +verilator+rand+reset+2 \
	        | tee $(BUILD)/sim$$seed.log; \
	    grep -q '^1 passed, 0 failed' $(BUILD)/sim$$seed.log; \
	done

# the macro model prints every access unless VERBOSE is cleared
$(BUILD)/sky130_sram_1kbyte_1rw1r_8x1024_8.v: $(SRAM_MODEL)
	mkdir -p $(BUILD)
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@
	grep -q 'parameter VERBOSE = 0 ;' $@

$(BUILD)/obj/Vdss_resampler_tb: $(DESIGN) $(GATE) $(CELL) $(BENCH)
	verilator --binary --timing --assert -j 4 --timescale 1ns/1ps \
	    --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
	    --top-module dss_resampler_tb --Mdir $(BUILD)/obj $(BENCH) $(DESIGN) $(GATE) $(CELL)

lint:
	verilator --lint-only -Wall --top-module dss_resampler $(DESIGN) $(GATE) $(CELL)

synth:
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/synth.log -p "read_verilog -sv $(DESIGN) $(GATE); read_verilog -lib $(CELL); \
	    synth -flatten -top dss_resampler; stat" > /dev/null
	tac $(BUILD)/synth.log | sed '/=== dss_resampler ===/q' | tac

clean:
	rm -rf $(BUILD)
