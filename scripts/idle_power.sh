#!/bin/bash
# Idle against full-load standard-cell power of npv_gateway, typical corner
# (ODB=... picks the database, JOBS=... the jobs at a time; CASE=tests/cases/<name>.sh
# changes the windows or the inputs)
set -eo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
ODB=${ODB:-$ROOT/build/flow/final.odb}
OUT=${OUT:-$ROOT/build/idle_power}
MACRO_DIR=${MACRO_DIR:-$ROOT/build/flow/macros}
SDC=${SDC:-$ROOT/constraints/func.sdc}
JOBS=${JOBS:-4}
LIMIT_PCT=15
CELL_LIB=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
SRAM_MODELS=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog

fail() {
    echo "idle_power: FAIL, $1"
    exit 1
}

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for tool in verilator yosys openroad python3; do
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
read -r TOP DESIGN_FILES <<< "$(cd "$ROOT" && python3 -c '
import json
design = json.load(open("design.json"))
print(design["top"], " ".join(design["files"]))')"
PERIOD=$(cd "$ROOT" && python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
[ ${#SOURCES[@]} -gt 0 ] && [ -n "$DESIGN_FILES" ] && [ -n "$PERIOD" ] || fail "no sources or clock period in design.json"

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
       --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"
       --Mdir "$OUT/obj" -I"$ROOT/model" -I"$ROOT/tb" -I"$ROOT/rtl"
       "$OUT"/sky130_sram_*.v "${SOURCES[@]/#/$ROOT/}" "$ROOT/scripts/idle_power_dump.sv")
stamp=$( (echo "$PERIOD ${BUILD[*]}"; cd "$ROOT" && cat "${SOURCES[@]}" scripts/idle_power_dump.sv "$OUT"/sky130_sram_*.v) | md5sum)
if [ ! -x "$OUT/obj/power_sim" ] || [ "$stamp" != "$(cat "$OUT/obj/stamp" 2>/dev/null)" ]; then
    echo "idle_power: building the traced bench (about 6 minutes at four jobs)"
    rm -rf "$OUT/obj"
    (cd "$ROOT" && "${BUILD[@]}" -j "$JOBS") > "$OUT/build.log" 2>&1 || { tail -20 "$OUT/build.log"; fail "Verilator build, see $OUT/build.log"; }
    echo "$stamp" > "$OUT/obj/stamp"
fi

# Enable flops of the generic netlist, with the front end of the flow's
# synthesis, so that flop names meet those of the database
ENABLE_FLOPS=$OUT/enable_flops.il
READ_LIBS="read_liberty -lib $CELL_LIB;"
for lib in "$MACRO_DIR"/*.lib; do
    READ_LIBS="$READ_LIBS read_liberty -lib $lib;"
done
FRONT_END="$READ_LIBS read_verilog -sv $DESIGN_FILES; hierarchy -check -top $TOP; synth -top $TOP -flatten -noabc;
           opt_clean -purge; splitnets; rename -wire t:*DFF*; tee -q -o $ENABLE_FLOPS.new dump t:\$_DFFE_*"
stamp=$( (echo "$FRONT_END"; cd "$ROOT" && cat $DESIGN_FILES) | md5sum)
if [ ! -f "$ENABLE_FLOPS" ] || [ "$stamp" != "$(cat "$ENABLE_FLOPS.stamp" 2>/dev/null)" ]; then
    (cd "$ROOT" && yosys -q -l "$OUT/enable_flops.log" -p "$FRONT_END") > /dev/null 2>&1 || fail "Yosys front end, see $OUT/enable_flops.log"
    grep -q '^ *cell \$_DFFE_' "$ENABLE_FLOPS.new" || fail "no enable flop in $ENABLE_FLOPS.new"
    mv "$ENABLE_FLOPS.new" "$ENABLE_FLOPS"
    echo "$stamp" > "$ENABLE_FLOPS.stamp"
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

# Counts up to each window edge, up to JOBS runs side by side
pids=()
for edge in $idle_start_ns $idle_end_ns $load_start_ns $load_end_ns; do
    [ -f "$OUT/until_$edge.saif" ] && [ "$OUT/until_$edge.saif" -nt "$OUT/obj/power_sim" ] && continue
    if [ ${#pids[@]} -ge "$JOBS" ]; then
        wait "${pids[0]}" || fail "a traced run exited non-zero, see $OUT/until_*.log"
        pids=("${pids[@]:1}")
    fi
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
threads=$((JOBS > 3 ? JOBS / 2 : 1))
pids=()
for window in idle load; do
    if [ $window = idle ]; then from=$idle_start_ns; to=$idle_end_ns; else from=$load_start_ns; to=$load_end_ns; fi
    rm -f "$OUT/$window.power" "$OUT/$window.breakdown"
    (cd "$ROOT" && WINDOW=$window WINDOW_NS=$window_ns SAIF_FROM="$OUT/until_$from.saif" SAIF_TO="$OUT/until_$to.saif" \
        ODB=$ODB SDC=$SDC MACRO_DIR=$MACRO_DIR OUT_DIR=$OUT RTL_FILES="$DESIGN_FILES" ENABLE_FLOPS=$ENABLE_FLOPS \
        openroad -no_init -exit -threads $threads "$ROOT/scripts/idle_power.tcl") > "$OUT/$window.log" 2>&1 &
    pids+=($!)
done
status=0
for pid in "${pids[@]}"; do
    wait "$pid" || status=1
done
for window in idle load; do
    grep -E "^$window: (registers|standard cells|breakdown|clock net|[0-9]+ buffers and inverters|no RTL activity)" "$OUT/$window.log" || true
    tool_error=$(grep -m 1 -E '^\[ERROR|^Error' "$OUT/$window.log" || true)
    [ -z "$tool_error" ] || fail "$window window: $tool_error"
    [ -f "$OUT/$window.power" ] || { tail -20 "$OUT/$window.log"; fail "no power for the $window window, see $OUT/$window.log"; }
    short=$(sed -n 's/^short //p' "$OUT/$window.power")
    [ -z "$short" ] || fail "$window window: too few annotated $short, see $OUT/$window.log"
    [ -s "$OUT/$window.breakdown" ] || fail "no breakdown for the $window window, see $OUT/$window.log"
done
[ $status = 0 ] || fail "OpenROAD exited non-zero, see $OUT/idle.log and $OUT/load.log"

idle_mw=$(sed -n 's/^standard_cell_mw //p' "$OUT/idle.power")
load_mw=$(sed -n 's/^standard_cell_mw //p' "$OUT/load.power")
verdict=$(awk -v idle="$idle_mw" -v load="$load_mw" -v limit=$LIMIT_PCT 'BEGIN {
    if (load <= 0) { print "FAIL, full-load power is not positive"; exit }
    ratio = 100 * idle / load
    printf "%s, idle %.3f mW, full load %.3f mW, idle %.1f%% of full load, limit %d%%\n",
        (ratio <= limit ? "PASS" : "FAIL"), idle, load, ratio, limit }')

# Breakdown of both windows side by side
report_program=$(cat << 'AWK'
BEGIN { FS = "|" }

FILENAME ~ /idle\.breakdown$/ { window = "idle" }
FILENAME ~ /load\.breakdown$/ { window = "load" }

{
    key = $1 "|" $2 "|" $3
    if ($1 == "gating") key = key "|" $4
    if (!(key in seen)) order[++rows] = key
    seen[key] = 1
}
$1 == "domain" || $1 == "unit" {
    cells[key] = $4
    mw[key, window] = $5
    total[$1, window] += $5
}
$1 == "flops" || $1 == "group" {
    cells[key] = $4
    mw[key, window] = $5 + $6
    toggling[key, window] = $7
}
$1 == "gating" {
    cells[key] = $5
    flops[key] = $6
    mw[key, window] = $7
}
$1 == "candidate" {
    cells[key] = $4
    flops[key] = $5
    mw[key, window] = $6
    duty[key, window] = $7
}

function part_name(part) {
    if (part == "root") return "root mux"
    if (part == "trunk") return "trunk above the gates"
    if (part == "leaf") return "leaf buffers of ungated flops"
    if (part == "gate") return "clock gates"
    if (part == "below") return "tree below the gates"
    if (part == "sink_root") return "flops on the ungated root"
    if (part == "sink_gated") return "flops behind gates"
    return "logic and data"
}

function ratio(idle, load) {
    return load > 0 ? sprintf("%.1f%%", 100 * idle / load) : "n/a"
}

# Lines of one table, largest idle power first, at most limit of them
function largest_first(prefix, limit,    row, field, where, count, pipe) {
    fflush()
    pipe = "sort | cut -c18- | head -n " limit
    count = 0
    for (row = 1; row <= rows; row++) {
        split(order[row], field, "|")
        if (field[1] != prefix) continue
        split(prefix == "group" ? field[3] : field[2], where, " ")
        if (where[2] != "root") continue
        count++
        if (prefix == "group")
            printf "%016.6f %-46s %-7s %-9s %6d %8.3f %8.3f %8d %8d\n", 1e7 - mw[order[row], "idle"], field[2], where[1], where[3], cells[order[row]], mw[order[row], "idle"], mw[order[row], "load"], toggling[order[row], "idle"], toggling[order[row], "load"] | pipe
        else
            printf "%016.6f %-46s %-7s %6d %6d %8.3f %8.3f %8.3f %8.3f\n", 1e7 - mw[order[row], "idle"], field[3], where[1], cells[order[row]], flops[order[row]], duty[order[row], "idle"], duty[order[row], "load"], mw[order[row], "idle"], mw[order[row], "load"] | pipe
    }
    close(pipe)
    if (count > limit) printf "(%d more)\n", count - limit
}

# One block of rows for each domain or unit, parts in tree order, with a total
function print_table(table,    name, part, key, idle, load) {
    for (name = 1; name <= name_count[table]; name++) {
        idle = 0
        load = 0
        for (part = 1; part <= 8; part++) {
            key = table "|" names[table, name] "|" parts[part]
            if (!(key in seen)) continue
            printf "%-16s %-30s %8d %9.3f %9.3f\n", names[table, name], part_name(parts[part]), cells[key], mw[key, "idle"], mw[key, "load"]
            idle += mw[key, "idle"]
            load += mw[key, "load"]
        }
        printf "%-16s %-30s %8s %9.3f %9.3f  %s\n", names[table, name], "total", "", idle, load, ratio(idle, load)
    }
}

END {
    split("root trunk leaf gate below sink_root sink_gated logic", parts, " ")
    for (row = 1; row <= rows; row++) {
        split(order[row], field, "|")
        if ((field[1] == "domain" || field[1] == "unit") && !((field[1], field[2]) in listed)) {
            listed[field[1], field[2]] = 1
            names[field[1], ++name_count[field[1]]] = field[2]
        }
    }

    printf "Standard-cell power by clock domain and clock tree level (mW)\n\n"
    printf "%-16s %-30s %8s %9s %9s\n", "Domain", "Part", "Cells", "Idle", "Load"
    print_table("domain")
    printf "%-16s %-30s %8s %9.3f %9.3f\n", "all", "", "", total["domain", "idle"], total["domain", "load"]

    printf "\nStandard-cell power by unit (mW)\n\n"
    printf "%-16s %-30s %8s %9s %9s\n", "Unit", "Part", "Cells", "Idle", "Load"
    print_table("unit")
    printf "%-16s %-30s %8s %9.3f %9.3f\n", "all", "", "", total["unit", "idle"], total["unit", "load"]

    # Flops by unit and clock, one column a class
    split("native mux merged feedback plain", classes, " ")
    for (row = 1; row <= rows; row++) {
        split(order[row], field, "|")
        if (field[1] != "flops") continue
        if (!(field[2] in flop_total)) places[++place_count] = field[2]
        flop_total[field[2]] += cells[order[row]]
        flop_class[field[2], field[3]] += cells[order[row]]
        flop_idle[field[2]] += mw[order[row], "idle"]
        flop_load[field[2]] += mw[order[row], "load"]
        flop_toggle_idle[field[2]] += toggling[order[row], "idle"]
        flop_toggle_load[field[2]] += toggling[order[row], "load"]
    }
    printf "\nFlops by unit and clock. Native: enable pin. Mux: D from a mux2 with the flop's own Q. Merged: enable of\n"
    printf "synthesis merged into other logic. Feedback: own Q within three levels of logic (counters, state).\n"
    printf "Toggled: flops whose output changed in the window. Power in mW with the flops' share of the leaf buffers.\n\n"
    printf "%-16s %-7s %-6s %6s %6s %6s %6s %6s %6s %8s %8s %8s %8s\n", "Unit", "Clock", "Tree", "Flops", "Native", "Mux", "Merged", "Feedb.", "Plain", "Tog idle", "Tog load", "Idle", "Load"
    for (place = 1; place <= place_count; place++) {
        split(places[place], where, " ")
        printf "%-16s %-7s %-6s %6d", where[1], where[2], where[3], flop_total[places[place]]
        for (class = 1; class <= 5; class++) {
            printf " %6d", flop_class[places[place], classes[class]]
            tree_class[where[3], class] += flop_class[places[place], classes[class]]
        }
        printf " %8d %8d %8.3f %8.3f\n", flop_toggle_idle[places[place]], flop_toggle_load[places[place]], flop_idle[places[place]], flop_load[places[place]]
        tree_total[where[3]] += flop_total[places[place]]
        tree_idle[where[3]] += flop_idle[places[place]]
        tree_load[where[3]] += flop_load[places[place]]
        tree_toggle_idle[where[3]] += flop_toggle_idle[places[place]]
        tree_toggle_load[where[3]] += flop_toggle_load[places[place]]
    }
    split("root gated", trees, " ")
    for (tree = 1; tree <= 2; tree++) {
        printf "%-16s %-7s %-6s %6d", "all", "", trees[tree], tree_total[trees[tree]]
        for (class = 1; class <= 5; class++) printf " %6d", tree_class[trees[tree], class]
        printf " %8d %8d %8.3f %8.3f\n", tree_toggle_idle[trees[tree]], tree_toggle_load[trees[tree]], tree_idle[trees[tree]], tree_load[trees[tree]]
    }

    printf "\nRegister groups on ungated roots, largest idle power first (mW with leaf share)\n\n"
    printf "%-46s %-7s %-9s %6s %8s %8s %8s %8s\n", "Register", "Clock", "Class", "Flops", "Idle", "Load", "Tog idle", "Tog load"
    largest_first("group", 40)

    printf "\nEstimated saving of synthesis clock gating, one gate per clock and enable (mW). Each new gate\n"
    printf "costs what a closed gate of its clock costs now. Duty from: a named RTL enable's activity, the timer's\n"
    printf "duty at a visible enable pin, or the group's largest output toggle rate (a lower bound on the duty).\n\n"
    printf "%-8s %-6s %-8s %-16s %6s %7s %9s %9s\n", "Clock", "Tree", "Smallest", "Duty from", "Gates", "Flops", "Idle", "Load"
    for (row = 1; row <= rows; row++) {
        split(order[row], field, "|")
        if (field[1] != "gating") continue
        split(field[2], where, " ")
        printf "%-8s %-6s %-8s %-16s %6d %7d %9.3f %9.3f\n", where[1], where[2], field[3], field[4], cells[order[row]], flops[order[row]], mw[order[row], "idle"], mw[order[row], "load"]
        if (where[2] == "root") {
            gates[field[3]] += cells[order[row]]
            gated_flops[field[3]] += flops[order[row]]
            saved_idle[field[3]] += mw[order[row], "idle"]
            saved_load[field[3]] += mw[order[row], "load"]
        }
    }

    printf "\nLargest candidates on ungated roots, by the register of the group's first flop\n\n"
    printf "%-46s %-7s %6s %6s %8s %8s %8s %8s\n", "Register", "Clock", "Gates", "Flops", "Dty idle", "Dty load", "Idle", "Load"
    largest_first("candidate", 25)

    idle = total["domain", "idle"]
    load = total["domain", "load"]
    printf "\nIdle against full load with the enable flops on ungated roots gated (mW)\n\n"
    printf "%-26s %6s %7s %9s %9s %8s\n", "Groups", "Gates", "Flops", "Idle", "Load", "Ratio"
    printf "%-26s %6s %7s %9.3f %9.3f %8s\n", "as built", "", "", idle, load, ratio(idle, load)
    printf "%-26s %6d %7d %9.3f %9.3f %8s\n", "every group", gates[1], gated_flops[1], idle - saved_idle[1], load - saved_load[1], ratio(idle - saved_idle[1], load - saved_load[1])
    printf "%-26s %6d %7d %9.3f %9.3f %8s\n", "groups of 8 or more flops", gates[8], gated_flops[8], idle - saved_idle[8], load - saved_load[8], ratio(idle - saved_idle[8], load - saved_load[8])
}
AWK
)
{
    echo "Idle power breakdown of npv_gateway, generated by scripts/idle_power.sh"
    echo
    echo "Database: $ODB"
    echo "Corner: typical (sky130_fd_sc_hd tt_025C_1v80), parasitics $(sed -n 's/^parasitics //p' "$OUT/idle.power")"
    echo "Windows: idle $idle_start_ns to $idle_end_ns ns, full load $load_start_ns to $load_end_ns ns"
    echo "Result: $verdict"
    echo
    awk "$report_program" "$OUT/idle.breakdown" "$OUT/load.breakdown"
} > "$OUT/breakdown.txt"
sed -n '/^Idle against full load with/,$p' "$OUT/breakdown.txt" | sed -e '/^$/d' -e 's/^/idle_power: /'
echo "idle_power: breakdown in $OUT/breakdown.txt"

echo "idle_power: $verdict"
case "$verdict" in
    PASS*) exit 0 ;;
    *) exit 1 ;;
esac
