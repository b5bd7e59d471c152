source flow/lib/load.tcl
set corner $::env(CORNER)
set stage $::env(PARTITION_VIEW)

# One corner a session, so that each view keeps its own clock-to-output.
read_views
read_libraries $corner
read_db $build/$stage.odb
set_wire_parasitics

# PARASITICS
# Timing reads extracted parasitics only from a SPEF: without the read,
# the views carried no wires at all, and the partition's clock tree path
# read about 110 ps short of its routed figure.
if {$stage in {droute eco finish}} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/abstract_$corner.spef
  read_spef $build/abstract_$corner.spef
} else {
  estimate_parasitics -placement
}

# CONSTRAINTS
# The views are written without set_driving_cell, which would otherwise
# count the clock port's driver into every arc. Port delays count from the
# built tree, once there is one.
if {$stage ni {floorplan place}} {
  set ::clock_tree_built 1
}
read_constraints $sdc_file set_driving_cell
if {$stage ni {floorplan place}} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# PORT REGISTERS
# For every signal port, the registers within eight cells of logic: those
# that an input reaches and those that drive an output. The clock and the
# scan enable are left out. The scan ports stay in, since the top's tree
# aims at the registers on both sides of a chain's crossing too.
source flow/lib/clock_tree.tcl
source flow/lib/clock_ports.tcl
set dbblock [ord::get_db_block]
set port_cones {}
foreach bterm [$dbblock getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  if {[$bterm getName] in {clk scan_en}} continue
  set cone {}
  foreach iterm [cone_ends $net [expr {[$bterm getIoType] eq "INPUT"}] 8] {
    if {[is_register [$iterm getInst]]} {
      dict set cone [[$iterm getInst] getName] [$iterm getInst]
    }
  }
  if {[dict size $cone] > 0} {
    dict set port_cones [$bterm getName] [dict values $cone]
  }
}

# VIEWS
write_timing_model -library_name ${design}_$corner -cell_name $design $build/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
}

# REGISTER CLOCK ARRIVAL
# Late arrival from the clock pin, over every register and over the port
# registers alone: those that capture an input or launch an output. The
# top's tree and ECO balance its registers to these figures, so they are
# written only from a routed view with a built tree. SS writes the file and
# the other corners add their lines, since the top's ECO aims each leaf at
# SS and FF at once: balanced at SS alone, its registers sat up to 44 ps
# from the partition registers at FF (top-branch sign-off).
if {$stage in {droute eco finish}} {
  proc clock_arrival {pin} {
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time] || abs($time) > 1e6} {
      error "no clock arrival at [get_full_name $pin]"
    }
    return $time
  }
  set all_times [lmap pin [all_registers -clock_pins] {clock_arrival $pin}]
  set arrival {}
  dict for {port cone} $port_cones {
    foreach inst $cone {
      if {![dict exists $arrival [$inst getName]]} {
        dict set arrival [$inst getName] [clock_arrival [lindex [get_pins "[$inst getName]/CLK"] 0]]
      }
    }
  }
  proc summary {label times} {
    if {[llength $times] == 0} {
      error "$label: no registers"
    }
    return [format "%s mean %.1f min %.1f max %.1f pins %d" $label [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
  }
  set port_label [expr {$corner eq "SS" ? "port" : "port_$corner"}]
  set port_lines {}
  dict for {port cone} $port_cones {
    set times [lmap inst $cone {dict get $arrival [$inst getName]}]
    lappend port_lines [format "%s %s mean %.1f registers %d" $port_label $port [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]]
  }
  set lines [list [summary register_clock_arrival_$corner $all_times] \
    [summary port_register_clock_arrival_$corner [dict values $arrival]] {*}$port_lines]
} elseif {$corner eq "SS"} {
  set lines [list "no register clock arrival: the view is taken from $stage, before routing"]
} else {
  set lines {}
}

# A corner after SS appends to the file that SS wrote in this run, so a
# file without SS figures, or with this corner's already, is stale.
set insertion_file $build/${design}_insertion.txt
if {$corner eq "SS"} {
  set out [open $insertion_file w]
} else {
  set channel [open $insertion_file]
  set text [read $channel]
  close $channel
  if {[llength $lines] > 0 && (![regexp -line {^register_clock_arrival_SS } $text] || [regexp -line "^register_clock_arrival_$corner " $text])} {
    error "$insertion_file was not written by this run's SS view"
  }
  set out [open $insertion_file a]
}
if {[llength $lines] > 0} {
  puts $out [join $lines "\n"]
}
close $out
