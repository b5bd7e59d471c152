source flow/lib/load.tcl
set swap_file $build/vt_swaps.txt

# The Vt flavours of a cell differ only in their implant layers, so every
# wire stays as routed.
read_views
read_db $build/eco.odb
set dbblock [ord::get_db_block]
set db [ord::get_db]
set channel [open $swap_file]
set swapped 0
foreach line [split [read $channel] "\n"] {
  if {$line eq ""} continue
  lassign $line name from to
  set inst [$dbblock findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
    error "swap list: $name is not a $from"
  }
  $inst swapMaster [$db findMaster $to]
  incr swapped
}
close $channel
puts "cells swapped: $swapped"
save_stage vt
