#!/bin/bash
# Scan shift simulation of one stage database in Icarus.
# usage: scan_sim.sh DATABASE CHAIN_REPORT FOLDER [BREAK_CHAIN BREAK_POSITION]
set -u

database=$1
report=$2
folder=$3
break_at=${4:-}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
scripts=$(cd "$(dirname "$0")" && pwd)
models=$(cd "$scripts/../models" && pwd)

fail() {
    echo "scan-sim FAIL: $*"
    exit 1
}

# tools and inputs
for tool in openroad iverilog vvp timeout; do
    command -v $tool > /dev/null || fail "no $tool on PATH"
done
for file in "$database" "$report"; do
    [ -f "$file" ] || fail "no file $file"
done
cell_models=()
for group in AO INVBUF OA SEQ SIMPLE; do
    file=$(ls "$cells"/asap7sc7p5t_${group}_RVT_TT_*.v 2> /dev/null | head -1)
    [ -n "$file" ] || fail "no $group cell models in $cells"
    cell_models+=("$file")
done
[ -f "$cells/empty.v" ] || fail "no $cells/empty.v"
cell_models+=("$cells/empty.v")
rm -rf "$folder"
mkdir -p "$folder"
start=$(date +%s)

# netlist and chain table
SCAN_DB=$database SCAN_REPORT=$report SCAN_OUT=$folder SCAN_BREAK=$break_at \
    timeout 300 openroad -no_init -no_splash -exit "$scripts/scan_netlist.tcl" > "$folder/netlist.log" 2>&1 \
    || fail "netlist not written, $(grep -m1 -iE 'error' "$folder/netlist.log")"
summary=$(grep -m1 '^scan: [0-9]* chains' "$folder/netlist.log") || fail "no chain table in $folder/netlist.log"

# Icarus cannot model the ASAP7 timing arcs of ifnone edge paths, and says so once per file
timeout 300 iverilog -g2012 -I "$folder" -s scan_shift_tb -o "$folder/scan.vvp" \
    "$scripts/scan_shift_tb.sv" "$scripts/scan_cells.v" "$folder/netlist_sim.v" \
    "$models"/*.sv "${cell_models[@]}" > "$folder/compile.log" 2>&1 \
    || fail "compile failed, $(grep -m1 -E 'error|assert' "$folder/compile.log")"

timeout 900 vvp -n "$folder/scan.vvp" > "$folder/sim.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
[ $status -eq 124 ] && fail "simulation timed out after $seconds s"

verdict=$(grep -E '^SCAN (PASS|FAIL)' "$folder/sim.log")
grep -E '^chain [0-9]+: (first|shifts|the pattern)' "$folder/sim.log"
case "$verdict" in
    "SCAN PASS"*)
        [ $status -eq 0 ] || fail "vvp exit $status after SCAN PASS"
        echo "scan-sim PASS: ${summary#scan: }, ${verdict##*, } shifted in $seconds s, $(basename "$database")"
        ;;
    "SCAN FAIL"*)
        fail "${verdict#SCAN FAIL }, $(basename "$database"), see $folder/sim.log"
        ;;
    *)
        fail "no verdict from the simulation (vvp exit $status), see $folder/sim.log"
        ;;
esac
