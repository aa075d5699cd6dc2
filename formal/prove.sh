#!/usr/bin/env bash
# ============================================================================
# prove.sh   equivalence proof of one RTL variant
# ============================================================================

set -euo pipefail

# Output folder, proof name and an optional case. With --no-reach, as in
# CI, a proof runs without its reach task.
reach=yes
if [ "${1:-}" = --no-reach ]; then
  reach=no
  shift
fi
out=$1
proof=$2
case_name=${3:-}

root=$(cd "$(dirname "$0")/.." && pwd)
mutant_patch=$root/formal/mutants/$proof.patch
# The variant is the RTL file that the mutant patch names, with the case
# patch on top when a case is given
rtl_file=$(sed -n 's|^+++ b/||p' "$mutant_patch" | head -n 1)
module=$(basename "$rtl_file" .sv)
work=$out/$proof${case_name:+-$case_name}

# ============================================================================
# Sources
# ============================================================================

rm -rf "$work"
mkdir -p "$work/variant/rtl"
cd "$root"
cp $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') "$work"
cp formal/*.sv formal/*.f "formal/$proof.sby" "$work"

cp "$rtl_file" "$work/variant/rtl/"
patch -s -p1 -d "$work/variant" < "$mutant_patch"
if [ -n "$case_name" ]; then
  patch -s -p1 -d "$work/variant" < "formal/cases/$case_name.patch"
fi
sed "s/^module $module (/module ${module}_variant (/" "$work/variant/$rtl_file" > "$work/${module}_variant.sv"
grep -q "^module ${module}_variant (" "$work/${module}_variant.sv"

# ============================================================================
# Proof
# ============================================================================

# Runs one task of the proof and prints its summary
run_task() {
  sby -f "$proof.sby" "$1" > "$1.log" 2>&1 || true
  grep -E 'summary: |DONE' "$1.log" | sed 's/^SBY [0-9:]* //' || true
}

task_status() {
  cut -d ' ' -f 1 "${proof}_$1/status" 2>/dev/null || echo ERROR
}

cd "$work"

# A case must fail on an assertion, and any other end (pass, undecided,
# time-out, error) fails it
if [ -n "$case_name" ]; then
  run_task case
  status=$(task_status case)
  if [ "$status" = FAIL ] && grep -q 'failed assertion' case.log; then
    echo "CASE PASS: $proof with $case_name.patch fails as it must"
    exit 0
  fi
  echo "CASE FAIL: $proof with $case_name.patch ended in $status instead of a failed assertion"
  exit 1
fi

run_task proof
status=$(task_status proof)
if [ "$status" != PASS ]; then
  echo "PROOF FAIL: $proof ended in $status, see $work/proof.log"
  exit 1
fi

# A proof with a reach task must also show the variant's difference inside
# the design, so that it is not passed by a variant that changes nothing
if grep -q '^reach$' "$proof.sby"; then
  if [ "$reach" = no ]; then
    echo "PROOF PASS: $proof, $rtl_file with $proof.patch is equivalent, reach task not run"
    exit 0
  fi
  run_task reach
  status=$(task_status reach)
  if [ "$status" != PASS ]; then
    echo "PROOF FAIL: $proof reach ended in $status, see $work/reach.log"
    exit 1
  fi
fi
echo "PROOF PASS: $proof, $rtl_file with $proof.patch is equivalent"
