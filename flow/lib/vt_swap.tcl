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

# CLOCK TRIM
# The ECO pads the top's spine leaves in whole BUFx2 steps of about 25 ps
# at SS, and its route then draws every clock wire again, which moved
# leaves by up to 23 ps against the partition registers (run top-branch).
# A leaf still late against its targets at SS and FF is brought in here by
# taking its own pads and its driver one flavour faster, which needs no new
# wire. A leaf can only be made earlier this way, and a swap is taken back
# where hold at the leaf's registers falls under the margin.
# CLOCK SLEW
# Clock nets near the clock-path slew limit first, at both levels.
# Sign-off's extraction read a spine tree net at 62.4 ps against the SDC's
# 60 ps, where the tree stage had estimated under 50 ps (top-shared), and
# partition leaves of the operand queue at up to 61.9 ps (part-credits
# first pass). The driver of each net over the limit at SS is taken one
# flavour faster, and once more where one step is not enough.
if {[info exists vt_clock_slew]} {
  foreach pass {1 2} {
    set slow_clock 0
    foreach net [$dbblock getNets] {
      if {[$net getSigType] ne "CLOCK" || [llength [loads_of $net]] == 0} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} continue
      set slew [clock_slew $net]
      if {$slew <= $vt_clock_slew} continue
      set inst [$driver getInst]
      set from [[$inst getMaster] getName]
      set to [faster $from]
      puts [format "clock slew: %s drives %s at %.1f ps%s" [$inst getName] [$net getName] $slew [expr {$to eq "" ? ", no faster flavour" : ", to $to"}]]
      if {$to eq ""} continue
      $inst swapMaster [$db findMaster $to]
      if {[dict exists $swaps [$inst getName]]} {
        dict set swaps [$inst getName] [list [lindex [dict get $swaps [$inst getName]] 0] $to]
      } else {
        dict set swaps [$inst getName] [list $from $to]
      }
      incr slow_clock
    }
    puts "clock slew pass $pass: $slow_clock clock drivers swapped"
  }
}

if {[info exists vt_clock_trim] && $vt_clock_trim} {
  source flow/lib/clock_ports.tcl
  map_clock_pins
  set partition_file $partition_build/${partition_master}_insertion.txt
  set partition_clock_pins [partition_clock_pins $partition_master]
  set corners {SS FF}

  # Partition pins next, then the leaves against them
  foreach {inst from to} [balance_partition_pins $partition_clock_pins $corners] {
    set name [$inst getName]
    if {[dict exists $swaps $name]} {
      set from [lindex [dict get $swaps $name] 0]
    }
    dict set swaps $name [list $from $to]
  }

  set leaves [built_leaf_drivers ICG clock_free_leaf_]
  set targets {}
  foreach corner $corners {
    set port_arrival [partition_port_arrivals $partition_file $corner]
    set pin_arrival {}
    foreach iterm $partition_clock_pins {
      dict set pin_arrival [[$iterm getInst] getName] [corner_arrival $iterm $corner]
    }
    set default [expr {[mean [dict values $pin_arrival]] + [partition_port_register_arrival $partition_file $corner]}]
    set corner_targets [port_leaf_targets $leaves $port_arrival $pin_arrival 0.0]
    dict for {leaf entry} $leaves {
      set input [lindex $entry 0]
      if {![dict exists $corner_targets $input]} {
        dict set corner_targets $input $default
      }
    }
    dict set targets $corner $corner_targets
  }

  # Each leaf's own cells: its driver and the pads that feed it alone
  set chains {}
  dict for {leaf entry} $leaves {
    set chain [list $leaf]
    set net [[lindex $entry 0] getNet]
    while {$net ne "NULL" && [llength [loads_of $net]] == 1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match clock_pad_* [[$driver getInst] getName]]} break
      lappend chain [$driver getInst]
      set net [[[$driver getInst] findITerm A] getNet]
    }
    dict set chains $leaf $chain
  }

  proc leaf_hold {leaf sinks} {
    set worst inf
    foreach iterm $sinks {
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        set worst [expr {min($worst, [worst_hold_at $inst])}]
      }
    }
    return $worst
  }

  set gain {SS 5.0 FF 2.5}
  set trimmed {}
  for {set round 0} {$round < 5} {incr round} {
    set arrivals {}
    foreach corner $corners {
      dict set arrivals $corner [leaf_arrivals $leaves 0 $corner]
    }
    if {[info exists swapped_before]} {
      foreach corner $corners {
        set shift 0.0
        foreach {leaf count} $swapped_before {
          set input [lindex [dict get $leaves $leaf] 0]
          set shift [expr {$shift + [dict get $before $corner $input] - [dict get $arrivals $corner $input]}]
        }
        set total [tcl::mathop::+ {*}[dict values [dict create {*}$swapped_before]]]
        if {$total > 0} {
          dict set gain $corner [expr {max($shift / $total, 0.5)}]
        }
      }
    }
    set early {SS 0.0 FF 0.0}
    set late {SS 0.0 FF 0.0}
    set swapped_before {}
    set undone 0
    set partial 0
    dict for {leaf entry} $leaves {
      lassign $entry input sinks
      set errors {}
      foreach corner $corners {
        set error [expr {[dict get $arrivals $corner $input] - [dict get $targets $corner $input]}]
        dict set errors $corner $error
        dict set early $corner [expr {max([dict get $early $corner], -$error)}]
        dict set late $corner [expr {max([dict get $late $corner], $error)}]
      }
      set free [lmap inst [dict get $chains $leaf] {expr {[faster [[$inst getMaster] getName]] ne "" ? $inst : [continue]}}]
      set best 0
      set best_cost inf
      for {set count 0} {$count <= [llength $free]} {incr count} {
        set cost [tcl::mathfunc::max {*}[lmap corner $corners {expr {abs([dict get $errors $corner] - $count * [dict get $gain $corner])}}]]
        if {$cost < $best_cost - 0.5} {
          set best $count
          set best_cost $cost
        }
      }
      if {$best == 0} continue

      # A leaf whose whole trim breaks the hold margin takes the largest
      # smaller one that keeps it. Taken back whole, one such leaf stayed
      # 32.5 ps from a partition register across a scan port (part-mesh).
      set hold_before [leaf_hold $leaf $sinks]
      for {set count $best} {$count > 0} {incr count -1} {
        set masters {}
        foreach inst [lrange $free 0 $count-1] {
          lappend masters $inst [[$inst getMaster] getName]
          $inst swapMaster [$db findMaster [faster [[$inst getMaster] getName]]]
        }
        set hold_after [leaf_hold $leaf $sinks]
        if {$hold_after >= $vt_hold_margin || $hold_after >= $hold_before} break
        foreach {inst master} $masters {
          $inst swapMaster [$db findMaster $master]
        }
      }
      if {$count == 0} {
        incr undone
        continue
      }
      if {$count < $best} {
        incr partial
      }
      set best $count
      foreach {inst master} $masters {
        set name [$inst getName]
        if {[dict exists $swaps $name]} {
          dict set swaps $name [list [lindex [dict get $swaps $name] 0] [[$inst getMaster] getName]]
        } else {
          dict set swaps $name [list $master [[$inst getMaster] getName]]
        }
      }
      lappend swapped_before $leaf $best
      dict set trimmed $leaf 1
    }
    set before $arrivals
    puts [format "clock trim round %d: %d leaves, up to %.1f ps early and %.1f ps late at SS, %.1f and %.1f at FF, gain %.1f and %.1f ps a swap, %d leaves trimmed (%d in part), %d taken back for hold" \
      $round [dict size $leaves] [dict get $early SS] [dict get $late SS] [dict get $early FF] [dict get $late FF] \
      [dict get $gain SS] [dict get $gain FF] [expr {[llength $swapped_before] / 2}] $partial $undone]
    if {[llength $swapped_before] == 0} break
  }
  puts "clock trim: [dict size $trimmed] leaves trimmed, [dict size $swaps] cells swapped"
  puts [summary "after the clock trim"]
}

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
# The driver of each pin over the limit is taken one flavour faster. A
# driver that is already SLVT, or whose swap hold took back, gets a sharper
# input instead: the cells that drive it are swapped. Two repeaters of the
# pass-through bus in top-shared stayed 2 and 5 ps over with SLVT drivers.
for {set round 1} {$round <= $vt_rounds} {incr round} {
  set nets [slew_violators]
  if {[llength $nets] == 0} break
  set changed 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[try_swap $driver]} {
        incr changed
        continue
      }
      foreach input [$driver getITerms] {
        set input_net [$input getNet]
        if {![$input isInputSignal] || $input_net eq "NULL" || [$input_net getSigType] in {POWER GROUND CLOCK}} continue
        set source [$input_net getFirstOutput]
        if {$source ne "NULL"} {
          incr changed [try_swap [$source getInst]]
        }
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
