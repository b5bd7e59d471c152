#!/bin/bash
# Usage: tests/checks/ir_levels_selftest.sh PARTITION TOP SIGNOFF_OUT PARTITION_DB TOP_DB WORK
set -uo pipefail
cd "$(dirname "$0")/../.."
partition=$1
top=$2
signoff_out=$3
partition_db=$4
top_db=$5
work=$6
export NUM_THREADS=${NUM_THREADS:-4}
openroad="openroad -no_init -no_splash -exit"
status=0

# $1 case, $2 top database, $3 sign-off folder
run_check() {
  CHECK_PARTITION=$partition CHECK_TOP=$top CHECK_OUT=$3 CHECK_WORK=$work/$1 \
    CHECK_PARTITION_DB=$partition_db CHECK_TOP_DB=$2 $openroad scripts/ir_levels.tcl > "$work/$1.log" 2>&1
}

expect_fail() {
  local name=$1 pattern=$2 code=$3
  if [ "$code" -eq 0 ]; then
    echo "FAIL $name: the check passed a bad input ($work/$name.log)"
    status=1
  elif ! grep -q -E "$pattern" "$work/$name.log"; then
    echo "FAIL $name: the check failed, but not with '$pattern' ($work/$name.log)"
    status=1
  else
    echo "$name: failed as it must"
    grep -m 1 -E "$pattern" "$work/$name.log"
  fi
}

# Copy of the top with the M5-to-M6 cuts over the partitions removed where
# $1 (a Tcl condition on y, the cut's height above the partition's lower
# edge in database units) holds
thin_stacks() {
  cat > "$work/$2.tcl" <<EOF
read_db $top_db
set dbblock [ord::get_db_block]
foreach inst [\$dbblock getInsts] {
  if {[[\$inst getMaster] getName] ne "$partition"} continue
  set bbox [\$inst getBBox]
  foreach name {VDD VSS} {
    foreach swire [[\$dbblock findNet \$name] getSWires] {
      foreach box [\$swire getWires] {
        if {![\$box isVia]} continue
        set via [expr {[\$box getTechVia] ne "NULL" ? [\$box getTechVia] : [\$box getBlockVia]}]
        if {[[\$via getBottomLayer] getName] ne "M5"} continue
        set x [expr {([\$box xMin] + [\$box xMax]) / 2}]
        set y [expr {([\$box yMin] + [\$box yMax]) / 2 - [\$bbox yMin]}]
        if {\$x < [\$bbox xMin] || \$x > [\$bbox xMax] || \$y < 0 || \$y > [\$bbox getDY]} continue
        if {$1} {
          odb::dbSBox_destroy \$box
        }
      }
    }
  }
}
write_db $work/$2.odb
EOF
  $openroad "$work/$2.tcl" > "$work/$2_db.log" 2>&1 || { echo "FAIL $2: no database, see $work/$2_db.log"; exit 1; }
}

rm -rf "$work" && mkdir -p "$work"

# MISSING ACTIVITY
mkdir -p "$work/no_activity/$top"
ln -s "$(realpath "$signoff_out/$partition")" "$work/no_activity/$partition"
for item in parasitics report.json; do
  ln -s "$(realpath "$signoff_out/$top/$item")" "$work/no_activity/$top/$item"
done
run_check missing "$top_db" "$work/no_activity"
expect_fail missing "^FAIL missing .*$top/activity/activity.tcl" $?

# NO STACKS
# Every cut over the partitions is removed, so no crossing feeds them.
thin_stacks 1 bare
run_check bare "$work/bare.odb" "$signoff_out"
expect_fail bare "^FAIL no M5-to-M8 stack of (VDD|VSS) lands on" $?

# SPARSE CROSSINGS
# The stacks are kept on one M8 strap in four, on none over the
# register-file rows.
thin_stacks '($y / 10800) % 4 != 2' sparse
run_check sparse "$work/sparse.odb" "$signoff_out"
expect_fail sparse "^FAIL .* across the levels" $?

exit $status
