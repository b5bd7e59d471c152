source flow/lib/load.tcl

# ROUTED DATABASE
read_views
read_libraries {SS FF}
read_db $build/droute.odb
set dbblock [ord::get_db_block]
set_wire_parasitics

# PARASITICS
# Extraction rewrites the wires in memory and drops the router's patches.
# That is harmless here, because the detailed route that follows draws
# every wire again from the guides. Each corner reads the SPEF by name,
# since one read for both left the fast corner's hold a few ps off. The SDC
# counts port delays from the mean clock arrival, so it comes last.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/eco_droute.spef
read_spef -corner SS $build/eco_droute.spef
read_spef -corner FF $build/eco_droute.spef
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]

set timing_report $build/reports/eco_timing.rpt
close [open $timing_report w]
report_stage_timing $timing_report
proc report_fast_hold {path} {
  set line [format "worst hold slack at FF %.2f" [sta::worst_slack -min -scene FF]]
  puts $line
  set report [open $path a]
  puts $report $line
  close $report
}
report_fast_hold $timing_report

# REPAIR
# Nets that the repair changes are estimated from placement, and every
# other net keeps its extracted parasitics.
set cells_before {}
foreach inst [$dbblock getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
est::set_parasitics_src placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $eco_slew_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 5

# LEFTOVER HOLD
# repair_timing can leave an endpoint that it cannot mend (RSZ-0064). A delay
# cell goes in front of each such pin.
set delay_cell [lindex [get_lib_cells */HB1xp67_ASAP7_75t_R] 0]
set failing {}
foreach scene {SS FF} {
  foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 100 -slack_max 0] {
    set pin [get_property $path endpoint]
    dict set failing [get_full_name $pin] $pin
  }
}
set mended 0
dict for {name pin} $failing {
  insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name eco_hold_$mended -net_name eco_hold_net_$mended
  incr mended
}
puts "endpoints mended with a delay cell: $mended"

# LEGALIZATION
# Every wire is drawn again below, so neighbours may move too. With the old
# cells locked, new buffers at the top were pushed up to 69 um from where
# the repair put them, and their new wires broke the slew limit.
detailed_placement
check_placement -verbose

set added 0
set changed 0
foreach inst [$dbblock getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    incr changed
  }
}
puts "ECO cells: $added added, $changed resized or moved, [expr {[dict size $cells_before] + $added - [llength [$dbblock getInsts]]}] removed"

# WIRES
# A detailed route of the changed nets alone stopped on pins without access
# points (DRT-1231) next to untouched nets, and then spent hours on its last
# markers. Every signal wire is drawn again from the guides instead, which
# takes about as long as the first detailed route.
set destroyed 0
foreach net [$dbblock getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "signal wires destroyed: $destroyed"

# GLOBAL ROUTE
# Legalization moves neighbours of the new cells, whose old guides then miss
# their pins, and a detailed route from such guides crept down by a tenth
# each iteration. Every net is routed globally again instead.
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.25
global_route -congestion_report_file $build/reports/congestion_eco.rpt -verbose

estimate_parasitics -global_routing
puts "after repair, at global route:"
report_stage_timing $timing_report
report_fast_hold $timing_report

save_stage eco_groute
