source flow/lib/load.tcl
open_stage vt SS none
set dbblock [ord::get_db_block]

# ROUTING VIOLATIONS
set drc [open $build/reports/eco_drc.rpt]
set violations [regexp -all -line {^violation type} [read $drc]]
close $drc
puts "routing violations left: $violations"

# NAMES
# A net named like an instance can't be read back from the Verilog netlist,
# so it takes a suffix.
set renamed 0
foreach net [$dbblock getNets] {
  if {[$dbblock findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "nets renamed: $renamed"

# FILL
# Each Vt's rows take fillers of their own implant.
set fillers {}
foreach vt $vt_list {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# HAND-OFF VIEWS
write_def $build/finish.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v
# Extraction drops the router's patches, so the database is written first.
save_stage finish

# TIMING AT SS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/finish_SS.spef
read_spef $build/finish_SS.spef
set timing_report $build/reports/finish_timing.rpt
report_wns > $timing_report
report_tns >> $timing_report
report_worst_slack -min >> $timing_report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 >> $timing_report
report_wns
report_tns
report_worst_slack -min
