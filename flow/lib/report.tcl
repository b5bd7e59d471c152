source flow/lib/load.tcl
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "finish"}]
open_stage $stage {SS FF} [expr {$stage in {droute eco finish} ? "extracted" : "placement"}]
set dbblock [ord::get_db_block]

# CELLS BY THRESHOLD VOLTAGE
set counts {R 0 L 0 SL 0}
set cells 0
foreach inst [$dbblock getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    dict incr counts $vt
    incr cells
  }
}

set report [open $build/reports/report_$stage.rpt w]
puts $report "stage $stage"
puts $report "cells $cells"
dict for {vt count} $counts {
  puts $report [format "vt %-2s %6d %5.1f%%" $vt $count [expr {100.0 * $count / max($cells, 1)}]]
}
puts $report [format "utilization %.3f" [rsz::utilization]]
close $report

# TIMING BY CORNER
set timing_report $build/reports/report_${stage}_timing.rpt
report_wns -digits 1 > $timing_report
report_tns -digits 1 >> $timing_report
report_worst_slack -max -digits 1 >> $timing_report
report_worst_slack -min -digits 1 >> $timing_report
set report [open $timing_report a]
foreach corner {SS FF} {
  puts $report [format "worst slack max %s %.1f" $corner [sta::worst_slack -max -scene $corner]]
  puts $report [format "worst slack min %s %.1f" $corner [sta::worst_slack -min -scene $corner]]
}
close $report
report_clock_skew >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_checks -path_delay max -scenes SS -group_path_count 10 -format full_clock_expanded -digits 1 >> $timing_report
report_checks -path_delay min -scenes FF -group_path_count 10 -format full_clock_expanded -digits 1 >> $timing_report
report_design_area
