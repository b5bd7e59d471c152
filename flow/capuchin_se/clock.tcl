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
# with a stop midway between the two rows of partition clock pins and one
# in the north bar. A trunk buffer drives only the next one and a second
# BUFx24 beside it, which serves the stop's trees, so that the trunk's
# nets stay short of the slew limit without splitting.
set rows [lsort -unique -integer [lmap iterm $partition_pins {lindex [pin_xy $iterm] 1}]]
set branch_y [expr {([lindex $rows 0] + [lindex $rows end]) / 2}]
set north_row [expr {[[$dbblock getCoreArea] yMax] - 5 * $dbu}]
set stops {}
set last_y [lindex [$clock_root getLocation] 1]
foreach row [list $branch_y $north_row] {
  set count [expr {int(ceil(double($row - $last_y) / (80 * $dbu)))}]
  for {set index 1} {$index <= $count} {incr index} {
    lappend stops [expr {$last_y + ($row - $last_y) * $index / $count}]
  }
  set last_y $row
}
set trunk_net [output_net $clock_root]
set trunk_at {}
foreach y $stops {
  set index [dict size $trunk_at]
  set buffer [new_buffer $trunk_buffer clock_trunk_$index $trunk_x $y $trunk_net]
  set trunk_net [output_net $buffer]
  if {$y == $branch_y} {
    set branch_net $trunk_net
  }
  set local [new_buffer $trunk_buffer clock_stop_$index [expr {$trunk_x + 2 * $dbu}] $y $trunk_net]
  dict set trunk_at $y $local
}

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
foreach row $rows {
  set net [output_net $branch]
  for {set index 1} {$index <= $steps} {incr index} {
    set y [expr {$branch_y + ($row - $branch_y) * $index / $steps}]
    set net [output_net [new_buffer $trunk_buffer clock_row_[dict size $row_net]_$index $trunk_x $y $net]]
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

# SPINE TREES
# Each spine leaf driver joins the trunk stop nearest to it, and each stop
# gets a tree of its own, eight leaves to a BUFx12, eight of those to a
# BUFx16f and four upwards to a BUFx24, down to one buffer. That buffer
# is fed from its stop through a chain of BUFx4s, sized below, since the
# spine registers must wait for the partitions' own insertion delay and
# the offset of setup.tcl.
set stop_loads {}
dict for {leaf entry} $leaf_drivers {
  set input [lindex $entry 0]
  lassign [pin_xy $input] x y
  set nearest [lindex $stops 0]
  foreach stop $stops {
    if {abs($stop - $y) < abs($nearest - $y)} {
      set nearest $stop
    }
  }
  dict lappend stop_loads $nearest $input
}
set spine_tops {}
dict for {stop loads} $stop_loads {
  set top [build_tree $loads $clock_net [list [list 8 $leaf_buffer 40.0] [list 8 BUFx16f_ASAP7_75t_R 80.0] [list 4 BUFx24_ASAP7_75t_R 100.0]] 1 clock_spine_[dict size $spine_tops]]
  move_loads $top [output_net [dict get $trunk_at $stop]]
  dict set spine_tops $top [lmap input $loads {$input getInst}]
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
