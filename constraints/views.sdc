# timing views: both modes' arcs at the core period, so scan_en and test_mode stay free and
# their paths into ring_clk are kept
set ::dss_mode views

# drivers and loads are left to the top: write_timing_model counts an input's driving cell
# into every arc from that input (and that of clk into every arc of the block), and an
# output's load into its clock-to-output arc on top of the load that the top puts on the pin
set views_dropped {set_driving_cell set_load}
foreach command $views_dropped {
    rename ::$command ::views_$command
    proc ::$command {args} {}
}
try {
    source [file join [file dirname [info script]] dunkeld_sse.sdc]
} finally {
    foreach command $views_dropped {
        rename ::$command {}
        rename ::views_$command ::$command
    }
}
