#!/bin/bash
# Usage: tests/checks/port_timing_selftest.sh [SIGNOFF_OUT]
set -uo pipefail
cd "$(dirname "$0")/../.."
source=${1:-build/signoff_runs/capuchin_se_5}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

# Fresh copy of the three analyses that the script reads
copy() {
  rm -rf "$work/$1"
  for analysis in func/SS func/FF shift/SS; do
    mkdir -p "$work/$1/timing/$analysis"
    cp "$source/timing/$analysis/sta.tsv" "$work/$1/timing/$analysis/sta.tsv" || exit 1
  done
}

run() {
  python3 scripts/port_timing.py "$work/$1" > "$work/$1.out" 2> "$work/$1.err"
}

expect_fail() {
  local name=$1 pattern=$2
  if run "$name"; then
    echo "FAIL $name: the script passed a bad input"
    status=1
  elif ! grep -q -E "$pattern" "$work/$name.err"; then
    echo "FAIL $name: the script failed, but not with '$pattern'"
    cat "$work/$name.err"
    status=1
  else
    echo "$name: failed as it must: $(head -n 1 "$work/$name.err")"
  fi
}

# INTACT COPY
copy intact
if run intact && grep -q -E '^   \* - L2$' "$work/intact.out"; then
  echo "intact: passed"
else
  echo "FAIL intact: the script failed or printed no table"
  cat "$work/intact.err"
  status=1
fi

# TRUNCATED SLACK ROW
# The first setup row loses its startpoint.
copy truncated
awk -F '\t' -v OFS='\t' '!done && $1 == "slack" && $3 == "setup" { NF = 6; done = 1 } { print }' \
  "$source/timing/func/SS/sta.tsv" > "$work/truncated/timing/func/SS/sta.tsv"
expect_fail truncated "sta.tsv:[0-9]+: slack row with 6 fields"

# PORT REMOVED
# rst_n is the only port of the reset, so that interface is left empty.
copy removed
for analysis in func/SS func/FF shift/SS; do
  grep -v -P '^port\trst_n\t' "$source/timing/$analysis/sta.tsv" > "$work/removed/timing/$analysis/sta.tsv"
done
expect_fail removed "no port of reset"

# UNKNOWN PORT
copy unknown
for analysis in func/SS func/FF shift/SS; do
  sed -E 's/^port\tst_ack\t/port\tst_nack\t/' "$source/timing/$analysis/sta.tsv" > "$work/unknown/timing/$analysis/sta.tsv"
done
expect_fail unknown "port st_nack matches no interface"

# MISSING FILE
copy missing
rm "$work/missing/timing/func/FF/sta.tsv"
expect_fail missing "missing .*func/FF/sta.tsv"

exit $status
