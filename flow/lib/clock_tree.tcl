# Procedures that both levels' clock scripts use. Times are at SS, the
# corner that the trees are balanced at.

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc is_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match SDFH* $master] || [string match DFF* $master]}]
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# A centre can fall on a macro, from where legalizing would move the cell
# far away. Such a point goes to the nearest side of the macro's halo.
proc legal_point {x y} {
  global clock_keepouts
  if {![info exists clock_keepouts]} {
    set clock_keepouts {}
    set halo [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend clock_keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
          [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
      }
    }
  }
  foreach box $clock_keepouts {
    lassign $box x_min y_min x_max y_max
    if {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max} {
      set sides [list [list [expr {$x - $x_min}] $x_min $y] [list [expr {$x_max - $x}] $x_max $y] \
        [list [expr {$y - $y_min}] $x $y_min] [list [expr {$y_max - $y}] $x $y_max]]
      lassign [lindex [lsort -real -index 0 $sides] 0] distance x y
    }
  }
  return [list $x $y]
}

proc place_at {inst x y} {
  lassign [legal_point $x $y] x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

proc new_buffer {master name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$input ne "NULL"} {
    [$inst findITerm A] connect $input
  }
  [$inst findITerm Y] connect [new_clock_net ${name}_net]
  place_at $inst $x $y
  return $inst
}

proc output_net {inst} {
  return [[$inst getFirstOutput] getNet]
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

proc pin_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centre {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [pin_xy $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc loads_of {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Splits pins into groups of at most size, and at most span (um) wide and
# high together, by halving the wider side of their bounding box at the
# median.
proc bisect {iterms size {span inf}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count [llength $iterms]
  set points [lmap iterm $iterms {concat [list $iterm] [pin_xy $iterm]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= 1 || ($count <= $size && $width + $height <= $span * $dbu)} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
  set groups [expr {max(($count + $size - 1) / $size, 2)}]
  set first [expr {round(double($count) * ($groups / 2) / $groups)}]
  return [concat [bisect [lrange $sorted 0 [expr {$first - 1}]] $size $span] \
    [bisect [lrange $sorted $first end] $size $span]]
}

# STA PINS
# Clock pins are looked up once; other pins by name, which is slower.
set pin_of {}
proc sta_pin {iterm} {
  global pin_of
  if {![dict exists $pin_of $iterm]} {
    dict set pin_of $iterm [lindex [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] 0]
  }
  return [dict get $pin_of $iterm]
}

proc map_clock_pins {} {
  global pin_of
  foreach pin [get_pins -quiet {*/CLK */wclk */rclk */A */clk}] {
    dict set pin_of [sta::sta_to_db_pin $pin] $pin
  }
}

proc arrival {iterm} {
  return [get_property [sta_pin $iterm] arrival_max_rise]
}

# GATE CLONES
# A gate with hundreds of registers would need three buffer levels below
# it. Each gate is instead cloned for every group of nearby registers, so
# that the gates themselves are the tree's leaves and every register sits
# one gate below the tree. Clones share the enable and the test enable of
# their original. Returns a dictionary from each leaf driver to its input
# pin and its sinks.
proc clone_gates {gates master size span} {
  set block [ord::get_db_block]
  set leaves {}
  set clones 0
  foreach gate $gates {
    set gated_net [output_net $gate]
    set inputs {}
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal]} {
        dict set inputs [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    $gate swapMaster [[ord::get_db] findMaster $master]
    set groups [bisect [loads_of $gated_net] $size $span]
    foreach group $groups index [lsearch -all $groups *] {
      if {$index == 0} {
        set leaf $gate
      } else {
        set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $master] "[$gate getName]_clone_$index"]
        dict for {pin net} $inputs {
          [$leaf findITerm $pin] connect $net
        }
        set net [new_clock_net "[$gated_net getName]_clone_$index"]
        [$leaf findITerm GCLK] connect $net
        move_loads $group $net
        incr clones
      }
      place_at $leaf {*}[centre $group]
      dict set leaves $leaf [list [$leaf findITerm CLK] $group]
    }
  }
  puts "Clock gates: [llength $gates] cloned into [expr {[llength $gates] + $clones}]"
  return $leaves
}

# FREE-RUNNING LEAVES
# Registers on the clock itself get a buffer for every group, about as
# strong as a gate, so that they sit one cell below the tree like the
# gated ones.
proc free_leaves {pins master size span input} {
  set leaves {}
  foreach group [bisect $pins $size $span] {
    set leaf [new_buffer $master clock_free_leaf_[incr ::free_leaf_count] {*}[centre $group] $input]
    move_loads $group [output_net $leaf]
    dict set leaves $leaf [list [$leaf findITerm A] $group]
  }
  return $leaves
}
set free_leaf_count 0

# Gates on net are cloned and the registers on it get free-running
# leaves, in groups of size within span.
proc make_leaf_drivers {net gate_master free_master size span} {
  set gates {}
  set free_pins {}
  foreach iterm [loads_of $net] {
    if {[is_gate [$iterm getInst]]} {
      lappend gates [$iterm getInst]
    } else {
      lappend free_pins $iterm
    }
  }
  set leaves [clone_gates $gates $gate_master $size $span]
  return [dict merge $leaves [free_leaves $free_pins $free_master $size $span $net]]
}

# TREE
# The loads are grouped by halving, level by level, each group driven by a
# buffer at its centre, until at most stop loads are left on input. levels
# gives the fanout, the buffer and optionally the span (um) of each level
# from the leaves up; the last entry serves every level above. Every load
# then sits the same number of levels below input, and only wires differ.
# Returns the loads left.
proc build_tree {loads input levels stop prefix} {
  set depth 0
  while {[llength $loads] > $stop} {
    lassign [lindex $levels [expr {min($depth, [llength $levels] - 1)}]] fanout master span
    if {$span eq ""} {
      set span inf
    }
    set groups [bisect $loads $fanout $span]
    # loads too far apart for the span still need a common driver
    if {[llength $groups] == [llength $loads]} {
      set groups [bisect $loads $fanout]
    }
    set next {}
    foreach group $groups {
      set buffer [new_buffer $master ${prefix}_${depth}_[llength $next] {*}[centre $group] $input]
      move_loads $group [output_net $buffer]
      lappend next [$buffer findITerm A]
    }
    puts "Tree $prefix level $depth: [llength $loads] loads on [llength $next] buffers"
    set loads $next
    incr depth
  }
  return $loads
}

# CLOCK SLEW
# A tree net whose pins see more than limit at SS is split into groups of
# about four, each with a buffer at its centre. A leaf net over it is only
# reported, since its driver is a gate or a leaf buffer sized for it.
proc clock_slew {net} {
  set worst 0.0
  foreach iterm [loads_of $net] {
    set worst [expr {max($worst, [get_property [sta_pin $iterm] slew_max_rise])}]
  }
  return $worst
}

proc split_slow_nets {leaves limit master} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set split 0
  foreach net [lmap net [$block getNets] {expr {[$net getSigType] eq "CLOCK" ? $net : [continue]}}] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [loads_of $net]] == 0 || [clock_slew $net] <= $limit} {
      continue
    }
    if {[dict exists $leaves [$driver getInst]]} {
      puts [format "Leaf net %s: %.1f ps at SS" [$net getName] [clock_slew $net]]
      continue
    }
    foreach group [bisect [loads_of $net] 4] {
      set name clock_split_[incr split]
      insert_buffer -buffer_cell $master -load_pins [lmap iterm $group {sta_pin $iterm}] \
        -location [lmap value [legal_point {*}[centre $group]] {microns $value}] \
        -buffer_name $name -net_name ${name}_net
    }
  }
  puts "Split clock nets with $split buffers"
  return $split
}

# PADS
# Puts count pad buffers between the net that feeds iterm and iterm.
proc add_pads {iterm count master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [pin_xy $iterm] x y
  for {set index 0} {$index < $count} {incr index} {
    set name clock_pad_[incr ::pad_count]
    insert_buffer -buffer_cell $master -load_pins [list [sta_pin $iterm]] \
      -location [list [microns [expr {max($x - $dbu * ($index + 1) / 2, $dbu)}]] [microns $y]] \
      -buffer_name $name -net_name ${name}_net
  }
}
set pad_count 0

# Late arrival at one corner, which get_property does not take: in a
# session with several corners it gives the slowest.
proc corner_arrival {iterm corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 3 [sta_pin $iterm]
  set text [sta::redirect_string_end]
  if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> time]} {
    error "no rising arrival at $corner on [[$iterm getInst] getName]"
  }
  return $time
}

proc leaf_arrivals {leaves {estimate 1} {corner ""}} {
  if {$estimate} {
    estimate_parasitics -placement
  }
  set result {}
  dict for {leaf entry} $leaves {
    lassign $entry input sinks
    if {$corner eq ""} {
      dict set result $input [mean [lmap iterm $sinks {arrival $iterm}]]
    } else {
      dict set result $input [mean [lmap iterm $sinks {corner_arrival $iterm $corner}]]
    }
  }
  return $result
}

# LEAF BALANCE
# Each leaf driver gets pads ahead of it towards the target, counted from
# its sinks' mean arrival. Without a target, it is the 90th percentile of
# the leaves, so that a few far leaves do not set the insertion delay. The
# target stays fixed, so that a leaf padded a little too far does not
# raise every other one. The first round counts a pad at 30 ps, later
# rounds at the figure measured in the round before but at least 24 ps,
# since a second pad adds more than the first, and counts round down, so
# that no leaf passes the target. With estimate 0 the parasitics in
# memory stand, such as extracted ones.
proc balance_leaves {leaves master {target ""} {estimate 1}} {
  set pad_delay 30.0
  set padded 0
  for {set round 0} {$round < 3} {incr round} {
    set arrivals [leaf_arrivals $leaves $estimate]
    if {$round == 0} {
      if {$target eq ""} {
        set sorted [lsort -real [dict values $arrivals]]
        set target [lindex $sorted [expr {int(0.9 * [llength $sorted])}]]
      }
      foreach {iterm time} [lrange [lsort -real -decreasing -stride 2 -index 1 $arrivals] 0 15] {
        puts [format "  late leaf %.1f ps %s" $time [[$iterm getInst] getName]]
      }
    } elseif {$padded > 0} {
      set shift 0.0
      dict for {iterm count} $pads_added {
        set shift [expr {$shift + [dict get $arrivals $iterm] - [dict get $before $iterm]}]
      }
      set pad_delay [expr {max($shift / $padded, 24.0)}]
    }
    set padded 0
    set pads_added {}
    dict for {iterm time} $arrivals {
      set count [expr {int(($target - $time) / $pad_delay)}]
      if {$count > 0} {
        add_pads $iterm $count $master
        dict set pads_added $iterm $count
        incr padded $count
      }
    }
    set before $arrivals
    puts [format "Leaf balance round %d: target %.1f ps, earliest %.1f ps, latest %.1f ps, pad %.1f ps, %d pads" \
      $round $target [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]] \
      $pad_delay $padded]
    if {$padded == 0} {
      break
    }
  }
  puts "Pad buffers: $::pad_count"
}

# LEAF DRIVERS OF A BUILT TREE
# Gate clones and free-running leaf buffers, each with its clock input and
# the inputs that it drives, in the form that balance_leaves reads.
proc built_leaf_drivers {gate_prefix free_prefix} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match $gate_prefix* $master]} {
      set input [$inst findITerm CLK]
      set output [$inst findITerm GCLK]
    } elseif {[string match $free_prefix* [$inst getName]]} {
      set input [$inst findITerm A]
      set output [$inst findITerm Y]
    } else {
      continue
    }
    if {[$output getNet] eq "NULL"} continue
    set sinks [loads_of [$output getNet]]
    if {[llength $sinks] > 0} {
      dict set leaves $inst [list $input $sinks]
    }
  }
  return $leaves
}

# The mean late arrival at a partition's register clock pins, from its
# clock pin, as its abstract wrote it.
proc partition_register_arrival {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {register_clock_arrival_SS mean ([0-9.]+)} $text -> mean]} {
    error "no register clock arrival in $file"
  }
  return $mean
}
