#!/bin/sh
# Four-state reset simulation of npv_gateway in Icarus Verilog.
# CASE=tests/cases/<name>.patch applies a bad RTL change to a copy first.
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/four_state
case_file=${CASE:-}

fail() {
  echo "four_state: FAIL, $1"
  exit 1
}

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"

# RTL, patched in a copy for a bad case
if [ -n "$case_file" ]; then
  case "$case_file" in
    /*) ;;
    *) case_file=$root/$case_file ;;
  esac
  [ -f "$case_file" ] || fail "case $case_file not found"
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

# SRAM models declare mem after its first use, which Icarus rejects, so the
# declaration is moved up to the port list. VERBOSE is cleared to keep the log short.
sram_dir=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
mkdir -p "$out/sram"
for macro in sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8; do
  [ -f "$sram_dir/$macro.v" ] || fail "$sram_dir/$macro.v not found"
  awk '
    /^reg \[DATA_WIDTH-1:0\] +mem \[0:RAM_DEPTH-1\];/ { next }
    /parameter VERBOSE = 1/ { sub(/VERBOSE = 1/, "VERBOSE = 0") }
    { print }
    /^ *output \[DATA_WIDTH-1:0\] dout1;/ { print "  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];"; moved = 1 }
    END { if (!moved) exit 1 }
  ' "$sram_dir/$macro.v" > "$out/sram/$macro.v" || fail "$macro.v not reordered"
done

# Build and run
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s four_state_tb \
  -o "$work/four_state.vvp" \
  "$root/scripts/four_state_tb.v" \
  "$work"/rtl/*.v \
  "$out"/sram/*.v \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; fail "iverilog build, see $work/build.log"; }

vvp -n "$work/four_state.vvp" > "$work/sim.log" 2>&1 || { tail -20 "$work/sim.log"; fail "vvp exited non-zero, see $work/sim.log"; }

grep '^four_state: .* unknown at ' "$work/sim.log" || true
summary=$(grep '^four_state: \(PASS\|FAIL\)' "$work/sim.log" || true)
[ -n "$summary" ] || fail "no summary in $work/sim.log"
echo "$summary"
case "$summary" in
  "four_state: PASS"*) exit 0 ;;
  *) exit 1 ;;
esac
