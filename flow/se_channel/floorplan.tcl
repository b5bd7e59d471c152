set dbblock [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# OUTLINE
# The core is sized from the scan netlist and the macros at the planned
# utilization, and never shorter than the east edge's pins need at two M4
# tracks a pin. Width is a multiple of the site and M3/M5 pitches, height
# of the row and M4 pitches, so both orientations stay on the top's grid.
set cell_area 0.0
foreach inst [$dbblock getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set signal_ports 0
foreach bterm [$dbblock getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
set pin_track 0.048
set core_height [expr {sqrt($cell_area / $core_utilization * $aspect_ratio)}]
set core_height [expr {max($core_height, 2 * $pin_track * $signal_ports + 1.0)}]
set core_width [snap_up [expr {$core_height / $aspect_ratio}] 0.432]
set core_height [snap_up [expr {$core_width * $aspect_ratio}] 2.16]
if {[llength $core_size] == 2} {
  lassign $core_size core_width core_height
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# REGISTER FILES
# Two rows on the west side, along the north and south edges. Each pair
# faces its pins over one shared channel and the pairs meet back to back:
# MY, channel, R0, MY, channel, R0 and so on from west to east.
set regfiles {}
foreach inst [$dbblock getInsts] {
  if {[[$inst getMaster] getName] eq $regfile_master} {
    lappend regfiles $inst
  }
}
set regfiles [lmap item [lsort -dictionary -index 0 [lmap inst $regfiles {list [$inst getName] $inst}]] {lindex $item 1}]
if {[llength $regfiles] != $regfile_count} {
  error "expected $regfile_count $regfile_master macros, found [llength $regfiles]"
}

set macro_master [[lindex $regfiles 0] getMaster]
set macro_width [microns [$macro_master getWidth]]
set macro_height [microns [$macro_master getHeight]]
set site_width 0.054
set per_row [expr {$regfile_count / 2}]

set slot_x {}
set slot_orient {}
set x 0.0
for {set slot 0} {$slot < $per_row} {incr slot} {
  if {$slot > 0} {
    set step [expr {$slot % 2 ? $macro_width + $macro_channel : $macro_width}]
    set x [snap_up [expr {$x + $step}] $site_width]
  }
  lappend slot_x [expr {$core_margin + $x}]
  lappend slot_orient [expr {$slot % 2 ? "R0" : "MY"}]
}

# Rows sit on multiples of the M4 pitch so that every macro pin meets a track.
set south_y [snap_up $core_margin 0.048]
set north_y [expr {floor(($core_margin + $core_height - $macro_height) / 0.048) * 0.048}]

set index 0
foreach inst $regfiles {
  set slot [expr {$index % $per_row}]
  set row_y [expr {$index < $per_row ? $south_y : $north_y}]
  place_macro -macro_name [$inst getName] -location [list [lindex $slot_x $slot] $row_y] \
    -orientation [lindex $slot_orient $slot] -exact
  $inst setPlacementStatus FIRM
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBox_create $inst $halo $halo $halo $halo
  incr index
}

# REGISTER-FILE TIES
# Tie repair gives every tied macro pin a tie cell of its own, which would
# bring the 64 mask wires of each macro out through its channel. One tie
# cell for each macro and value drives them all as one net instead.
foreach inst $regfiles {
  set kept {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set tie ""
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        set tie [$driver getInst]
      }
    }
    if {$tie eq ""} {
      continue
    }
    set value [[$tie getMaster] getName]
    if {![dict exists $kept $value]} {
      dict set kept $value $net
      continue
    }
    set keeper [dict get $kept $value]
    if {$net eq $keeper} {
      continue
    }
    $iterm disconnect
    $iterm connect $keeper
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
  }
}

# Keep the channels plain, so that their tracks serve the macro pins alone.
foreach row_y [list $south_y $north_y] {
  for {set slot 0} {$slot + 1 < $per_row} {incr slot 2} {
    set channel_x [expr {[lindex $slot_x $slot] + $macro_width}]
    set channel_end [lindex $slot_x [expr {$slot + 1}]]
    create_blockage -region [list $channel_x $row_y $channel_end [expr {$row_y + $macro_height}]]
  }
}

# TAPS
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width [expr {$macro_channel - 1}]

# PINS
# One order from north to south on the east edge: L2 returns at the top,
# control with the clock near the middle, stream heads at the bottom. A
# copy placed MY keeps the same order on its west edge.
set pin_groups {
  ret_valid ret_slot ret_data
  req_valid req_line req_slot req_credit
  cfg_valid cfg_addr cfg_data
  clk rst_n scan_en scan_in scan_out
  sa_valid sa_tag0 sa_tag1 sa_two sa_seq sa_acked
  rd_valid rd_advance
  hd_credit hd_revoke hd_data
}
set pin_order {}
foreach group $pin_groups {
  set bits {}
  foreach bterm [$dbblock getBTerms] {
    set name [$bterm getName]
    if {$name eq $group} {
      lappend bits [list -1 $name]
    } elseif {[regexp "^[string map {[ \\[} $group]\\\[(\[0-9\]+)\\\]\$" $name -> index]} {
      lappend bits [list $index $name]
    }
  }
  if {[llength $bits] == 0} {
    error "no port for pin group $group"
  }
  foreach bit [lsort -integer -decreasing -index 0 $bits] {
    lappend pin_order [lindex $bit 1]
  }
}
if {[llength $pin_order] != $signal_ports} {
  error "pin order holds [llength $pin_order] of $signal_ports signal ports"
}

set pin_pitch [expr {floor(($die_height - 1.0) / [llength $pin_order] / $pin_track) * $pin_track}]
if {$pin_pitch < 2 * $pin_track} {
  error "[llength $pin_order] pins do not fit the east edge at two tracks a pin"
}
set span [expr {$pin_pitch * ([llength $pin_order] - 1)}]
set pin_y [expr {0.012 + round(($die_height / 2 + $span / 2 - 0.012) / $pin_track) * $pin_track}]
foreach name $pin_order {
  place_pin -pin_name $name -layer $pin_layer -location [list [expr {$die_width - 0.120}] $pin_y] \
    -pin_size {0.240 0.024} -force_to_die_boundary
  set pin_y [expr {$pin_y - $pin_pitch}]
}

# POWER GRID
# Rails on M1 and M2, straps on M5, which also carries the supply pins.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The 5.4 um straps are offset to keep about 0.2 um clear of the register-file pairs below.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.242

# Register-file straps
# IR analysis draws each register file's current at the middle of its eleven
# M4 supply stripes, which are only 0.096 um high. A pair of straps centred on
# every macro takes it up through two bar vias a stripe, with no run along M4.
# The straps run the core's full height, because a strap over a macro alone
# would be an island, which the grid check rejects. They are 0.312 um wide,
# the widest that keep about 0.2 um from the 5.4 um straps, because the top
# feeds each register file only through its stacks on these straps.
set regfile_strap 0.312
set regfile_gap 0.072
set column_pitch [expr {[lindex $slot_x 2] - [lindex $slot_x 0]}]
foreach slot {0 1} {
  set centre [expr {[lindex $slot_x $slot] + $macro_width / 2 - $core_margin}]
  add_pdn_stripe -grid core -layer M5 -width $regfile_strap -spacing $regfile_gap -pitch $column_pitch \
    -offset [expr {$centre - ($regfile_strap + $regfile_gap) / 2}] -number_of_straps [expr {$per_row / 2}]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

define_pdn_grid -name regfile -voltage_domains CORE -macro -cells $regfile_master \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid regfile -layers {M4 M5}

pdngen

# M4 bars under the register-file straps
# Each bar via leaves an M4 pad as wide as its strap (0.312 um) and as high
# as the macro's supply stripe (0.096 um). The deck forbids an M4 shape
# narrower than 0.481 um whose vertical width is an even multiple of the
# 24 nm minimum (M4.W.3). A bar across the whole strap pair (0.696 um) on each
# stripe, inside the stripe and on its net, makes the pad wide enough. The
# bar passes under the other net's strap with no cut.
set strap_dbu [expr {round($regfile_strap * $dbu)}]
set m4 [[ord::get_db_tech] findLayer M4]
set straps {}
foreach name {VDD VSS} {
  foreach swire [[$dbblock findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box xMax] - [$box xMin] == $strap_dbu} {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set bars 0
foreach inst [$dbblock getInsts] {
  if {[[$inst getMaster] getName] ne $regfile_master} continue
  set bbox [$inst getBBox]
  set pair {}
  foreach strap $straps {
    lassign $strap x_min x_max
    if {$x_min >= [$bbox xMin] && $x_max <= [$bbox xMax]} {
      lappend pair $x_min $x_max
    }
  }
  set pair [lsort -integer -unique $pair]
  if {[llength $pair] != 4} {
    error "[$inst getName]: [expr {[llength $pair] / 2}] register-file straps over it, expected a pair"
  }
  set bar_min [lindex $pair 0]
  set bar_max [lindex $pair end]
  set inst_bars 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} continue
    set swire [lindex [$net getSWires] 0]
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer box
      if {[$layer getName] ne "M4"} continue
      if {[$box xMin] > $bar_min || [$box xMax] < $bar_max} {
        error "[$inst getName] [[$iterm getMTerm] getName]: stripe does not span the strap pair"
      }
      odb::dbSBox_create $swire $m4 $bar_min [$box yMin] $bar_max [$box yMax] STRIPE
      incr inst_bars
    }
  }
  if {$inst_bars == 0} {
    error "M4 bars: none on [$inst getName]"
  }
  incr bars $inst_bars
}
puts "M4 bars under register-file strap pairs: $bars"

# Supply pins in pieces
# IR analysis at the top draws a hardened block's current at the middle of
# each of its pin shapes. A strap that is one 140 um pin therefore takes its
# share of 126 mA at the partition's centre line and carries it along 0.12 um
# of M5 to the nearest M8 crossing. Each strap's pin is cut into pieces of up
# to 5.4 um instead, each centred where an M8 strap of its net crosses at
# the top, so the current enters at the crossings. The top's M8 straps repeat
# every 5.4 um, and both partition rows sit at the same phase of that pitch
# (VDD at 4.7 um and VSS at 2.0 um above the partition's lower edge).
set mesh_pitch 5.4
set mesh_phase {VDD 4.7 VSS 2.0}
foreach {name phase} $mesh_phase {
  set bterm [$dbblock findBTerm $name]
  set straps {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $bpin
  }
  foreach strap $straps {
    lassign $strap layer x_min y_min x_max y_max
    for {set y [expr {round($phase * $dbu)}]} {$y < $y_max} {incr y [expr {round($mesh_pitch * $dbu)}]} {
      set half [expr {min(round($mesh_pitch / 2 * $dbu), $y - $y_min, $y_max - $y)}]
      if {$half < round(0.4 * $dbu)} {
        continue
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer $x_min [expr {$y - $half}] $x_max [expr {$y + $half}]
      $bpin setPlacementStatus FIRM
    }
  }
}
