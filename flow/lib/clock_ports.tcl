# Procedures that balance the top's clock leaves to the partitions' port
# registers. They need clock_tree.tcl.

# LOGIC CONES
# The pins where the logic from net ends within levels cells: register and
# hardened-block pins, forward to the loads or backward to the drivers.
# Clock gates and the supply and clock nets stop the walk, and so does a
# cone of more than limit nets, which is control logic rather than a bus.
proc cone_ends {start forward levels {limit 500}} {
  set ends {}
  set frontier [list $start]
  set seen [dict create [$start getName] 1]
  for {set level 0} {$level < $levels && [llength $frontier] > 0 && [dict size $seen] <= $limit} {incr level} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst] || [[$inst getMaster] isBlock]} {
          lappend ends $iterm
          continue
        }
        if {[is_gate $inst]} continue
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if {$other_net eq "NULL" || [dict exists $seen [$other_net getName]]} continue
          if {[$other_net getSigType] in {POWER GROUND CLOCK}} continue
          if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
            dict set seen [$other_net getName] 1
            lappend next $other_net
          }
        }
      }
    }
    set frontier $next
  }
  return $ends
}

# PARTITION FIGURES
# Mean late arrival from a partition's clock pin at its port registers, and
# at the registers behind each port, as its abstract wrote them for corner.
proc partition_port_register_arrival {file {corner SS}} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line "^port_register_clock_arrival_$corner mean (\\S+) " $text -> mean] || ![string is double -strict $mean]} {
    error "no port register clock arrival at $corner in $file"
  }
  return $mean
}

proc partition_port_arrivals {file {corner SS}} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set label [expr {$corner eq "SS" ? "port" : "port_$corner"}]
  set ports {}
  foreach {-> port mean} [regexp -all -inline -line "^$label (\\S+) mean (\\S+) " $text] {
    dict set ports $port $mean
  }
  if {[dict size $ports] == 0} {
    error "no port arrivals at $corner in $file"
  }
  return $ports
}

# The clock pins of the partition instances
proc partition_clock_pins {master} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend pins [$inst findITerm clk]
    }
  }
  if {[llength $pins] == 0} {
    error "no partition clock pins"
  }
  return $pins
}

# PARTNER ARRIVALS
# Earliest and latest arrival at the partition registers that register
# meets within eight cells of logic, each its partition's clock pin
# arrival (pin_arrival, by instance) plus the arrival behind its port.
# Empty for a register that meets no partition port.
proc partner_arrivals {register port_arrival pin_arrival} {
  set early inf
  set late -inf
  foreach iterm [$register getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[[$iterm getMTerm] getName] eq "SE"} continue
    foreach end [cone_ends $net [$iterm isOutputSignal] 8 200] {
      set block [$end getInst]
      set port [[$end getMTerm] getName]
      if {![[$block getMaster] isBlock] || ![dict exists $port_arrival $port]} continue
      set time [expr {[dict get $pin_arrival [$block getName]] + [dict get $port_arrival $port]}]
      set early [expr {min($early, $time)}]
      set late [expr {max($late, $time)}]
    }
  }
  if {$late < $early} {
    return {}
  }
  return [list $early $late]
}

# PORT LEAF TARGETS
# A leaf whose registers meet partition ports aims midway between the
# latest and the earliest partition register that they meet, plus offset,
# which keeps its farthest pair as close as one leaf time allows. Returns
# the targets by leaf input.
proc port_leaf_targets {leaves port_arrival pin_arrival offset} {
  set targets {}
  dict for {leaf entry} $leaves {
    lassign $entry input sinks
    set early inf
    set late -inf
    foreach sink $sinks {
      if {![is_register [$sink getInst]]} continue
      set window [partner_arrivals [$sink getInst] $port_arrival $pin_arrival]
      if {[llength $window] == 0} continue
      set early [expr {min($early, [lindex $window 0])}]
      set late [expr {max($late, [lindex $window 1])}]
    }
    if {$late >= $early} {
      dict set targets $input [expr {($early + $late) / 2.0 + $offset}]
    }
  }
  return $targets
}

# PORT LEAVES
# A leaf driver whose registers meet partition registers more than span
# (ps) apart inside the partition is split, so that one leaf time suits
# all of its registers. The registers are cut into runs by that arrival,
# and each run after the first gets a copy of the driver with the same
# inputs at its centre. Registers that meet no port stay with the first.
proc split_port_leaves {leaves port_arrival blocks span} {
  set block [ord::get_db_block]
  set pin_arrival {}
  foreach name $blocks {
    dict set pin_arrival $name 0.0
  }
  set result {}
  set copies 0
  dict for {leaf entry} $leaves {
    lassign $entry input sinks
    set timed {}
    set free {}
    foreach sink $sinks {
      set window [expr {[is_register [$sink getInst]] ? [partner_arrivals [$sink getInst] $port_arrival $pin_arrival] : {}}]
      if {[llength $window] == 0} {
        lappend free $sink
      } else {
        lappend timed [list [expr {([lindex $window 0] + [lindex $window 1]) / 2.0}] $sink]
      }
    }
    set runs {}
    set run {}
    foreach item [lsort -real -index 0 $timed] {
      lassign $item time sink
      if {[llength $run] > 0 && $time - $first > $span} {
        lappend runs $run
        set run {}
      }
      if {[llength $run] == 0} {
        set first $time
      }
      lappend run $sink
    }
    lappend runs $run
    if {[llength $runs] == 1} {
      dict set result $leaf $entry
      continue
    }
    lset runs 0 [concat [lindex $runs 0] $free]
    set output [[$leaf getFirstOutput] getNet]
    foreach run $runs index [lsearch -all $runs *] {
      if {$index == 0} {
        set driver $leaf
      } else {
        set driver [odb::dbInst_create $block [$leaf getMaster] "[$leaf getName]_port_$index"]
        foreach iterm [$leaf getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            [$driver findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
          }
        }
        [$driver getFirstOutput] connect [new_clock_net "[$output getName]_port_$index"]
        move_loads $run [[$driver getFirstOutput] getNet]
        incr copies
      }
      place_at $driver {*}[centre $run]
      dict set result $driver [list [$driver findITerm [[$input getMTerm] getName]] $run]
    }
  }
  puts "Port leaves: $copies leaf drivers added to keep each within $span ps of partition arrival"
  return $result
}

# LEAVES BY TARGET
# Pads ahead of each leaf driver towards its own target (targets by leaf
# input, default for the others). Every round measures all the leaves
# again, since a pad changes its siblings' net too, and counts to the
# nearest whole pad at the delay measured in the round before. Run group
# by group and rounded down, as balance_leaves does, the release ECO left
# port leaves up to 26 ps short of the middle that they aimed at.
# With estimate 0 the parasitics in memory stand.
proc balance_leaf_targets {leaves master targets default {estimate 1}} {
  set pad_delay 27.0
  set padded 0
  for {set round 0} {$round < 4} {incr round} {
    set arrivals [leaf_arrivals $leaves $estimate]
    if {$padded > 0} {
      set shift 0.0
      dict for {iterm count} $pads_added {
        set shift [expr {$shift + [dict get $arrivals $iterm] - [dict get $before $iterm]}]
      }
      set pad_delay [expr {max($shift / $padded, 20.0)}]
    }
    set padded 0
    set pads_added {}
    set early 0.0
    set late 0.0
    dict for {iterm time} $arrivals {
      set target [expr {[dict exists $targets $iterm] ? [dict get $targets $iterm] : $default}]
      set early [expr {max($early, $target - $time)}]
      set late [expr {max($late, $time - $target)}]
      set count [expr {int(round(($target - $time) / $pad_delay))}]
      if {$count > 0} {
        add_pads $iterm $count $master
        dict set pads_added $iterm $count
        incr padded $count
      }
    }
    set before $arrivals
    puts [format "Leaf targets round %d: %d leaves, up to %.1f ps early and %.1f ps late, pad %.1f ps, %d pads" \
      $round [dict size $arrivals] $early $late $pad_delay $padded]
    if {$padded == 0} {
      break
    }
  }
  puts "Pad buffers: $::pad_count"
}

# LEAVES AT SEVERAL CORNERS
# As balance_leaf_targets, with targets and default given by corner. Each
# leaf gets the whole number of pads that brings its farthest corner
# nearest its target there. A pad's delay scales with the corner like the
# spine's cells, but the partition registers' path holds wires that hardly
# do, so a leaf balanced at SS alone came up to 44 ps early at FF
# (top-branch sign-off). Pads are counted at the delay measured in the round
# before, per corner, and start from the kit's BUFx2 with its input wire
# (top-branch sign-off medians).
proc balance_leaf_corners {leaves master targets defaults corners {estimate 1}} {
  set pad_delay {SS 27.0 TT 18.5 FF 13.5}
  set padded 0
  for {set round 0} {$round < 4} {incr round} {
    set arrivals {}
    foreach corner $corners {
      dict set arrivals $corner [leaf_arrivals $leaves [expr {$estimate && $corner eq [lindex $corners 0]}] $corner]
    }
    if {$padded > 0} {
      foreach corner $corners {
        set shift 0.0
        dict for {iterm count} $pads_added {
          set shift [expr {$shift + [dict get $arrivals $corner $iterm] - [dict get $before $corner $iterm]}]
        }
        dict set pad_delay $corner [expr {max($shift / $padded, 0.5 * [dict get $pad_delay $corner])}]
      }
    }
    set padded 0
    set pads_added {}
    set early {}
    set late {}
    foreach corner $corners {
      dict set early $corner 0.0
      dict set late $corner 0.0
    }
    foreach iterm [dict keys [dict get $arrivals [lindex $corners 0]]] {
      set best 0
      set best_error inf
      for {set count 0} {$count <= 6} {incr count} {
        set worst 0.0
        foreach corner $corners {
          set target [expr {[dict exists $targets $corner $iterm] ? [dict get $targets $corner $iterm] : [dict get $defaults $corner]}]
          set error [expr {[dict get $arrivals $corner $iterm] + $count * [dict get $pad_delay $corner] - $target}]
          set worst [expr {max($worst, abs($error))}]
        }
        if {$worst < $best_error} {
          set best $count
          set best_error $worst
        }
      }
      foreach corner $corners {
        set target [expr {[dict exists $targets $corner $iterm] ? [dict get $targets $corner $iterm] : [dict get $defaults $corner]}]
        set error [expr {[dict get $arrivals $corner $iterm] - $target}]
        dict set early $corner [expr {max([dict get $early $corner], -$error)}]
        dict set late $corner [expr {max([dict get $late $corner], $error)}]
      }
      if {$best > 0} {
        add_pads $iterm $best $master
        dict set pads_added $iterm $best
        incr padded $best
      }
    }
    set before $arrivals
    puts [format "Leaf corners round %d: %d leaves, %s, %d pads" $round [dict size [dict get $arrivals [lindex $corners 0]]] \
      [join [lmap corner $corners {format "%s up to %.1f ps early and %.1f ps late, pad %.1f ps" $corner \
        [dict get $early $corner] [dict get $late $corner] [dict get $pad_delay $corner]}] ", "] $padded]
    if {$padded == 0} {
      break
    }
  }
  puts "Pad buffers: $::pad_count"
}

# PARTITION PINS
# The rows' branches are alike before routing, but routed, the southern
# row's clock nets carried up to 6 fF more wire and its pins came 18 ps
# after the northern ones at SS (top-shared, ECO). The cells that feed only
# the later pins are taken one Vt flavour faster, one at a time, while that
# narrows the spread of the pins at the worse of the corners. The flavours
# share their layout, so no wire changes. Returns the swaps as instance,
# old and new master.
proc faster_master {name} {
  foreach {from to} {_R _L _L _SL} {
    if {[string match *$from $name]} {
      set faster [string range $name 0 end-[string length $from]]$to
      if {[[ord::get_db] findMaster $faster] ne "NULL"} {
        return $faster
      }
    }
  }
  return ""
}

proc clock_path {iterm} {
  set cells {}
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    lappend cells $inst
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} break
  }
  return $cells
}

proc pin_spread {pins corners} {
  set spread 0.0
  foreach corner $corners {
    set times [lmap iterm $pins {corner_arrival $iterm $corner}]
    set spread [expr {max($spread, [tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times])}]
  }
  return $spread
}

proc balance_partition_pins {pins corners} {
  set db [ord::get_db]
  set spread [pin_spread $pins $corners]
  foreach corner $corners {
    puts [format "Partition clock pins at %s: %s ps" $corner [join [lmap iterm $pins {format %.1f [corner_arrival $iterm $corner]}] ", "]]
  }
  puts [format "Partition clock pins: spread %.1f ps" $spread]
  set swaps {}
  for {set step 0} {$step < 8} {incr step} {
    set by_time [lsort -real -index 1 [lmap iterm $pins {list $iterm [corner_arrival $iterm [lindex $corners 0]]}]]
    set earliest [clock_path [lindex $by_time 0 0]]
    set best ""
    set best_spread [expr {$spread - 0.5}]
    foreach inst [clock_path [lindex $by_time end 0]] {
      set master [[$inst getMaster] getName]
      if {$inst in $earliest || [faster_master $master] eq ""} continue
      $inst swapMaster [$db findMaster [faster_master $master]]
      set trial [pin_spread $pins $corners]
      $inst swapMaster [$db findMaster $master]
      if {$trial < $best_spread} {
        set best $inst
        set best_spread $trial
      }
    }
    if {$best eq ""} break
    set master [[$best getMaster] getName]
    $best swapMaster [$db findMaster [faster_master $master]]
    lappend swaps $best $master [[$best getMaster] getName]
    set spread $best_spread
    puts [format "Partition clock pins: %s to %s, spread %.1f ps" [$best getName] [[$best getMaster] getName] $spread]
  }
  return $swaps
}
