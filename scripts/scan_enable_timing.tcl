set check scan_enable_timing

proc finish {} {
  if {$::failures > 0} {
    puts "scan_enable_timing: $::failures failures, $::design $::corner $::mode"
    exit 1
  }
  exit 0
}

source scripts/flat_design.tcl

# SCAN ENABLE AS DATA
# Both modes hold scan_en by case analysis, so its tree is never timed. Here
# the case is lifted and scan_en launches at the clock's edge at the clk
# pin, so a path's required time gives how long before that edge scan_en
# must have changed.
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock clk [get_ports scan_en]
set_input_delay 0 -clock clk -min [get_ports scan_en]
set period [get_property [get_clocks clk] period]

set paths [find_timing_paths -from [get_ports scan_en] -path_delay max -group_path_count 1]
if {[llength $paths] == 0} {
  fail "no timed path from scan_en"
  finish
}
set path [lindex $paths 0]
set slack [get_property $path slack]
set endpoint [get_full_name [get_property $path endpoint]]
set settle [expr {$period - $slack}]

set endpoints 0
foreach pin [get_pins -hierarchical */SE] {
  incr endpoints
}
set early [lindex [find_timing_paths -from [get_ports scan_en] -path_delay min -group_path_count 1] 0]
if {$early eq ""} {
  fail "no hold path from scan_en"
  finish
}

# A negative hold slack is how long after a clk edge at the pin scan_en
# must stay unchanged.
set hold [get_property $early slack]
puts [format "scan_en at %s %s: change at least %.1f ps before a clk edge at the pin (worst %s) and no sooner than %.1f ps after one (worst %s), over %d SE pins" \
  $corner $mode $settle $endpoint [expr {max(-$hold, 0.0)}] [get_full_name [get_property $early endpoint]] $endpoints]
finish
