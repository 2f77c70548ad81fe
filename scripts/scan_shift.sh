#!/bin/bash
# Scan shift simulation of the placed netlist (--case FILE.sed: a broken copy must fail)
set -eo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
ODB=${ODB:-$ROOT/build/flow/3_place.odb}
CHECK_LOG=${CHECK_LOG:-$ROOT/build/flow/logs/check_floorplan.log}
MACRO_DIR=${MACRO_DIR:-$ROOT/build/flow/macros}
CELLS=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
OUT=$ROOT/build/scan_shift

CASE=""
if [ "$1" = "--case" ]; then
    CASE=$(readlink -f "$2")
fi

for file in "$ODB" "$CHECK_LOG" "$CELLS/primitives.v" "$CELLS/sky130_fd_sc_hd.v" $CASE; do
    if [ ! -f "$file" ]; then
        echo "FAIL scan_shift: missing $file"
        exit 1
    fi
done
mkdir -p "$OUT"

# Netlist from the placed database
if [ ! -f "$OUT/npv_gateway.v" ] || [ "$ODB" -nt "$OUT/npv_gateway.v" ]; then
    (cd "$ROOT" && ODB=$ODB OUT=$OUT/npv_gateway.v openroad -no_init -exit -threads 2 scripts/scan_shift_netlist.tcl) > "$OUT/netlist.log" 2>&1
fi

# SRAMs as empty modules with their signal pins
: > "$OUT/sram_stubs.v"
for lef in "$MACRO_DIR"/sky130_sram_*.lef; do
    awk -f "$ROOT/scripts/scan_shift_stubs.awk" "$lef" >> "$OUT/sram_stubs.v"
done

# Expected lengths from the floorplan check on the same database
plusargs=()
for chain in $(seq 0 23); do
    length=$(sed -n "s/^PASS chain_length_scan_in\[$chain\]: \([0-9]*\) flops.*/\1/p" "$CHECK_LOG")
    if [ -z "$length" ]; then
        echo "FAIL scan_shift: no passing length for chain $chain in $CHECK_LOG"
        exit 1
    fi
    plusargs+=("+length$chain=$length")
done

if [ -n "$CASE" ]; then
    RUN=$OUT/case_$(basename "$CASE" .sed)
    mkdir -p "$RUN"
    sed -f "$CASE" "$OUT/npv_gateway.v" > "$RUN/npv_gateway.v"
    if cmp -s "$OUT/npv_gateway.v" "$RUN/npv_gateway.v"; then
        echo "FAIL scan_shift: $CASE changes nothing in the netlist"
        exit 1
    fi
else
    RUN=$OUT/run
    mkdir -p "$RUN"
    cp "$OUT/npv_gateway.v" "$RUN/npv_gateway.v"
fi

# Port connections: scan pins to the bench, resets asserted, every other
# input low. Ports are whole buses or split bits, as the netlist has them.
awk '{ sub(/ *;$/, "") }
     /^ *(input|output) / {
        name = ($2 ~ /^\[/) ? $3 : $2
        plain = name
        sub(/^\\/, "", plain)
     }
     /^ *input / {
        if (plain ~ /^scan_in(\[|$)/ || plain ~ /^(clk_scan|test_mode|scan_en)$/) signal = plain
        else if (plain ~ /^rst_.*_n$/) signal = "reset_n"
        else signal = "'\''0"
        printf "        .%s (%s),\n", name, signal
     }
     /^ *output / && plain ~ /^scan_out(\[|$)/ {
        printf "        .%s (%s),\n", name, plain
     }
     /^ *wire / { exit }' "$RUN/npv_gateway.v" | sed '$ s/,$//' > "$RUN/ports.vh"
bits() {
    if grep -q "^ *\.$1 ($1)," "$RUN/ports.vh" || grep -q "^ *\.$1 ($1)$" "$RUN/ports.vh"; then
        sed -n "s/^ *$2 *\[\([0-9]*\):0\] *$1;.*/\1/p" "$RUN/npv_gateway.v" | awk '{ print $1 + 1 }'
    else
        grep -c "$1\[" "$RUN/ports.vh"
    fi
}
if [ "$(bits scan_in input)" != 24 ] || [ "$(bits scan_out output)" != 24 ]; then
    echo "FAIL scan_shift: 24 scan_in and scan_out ports not found in the netlist"
    exit 1
fi

iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -I "$RUN" -o "$RUN/scan_shift.vvp" -s scan_shift_tb \
    "$CELLS/primitives.v" "$CELLS/sky130_fd_sc_hd.v" "$OUT/sram_stubs.v" "$RUN/npv_gateway.v" \
    "$ROOT/scripts/scan_shift_tb.v" > "$RUN/compile.log" 2>&1 || { cat "$RUN/compile.log"; echo "FAIL scan_shift: compile"; exit 1; }

status=0
vvp -n "$RUN/scan_shift.vvp" "${plusargs[@]}" > "$RUN/sim.log" 2>&1 || status=$?
grep -E '^(PASS|FAIL|chain|scan_shift)' "$RUN/sim.log" || true

# Passing needs every chain's PASS line and the closing line, whatever the exit code
passed=0
if [ $status -eq 0 ] && [ "$(grep -c '^PASS chain' "$RUN/sim.log")" = 24 ] && ! grep -q '^FAIL' "$RUN/sim.log" &&
    grep -q '^scan_shift: all 24 chains shift' "$RUN/sim.log"; then
    passed=1
fi

if [ -n "$CASE" ]; then
    if [ $passed = 1 ] || ! grep -q '^FAIL chain' "$RUN/sim.log"; then
        echo "FAIL scan_shift: the run on $(basename "$CASE") did not fail"
        exit 1
    fi
    echo "PASS scan_shift: the run on $(basename "$CASE") failed as it must"
    exit 0
fi
if [ $passed != 1 ]; then
    tail -5 "$RUN/sim.log"
    echo "FAIL scan_shift: see $RUN/sim.log"
    exit 1
fi
