#!/bin/sh
# Equivalence of upstream_buffer with a mutation patch, by temporal induction in Yosys.
# Usage: scripts/mutant_proof.sh [--work DIR] PATCH
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/mutant_proof

fail() {
  echo "mutant_proof: FAIL, $1"
  exit 1
}

while [ $# -gt 1 ]; do
  case "$1" in
    --work) out=$2; shift 2 ;;
    *) fail "unknown option $1" ;;
  esac
done
[ $# -eq 1 ] || fail "give one mutation patch"
patch_file=$1
case "$patch_file" in
  /*) ;;
  *) patch_file=$root/$patch_file ;;
esac
[ -f "$patch_file" ] || fail "patch $patch_file not found"
command -v yosys >/dev/null || fail "yosys not found"

# Original and patched copies of the RTL
name=$(basename "$patch_file" .patch)
work=$out/$name
rm -rf "$work"
mkdir -p "$work/original/rtl" "$work/mutant/rtl"
cp "$root"/rtl/*.v "$work/original/rtl/"
cp "$root"/rtl/*.v "$work/mutant/rtl/"
patch -s -p1 -d "$work/mutant" < "$patch_file" || fail "patch $patch_file does not apply"
cp "$root/scripts/mutant_proof_buffer.v" "$work/harness.v"

# Proof
log=$work/yosys.log
(cd "$work" && yosys -s "$root/scripts/mutant_proof_buffer.ys") > "$log" 2>&1 || true
length=$(grep '^\*\* Trying induction with length' "$log" | tail -1 | awk '{print $6}')

if grep -q '^Induction step proven: SUCCESS!' "$log"; then
  echo "mutant_proof: PASS, $name is equivalent, induction length $length"
  exit 0
fi
if grep -q 'model found for base case: FAIL!' "$log"; then
  fail "$name differs from the original, counterexample of $length steps in $log"
fi
if grep -q 'Reached maximum number of time steps' "$log"; then
  fail "$name undecided at the step limit, see $log"
fi
grep '^ERROR' "$log" || true
fail "$name not proved, see $log"
