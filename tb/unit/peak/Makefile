# peak unit bench, run from the repository root: make -f tb/unit/peak/Makefile

BUILD := build/peak
RTL := rtl/dss_peak.v rtl/dss_peak_multiplier.v rtl/dss_peak_divider.v
GATE := rtl/dss_clock_gate.v
CELL := tb/models/sky130_fd_sc_hd__sdlclkp_1.v
BENCH := tb/unit/peak/tb_peak.v tb/unit/peak/tb_peak_psum.v
SEED := 1

.PHONY: all cases sim icarus lint synth clean

all: lint sim icarus

cases: $(BUILD)/cases.hex

$(BUILD)/cases.hex: tb/unit/peak/peak_cases.py
	python3 tb/unit/peak/peak_cases.py $(BUILD)

$(BUILD)/obj/Vtb_peak: $(RTL) $(GATE) $(CELL) $(BENCH)
	verilator --binary --timing --assert -j 1 --top-module tb_peak -Mdir $(BUILD)/obj \
		--x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
		$(BENCH) $(RTL) $(GATE) $(CELL)

# registers start at random values, as in gate simulation
sim: $(BUILD)/cases.hex $(BUILD)/obj/Vtb_peak
	$(BUILD)/obj/Vtb_peak +cases=$(BUILD)/cases.hex +count=$(BUILD)/case_count.hex \
		+verilator+seed+$(SEED) +verilator+rand+reset+2 | tee $(BUILD)/sim.log
	grep -q '^PASS' $(BUILD)/sim.log

# four-state run: every register starts unknown
icarus: $(BUILD)/cases.hex
	iverilog -g2012 -o $(BUILD)/tb_peak.vvp -s tb_peak $(BENCH) $(RTL) $(GATE) $(CELL)
	vvp -n $(BUILD)/tb_peak.vvp +cases=$(BUILD)/cases.hex +count=$(BUILD)/case_count.hex | tee $(BUILD)/icarus.log
	grep -q '^PASS' $(BUILD)/icarus.log

lint:
	verilator --lint-only -Wall --top-module dss_peak $(RTL) $(GATE) $(CELL)

synth:
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/synth.log -p "read_verilog -sv $(RTL) $(GATE); \
		read_verilog -lib $(CELL); synth -flatten -top dss_peak; stat"

clean:
	rm -rf $(BUILD)
