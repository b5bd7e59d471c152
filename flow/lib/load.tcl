source flow/lib/platform.tcl

set block $::env(FLOW_BLOCK)
set build $::env(FLOW_BUILD)
file mkdir $build/reports
source flow/$block/setup.tcl

set_thread_count $::env(NUM_THREADS)

# timing groups on output pins in the kit's Liberty
suppress_message STA 1212

proc read_views {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
}

# Each corner gets the kit's cells and the macros' views. With one corner
# the session keeps the default corner, as signoff does.
proc read_libraries {corner_list} {
  global macro_libs
  if {[llength $corner_list] > 1} {
    define_corners {*}$corner_list
    foreach corner $corner_list {
      foreach lib [concat [cell_liberty $corner] [dict get $macro_libs $corner]] {
        read_liberty -corner $corner $lib
      }
    }
  } else {
    foreach lib [concat [cell_liberty $corner_list] [dict get $macro_libs $corner_list]] {
      read_liberty $lib
    }
  }
}

proc set_wire_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  # The kit estimates clock wires at 51 ohm/um, but the tree runs on M5 (19).
  set_wire_rc -clock -layer M5
  # The kit gives M8 and M9 no resistance, which stops grid analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Estimated signal wires with their capacitance scaled, for nets that an
# ECO changes among extracted ones: long nets in parallel runs carry
# coupling that an estimate leaves out. The kit's figures are read from its
# setRC.tcl and given again, scaled.
proc scale_signal_wire_cap {scale} {
  global platform_dir
  set channel [open $platform_dir/setRC.tcl]
  set text [read $channel]
  close $channel
  set found 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> r c]} {
      set_wire_rc -signal -resistance $r -capacitance [expr {$c * $scale}]
      incr found
    } elseif {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer r c]} {
      set_layer_rc -layer $layer -resistance $r -capacitance [expr {$c * $scale}]
      incr found
    }
  }
  if {$found < 2} {
    error "setRC.tcl: $found wire figures read"
  }
}

# An object query in the SDC that matches nothing stops the flow. Queries
# with -quiet are left alone. Commands named in skip are read as no-ops.
proc read_constraints {file {skip {}}} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename $query loose_$query
    proc $query {args} [string map [list QUERY $query] {
      set found [uplevel 1 [list loose_QUERY {*}$args]]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        error "QUERY $args matches nothing"
      }
      return $found
    }]
  }
  foreach command $skip {
    rename $command skipped_$command
    proc $command {args} {}
  }
  set failed [catch {read_sdc $file} message]
  foreach command [concat $queries $skip] {
    rename $command {}
  }
  foreach query $queries {
    rename loose_$query $query
  }
  foreach command $skip {
    rename skipped_$command $command
  }
  if {$failed} {
    error "$file: $message"
  }
}

# From the tree on, the SDC measures port delays from the mean arrival at
# the registers, so clocks are propagated and parasitics are in place
# before it is read.
proc open_stage {stage corner_list {parasitics placement}} {
  global build sdc_file platform_dir
  read_views
  read_libraries $corner_list
  read_db $build/$stage.odb
  set_wire_parasitics
  switch $parasitics {
    placement {estimate_parasitics -placement}
    extracted {
      # Timing reads extracted parasitics only from a SPEF.
      extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
      write_spef $build/${stage}_extracted.spef
      if {[llength $corner_list] > 1} {
        foreach corner $corner_list {
          read_spef -corner $corner $build/${stage}_extracted.spef
        }
      } else {
        read_spef $build/${stage}_extracted.spef
      }
    }
  }
  if {$stage ni {floorplan place}} {
    set ::clock_tree_built 1
  }
  read_constraints $sdc_file
  if {$stage ni {floorplan place}} {
    set_propagated_clock [all_clocks]
  }
}

# The functional SDC holds scan_en at 0, and repair_design leaves a
# constant net alone, so the case is lifted while the design is repaired.
# Otherwise the scan-enable nets, which gate clones stretch across the
# block, keep their slew.
proc repair_design_with_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
}

proc save_stage {stage} {
  global build
  write_db $build/$stage.odb.tmp
  file rename -force $build/$stage.odb.tmp $build/$stage.odb
}

# GEOMETRY
proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# STAGE REPORTS
# Appends slack, electrical violators and the worst paths to the report,
# and prints the summary into the log.
proc report_stage_timing {path} {
  report_wns >> $path
  report_tns >> $path
  report_worst_slack -min >> $path
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 >> $path
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> $path
  report_design_area
  report_wns
  report_tns
  report_worst_slack -min
}
