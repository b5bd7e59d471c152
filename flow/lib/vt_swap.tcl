source flow/lib/load.tcl
set swap_file $build/vt_swaps.txt

# The swaps are chosen here on extracted parasitics and applied by
# vt_apply.tcl to a fresh copy of the routed database, since extraction
# redraws the wires in memory and drops the router's patches.
open_stage eco {SS FF} extracted
set dbblock [ord::get_db_block]
set db [ord::get_db]
source flow/lib/clock_tree.tcl

# The next faster flavour of a cell, or nothing for the fastest
proc faster {master_name} {
  global db
  foreach {from to} {_R _L _L _SL} {
    if {[string match *$from $master_name]} {
      set name [string range $master_name 0 end-[string length $from]]$to
      if {[$db findMaster $name] ne "NULL"} {
        return $name
      }
    }
  }
  return ""
}

proc worst_hold_at {inst} {
  set worst inf
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# A swap that takes the hold slack through the cell below the margin, at
# either corner, is taken back.
set swaps {}
proc try_swap {inst} {
  global swaps vt_hold_margin
  set from [[$inst getMaster] getName]
  set to [faster $from]
  if {$to eq "" || [is_gate $inst] || [[$inst getMaster] isBlock]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  set hold_before [worst_hold_at $inst]
  $inst swapMaster [[ord::get_db] findMaster $to]
  set hold_after [worst_hold_at $inst]
  if {$hold_after < $vt_hold_margin && $hold_after < $hold_before} {
    $inst swapMaster [[ord::get_db] findMaster $from]
    return 0
  }
  if {[dict exists $swaps [$inst getName]]} {
    dict set swaps [$inst getName] [list [lindex [dict get $swaps [$inst getName]] 0] $to]
  } else {
    dict set swaps [$inst getName] [list $from $to]
  }
  return 1
}

# Nets with a pin over the slew limit at either corner, with scan_en free
# as in the ECO's repair, read from the violator report
proc slew_violators {} {
  global dbblock
  unset_case_analysis [get_ports scan_en]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set count [sta::max_slew_violation_count]
  set_case_analysis 0 [get_ports scan_en]
  set nets {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
    if {[string first / $name] >= 0} {
      set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
    } else {
      set net [[$dbblock findBTerm $name] getNet]
    }
    dict set nets [$net getName] $net
  }
  if {$count > 0 && [dict size $nets] == 0} {
    error "slew violators: $count counted, none read from the report"
  }
  return [dict values $nets]
}

# Worst slack from a path search. The running worst slack of the timer
# read -434 ps after one swap, while every path met, so it is not used.
proc worst {delay scene} {
  set paths [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack]
  if {[llength $paths] == 0} {
    error "no $delay path at $scene"
  }
  return [get_property [lindex $paths 0] slack]
}
proc summary {label} {
  return [format "%s: setup %.1f ps, hold %.1f ps at SS and %.1f ps at FF, %d nets over the slew limit" $label \
    [worst max SS] [worst min SS] [worst min FF] [llength [slew_violators]]]
}

set timing_report $build/reports/vt_timing.rpt
close [open $timing_report w]
report_stage_timing $timing_report
puts [summary "before swaps"]

# SETUP
# Each round takes every cell of the data path of each endpoint under the
# margin one flavour faster, clock network aside.
for {set round 1} {$round <= $vt_rounds} {incr round} {
  set paths [find_timing_paths -path_delay max -scenes SS -group_path_count 1000 -endpoint_path_count 1 -slack_max $vt_setup_margin]
  if {[llength $paths] == 0} break
  # The paths are read in full before any swap, since a swap rebuilds the
  # timing graph under them.
  set candidates {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [$point pin]
      if {[get_property $pin direction] ne "output"} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} continue
      set inst [$iterm getInst]
      if {[is_register $inst]} continue
      dict set candidates [$inst getName] $inst
    }
  }
  set changed 0
  foreach inst [dict values $candidates] {
    incr changed [try_swap $inst]
  }
  puts [format "setup round %d: %d endpoints under %.1f ps, %d cells swapped, setup now %.1f ps" \
    $round [llength $paths] $vt_setup_margin $changed [worst max SS]]
  if {$changed == 0} break
}

# SLEW
# The driver of each pin over the limit is taken one flavour faster.
for {set round 1} {$round <= $vt_rounds} {incr round} {
  set nets [slew_violators]
  if {[llength $nets] == 0} break
  set changed 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr changed [try_swap [$iterm getInst]]
      }
    }
  }
  puts "slew round $round: [llength $nets] nets over the limit, $changed drivers swapped"
  if {$changed == 0} break
}

set out [open $swap_file w]
dict for {name entry} $swaps {
  puts $out [list $name {*}$entry]
}
close $out
puts [summary "after [dict size $swaps] swaps"]
set report [open $timing_report a]
puts $report [summary "after [dict size $swaps] swaps"]
close $report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 >> $timing_report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> $timing_report
