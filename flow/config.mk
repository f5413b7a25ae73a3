export DESIGN_NAME = dunkeld_sse
export PLATFORM = sky130hd

export VERILOG_FILES = $(DSS_RTL_FILES)
export SDC_FILE = $(DSS_SDC)

export ADDITIONAL_LEFS = $(sort $(wildcard $(DSS_SETUP)/sram/*.lef))
export ADDITIONAL_LIBS = $(sort $(wildcard $(DSS_SETUP)/sram/*.lib))
export DONT_USE_CELLS = $(shell cat $(DSS_SETUP)/dont_use.txt)

# hierarchy kept so that cells keep their module's name
export SYNTH_HIERARCHICAL = 1

# abc's area script maps for delay; the stock adder map and yosys's own abc pass are slower at ss
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# abc maps with the typical library, about twice as fast as the slow corner,
# so it aims at half the core period; the flow sdc computes its period, which make cannot read
export ABC_CLOCK_PERIOD_IN_PS = 6667
