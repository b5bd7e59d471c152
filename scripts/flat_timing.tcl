set check flat_timing

proc finish {} {
  if {$::failures > 0} {
    puts "flat_timing: $::failures failures, $::design $::corner $::mode"
    exit 1
  }
  puts "flat_timing: $::design $::corner $::mode meets timing flat"
  exit 0
}

source scripts/flat_design.tcl

# Setup is signed off at the slow corner, hold at the slow and fast ones.
switch [dict get $corner_role $corner] {
  slow {set delays {max min}}
  fast {set delays {min}}
  default {
    fail "$corner is neither the slow nor the fast corner"
    finish
  }
}

if {[llength $blocks] == 0} {
  fail "no hardened block is named, so nothing is flat"
}
set boundary {}
foreach inst $partitions {
  lappend boundary {*}[get_pins -of_objects $inst]
}
if {[llength $boundary] == 0} {
  finish
}

# UNANNOTATED NETS
# Every driver with a load needs its full parasitics. The tree builder's
# dummy loads and unused macro outputs drive nothing.
proc has_load {pin} {
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        $edges finish
        return 1
      }
    }
    $edges finish
  }
  return 0
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set bare {}
foreach line [split $annotation \n] {
  if {[regexp {^ (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      fail "parasitic report names $name, which the netlist lacks"
    } elseif {[has_load $pin]} {
      lappend bare $name
    }
  }
}
if {[llength $bare] > 0} {
  fail "[llength $bare] loaded nets lack full parasitics, such as [join [lrange $bare 0 4] {, }]"
}

# UNCONSTRAINED ENDPOINTS
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained [string trim [sta::redirect_string_end]]
if {$unconstrained ne ""} {
  puts $unconstrained
  fail "check_setup reports unconstrained endpoints"
}

# SLACK
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set check_name {max setup min hold}
foreach delay $delays {
  set check [dict get $check_name $delay]
  set worst [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  if {[llength $worst] == 0} {
    fail "no $check path is timed"
    continue
  }
  # A search frees the paths of the one before, so each is read at once.
  set slack [get_property $worst slack]
  set from [get_full_name [get_property $worst startpoint]]
  set to [get_full_name [get_property $worst endpoint]]
  set violators [llength [find_timing_paths -path_delay $delay -slack_max -0.0001 -group_path_count 100000 -endpoint_path_count 1]]
  puts [format "%s: worst slack %.1f ps, %d endpoints below zero" $check $slack $violators]
  if {$slack < 0} {
    fail [format "%s slack %.1f ps from %s to %s, %d endpoints below zero" $check $slack $from $to $violators]
  }

  # Paths across a partition boundary
  set crossing [lrange [find_timing_paths -path_delay $delay -through $boundary -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] 0 9]
  if {[llength $crossing] == 0} {
    fail "no $check path crosses a partition boundary"
    continue
  }
  puts "worst $check paths across a partition boundary:"
  foreach path $crossing {
    puts [format "  %8.1f ps  %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  report_checks -path_delay $delay -through $boundary -format full_clock_expanded -fields {capacitance slew input_pin} -digits 1

  # Worst path of each boundary bus, for the bus plan
  set buses {}
  foreach pin $boundary {
    regsub {\[[0-9]+\]$} [regsub {^[^/]+/} [get_full_name $pin] {}] {} name
    dict lappend buses $name $pin
  }
  puts "worst $check slack by boundary bus:"
  foreach name [lsort [dict keys $buses]] {
    set path [lindex [find_timing_paths -path_delay $delay -through [dict get $buses $name] -group_path_count 1] 0]
    if {[llength $path] > 0} {
      puts [format "  %-20s %8.1f ps" $name [get_property $path slack]]
    }
  }
}

finish
