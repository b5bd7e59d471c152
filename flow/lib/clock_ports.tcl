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
# at the registers behind each port, as its abstract wrote them.
proc partition_port_register_arrival {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line {^port_register_clock_arrival_SS mean (\S+) } $text -> mean] || ![string is double -strict $mean]} {
    error "no port register clock arrival in $file"
  }
  return $mean
}

proc partition_port_arrivals {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set ports {}
  foreach {-> port mean} [regexp -all -inline -line {^port (\S+) mean (\S+) } $text] {
    dict set ports $port $mean
  }
  if {[dict size $ports] == 0} {
    error "no port arrivals in $file"
  }
  return $ports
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
    if {[[$iterm getMTerm] getName] in {SI SE}} continue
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
