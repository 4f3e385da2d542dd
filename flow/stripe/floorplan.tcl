# constraints that match nothing
# OpenSTA only warns when a name in the SDC finds no object; read the flow's SDC again and stop on it.
tee -quiet -variable sdc_messages [list read_sdc $::env(STRIPE_SDC)]
set unmatched [regexp -all -inline -line {^.*(?:not found|matches nothing|no .* match).*$} $sdc_messages]
if {[llength $unmatched]} {
  utl::error FLW 901 "SDC names objects that do not exist:\n[join $unmatched \n]"
}

# unconstrained endpoints
tee -quiet -variable setup_messages {check_setup -verbose -unconstrained_endpoints -no_clock}
if {[string trim $setup_messages] ne ""} {
  utl::error FLW 902 "timing setup is incomplete:\n$setup_messages"
}

# mux-D scan flops
# scan_replace crashes on IHP once the power grid exists, so it runs here, before the grid.
scan_replace
