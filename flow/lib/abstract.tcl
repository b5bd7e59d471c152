source flow/lib/load.tcl
set corner $::env(CORNER)
set stage $::env(PARTITION_VIEW)

# One corner a session, so that each view keeps its own clock-to-output.
read_views
read_libraries $corner
read_db $build/$stage.odb
set_wire_parasitics

# PARASITICS
if {$stage in {droute eco finish}} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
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
}
