#!/bin/bash
# Idle against full-load standard-cell power of npv_gateway, typical corner
# (ODB=... picks the database; CASE=tests/cases/<name>.sh changes the windows)
set -eo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
ODB=${ODB:-$ROOT/build/flow/final.odb}
OUT=${OUT:-$ROOT/build/idle_power}
MACRO_DIR=${MACRO_DIR:-$ROOT/build/flow/macros}
SDC=${SDC:-$ROOT/constraints/func.sdc}
LIMIT_PCT=15
CELL_LIB=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
SRAM_MODELS=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog

fail() {
    echo "idle_power: FAIL, $1"
    exit 1
}

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for tool in verilator openroad python3; do
    command -v $tool > /dev/null || fail "$tool not found"
done
case "$ODB" in
    /*) ;;
    *) ODB=$ROOT/$ODB ;;
esac
CASE_FILE=${CASE:-}
if [ -n "$CASE_FILE" ]; then
    case "$CASE_FILE" in
        /*) ;;
        *) CASE_FILE=$ROOT/$CASE_FILE ;;
    esac
fi
for file in "$ODB" "$SDC" "$CELL_LIB" "$ROOT/design.json" "$ROOT/scripts/idle_power_dump.sv" \
            "$ROOT/scripts/idle_power.tcl" "$FLOW_HOME/platforms/sky130hd/setRC.tcl" $CASE_FILE; do
    [ -f "$file" ] || fail "missing $file"
done
ls "$MACRO_DIR"/*.lib > /dev/null 2>&1 || fail "no SRAM Liberty in $MACRO_DIR"
mkdir -p "$OUT"

# Sources and clock period from design.json
read -r -a SOURCES <<< "$(cd "$ROOT" && python3 -c '
import json
design = json.load(open("design.json"))
print(" ".join(design["files"] + design["bench"]["files"]))')"
PERIOD=$(cd "$ROOT" && python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
[ ${#SOURCES[@]} -gt 0 ] && [ -n "$PERIOD" ] || fail "no sources or clock period in design.json"

# OpenRAM models with their read and write messages off
for macro in sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8; do
    [ -f "$SRAM_MODELS/$macro.v" ] || fail "missing $SRAM_MODELS/$macro.v"
    sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' "$SRAM_MODELS/$macro.v" > "$OUT/$macro.v.new"
    grep -q 'parameter VERBOSE = 0 ;' "$OUT/$macro.v.new" || fail "VERBOSE not found in $macro.v"
    cmp -s "$OUT/$macro.v.new" "$OUT/$macro.v" && rm "$OUT/$macro.v.new" || mv "$OUT/$macro.v.new" "$OUT/$macro.v"
done

# Traced bench, built again only when a source changes
BUILD=(verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT
       -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique
       --trace-saif --trace-max-array 4096 --top-module idle_power_dump --prefix Vpower -o power_sim
       -j 4 --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"
       --Mdir "$OUT/obj" -I"$ROOT/model" -I"$ROOT/tb" -I"$ROOT/rtl"
       "$OUT"/sky130_sram_*.v "${SOURCES[@]/#/$ROOT/}" "$ROOT/scripts/idle_power_dump.sv")
stamp=$( (echo "$PERIOD ${BUILD[*]}"; cd "$ROOT" && cat "${SOURCES[@]}" scripts/idle_power_dump.sv "$OUT"/sky130_sram_*.v) | md5sum)
if [ ! -x "$OUT/obj/power_sim" ] || [ "$stamp" != "$(cat "$OUT/obj/stamp" 2>/dev/null)" ]; then
    echo "idle_power: building the traced bench (about 6 minutes)"
    rm -rf "$OUT/obj"
    (cd "$ROOT" && "${BUILD[@]}") > "$OUT/build.log" 2>&1 || { tail -20 "$OUT/build.log"; fail "Verilator build, see $OUT/build.log"; }
    echo "$stamp" > "$OUT/obj/stamp"
fi

run_bench() {
    (cd "$ROOT" && "$OUT/obj/power_sim" +verilator+seed+1 +test=workload +trace_out +period_ns=$PERIOD \
        +until_ns=$1 +activity_file="$2") > "$3" 2>&1
}

# Whole run: it must pass, and its printed lines place both windows
run_bench 1e9 /dev/null "$OUT/workload.log" || fail "workload run exited non-zero, see $OUT/workload.log"
grep -qx 'BENCH PASS' "$OUT/workload.log" || fail "workload run did not pass, see $OUT/workload.log"
idle_start_ns=$(sed -n 's/^FIGURE idle_start_ns \([0-9]*\)$/\1/p' "$OUT/workload.log")
idle_end_ns=$(sed -n 's/^FIGURE idle_end_ns \([0-9]*\)$/\1/p' "$OUT/workload.log")
[ -n "$idle_start_ns" ] && [ -n "$idle_end_ns" ] || fail "no idle_start_ns or idle_end_ns line in $OUT/workload.log"
window_ns=$((idle_end_ns - idle_start_ns))
[ "$window_ns" -gt 0 ] || fail "idle window of $window_ns ns"

# Full load: the sustained part of the workload sends maximum frames both
# ways on both uplinks, from the did_latency figure to the first rate
# figure. The window of the idle length is centred between the first and
# last 537-word frame that srv_out delivers there.
read -r first_eof last_eof frames <<< "$(awk '
    /^FIGURE did_latency_cycles / { inside = 1; next }
    /^FIGURE down0_rate_mbps / { inside = 0 }
    inside && / ns: srv_out frame of 537 words / { time = $1 + 0; if (!count) first = time; last = time; count++ }
    END { print first + 0, last + 0, count + 0 }' "$OUT/workload.log")"
[ "$frames" -ge 10 ] || fail "$frames maximum frames on srv_out in the sustained part, at least 10 expected"
[ $((last_eof - first_eof)) -ge "$window_ns" ] || fail "sustained part ($first_eof to $last_eof ns) shorter than the $window_ns ns window"
load_start_ns=$(((first_eof + last_eof - window_ns) / 2))
load_end_ns=$((load_start_ns + window_ns))

# A bad case may move the windows
if [ -n "$CASE_FILE" ]; then
    echo "idle_power: case $CASE_FILE"
    source "$CASE_FILE"
fi
echo "idle_power: idle $idle_start_ns to $idle_end_ns ns, full load $load_start_ns to $load_end_ns ns, database $ODB"

# Counts up to each window edge, four runs side by side
pids=()
for edge in $idle_start_ns $idle_end_ns $load_start_ns $load_end_ns; do
    [ -f "$OUT/until_$edge.saif" ] && [ "$OUT/until_$edge.saif" -nt "$OUT/obj/power_sim" ] && continue
    run_bench $edge "$OUT/until_$edge.saif" "$OUT/until_$edge.log" &
    pids+=($!)
done
for pid in "${pids[@]}"; do
    wait "$pid" || fail "a traced run exited non-zero, see $OUT/until_*.log"
done
for edge in $idle_start_ns $idle_end_ns $load_start_ns $load_end_ns; do
    grep -q "^activity counted up to $edge ns" "$OUT/until_$edge.log" || fail "traced run to $edge ns stopped early, see $OUT/until_$edge.log"
    # The traced runs must repeat the whole run's lines
    grep -v -e '^activity counted' -e '^- ' -e '^$' "$OUT/until_$edge.log" > "$OUT/until_$edge.lines"
    head -n "$(wc -l < "$OUT/until_$edge.lines")" "$OUT/workload.log" | cmp -s - "$OUT/until_$edge.lines" \
        || fail "traced run to $edge ns differs from the whole run"
done

# Power of each window on the database, both sessions side by side
pids=()
for window in idle load; do
    if [ $window = idle ]; then from=$idle_start_ns; to=$idle_end_ns; else from=$load_start_ns; to=$load_end_ns; fi
    rm -f "$OUT/$window.power"
    (cd "$ROOT" && WINDOW=$window WINDOW_NS=$window_ns SAIF_FROM="$OUT/until_$from.saif" SAIF_TO="$OUT/until_$to.saif" \
        ODB=$ODB SDC=$SDC MACRO_DIR=$MACRO_DIR OUT_DIR=$OUT \
        openroad -no_init -exit -threads 2 "$ROOT/scripts/idle_power.tcl") > "$OUT/$window.log" 2>&1 &
    pids+=($!)
done
status=0
for pid in "${pids[@]}"; do
    wait "$pid" || status=1
done
for window in idle load; do
    grep -E "^$window: (registers|standard cells|[0-9]+ buffers and inverters|no RTL activity)" "$OUT/$window.log" || true
    [ -f "$OUT/$window.power" ] || { tail -20 "$OUT/$window.log"; fail "no power for the $window window, see $OUT/$window.log"; }
    ! grep -E '^\[ERROR|^Error' "$OUT/$window.log" || fail "tool error, see $OUT/$window.log"
    short=$(sed -n 's/^short //p' "$OUT/$window.power")
    [ -z "$short" ] || fail "$window window: too few annotated $short, see $OUT/$window.log"
done
[ $status = 0 ] || fail "OpenROAD exited non-zero, see $OUT/idle.log and $OUT/load.log"

idle_mw=$(sed -n 's/^standard_cell_mw //p' "$OUT/idle.power")
load_mw=$(sed -n 's/^standard_cell_mw //p' "$OUT/load.power")
verdict=$(awk -v idle="$idle_mw" -v load="$load_mw" -v limit=$LIMIT_PCT 'BEGIN {
    if (load <= 0) { print "FAIL, full-load power is not positive"; exit }
    ratio = 100 * idle / load
    printf "%s, idle %.3f mW, full load %.3f mW, idle %.1f%% of full load, limit %d%%\n",
        (ratio <= limit ? "PASS" : "FAIL"), idle, load, ratio, limit }')
echo "idle_power: $verdict"
case "$verdict" in
    PASS*) exit 0 ;;
    *) exit 1 ;;
esac
