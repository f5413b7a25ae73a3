`verilator_config

// the ring side has no use for the pulse of a status transfer, and synthesis removes its register
lint_off -rule PINCONNECTEMPTY -file "*rtl/dss_ring_slice.v" -match "*'update'*"
