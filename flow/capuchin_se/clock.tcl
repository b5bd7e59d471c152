source flow/lib/clock_tree.tcl
source flow/lib/clock_ports.tcl

set leaf_buffer BUFx12_ASAP7_75t_R
set trunk_buffer BUFx24_ASAP7_75t_R
set tap_buffer BUFx16f_ASAP7_75t_R
set free_leaf_buffer BUFx6f_ASAP7_75t_R
set gate_master ICGx5_ASAP7_75t_R
set pad_buffer BUFx2_ASAP7_75t_R
set delay_buffer BUFx4_ASAP7_75t_R
set dbu [$dbblock getDbUnitsPerMicron]
set clock_net [[$dbblock findBTerm clk] getNet]

# PARTITION INSERTION
# The mean late arrival at the partition's register clock pins, counted from
# its clock pin, which its abstract measures on extracted wires.
set partition_insertion [partition_register_arrival $partition_build/${partition_master}_insertion.txt]
puts "partition register arrival from its abstract: $partition_insertion ps"
set port_arrival [partition_port_arrivals $partition_build/${partition_master}_insertion.txt]

# PARTITION PINS OFF THE NET
set partition_pins {}
foreach iterm [loads_of $clock_net] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend partition_pins $iterm
    $iterm disconnect
  }
}

# LEAF DRIVERS
# As in the partition, gates are cloned for every 16 registers within
# 24 um, and free-running registers get a BUFx6f for as many.
set leaf_drivers [make_leaf_drivers $clock_net $gate_master $free_leaf_buffer 16 24.0]

# A leaf grouped by place alone held return registers whose partition
# registers sit up to 42 ps apart inside the partition, and no one leaf
# time met all of them (release 1.0, 24 of 244 port leaves). Such leaves
# are split by that arrival.
set partition_names [lmap iterm $partition_pins {[$iterm getInst] getName}]
set leaf_drivers [split_port_leaves $leaf_drivers $port_arrival $partition_names $leaf_port_span]

# CLOCK ROOT
# A BUFx24 just inside the die at the clock pin, so that the port's input
# sees one short load.
set pin_box [[lindex [[$dbblock findBTerm clk] getBPins] 0] getBBox]
set trunk_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set clock_root [new_buffer $trunk_buffer clock_root $trunk_x [expr {[$pin_box yMax] + 2 * $dbu}] $clock_net]

# TRUNK
# BUFx24s up the spine's centre line from the root, at most 80 um apart,
# to a stop midway between the two rows of partition clock pins. The
# spine's trees hang from the branch below, so the trunk ends there.
set rows [lsort -unique -integer [lmap iterm $partition_pins {lindex [pin_xy $iterm] 1}]]
set branch_y [expr {([lindex $rows 0] + [lindex $rows end]) / 2}]
set start_y [lindex [$clock_root getLocation] 1]
set count [expr {int(ceil(double($branch_y - $start_y) / (80 * $dbu)))}]
set trunk_net [output_net $clock_root]
for {set index 1} {$index <= $count} {incr index} {
  set y [expr {$start_y + ($branch_y - $start_y) * $index / $count}]
  set trunk_net [output_net [new_buffer $trunk_buffer clock_trunk_[expr {$index - 1}] $trunk_x $y $trunk_net]]
}
set branch_net $trunk_net

# PARTITION BRANCH
# The partition pins are fed from the trunk at the branch stop, through
# BUFx24s up and down the centre line to each row, at most 60 um apart,
# so that the northern and southern pins see the same buffers and wires.
# Fed from the stops at their own heights and evened by pads on estimated
# wires, the northern pins routed 24 ps earlier than estimated and the
# southern ones 4 ps, so the south came 22 ps late (release 1.0, SS).
set branch [new_buffer $trunk_buffer clock_branch [expr {$trunk_x - 2 * $dbu}] $branch_y $branch_net]
set steps [expr {max(1, int(ceil(double($branch_y - [lindex $rows 0]) / (60 * $dbu))))}]
set row_net {}
set row_path {}
foreach row $rows {
  set net [output_net $branch]
  dict set row_path $row [list $branch_net $net]
  for {set index 1} {$index <= $steps} {incr index} {
    set y [expr {$branch_y + ($row - $branch_y) * $index / $steps}]
    set net [output_net [new_buffer $trunk_buffer clock_row_[dict size $row_net]_$index $trunk_x $y $net]]
    dict lappend row_path $row $net
  }
  dict set row_net $row $net
}

# PARTITION TAPS
# A BUFx16f beside each partition's clock pin, fed from the branch at its
# row.
set taps {}
foreach iterm $partition_pins {
  lassign [pin_xy $iterm] x y
  set x [expr {$x < $trunk_x ? $x + 2 * $dbu : $x - 2 * $dbu}]
  set tap [new_buffer $tap_buffer "clock_tap_[[$iterm getInst] getName]" $x $y [dict get $row_net $y]]
  $iterm connect [output_net $tap]
  dict set taps [$tap findITerm A] $iterm
}

# SPINE TAPS
# The spine's trees hang from the branch too, through a BUFx16f at each
# row like the partition taps. Hung from trunk stops through BUFx4s, the
# spine registers met the partition registers at SS but came 26 ps early
# at FF (median pair, top-branch sign-off), because the partitions' path holds
# the trunk's and the branch's wires, whose delay hardly changes with the
# corner.
set spine_taps {}
foreach row $rows {
  dict set spine_taps $row [new_buffer $tap_buffer clock_tap_spine_[dict size $spine_taps] \
    [expr {$trunk_x + 2 * $dbu}] $row [dict get $row_net $row]]
}

# SPINE TREES
# Each spine leaf driver joins the nearest of the heights that split the
# spine into spans of at most 80 um from the root to the branch and from
# the branch to the north bar, and each height gets a tree of its own,
# eight leaves to a BUFx12, eight of those to a BUFx16f and four upwards
# to a BUFx24, down to one buffer. That buffer is fed from the spine tap
# of the row nearest to it through a chain of BUFx4s, sized below, since
# the spine registers must wait for the partitions' own insertion delay
# and the offset of setup.tcl.
set north_row [expr {[[$dbblock getCoreArea] yMax] - 5 * $dbu}]
set regions {}
set last_y $start_y
foreach row [list $branch_y $north_row] {
  set count [expr {int(ceil(double($row - $last_y) / (80 * $dbu)))}]
  for {set index 1} {$index <= $count} {incr index} {
    lappend regions [expr {$last_y + ($row - $last_y) * $index / $count}]
  }
  set last_y $row
}
set region_loads {}
dict for {leaf entry} $leaf_drivers {
  set input [lindex $entry 0]
  lassign [pin_xy $input] x y
  set nearest [lindex $regions 0]
  foreach region $regions {
    if {abs($region - $y) < abs($nearest - $y)} {
      set nearest $region
    }
  }
  dict lappend region_loads $nearest $input
}
set spine_tops {}
dict for {region loads} $region_loads {
  set top [build_tree $loads $clock_net [list [list 8 $leaf_buffer 40.0] [list 8 BUFx16f_ASAP7_75t_R 80.0] [list 4 BUFx24_ASAP7_75t_R 100.0]] 1 clock_spine_[dict size $spine_tops]]
  set top_y [lindex [pin_xy [lindex $top 0]] 1]
  set row [lindex $rows 0]
  foreach candidate $rows {
    if {abs($candidate - $top_y) < abs($row - $top_y)} {
      set row $candidate
    }
  }
  move_loads $top [output_net [dict get $spine_taps $row]]
  dict set spine_tops $top [lmap input $loads {$input getInst}]
  dict set spine_feed $top [concat [list [output_net [dict get $spine_taps $row]]] [lreverse [dict get $row_path $row]]]
}
if {[llength [loads_of $clock_net]] != 1} {
  error "clock loads left on [$clock_net getName] besides the root"
}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
map_clock_pins

# A net that spans a bar or a channel can reach a load 90 um from its
# driver, which no split at the loads' centre shortens, so such wires get
# repeaters every 60 um before anything is measured.
repair_clock_nets -max_wire_length 60
estimate_parasitics -placement
split_slow_nets $leaf_drivers 50.0 $trunk_buffer

# PARTITION BALANCE
# Partitions nearer the root get pads until their pins meet the latest.
estimate_parasitics -placement
set pin_arrivals [lmap {input iterm} $taps {arrival $iterm}]
set latest [tcl::mathfunc::max {*}$pin_arrivals]
foreach {input iterm} $taps time $pin_arrivals {
  set count [expr {int(($latest - $time) / 25.0)}]
  if {$count > 0} {
    add_pads $input $count $pad_buffer
  }
}
estimate_parasitics -placement
set pin_arrivals [lmap {input iterm} $taps {arrival $iterm}]
set partition_pin [mean $pin_arrivals]
set target [expr {$partition_pin + $partition_insertion + $partition_leaf_offset}]
puts [format "Partition clock pins: %s ps, target for spine registers %.1f ps" \
  [join [lmap time $pin_arrivals {format %.1f $time}] ", "] $target]
set pin_arrival {}
foreach {input iterm} $taps time $pin_arrivals {
  dict set pin_arrival [[$iterm getInst] getName] $time
}

# SPINE FEED
# A tree whose 90th percentile leaf is already past the target at its
# spine tap moves up the branch, one buffer at a time, and at most to the
# trunk. In top-shared the trees over the south bar, which spans the die's
# width, and at the branch stop moved so. A moved tree gets a BUFx16f of
# its own beside the buffer that it moves to, since a tree hung on a row's
# net directly loads the row's partition pins with its whole first level.
# The partition pins are measured again afterwards.
set feed_taps [dict values $spine_taps]
for {set round 0} {$round < 6} {incr round} {
  set arrivals [leaf_arrivals $leaf_drivers]
  set moved 0
  dict for {top leaves} $spine_tops {
    set times [lsort -real [lmap leaf $leaves {dict get $arrivals [lindex [dict get $leaf_drivers $leaf] 0]}]]
    set time [lindex $times [expr {int(0.9 * [llength $times])}]]
    set feed [dict get $spine_feed $top]
    if {$time > $target && [llength $feed] > 1} {
      set feed [lrange $feed 1 end]
      set net [lindex $feed 0]
      lassign [pin_xy [$net getFirstOutput]] x y
      set tap [new_buffer $tap_buffer clock_tap_spine_[llength $feed_taps] [expr {$x + 2 * $dbu}] $y $net]
      lappend feed_taps $tap
      move_loads $top [output_net $tap]
      dict set spine_feed $top $feed
      puts [format "Spine feed round %d: tree %s, 90th percentile leaf %.1f ps, moved to %s" \
        $round [[$top getInst] getName] $time [$net getName]]
      incr moved
    }
  }
  if {$moved == 0} {
    break
  }
}

# A moved tree leaves behind the repeaters that repair_clock_nets put on
# its old feed, driving nothing, and they and any tap left without a tree
# are removed. The new feeds get repeaters of their own.
for {set removed 1} {$removed > 0} {} {
  set removed 0
  foreach inst [$dbblock getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [output_net $inst]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [loads_of $net]] > 0 || [llength [$net getBTerms]] > 0} continue
    puts "Clock buffer [$inst getName] drives nothing and is removed"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}
detailed_placement
estimate_parasitics -placement
repair_clock_nets -max_wire_length 60
detailed_placement
estimate_parasitics -placement
set pin_arrivals [lmap {input iterm} $taps {arrival $iterm}]
set target [expr {[mean $pin_arrivals] + $partition_insertion + $partition_leaf_offset}]
puts [format "Partition clock pins after the spine feed: %s ps, target for spine registers %.1f ps" \
  [join [lmap time $pin_arrivals {format %.1f $time}] ", "] $target]
foreach {input iterm} $taps time $pin_arrivals {
  dict set pin_arrival [[$iterm getInst] getName] $time
}

# SPINE DELAY
# BUFx4s ahead of each spine tree until its 90th percentile leaf is within
# one of the target: the first round counts one at 35 ps, the second at
# the figure measured over all chains.
set chain_delay 35.0
set chained 0
for {set round 0} {$round < 2} {incr round} {
  set arrivals [leaf_arrivals $leaf_drivers]
  set late {}
  dict for {top leaves} $spine_tops {
    set times [lsort -real [lmap leaf $leaves {dict get $arrivals [lindex [dict get $leaf_drivers $leaf] 0]}]]
    dict set late $top [lindex $times [expr {int(0.9 * [llength $times])}]]
  }
  if {$round == 1 && $chained > 0} {
    set shift 0.0
    dict for {top count} $chains {
      set shift [expr {$shift + [dict get $late $top] - [dict get $first_late $top]}]
    }
    set chain_delay [expr {$shift / $chained}]
  }
  set first_late $late
  set chains {}
  set chained 0
  dict for {top time} $late {
    set count [expr {int(($target - $time) / $chain_delay)}]
    puts [format "Spine delay round %d: tree %s, 90th percentile leaf %.1f ps, %d buffers of %.1f ps" \
      $round [[$top getInst] getName] $time $count $chain_delay]
    if {$count > 0} {
      add_pads $top $count $delay_buffer
      dict set chains $top $count
      incr chained $count
    }
  }
}

# The chains slow the edges into the spine trees, so their nets are
# checked again.
split_slow_nets $leaf_drivers 50.0 $trunk_buffer

# LEAF BALANCE
# Leaves at partition ports aim at their own partition registers, the
# others at the target, all with the same early offset.
set targets [port_leaf_targets $leaf_drivers $port_arrival $pin_arrival $partition_leaf_offset]
puts [format "Port leaves: %d of %d, targets %.1f to %.1f ps" [dict size $targets] [dict size $leaf_drivers] \
  [tcl::mathfunc::min {*}[dict values $targets]] [tcl::mathfunc::max {*}[dict values $targets]]]
balance_leaf_targets $leaf_drivers $pad_buffer $targets $target

global_connect
detailed_placement
