#!/bin/bash
# The scan shift simulation must refuse a missing report, and fail on a broken chain and on
# a report one flop short.
# usage: scan_sim_fails.sh DATABASE CHAIN_REPORT FOLDER
set -u

database=$1
report=$2
folder=$3
scripts=$(cd "$(dirname "$0")" && pwd)
broken_chain=3
broken_position=200
short_chain=12

fail() {
    echo "scan-sim-fails FAIL: $*"
    exit 1
}

[ -f "$database" ] || fail "no file $database"
[ -f "$report" ] || fail "no file $report"
rm -rf "$folder"
mkdir -p "$folder"

# missing report
if "$scripts/scan_sim.sh" "$database" "$folder/missing.rpt" "$folder/missing" > "$folder/missing.log" 2>&1; then
    fail "passed without a chain report"
fi
grep -q "no file $folder/missing.rpt" "$folder/missing.log" || fail "missing report not named, see $folder/missing.log"

# The first flop of the short chain is dropped from a copy of the report, and the break
# takes one flop out of the other chain in a copy of the netlist.
awk -v chain=$short_chain '$1 == chain && !dropped { dropped = 1; next } { print }' "$report" > "$folder/short.rpt"
if "$scripts/scan_sim.sh" "$database" "$folder/short.rpt" "$folder/broken" "$broken_chain $broken_position" \
    > "$folder/broken.log" 2>&1; then
    fail "passed with chain $broken_chain broken and chain $short_chain short in the report"
fi
log=$folder/broken/sim.log
[ -f "$log" ] || fail "the simulation did not run, see $folder/broken.log"
grep -q '^SCAN FAIL 2 of ' "$log" || fail "expected exactly 2 failing chains, see $log"
broken=$(grep -m1 "^chain $broken_chain: first mismatch at bit" "$log") || fail "chain $broken_chain not named, see $log"
short=$(grep -m1 "^chain $short_chain: first mismatch at bit" "$log") || fail "chain $short_chain not named, see $log"
echo "scan-sim-fails PASS: missing report refused; ${broken%%, scan_out*}; ${short%%, scan_out*}"
