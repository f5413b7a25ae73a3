include = "signoff/dunkeld_sse.limits.toml"
design = "design.json"

# a flat block of about 70,000 cells and 86,000 fill cells: three times the tools' time-outs
patience = 3

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/route/final.odb"
gds = "build/flow/route/final.gds"

# the flow's run-time copies of the SRAM abstracts, with a gate area on every input pin
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/setup/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/setup/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/setup/sram/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by location after placement"

[[timing.macro_pin]]
name = ["u_*_ram*/u_macro/addr0*", "u_*_ram*/u_macro/addr1*", "u_*_ram*/u_macro/wmask0*"]
reason = "the SRAM views set a 0.04 ns limit that no sky130_fd_sc_hd driver meets at ss; the flow reads a copy without it and the SDC holds these pins to the block's 0.75 ns limit, with each request register placed at its channel mouth"

# scan ports, budgeted by the project in both modes; chain 7 against ring_clk
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 4.0]
driver = "sky130_fd_sc_hd__buf_2"

# clocks and resets are driven like every other input
[[timing.port]]
name = "*clk"
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "*rst_n"
input_ns = [0.0, 0.0]
driver = "sky130_fd_sc_hd__buf_2"

# in shift the functional ports keep their func budgets
[[timing.port]]
name = "swath_*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.7]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "band_*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.7]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "stitch_*"
modes = ["shift"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 50

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 20.0]
load_ff = 20

# clock-domain crossings of the register ring, all inside the ring slice; clk and ring_clk
# are unrelated
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_control_receive.acknowledge_q", "u_ring.u_control_receive.loaded_q", "u_ring.u_control_send.alive_q", "u_ring.u_control_send.request_q", "u_ring.u_status_receive.acknowledge_q", "u_ring.u_status_receive.loaded_q", "u_ring.u_status_send.alive_q", "u_ring.u_status_send.request_q"]
reason = "four-phase request and acknowledge of the control and status transfers, with the alive and loaded flags that each side's reset clears; each is one flop of its domain into a two-stage dss_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_control_send.hold_q", "u_ring.u_status_send.hold_q"]
to = ["u_ring.u_control_receive.data_q", "u_ring.u_status_receive.data_q"]
reason = "held words: hold_q is loaded with the request and stays still until the acknowledge returns; the capture's clock gate opens on the synchronised request and alive flags"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.first_q", "u_core_reset.second_q"]
modes = ["func"]
reason = "core reset: asserted asynchronously, released after two clk edges"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring.u_reset_sync.first_q", "u_ring.u_reset_sync.second_q"]
modes = ["func"]
reason = "ring reset: asserted asynchronously, released after two ring_clk edges"
