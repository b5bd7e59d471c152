source flow/lib/platform.tcl

set script [info script]
set step [expr {[info exists ::env(IR_STEP)] ? $::env(IR_STEP) : "levels"}]
set partition $::env(CHECK_PARTITION)
set top $::env(CHECK_TOP)
set signoff $::env(CHECK_OUT)
set work $::env(CHECK_WORK)
set threads $::env(NUM_THREADS)
set feed_mode [expr {[info exists ::env(IR_FEED)] ? $::env(IR_FEED) : "crossings"}]
suppress_message STA 1212

# Power and IR drop are taken at TT.
set supply 0.7

# Sheet resistance (ohm per square) and cut resistance (ohm per cut) that
# sign-off's IR analysis gives each layer
set resistance {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
}

set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc finish {} {
  if {$::failures > 0} {
    puts "ir_levels: $::failures failures"
    exit 1
  }
  exit 0
}

# SHARED STEPS
# Tab-separated name and value on each line
proc read_table {file} {
  set table {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] name value
    dict set table $name $value
  }
  close $channel
  return $table
}

proc read_file {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# Resistances, rail voltages and instance power as sign-off sets them.
# Returns the power given to the instances.
proc prepare_grid {power_files} {
  global resistance supply
  set dbblock [ord::get_db_block]
  dict for {layer ohms} $resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  foreach net [$dbblock getNets] {
    switch [$net getSigType] {
      POWER {set_pdnsim_net_voltage -net [$net getName] -voltage $supply}
      GROUND {set_pdnsim_net_voltage -net [$net getName] -voltage 0}
    }
  }
  set watts {}
  foreach file $power_files {
    set watts [dict merge $watts [read_table $file]]
  }
  set total 0.0
  foreach inst [$dbblock getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $watts $name]} {
      psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
      set total [expr {$total + [dict get $watts $name]}]
      dict unset watts $name
    }
  }
  if {[dict size $watts] > 0} {
    error "[dict size $watts] powered instances are not in the database, such as [lindex [dict keys $watts] 0]"
  }
  return $total
}

# The solver feeds a net over all of its pins, so the pins become plain
# wires and the feed boxes (layer and corners) the only pin.
proc feed_net {net boxes} {
  set tech [ord::get_db_tech]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $bpin
    }
  }
  set bterm [lindex [$net getBTerms] 0]
  if {$bterm eq ""} {
    set bterm [odb::dbBTerm_create $net [$net getName]]
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach box $boxes {
    odb::dbBox_create $bpin [$tech findLayer [lindex $box 0]] {*}[lrange $box 1 4]
  }
  $bpin setPlacementStatus FIRM
}

# Drop at every instance terminal of the voltage file: name, drop, x, y
proc read_drops {voltages net} {
  global supply
  if {![file readable $voltages]} {
    error "analyze_power_grid wrote no $voltages"
  }
  set ground [expr {[$net getSigType] eq "GROUND"}]
  set drops {}
  set channel [open $voltages]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] inst terminal layer x y volts
    lappend drops [list [string map {\\ {}} $inst] [expr {$ground ? $volts : $supply - $volts}] $x $y]
  }
  close $channel
  if {[llength $drops] == 0} {
    error "$voltages holds no terminal"
  }
  return $drops
}

# POWER SESSION
# Instance power of one level at TT from the workload's activity, with the
# fixed power of each macro named under [power.macro_mw] added. Hardened
# blocks are left out.
if {$step eq "power"} {
  set level $::env(IR_LEVEL)

  set macro_mw {}
  set configs [list signoff/$level.toml]
  if {[regexp {(?n)^include\s*=\s*(.*)$} [read_file signoff/$level.toml] -> included]} {
    foreach {quoted name} [regexp -all -inline {"([^"]*)"} $included] {
      lappend configs $name
    }
  }
  foreach config $configs {
    set table ""
    foreach line [split [read_file $config] \n] {
      if {[regexp {^\s*\[([^\]]+)\]} $line -> table]} {
        continue
      }
      if {$table eq "power.macro_mw" && [regexp {^\s*(\S+)\s*=\s*([0-9.eE+-]+)} $line -> macro value]} {
        if {[dict exists $macro_mw $macro] && [dict get $macro_mw $macro] != $value} {
          error "$config gives $macro $value mW, another file [dict get $macro_mw $macro] mW"
        }
        dict set macro_mw $macro $value
      }
    }
  }

  set libs [cell_liberty TT]
  dict for {name views} $regfile_views {
    lappend libs [lindex $views 1]
  }
  foreach lib $libs {
    read_liberty $lib
  }
  read_db $::env(IR_DB)
  read_spef $signoff/$level/parasitics/TT.spef
  read_sdc constraints/$level.func.sdc
  namespace eval ::so {}
  source $signoff/$level/activity/activity.tcl

  set total 0.0
  set table [open $work/power_$level.tsv w]
  foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    if {$cell eq $partition} continue
    set watts [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
    if {[dict exists $macro_mw $cell]} {
      set watts [expr {$watts + [dict get $macro_mw $cell] * 1e-3}]
    }
    puts $table "[string map {\\ {}} [get_full_name $inst]]\t$watts"
    set total [expr {$total + $watts}]
  }
  close $table
  puts [format "ir_levels power %s %.4f mW" $level [expr {$total * 1e3}]]
  exit 0
}

# PARTITION SESSION
# One net of the partition fed only on the boxes of IR_FEED, or on its
# whole supply pins for the feed "pins", as the partition's own sign-off
# feeds it. With boxes, the current that enters each box is written too.
if {$step eq "partition"} {
  read_db $::env(CHECK_PARTITION_DB)
  set dbblock [ord::get_db_block]
  set total [prepare_grid [list $work/power_$partition.tsv]]

  set net_name $::env(IR_NET)
  set net [$dbblock findNet $net_name]
  set pins {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {$::env(IR_FEED) eq "pins"} {
    set feed $pins
  } else {
    set feed {}
    foreach line [split [string trim [read_file $::env(IR_FEED)]] \n] {
      lassign $line layer x_min y_min x_max y_max
      set on_pin 0
      foreach pin $pins {
        if {$layer eq [lindex $pin 0] && $x_min >= [lindex $pin 1] && $y_min >= [lindex $pin 2]
            && $x_max <= [lindex $pin 3] && $y_max <= [lindex $pin 4]} {
          set on_pin 1
          break
        }
      }
      if {!$on_pin} {
        error "feed box $line lies on no $net_name pin of $partition"
      }
      lappend feed $line
    }
  }
  if {[llength $feed] == 0} {
    error "no feed box for $net_name"
  }
  feed_net $net $feed

  set name $::env(IR_NAME)
  file delete $work/$name.voltage.csv $work/$name.current.csv
  if {$::env(IR_FEED) eq "pins"} {
    analyze_power_grid -net $net_name -voltage_file $work/$name.voltage.csv
  } else {
    analyze_power_grid -net $net_name -voltage_file $work/$name.voltage.csv -enable_em \
      -em_outfile $work/$name.current.csv
  }

  set worst {"" -1.0}
  foreach row [read_drops $work/$name.voltage.csv $net] {
    if {[lindex $row 1] > [lindex $worst 1]} {
      set worst $row
    }
  }
  lassign $worst where drop x y

  # Feed current: every segment between a node inside a feed box and one
  # outside it, found by the box's columns of nodes
  if {$::env(IR_FEED) ne "pins"} {
    set dbu [$dbblock getDefUnits]
    set column {}
    set index 0
    foreach box $feed {
      lassign $box layer x_min y_min x_max y_max
      for {set column_x $x_min} {$column_x <= $x_max} {incr column_x} {
        dict lappend column $layer,$column_x $index
      }
      incr index
    }
    proc inside {layer x y} {
      upvar column column feed feed dbu dbu
      set x [expr {round($x * $dbu)}]
      set y [expr {round($y * $dbu)}]
      if {![dict exists $column $layer,$x]} {
        return -1
      }
      foreach index [dict get $column $layer,$x] {
        lassign [lindex $feed $index] layer x_min y_min x_max y_max
        if {$y >= $y_min && $y <= $y_max} {
          return $index
        }
      }
      return -1
    }
    set currents [lrepeat [llength $feed] 0.0]
    set channel [open $work/$name.current.csv]
    gets $channel
    while {[gets $channel line] >= 0} {
      lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 current
      set box0 [inside $layer0 $x0 $y0]
      set box1 [inside $layer1 $x1 $y1]
      if {$box0 == $box1} continue
      foreach box [list $box0 $box1] {
        if {$box >= 0} {
          lset currents $box [expr {[lindex $currents $box] + abs($current)}]
        }
      }
    }
    close $channel
    set table [open $work/$name.feed.tsv w]
    set fed 0.0
    foreach box $feed current $currents {
      puts $table "$box\t$current"
      set fed [expr {$fed + $current}]
    }
    close $table
    if {abs($fed * $supply - $total) > 0.01 * $total} {
      error [format "feed boxes carry %.3f mA, the instances draw %.3f mA" [expr {$fed * 1e3}] [expr {$total / $supply * 1e3}]]
    }
  }

  puts [format "ir_levels partition %s %.4f mV at %s (%s, %s), %d feed boxes, %.4f mW" $net_name [expr {$drop * 1e3}] \
    $where $x $y [llength $feed] [expr {$total * 1e3}]]
  exit 0
}

# SINKS SESSION
# A copy of the top in which each partition draws its current at its
# crossings, each at the share that the partition's analysis gives it,
# through a sink instance on the crossing. The partition's own supply pins
# are disconnected, because the solver ties all pin shapes of one
# instance's pin together, as if the partition's grid had no resistance.
if {$step eq "sinks"} {
  read_db $::env(CHECK_TOP_DB)
  set db [ord::get_db]
  set dbblock [ord::get_db_block]
  set tech [ord::get_db_tech]
  set library [odb::dbLib_create $db ir_sinks $tech]
  set masters {}
  set powers [open $work/sinks_power.tsv w]
  set owners [open $work/sinks_owner.tsv w]
  foreach {inst_name net_name feed_file} $::env(IR_SINKS) {
    set inst [$dbblock findInst $inst_name]
    set net [$dbblock findNet $net_name]
    lassign [$inst getOrigin] origin_x origin_y
    set orient [$inst getOrient]
    [$inst findITerm $net_name] disconnect
    set count 0
    foreach line [split [string trim [read_file $feed_file]] \n] {
      lassign [split $line \t] box current
      lassign $box layer x_min y_min x_max y_max
      set width [expr {$x_max - $x_min}]
      set height [expr {$y_max - $y_min}]
      set key "$net_name $layer $width $height"
      if {![dict exists $masters $key]} {
        set master [odb::dbMaster_create $library ir_sink_[dict size $masters]]
        $master setWidth $width
        $master setHeight $height
        $master setType CORE
        set mterm [odb::dbMTerm_create $master $net_name INOUT [$net getSigType]]
        odb::dbBox_create [odb::dbMPin_create $mterm] [$tech findLayer $layer] 0 0 $width $height
        $master setFrozen
        dict set masters $key $master
      }
      switch $orient {
        R0 {set corner [list [expr {$origin_x + $x_min}] [expr {$origin_y + $y_min}]]}
        MY {set corner [list [expr {$origin_x - $x_max}] [expr {$origin_y + $y_min}]]}
        MX {set corner [list [expr {$origin_x + $x_min}] [expr {$origin_y - $y_max}]]}
        R180 {set corner [list [expr {$origin_x - $x_max}] [expr {$origin_y - $y_max}]]}
        default {error "$inst_name is placed $orient"}
      }
      set sink_name ${inst_name}_${net_name}_sink_$count
      set sink [odb::dbInst_create $dbblock [dict get $masters $key] $sink_name]
      $sink setOrigin {*}$corner
      $sink setPlacementStatus FIRM
      [$sink findITerm $net_name] connect $net
      # The solver draws power / supply from an instance on either rail.
      puts $powers "$sink_name\t[expr {$current * $supply}]"
      puts $owners "$sink_name\t$inst_name"
      incr count
    }
    puts "ir_levels sinks $inst_name $net_name $count"
  }
  close $powers
  close $owners
  # The timing network learns of new masters only when a database is read.
  write_db $work/top_sinks.odb
  exit 0
}

# TOP SESSION
# One net of the top fed at the assumed bump points, each a square as wide
# as the M9 strap under it. Prints each partition's worst drop.
if {$step eq "top"} {
  read_db $::env(IR_DB)
  set dbblock [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$dbblock getDefUnits]
  prepare_grid $::env(IR_POWER)

  set net_name $::env(IR_NET)
  set net [$dbblock findNet $net_name]
  set sources [read_file signoff/$top.sources.toml]
  if {![regexp "(?n)^sources\\.$net_name\\s*=\\s*(.*)$" $sources -> points]} {
    error "signoff/$top.sources.toml gives no sources.$net_name"
  }
  set feed {}
  foreach {point layer x y} [regexp -all -inline {\["(\w+)",\s*([0-9.]+),\s*([0-9.]+)\]} $points] {
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set square ""
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          set half [expr {min([$box xMax] - [$box xMin], [$box yMax] - [$box yMin]) / 2}]
          set square [list $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
        }
      }
    }
    if {$square eq ""} {
      error "feed point $layer $x $y lies on no strap of $net_name"
    }
    lappend feed $square
  }
  if {[llength $feed] == 0} {
    error "no feed point for $net_name"
  }
  feed_net $net $feed

  set name $::env(IR_NAME)
  file delete $work/$name.voltage.csv
  analyze_power_grid -net $net_name -voltage_file $work/$name.voltage.csv

  set owner {}
  if {$::env(IR_OWNERS) ne ""} {
    set owner [read_table $::env(IR_OWNERS)]
  }
  foreach inst [$dbblock getInsts] {
    if {[[$inst getMaster] getName] eq $partition} {
      dict set owner [$inst getName] [$inst getName]
    }
  }
  set worst {}
  set top_worst 0.0
  foreach row [read_drops $work/$name.voltage.csv $net] {
    lassign $row inst drop x y
    set top_worst [expr {max($top_worst, $drop)}]
    if {![dict exists $owner $inst]} continue
    set inst [dict get $owner $inst]
    if {![dict exists $worst $inst] || $drop > [lindex [dict get $worst $inst] 0]} {
      dict set worst $inst [list $drop $x $y]
    }
  }
  dict for {inst row} $worst {
    lassign $row drop x y
    puts [format "ir_levels top %s %s %.4f mV at (%s, %s)" $net_name $inst [expr {$drop * 1e3}] $x $y]
  }
  puts [format "ir_levels top %s worst %.4f mV" $net_name [expr {$top_worst * 1e3}]]
  exit 0
}

# INPUTS
set partition_db $::env(CHECK_PARTITION_DB)
set top_db $::env(CHECK_TOP_DB)
file mkdir $work

set inputs [list $partition_db $top_db signoff/$partition.limits.toml signoff/$top.limits.toml \
  signoff/$top.sources.toml]
foreach level [list $partition $top] {
  lappend inputs $signoff/$level/activity/activity.tcl $signoff/$level/parasitics/TT.spef $signoff/$level/report.json
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "missing $file"
  }
}
if {$feed_mode ni {crossings pins}} {
  fail "IR_FEED is $feed_mode, neither crossings nor pins"
}
if {$failures > 0} {
  finish
}

# LIMIT
# The levels' drops add, so the sum of their shares is the limit across them.
set limit 0.0
foreach level [list $partition $top] {
  if {![regexp {(?n)^ir_drop_pct\s*=\s*([0-9.]+)} [read_file signoff/$level.limits.toml] -> share]} {
    fail "signoff/$level.limits.toml gives no ir_drop_pct"
    finish
  }
  set limit [expr {$limit + $share}]
}

# Each step runs in a session of its own, because psm adds the Liberty
# power of a cell to the power set for it by hand once any Liberty is
# loaded, and because one session holds one database. Sessions run two at
# a time, each with half the threads. A job is a session name and the
# environment it is started with. Returns each session's output.
proc run_sessions {jobs} {
  set session_threads [expr {max(1, $::threads / 2)}]
  set outputs {}
  for {set first 0} {$first < [llength $jobs]} {incr first 2} {
    set running {}
    foreach {name settings} [concat {*}[lrange $jobs $first [expr {$first + 1}]]] {
      dict for {variable value} $settings {
        set ::env($variable) $value
      }
      dict set running $name [open "|openroad -no_init -no_splash -exit -threads $session_threads $::script \
        > $::work/$name.log 2>@1" w]
    }
    dict for {name channel} $running {
      if {[catch {close $channel}]} {
        fail "$name session failed, see $::work/$name.log"
      }
      dict set outputs $name [read_file $::work/$name.log]
    }
  }
  return $outputs
}

# CROSSINGS
# The top joins a partition's supply pin only where its M5-to-M8 stacks
# land, so each pin piece is fed over the span of the V5 cuts of each stack
# on it, across the piece's width, in the partition's coordinates.
read_db $top_db
set dbblock [ord::get_db_block]
set dbu [$dbblock getDefUnits]
if {[$dbblock getName] ne $top} {
  fail "$top_db holds [$dbblock getName], not $top"
  finish
}
set instances {}
foreach inst [$dbblock getInsts] {
  if {[[$inst getMaster] getName] eq $partition} {
    lappend instances $inst
  }
}
set instances [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $instances]
if {[llength $instances] == 0} {
  fail "$top_db holds no instance of $partition"
  finish
}
set master [[lindex $instances 0] getMaster]

proc to_partition {inst x y} {
  lassign [$inst getOrigin] origin_x origin_y
  switch [$inst getOrient] {
    R0 {return [list [expr {$x - $origin_x}] [expr {$y - $origin_y}]]}
    MY {return [list [expr {$origin_x - $x}] [expr {$y - $origin_y}]]}
    MX {return [list [expr {$x - $origin_x}] [expr {$origin_y - $y}]]}
    R180 {return [list [expr {$origin_x - $x}] [expr {$origin_y - $y}]]}
  }
  error "[$inst getName] is placed [$inst getOrient]"
}

set supply_nets {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply_nets [$mterm getName]
  }
}
set supply_nets [lsort $supply_nets]
if {[llength $supply_nets] == 0} {
  fail "$partition has no supply pin"
  finish
}

set feeds {}
set instance_feed {}
foreach net_name $supply_nets {
  set master_boxes {}
  foreach mpin [[$master findMTerm $net_name] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend master_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set cuts {}
  foreach swire [[$dbblock findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
      if {[[$via getBottomLayer] getName] eq "M5"} {
        lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  foreach inst $instances {
    set name [$inst getName]
    set iterm [$inst findITerm $net_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} {
      fail "$name pin $net_name is not on net $net_name"
      continue
    }

    # Pieces by strap, so that each cut is looked up in few
    set straps {}
    set pieces 0
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer box
      if {[$layer getName] ne "M5"} continue
      dict lappend straps [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
      incr pieces
    }
    if {$pieces == 0} {
      fail "$name has no M5 shape on its $net_name pin"
      continue
    }

    set spans {}
    set bbox [$inst getBBox]
    foreach cut $cuts {
      lassign $cut x_min y_min x_max y_max
      set x [expr {($x_min + $x_max) / 2}]
      set y [expr {($y_min + $y_max) / 2}]
      if {$x < [$bbox xMin] || $x > [$bbox xMax] || $y < [$bbox yMin] || $y > [$bbox yMax]} continue
      dict for {strap ranges} $straps {
        lassign $strap strap_min strap_max
        if {$x < $strap_min || $x > $strap_max} continue
        foreach range $ranges {
          lassign $range piece_min piece_max
          if {$y < $piece_min || $y > $piece_max} continue
          dict lappend spans [list $strap_min $strap_max $piece_min $piece_max] \
            [list [expr {max($y_min, $piece_min)}] [expr {min($y_max, $piece_max)}]]
        }
      }
    }
    if {[dict size $spans] == 0} {
      fail "no M5-to-M8 stack of $net_name lands on $name"
      continue
    }

    # Cuts less than 0.5 um apart belong to one stack.
    set boxes {}
    dict for {key cut_spans} $spans {
      lassign $key strap_min strap_max
      set stacks {}
      foreach span [lsort -integer -index 0 $cut_spans] {
        lassign $span low high
        if {[llength $stacks] > 0 && $low - [lindex $stacks end 1] < 0.5 * $dbu} {
          lset stacks end 1 [expr {max($high, [lindex $stacks end 1])}]
        } else {
          lappend stacks [list $low $high]
        }
      }
      foreach stack $stacks {
        lassign [to_partition $inst $strap_min [lindex $stack 0]] x0 y0
        lassign [to_partition $inst $strap_max [lindex $stack 1]] x1 y1
        lappend boxes [list M5 [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
      }
    }
    set boxes [lsort $boxes]

    # Every fed piece must map back onto a pin of the partition's own view.
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      set inside 0
      foreach pin $master_boxes {
        if {$x0 >= [lindex $pin 0] && $y0 >= [lindex $pin 1] && $x1 <= [lindex $pin 2] && $y1 <= [lindex $pin 3]} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        fail "$name $net_name crossing $box lies on no pin of $partition"
      }
    }
    puts [format "%s %s: %d stacks of the top on %d of its %d pin pieces" $name $net_name [llength $boxes] \
      [dict size $spans] $pieces]

    # Instances with the same crossings share one analysis.
    set feed ""
    dict for {other other_boxes} $feeds {
      if {[lindex $other 1] eq $net_name && $other_boxes eq $boxes} {
        set feed [lindex $other 0]
      }
    }
    if {$feed eq ""} {
      set feed $name
      dict set feeds [list $feed $net_name] $boxes
    }
    dict set instance_feed $name $net_name $feed
  }
}
if {$failures > 0} {
  finish
}

# POWER
# Each level's own instances against its sign-off run. Sign-off counts each
# partition at the power of the partition's own run.
set jobs {}
foreach level [list $partition $top] db [list $partition_db $top_db] {
  lappend jobs [list power_$level [dict create IR_STEP power IR_LEVEL $level IR_DB $db]]
}
set own_mw {}
dict for {name text} [run_sessions $jobs] {
  if {![regexp {ir_levels power (\S+) ([0-9.]+) mW} $text -> level power_mw]} {
    fail "no power from the session, see $work/$name.log"
    finish
  }
  dict set own_mw $level $power_mw
}
foreach level [list $partition $top] copies [list 0 [llength $instances]] {
  if {![regexp {"power_mw":\s*([0-9.eE+-]+)} [read_file $signoff/$level/report.json] -> signoff_mw]} {
    fail "$signoff/$level/report.json gives no power_mw"
    continue
  }
  set power_mw [expr {[dict get $own_mw $level] + $copies * [dict get $own_mw $partition]}]
  puts [format "%s power %.2f mW, %.2f mW in sign-off" $level $power_mw $signoff_mw]
  if {abs($power_mw - $signoff_mw) > 0.02 * $signoff_mw} {
    fail [format "%s power %.2f mW is more than 2%% from sign-off's %.2f mW" $level $power_mw $signoff_mw]
  }
}
if {$failures > 0} {
  finish
}

# PARTITION DROP
set jobs {}
set job_feed {}
dict for {key boxes} $feeds {
  lassign $key feed net_name
  set settings [dict create IR_STEP partition IR_NET $net_name IR_NAME partition_${feed}_$net_name IR_FEED pins]
  if {$feed_mode ne "pins"} {
    dict set settings IR_FEED $work/crossings_${feed}_$net_name.txt
    set channel [open [dict get $settings IR_FEED] w]
    puts $channel [join $boxes \n]
    close $channel
  }
  lappend jobs [list partition_${feed}_$net_name $settings]
  dict set job_feed partition_${feed}_$net_name $feed
}
set partition_mv {}
dict for {name text} [run_sessions $jobs] {
  if {![regexp {ir_levels partition (\S+) ([0-9.]+) mV at (.*), (\d+) feed boxes} $text -> net_name drop where count]} {
    fail "no drop from the analysis, see $work/$name.log"
    continue
  }
  puts [format "%s %s fed on %s: worst %.2f mV at %s" $partition $net_name \
    [expr {$feed_mode eq "pins" ? "its whole pins" : "$count crossings"}] $drop $where]
  dict set partition_mv [dict get $job_feed $name] $net_name $drop
}
if {$failures > 0} {
  finish
}

# TOP DROP
# With crossings, each partition draws its current at its crossings through
# sinks. With pins, each partition is one instance at its power, as the
# top's sign-off takes it.
set settings [dict create IR_STEP top IR_DB $top_db IR_OWNERS "" IR_POWER [list $work/power_$top.tsv]]
if {$feed_mode eq "pins"} {
  set table [open $work/power_instances.tsv w]
  foreach inst $instances {
    puts $table "[$inst getName]\t[expr {[dict get $own_mw $partition] * 1e-3}]"
  }
  close $table
  dict lappend settings IR_POWER $work/power_instances.tsv
} else {
  set sinks {}
  foreach inst $instances {
    foreach net_name $supply_nets {
      set feed [dict get $instance_feed [$inst getName] $net_name]
      lappend sinks [$inst getName] $net_name $work/partition_${feed}_$net_name.feed.tsv
    }
  }
  run_sessions [list [list sinks [dict create IR_STEP sinks IR_SINKS $sinks]]]
  if {$failures > 0} {
    finish
  }
  dict set settings IR_DB $work/top_sinks.odb
  dict set settings IR_OWNERS $work/sinks_owner.tsv
  dict lappend settings IR_POWER $work/sinks_power.tsv
}

set jobs {}
foreach net_name $supply_nets {
  lappend jobs [list top_$net_name [dict merge $settings [dict create IR_NET $net_name IR_NAME top_$net_name]]]
}
set top_mv {}
dict for {name text} [run_sessions $jobs] {
  foreach {line net_name inst drop} [regexp -all -inline -line {^ir_levels top (\S+) (\S+) ([0-9.]+) mV at .*$} $text] {
    dict set top_mv $inst $net_name $drop
  }
  if {[regexp {ir_levels top (\S+) worst ([0-9.]+) mV} $text -> net_name drop]} {
    puts [format "%s %s: worst %.2f mV over the top's own terminals and the partitions'" $top $net_name $drop]
  }
}
if {$failures > 0} {
  finish
}

# LEVELS ADDED
puts ""
puts [format "%-10s %-5s %8s %13s %9s %8s %8s" instance rail "top mV" "partition mV" "total mV" "total %" "limit %"]
set worst {}
foreach inst $instances {
  set name [$inst getName]
  foreach net_name $supply_nets {
    if {![dict exists $top_mv $name $net_name]} {
      fail "no top drop for $name $net_name"
      continue
    }
    set top_drop [dict get $top_mv $name $net_name]
    set partition_drop [dict get $partition_mv [dict get $instance_feed $name $net_name] $net_name]
    set total [expr {$top_drop + $partition_drop}]
    set percent [expr {100 * $total * 1e-3 / $supply}]
    puts [format "%-10s %-5s %8.2f %13.2f %9.2f %8.2f %8.2f" $name $net_name $top_drop $partition_drop $total $percent $limit]
    if {$percent > $limit} {
      fail [format "%s %s drops %.2f mV across the levels, %.2f%% of %.2f V against %.2f%%" $name $net_name $total \
        $percent $supply $limit]
    }
    if {![dict exists $worst $net_name] || $percent > [dict get $worst $net_name]} {
      dict set worst $net_name $percent
    }
  }
}
puts ""
dict for {net_name percent} $worst {
  puts [format "ir_levels: worst %s %.2f%% across the levels, limit %.2f%%" $net_name $percent $limit]
}
finish
