source flow/lib/load.tcl
# The ECO's route reads eco_groute and writes eco.
set route_input [expr {[info exists ::env(ROUTE_INPUT)] ? $::env(ROUTE_INPUT) : "groute"}]
set route_output [expr {[info exists ::env(ROUTE_OUTPUT)] ? $::env(ROUTE_OUTPUT) : "droute"}]
open_stage $route_input SS none

# DETAILED ROUTE
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
detailed_route -output_drc $build/reports/${route_output}_drc.rpt -save_guide_updates -verbose 1

# CHECKS
check_antennas -report_file $build/reports/${route_output}_antenna.rpt
set drc [open $build/reports/${route_output}_drc.rpt]
set violations [regexp -all -line {^violation type} [read $drc]]
close $drc
puts "routing violations left: $violations"

save_stage $route_output
