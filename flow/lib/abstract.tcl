source flow/lib/load.tcl
set corner $::env(CORNER)
set stage $::env(PARTITION_VIEW)

# One corner a session, so that each view keeps its own clock-to-output.
read_views
read_libraries $corner
read_db $build/$stage.odb
set_wire_parasitics

# PARASITICS
# Timing reads extracted parasitics only from a SPEF: without the read,
# the views carried no wires at all, and the partition's clock tree path
# read about 110 ps short of its routed figure.
if {$stage in {droute eco finish}} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/abstract_$corner.spef
  read_spef $build/abstract_$corner.spef
} else {
  estimate_parasitics -placement
}

# CONSTRAINTS
# The views are written without set_driving_cell, which would otherwise
# count the clock port's driver into every arc. Port delays count from the
# built tree, once there is one.
if {$stage ni {floorplan place}} {
  set ::clock_tree_built 1
}
read_constraints $sdc_file set_driving_cell
if {$stage ni {floorplan place}} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# VIEWS
write_timing_model -library_name ${design}_$corner -cell_name $design $build/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef

  # Register clock arrival at the clock pin's zero, which the top's ECO
  # balances its own registers to.
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set time [get_property $pin arrival_max_rise]
    if {[string is double -strict $time]} {
      lappend arrivals $time
    }
  }
  if {[llength $arrivals] == 0} {
    error "no register clock arrivals"
  }
  set out [open $build/${design}_insertion.txt w]
  puts $out [format "register_clock_arrival_SS mean %.1f min %.1f max %.1f pins %d" \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::min {*}$arrivals] \
    [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
  close $out
}
