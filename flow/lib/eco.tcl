source flow/lib/load.tcl

# ROUTED DATABASE
read_views
read_libraries {SS FF}
read_db $build/droute.odb
set dbblock [ord::get_db_block]
set dbu [$dbblock getDbUnitsPerMicron]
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

# CLOCK LEAF BALANCE
# The tree was balanced on estimated wires. Routed, the top's spine
# registers spread from 624 to 708 ps (late arrival at SS), against 676 to
# 707 ps at the tree stage, and sat up to 75 ps from the partitions' port
# registers (top-eco-2, own clock check). Here the leaves are padded again on
# the extracted wires, towards the partitions' routed port-register arrival
# at each corner of eco_leaf_corners: the arrival at their clock pins plus
# the arrival at the registers behind their ports that the partition's
# abstract wrote. A leaf later than its target keeps its time.
if {$eco_leaf_balance} {
  source flow/lib/clock_tree.tcl
  source flow/lib/clock_ports.tcl
  map_clock_pins
  set partition_file $partition_build/${partition_master}_insertion.txt
  set partition_clock_pins [partition_clock_pins $partition_master]
  balance_partition_pins $partition_clock_pins $eco_leaf_corners
  set leaves [built_leaf_drivers ICG clock_free_leaf_]

  # A leaf whose registers meet partition ports aims midway between the
  # earliest and the latest partition register behind those ports. The
  # pads of all leaves are counted together, since a pad moves its
  # siblings too. Balanced group by group, later groups' pads moved a leaf
  # of an earlier group by 13 ps (release 1.0).
  set targets {}
  set defaults {}
  foreach corner $eco_leaf_corners {
    set port_arrival [partition_port_arrivals $partition_file $corner]
    set pin_arrival {}
    foreach iterm $partition_clock_pins {
      dict set pin_arrival [[$iterm getInst] getName] [corner_arrival $iterm $corner]
    }
    dict set defaults $corner [expr {[mean [dict values $pin_arrival]] + [partition_port_register_arrival $partition_file $corner] + $eco_leaf_offset}]
    dict set targets $corner [port_leaf_targets $leaves $port_arrival $pin_arrival $eco_leaf_offset]
    set boundary [dict values [dict get $targets $corner]]
    puts [format "ECO leaf balance %s: partition clock pins %s ps, target %.1f ps, %d leaf drivers, %d at partition ports with targets %.1f to %.1f ps" \
      $corner [join [lmap time [dict values $pin_arrival] {format %.1f $time}] ", "] [dict get $defaults $corner] \
      [dict size $leaves] [llength $boundary] [tcl::mathfunc::min {*}$boundary] [tcl::mathfunc::max {*}$boundary]]
  }
  est::set_parasitics_src placement
  balance_leaf_corners $leaves BUFx2_ASAP7_75t_R $targets $defaults $eco_leaf_corners 0

  # The SDC counts port delays from a register near the mean arrival, which
  # the pads have moved.
  read_constraints $sdc_file
  set_propagated_clock [all_clocks]
  report_stage_timing $timing_report
  report_fast_hold $timing_report
}

# REPAIR
# Nets that the repair changes are estimated from placement, and every
# other net keeps its extracted parasitics.
set cells_before {}
foreach inst [$dbblock getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
# The ECO's routed nets came out with up to 2.25 times the slew that the
# repair had estimated (top-eco-2: 147 pins over the limit, on repeater
# chains of the pass-through bus, where one net carried 28 fF of coupling
# beside 6 fF to ground). The kit's estimate matches the extracted average
# (0.173 fF/um over the top's SPEF), so only the nets that slew repair
# builds and the setup repair sees are estimated with their wire capacitance
# scaled by eco_wire_cap_scale. Hold repair reads the kit's own estimate,
# since extra wire delay would hide a hold miss. Extracted nets keep their
# own figures throughout.
est::set_parasitics_src placement
scale_signal_wire_cap $eco_wire_cap_scale
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $eco_slew_margin
set_case_analysis 0 [get_ports scan_en]

# PARTITION HOPS
# A net whose driver and load stand on either side of a partition is routed
# over it on M6 and M7 with a via stack at each end, and its route came out
# slower than the estimate: a BUFx3 over 142 um of u_ch0 read 323.6 ps
# against 320 ps after the vt stage (top-rows). A buffer under BUFx6f that
# drives across a partition, by at least 20 um each way, gets one twice as
# strong.
if {$partition_master ne ""} {
  set blocks [lmap inst [$dbblock getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
  set stronger {BUFx2 BUFx4f BUFx3 BUFx6f BUFx4 BUFx8 BUFx4f BUFx8 BUFx5 BUFx10}
  set margin [expr {20 * $dbu}]
  set hops 0
  foreach net [$dbblock getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![regexp {^(BUFx[0-9]+f?)_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> size library] || ![dict exists $stronger $size]} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    set x_min [tcl::mathfunc::min {*}$xs]
    set x_max [tcl::mathfunc::max {*}$xs]
    set y_min [tcl::mathfunc::min {*}$ys]
    set y_max [tcl::mathfunc::max {*}$ys]
    foreach block $blocks {
      if {min($x_max, [$block xMax]) - max($x_min, [$block xMin]) >= $margin &&
          min($y_max, [$block yMax]) - max($y_min, [$block yMin]) >= $margin} {
        $inst swapMaster [[ord::get_db] findMaster [dict get $stronger $size]_$library]
        incr hops
        break
      }
    }
  }
  puts "partition hops: $hops drivers taken twice as strong"
}

repair_timing -setup -setup_margin $eco_setup_margin
set_wire_parasitics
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

# SECOND ROUND ON GLOBAL ROUTES
# Legalization moves some new buffers far from where the repair put them
# (at the top, off a partition's area by up to 69 um), and nets that it moves
# keep the estimate from before the move. Here every net reads its global
# route, so a slew that the move broke shows, and repair_design mends it.
# The cells it adds are legalized and their nets routed incrementally. The
# round is skipped when nothing misses. It is not repeated, because a third
# round's incremental route on the partition was still removing overflow
# after 34 minutes.
proc slew_misses {} {
  unset_case_analysis [get_ports scan_en]
  set misses [sta::max_slew_violation_count]
  set_case_analysis 0 [get_ports scan_en]
  return $misses
}
proc worst_slacks {} {
  return [list [sta::worst_slack -max] [sta::worst_slack -min -scene SS] [sta::worst_slack -min -scene FF]]
}
for {set round 2} {$round <= 2} {incr round} {
  set misses [slew_misses]
  lassign [worst_slacks] setup hold_slow hold_fast
  puts [format "ECO round %d: %d slew misses, setup %.1f ps, hold %.1f ps at SS and %.1f ps at FF, at global route" \
    $round $misses $setup $hold_slow $hold_fast]
  if {$misses == 0 && $setup >= 0 && min($hold_slow, $hold_fast) >= 0} break
  set cells [llength [$dbblock getInsts]]
  global_route -start_incremental
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $eco_slew_margin
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 5
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $build/reports/congestion_eco_$round.rpt
  estimate_parasitics -global_routing
  puts "ECO round $round: [expr {[llength [$dbblock getInsts]] - $cells}] cells added, at global route:"
  report_stage_timing $timing_report
  report_fast_hold $timing_report
}
lassign [worst_slacks] setup hold_slow hold_fast
puts [format "ECO: %d slew misses, setup %.1f ps, hold %.1f ps at SS and %.1f ps at FF, at global route after the last round" \
  [slew_misses] $setup $hold_slow $hold_fast]

save_stage eco_groute
