set dbblock [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# OUTLINE
# An I-shaped spine between four partitions: the spine runs the full
# height, with bars across the north and south edges and a repeater channel
# between the partition rows. Sizes snap up to the row and M4 pitches in y
# and to the site and M5 pitches in x, so that the partitions' pins meet
# the tracks in both orientations.
set partitions {}
foreach inst [$dbblock getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partitions $inst
  }
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
if {[llength $partitions] != 4} {
  error "expected 4 $partition_master partitions, found [llength $partitions]"
}
set partition_width [microns [[[lindex $partitions 0] getMaster] getWidth]]
set partition_height [microns [[[lindex $partitions 0] getMaster] getHeight]]

set spine [snap_up $spine_width 0.432]
set north [snap_up $north_bar 2.16]
set south [snap_up $south_bar 2.16]
set middle [snap_up $mid_channel 2.16]
set core_width [expr {2 * $partition_width + $spine}]
set core_height [expr {$south + 2 * $partition_height + $middle + $north}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# PARTITIONS
# By name: stream 0 north-west, 1 north-east, 2 south-west, 3 south-east.
# West copies R0 and east copies MY, so every pin edge faces the spine.
set west_x $core_margin
set east_x [expr {$core_margin + $partition_width + $spine}]
set south_y [expr {$core_margin + $south}]
set north_y [expr {$south_y + $partition_height + $middle}]
foreach inst $partitions location [list [list $west_x $north_y] [list $east_x $north_y] [list $west_x $south_y] [list $east_x $south_y]] \
        orient {R0 MY R0 MY} {
  place_macro -macro_name [$inst getName] -location $location -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# TAPS
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Bits of a bus, highest first
proc bus_bits {patterns} {
  set bits {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {$name eq $pattern} {
        lappend found [list -1 $name]
      } elseif {[string match "$pattern\\\[*\\\]" $name]} {
        regexp {\[([0-9]+)\]$} $name -> index
        lappend found [list $index $name]
      }
    }
    if {[llength $found] == 0} {
      error "no port $pattern"
    }
    foreach bit [lsort -integer -decreasing -index 0 $found] {
      lappend bits [lindex $bit 1]
    }
  }
  return $bits
}

# Spread pins evenly from x_start to x_end on the tracks of a vertical layer
set placed_pins {}
proc place_pin_row {names edge layer x_start x_end} {
  global die_height placed_pins
  set offsets {M5 {0.012 0.048 0.024} M7 {0.016 0.064 0.032}}
  lassign [dict get $offsets $layer] offset pitch width
  set step [expr {($x_end - $x_start) / [llength $names]}]
  if {$step < 2 * $pitch} {
    error "[llength $names] pins do not fit $x_start to $x_end on $layer"
  }
  set y [expr {$edge eq "north" ? $die_height - 0.12 : 0.12}]
  set x [expr {$x_start + $step / 2}]
  foreach name $names {
    set track [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
    place_pin -pin_name $name -layer $layer -location [list $track $y] -pin_size [list $width 0.24] \
      -force_to_die_boundary
    lappend placed_pins $name
    set x [expr {$x + $step}]
  }
}

set west_column [list $west_x [expr {$west_x + $partition_width}]]
set east_column [list $east_x [expr {$east_x + $partition_width}]]
set spine_span [list [expr {$west_x + $partition_width}] $east_x]

# The fill bus runs straight down on M7, half over each column, so each
# output leaves right below its input.
set fill_in [bus_bits {pt_in_valid pt_in_data}]
set fill_out [bus_bits {pt_out_valid pt_out_data}]
set fill_west [expr {([llength $fill_in] + 1) / 2}]
place_pin_row [lrange $fill_in 0 $fill_west-1] north M7 {*}$west_column
place_pin_row [lrange $fill_in $fill_west end] north M7 {*}$east_column
place_pin_row [lrange $fill_out 0 $fill_west-1] south M7 {*}$west_column
place_pin_row [lrange $fill_out $fill_west end] south M7 {*}$east_column

# L2 over the spine, where its return runs down.
place_pin_row [bus_bits {l2_ret_valid l2_ret_tag l2_ret_data l2_req_valid l2_req_line l2_req_tag l2_req_credit}] \
  north M7 {*}$spine_span

# Operand bits alternate between the two ports along the whole south edge,
# next to their crossbar slices.
set operands {}
foreach bit0 [bus_bits op0_data] bit1 [bus_bits op1_data] {
  lappend operands $bit0 $bit1
}
place_pin_row $operands south M5 $core_margin [expr {$die_width - $core_margin}]

# Core-side control on M7 in the middle of the spine, with clk between its
# two halves at the middle of the south edge.
set control [bus_bits {dsc_valid dsc_data dsc_ready dsc_error op0_req_valid op0_req_stream op0_req_advance
  op1_req_valid op1_req_stream op1_req_advance op_credit op_revoke st_push st_valid st_addr st_ready st_ack
  rst_n scan_en scan_in scan_out}]
set half [expr {[llength $control] / 2}]
set control [concat [lrange $control 0 $half-1] clk [lrange $control $half end]]
set control_step 0.256
set control_span [expr {$control_step * [llength $control]}]
set control_start [expr {$die_width / 2 - $control_step * ($half + 0.5)}]
place_pin_row $control south M7 $control_start [expr {$control_start + $control_span}]

set signal_ports 0
foreach bterm [$dbblock getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
if {[llength [lsort -unique $placed_pins]] != $signal_ports} {
  error "placed [llength [lsort -unique $placed_pins]] of $signal_ports signal ports"
}

# POWER GRID
# Rails on M1 and M2 and straps on M5 in the spine and bars, and a mesh of
# M8 and M9 over the whole die. Stacked vias join M5 to M8 in the spine and
# over the partitions' M5 supply pins. M6 and M7 carry no straps.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
# The register-file rows draw most of a partition's current at the die's
# corners and along the mid channel, so both meshes are dense. M8 and M9
# have a 2 um maximum width and need 1 um between straps this long. M8 takes
# 1.7 um straps every 5.4 um per net, half the partitions' old pin pitch, so
# that both partition rows stay a whole number of pitches apart and their pin
# pieces stay under a strap of their net. M9 takes 2.0 um straps every 6.0 um
# per net, so every 16 um pad lands on two or three straps of its net.
add_pdn_stripe -grid core -layer M8 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# An M6 landing may be at most 0.64 um high, so V5 and V6 are single cuts,
# each with its own M6 pad. V5 needs 11 nm of M6 on every side, which makes a
# pad 54 nm square. The partitions' 0.312 um register-file straps take three
# columns of cuts, and pads side by side must stand 40 nm apart (M6.S.2), so
# the cuts repeat every 0.096 um, which leaves 42 nm between pads. The kit's
# VIA78 array takes V7 because its M7 pad reaches 11 nm past the end cuts,
# where the generated M8_M7 via leaves them flush.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -split_cuts {M6 0.096} \
  -dont_use_vias M8_M7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

define_pdn_grid -name partition -voltage_domains CORE -macro -cells $partition_master \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid partition -layers {M5 M8} -cut_pitch {0.078 0.078} -split_cuts {M6 0.096} \
  -dont_use_vias M8_M7

pdngen

# PIN PIECES UNDER THE MESH
# Each partition's supply pin pieces are centred on the crossings of the
# M8 straps of their net, at a phase that the partition assumes. A row that
# is not a whole number of mesh pitches from that phase would leave pieces
# in the gaps, so the floorplan stops.
set m8_centres {}
foreach name {VDD VSS} {
  foreach swire [[$dbblock findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
        dict lappend m8_centres $name [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
}
set pieces 0
set off_phase 0
foreach inst [$dbblock getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} continue
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer box
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      set nearest inf
      foreach strap [dict get $m8_centres [$net getName]] {
        set nearest [expr {min($nearest, abs($strap - $centre))}]
      }
      incr pieces
      if {$nearest > 0.1 * $dbu} {
        incr off_phase
        puts [format "%s %s piece at y %.3f: %.3f um from the nearest M8 strap of its net" [$inst getName] \
          [$net getName] [expr {double($centre) / $dbu}] [expr {double($nearest) / $dbu}]]
      }
    }
  }
}
if {$pieces == 0 || $off_phase > 0} {
  error "partition supply pin pieces: $off_phase of $pieces off the M8 mesh"
}
puts "partition supply pin pieces: $pieces, each under an M8 strap of its net"

# EDGE STRIPS
# Between the die edge and each partition's obstruction lies a strip about
# 3 um wide with free M2 to M5 tracks and no rows. The router ran the
# outer bits of the fill bus down it on M3 for 145 um, about 4.5 kOhm
# with no place for a repeater, and their slew ended 38% over the limit
# (release run). The strips are closed to M2-M5, so those nets cross the
# partitions on M7 as planned.
set partition_master_db [[lindex $partitions 0] getMaster]
set inner_edge inf
foreach obstruction [$partition_master_db getObstructions] {
  if {[[$obstruction getTechLayer] getName] eq "M3"} {
    set inner_edge [expr {min($inner_edge, [$obstruction xMin])}]
  }
}
if {$inner_edge == inf} {
  error "$partition_master has no M3 obstruction"
}
set die_width_dbu [[$dbblock getDieArea] xMax]
set strips 0
foreach inst $partitions {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set strip [list 0 [expr {[$box xMin] + $inner_edge}]]
  } else {
    set strip [list [expr {[$box xMax] - $inner_edge}] $die_width_dbu]
  }
  foreach layer {M2 M3 M4 M5} {
    odb::dbObstruction_create $dbblock [[ord::get_db_tech] findLayer $layer] \
      [lindex $strip 0] [$box yMin] [lindex $strip 1] [$box yMax]
    incr strips
  }
}
puts [format "edge strips closed to M2-M5: %d obstructions, %.2f um wide" $strips \
  [expr {double([[[lindex $partitions 0] getBBox] xMin] + $inner_edge) / $dbu}]]
