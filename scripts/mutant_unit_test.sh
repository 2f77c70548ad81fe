#!/bin/sh
# Unit bench of uplink_tx on the RTL and on a copy with a mutation patch (Icarus).
# Usage: scripts/mutant_unit_test.sh [--work DIR] [PATCH]
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/mutant_unit
bench=$root/tb/uplink_tx_tb.v

fail() {
  echo "mutant_unit_test: FAIL, $1"
  exit 1
}

while [ $# -gt 0 ]; do
  case "$1" in
    --work) out=$2; shift 2 ;;
    -*) fail "unknown option $1" ;;
    *) break ;;
  esac
done
[ $# -le 1 ] || fail "give at most one mutation patch"
patch_file=${1:-}
if [ -n "$patch_file" ]; then
  case "$patch_file" in
    /*) ;;
    *) patch_file=$root/$patch_file ;;
  esac
  [ -f "$patch_file" ] || fail "patch $patch_file not found"
fi
[ -f "$bench" ] || fail "bench $bench not found"
command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"
command -v patch >/dev/null || fail "patch not found"
iverilog -V 2>/dev/null | head -1 | grep -q '^Icarus Verilog version' || fail "iverilog is not Icarus Verilog"

# Build and run the bench on the RTL in $1/rtl; the bench's last line goes to stdout
run_bench() {
  work=$1
  iverilog -V 2>/dev/null | head -1 > "$work/build.log"
  iverilog -g2012 -Wall -Wno-timescale -s uplink_tx_tb -o "$work/uplink_tx_tb.vvp" \
    "$bench" "$work/rtl/uplink_tx.v" "$work/rtl/bit_sync.v" \
    >> "$work/build.log" 2>&1 || { echo "build failed, see $work/build.log"; return 0; }
  vvp -n "$work/uplink_tx_tb.vvp" > "$work/sim.log" 2>&1 || true
  summary=$(grep '^uplink_tx_tb: \(PASS\|FAIL\)' "$work/sim.log" | tail -1 || true)
  [ -n "$summary" ] || summary="no result line in $work/sim.log"
  echo "$summary"
}

# Original RTL
work=$out/original
rm -rf "$work"
mkdir -p "$work/rtl"
cp "$root"/rtl/*.v "$work/rtl/"
result=$(run_bench "$work")
case "$result" in
  "uplink_tx_tb: PASS, "*) ;;
  *) fail "bench on the original RTL, ${result#uplink_tx_tb: }" ;;
esac
if [ -z "$patch_file" ]; then
  echo "mutant_unit_test: PASS, original RTL, ${result#uplink_tx_tb: PASS, }"
  exit 0
fi

# Mutated copy
name=$(basename "$patch_file" .patch)
work=$out/$name
rm -rf "$work"
mkdir -p "$work/rtl"
cp "$root"/rtl/*.v "$work/rtl/"
patch -s -p1 -d "$work" < "$patch_file" || fail "patch $patch_file does not apply"
cmp -s "$root/rtl/uplink_tx.v" "$work/rtl/uplink_tx.v" && cmp -s "$root/rtl/bit_sync.v" "$work/rtl/bit_sync.v" \
  && fail "$name changes no file of the bench"
result=$(run_bench "$work")
case "$result" in
  "uplink_tx_tb: PASS, "*)
    echo "mutant_unit_test: PASS, $name is not caught, ${result#uplink_tx_tb: PASS, }"
    exit 0 ;;
  "uplink_tx_tb: FAIL, "*)
    fail "$name fails the bench, ${result#uplink_tx_tb: FAIL, }" ;;
  *)
    fail "$name not run, $result" ;;
esac
