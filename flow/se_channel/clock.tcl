source flow/lib/clock_tree.tcl

set leaf_buffer BUFx12_ASAP7_75t_R
set root_buffer BUFx24_ASAP7_75t_R
set free_leaf_buffer BUFx6f_ASAP7_75t_R
set gate_master ICGx5_ASAP7_75t_R
set pad_buffer BUFx2_ASAP7_75t_R
set dbu [$dbblock getDbUnitsPerMicron]
set clock_net [[$dbblock findBTerm clk] getNet]

# REGISTER FILES OFF THE NET
# Register-file clock pins are taken off clk here and get leaf buffers of
# their own below.
set macro_clock_pins {}
foreach inst [$dbblock getInsts] {
  if {[[$inst getMaster] getName] ne $regfile_master} {
    continue
  }
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    lappend macro_clock_pins $iterm
    $iterm disconnect
  }
}

# LEAF DRIVERS
# Gates are cloned for every 16 registers within 24 um, free-running
# registers get a BUFx6f for as many, and each register-file clock pin
# (25 fF) a BUFx12 of its own.
set leaf_drivers [make_leaf_drivers $clock_net $gate_master $free_leaf_buffer 16 24.0]
foreach iterm $macro_clock_pins {
  set inst [$iterm getInst]
  set name "clock_leaf_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]_[[$iterm getMTerm] getName]"
  set leaf [new_buffer $leaf_buffer $name {*}[pin_xy $iterm] $clock_net]
  $iterm connect [output_net $leaf]
  dict set leaf_drivers $leaf [list [$leaf findITerm A] [list $iterm]]
}

# CLOCK ROOT
# A BUFx24 right at the clock pin, so that the port's driver sees one
# short load and the tree below starts from a sharp edge.
set pin_box [[lindex [[$dbblock findBTerm clk] getBPins] 0] getBBox]
set root_location [list [expr {[$pin_box xMin] - 2 * $dbu}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set clock_root [new_buffer $root_buffer clock_root {*}$root_location $clock_net]
set tap_net [output_net $clock_root]

# TREE
# Eight leaf drivers to a BUFx12, those eight to a BUFx16f, and upwards
# four to a BUFx24, until the root drives four. The fanouts keep each net
# near 30 fF, so about 45 ps of slew at SS.
set leaf_inputs [lmap leaf [dict keys $leaf_drivers] {lindex [dict get $leaf_drivers $leaf] 0}]
move_loads $leaf_inputs $tap_net
build_tree $leaf_inputs $tap_net [list [list 8 $leaf_buffer] [list 8 BUFx16f_ASAP7_75t_R] [list 4 BUFx24_ASAP7_75t_R]] 4 clock_tree
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
map_clock_pins

# SLEW AND BALANCE
# Tree nets are split above 50 ps at SS, short of the 60 ps of the
# constraints, since routing adds some. The splits are BUFx24s: the root's
# net is the one that needs a split, and a BUFx12 there gave up to 79 ps
# at the four buffers below it once routed.
split_slow_nets $leaf_drivers 50.0 $root_buffer
balance_leaves $leaf_drivers $pad_buffer

global_connect
detailed_placement
