#!/bin/sh
# Uplink reset sweep with a split core edge, on the RTL or on a patched copy (Icarus).
# Usage: scripts/reset_split.sh [--work DIR] [--case PATCH]
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/reset_split
bench=$root/tb/uplink_reset_tb.v
case_file=

fail() {
  echo "reset_split: FAIL, $1"
  exit 1
}

while [ $# -gt 0 ]; do
  case "$1" in
    --work) out=$2; shift 2 ;;
    --case) case_file=$2; shift 2 ;;
    *) fail "unknown argument $1" ;;
  esac
done

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -f "$bench" ] || fail "bench $bench not found"
command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"

# RTL, patched in a copy for a bad case
if [ -n "$case_file" ]; then
  case "$case_file" in
    /*) ;;
    *) case_file=$root/$case_file ;;
  esac
  [ -f "$case_file" ] || fail "case $case_file not found"
  command -v patch >/dev/null || fail "patch not found"
  work=$out/$(basename "$case_file" .patch)
  rm -rf "$work"
  mkdir -p "$work/rtl"
  cp "$root"/rtl/*.v "$work/rtl/"
  patch -s -p1 -d "$work" < "$case_file" || fail "case $case_file does not apply"
else
  work=$out/rtl_as_is
  rm -rf "$work"
  mkdir -p "$work"
  ln -s "$root/rtl" "$work/rtl"
fi

# The clock gates of the FIFO rows are library cells
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
[ -f "$cells/sky130_fd_sc_hd.v" ] || fail "$cells/sky130_fd_sc_hd.v not found"
rtl=$work/rtl
iverilog -g2012 -Wall -Wno-timescale -DFUNCTIONAL -DUNIT_DELAY=#1 -s uplink_reset_tb \
  -o "$work/uplink_reset_tb.vvp" \
  "$bench" \
  "$rtl/uplink_port.v" "$rtl/uplink_control.v" "$rtl/uplink_rx.v" "$rtl/uplink_tx.v" \
  "$rtl/async_fifo.v" "$rtl/down_ingress.v" "$rtl/clock_monitor.v" "$rtl/reset_sync.v" \
  "$rtl/bit_sync.v" "$rtl/clock_gate.v" "$rtl/crc32_next.v" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; fail "iverilog build, see $work/build.log"; }

vvp -n "$work/uplink_reset_tb.vvp" > "$work/sim.log" 2>&1 || { tail -20 "$work/sim.log"; fail "vvp exited non-zero, see $work/sim.log"; }

grep '^uplink_reset_tb: .*: FAIL' "$work/sim.log" || true
summary=$(grep '^uplink_reset_tb: \(PASS\|FAIL\), ' "$work/sim.log" | tail -1 || true)
[ -n "$summary" ] || fail "no summary in $work/sim.log"
echo "reset_split: ${summary#uplink_reset_tb: }"
case "$summary" in
  "uplink_reset_tb: PASS, "*) exit 0 ;;
  *) exit 1 ;;
esac
