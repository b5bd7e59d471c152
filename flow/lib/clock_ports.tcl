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

# LEAVES BY TARGET
# balance_leaves for each group of leaves with the same target, in steps of
# 2 ps, on the parasitics in memory. targets maps a leaf's input to its
# target, and other leaves take default.
proc balance_leaf_groups {leaves master targets default} {
  set groups {}
  dict for {leaf entry} $leaves {
    set input [lindex $entry 0]
    set target [expr {[dict exists $targets $input] ? [dict get $targets $input] : $default}]
    dict set groups [expr {2.0 * floor($target / 2.0)}] $leaf $entry
  }
  foreach target [lsort -real [dict keys $groups]] {
    balance_leaves [dict get $groups $target] $master $target 0
  }
}
