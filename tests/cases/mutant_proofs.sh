#!/bin/bash
# Usage: tests/cases/mutant_proofs.sh
# Proofs for the surviving mutants of the top's sign-off that no legal stimulus
# can tell from the design. Each proof also runs on one or two cases that it
# must reject. Exits non-zero unless every proof and every rejection comes out
# as expected.
set -uo pipefail
cd "$(dirname "$0")/../.."

out=$(realpath -m "${BUILD_DIR:-build}/mutant_proofs")
rm -rf "$out"
mkdir -p "$out"
status=0

fail() {
  echo "MUTANT PROOF FAIL: $*"
  status=1
}

# CARRY OF THE REGION CORRECTION
# se_agen.v line 145 forms the carries of origin + stride - size. The mutant
# forces bit 1 of the stride in the first of the three carry terms. The
# region size is a whole number of lines, so bit 1 of its inverse is 1 once
# loaded, and the carry is then the same. The control forces bit 8, which
# the region size can clear, and must not be proved.
carry_line='    wire [33:0] down_carry = (origin & stride_long) | (origin & size_inverse) | (stride_long & size_inverse);'
if [[ $(sed -n 145p rtl/se_agen.v) != "$carry_line" ]]; then
  fail "rtl/se_agen.v line 145 is not the carry of the region correction"
else
  for variant in mutant control; do
    bit=$([[ $variant == mutant ]] && echo "34'h2" || echo "34'h100")
    sed "145s/(origin & stride_long)/(origin \& (stride_long | $bit))/" rtl/se_agen.v > "$out/se_agen_$variant.v"
    [[ $(diff rtl/se_agen.v "$out/se_agen_$variant.v" | grep -c '^>') -eq 1 ]] || fail "cannot make the $variant"
    cat > "$out/carry_$variant.ys" <<EOF
read_verilog -sv tests/cases/formal_cells.v rtl/se_clock_gate.v rtl/se_agen.v
rename se_agen gold
read_verilog -sv $out/se_agen_$variant.v
rename se_agen gate
hierarchy -check
proc
flatten gold gate
opt_clean
memory -nomap
opt -fast
clk2fflogic
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 4
equiv_induct -seq 4
equiv_status -assert
EOF
    yosys -q -l "$out/carry_$variant.log" "$out/carry_$variant.ys" > /dev/null 2>&1
    proved=$?
    if [[ $variant == mutant ]]; then
      [[ $proved -eq 0 ]] && grep -q 'Equivalence successfully proven' "$out/carry_$variant.log" \
        && echo "carry mutant: equivalent (equiv_induct)" || fail "carry mutant not proved, see $out/carry_$variant.log"
    else
      [[ $proved -ne 0 ]] && grep -q 'unproven \$equiv cells' "$out/carry_$variant.log" \
        && echo "carry control: not equivalent, as expected" || fail "carry control was proved or did not run"
    fi
  done
fi

# RETURN VALID IN RESET
# The mutant drops the reset of a partition's return-valid register. The
# proof shows that under the reset and L2 rules of the interface the return
# valid never reaches a partition while the partition is in reset, so the
# register loads 0 with or without its reset. The control drops the L2 rule.
for task in prove control; do
  (cd tests/cases && sby -f -d "$out/reset_return_$task" reset_return.sby "$task") > "$out/reset_return_$task.log" 2>&1
  result=$(grep -oE 'DONE \((PASS|FAIL|ERROR|UNKNOWN)' "$out/reset_return_$task.log" | tail -1)
  if [[ $task == prove ]]; then
    [[ $result == "DONE (PASS" ]] && grep -q 'returned PASS' "$out/reset_return_$task.log" \
      && echo "return valid in reset: proved (abc pdr)" || fail "return-valid proof: ${result:-no verdict}"
  else
    [[ $result == "DONE (FAIL" ]] && grep -q 'returned FAIL' "$out/reset_return_$task.log" \
      && echo "return valid in reset, control: counterexample found, as expected" \
      || fail "return-valid control: ${result:-no verdict}"
  fi
done

# HEAD DISTANCE OF A POP
# The two survivors in the wrapping release of se_chctl.v line 309 change the
# design only when one pop moves the ring head by 16 or more slots. The proof
# shows, by k-induction on a partition whose inputs are free apart from the
# scan rule, that a pop moves the head by at most two slots and that the
# released bits of slots 14 and 24 equal both mutants' in every state after
# reset. The controls tighten the bound to one slot and drop the scan rule,
# and each must give a counterexample. They run on Yices, which finds them in
# seconds, and a false pass there fails this script.
for task in prove control_bound control_scan; do
  (cd tests/cases && sby -f -d "$out/release_head_$task" release_head.sby "$task") > "$out/release_head_$task.log" 2>&1
  result=$(grep -oE 'DONE \((PASS|FAIL|ERROR|UNKNOWN|TIMEOUT)' "$out/release_head_$task.log" | tail -1)
  if [[ $task == prove ]]; then
    [[ $result == "DONE (PASS" ]] && grep -q 'returned pass for induction' "$out/release_head_$task.log" \
      && grep -q 'successful proof by k-induction' "$out/release_head_$task.log" \
      && echo "release head distance: proved (smtbmc z3, k-induction)" || fail "release-head proof: ${result:-no verdict}"
  else
    [[ $result == "DONE (FAIL" ]] && grep -q 'returned FAIL' "$out/release_head_$task.log" \
      && echo "release head distance, $task: counterexample found, as expected" \
      || fail "release-head $task: ${result:-no verdict}"
  fi
done

[[ $status -eq 0 ]] && echo "MUTANT PROOFS PASS"
exit $status
