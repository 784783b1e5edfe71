#!/bin/bash
# Four-state reset check of the RTL in Icarus.
# usage: reset_x.sh FOLDER [RTL_FILE SED_SCRIPT]
# With a file and a sed script, a copy of that file edited by the script replaces it.
# RTL_DIR names another copy of the RTL, such as an ECO's patched one.
set -u

folder=$1
mutated=${2:-}
edit=${3:-}
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
    echo "reset-x FAIL: $*"
    exit 1
}

for tool in iverilog vvp timeout; do
    command -v $tool > /dev/null || fail "no $tool on PATH"
done
rm -rf "$folder"
mkdir -p "$folder"

# Every one-bit output of the interface table must be judged by the testbench
outputs=$(awk '/^``[a-z_0-9]+``[ ]+1[ ]+out[ ]/ { gsub(/`/, "", $1); print $1 }' "$root/doc/interface.rst")
[ -n "$outputs" ] || fail "no one-bit outputs found in doc/interface.rst"
for output in $outputs; do
    grep -q "expect_known(\"$output\"" "$root/scripts/reset_x_tb.sv" || fail "$output is not judged by scripts/reset_x_tb.sv"
done

# Package first, the clock gate cell from the kit's model
[ -f "$rtl/clb_pkg.sv" ] || fail "no $rtl/clb_pkg.sv"
sources=("$rtl/clb_pkg.sv")
for file in "$rtl"/*.sv; do
    [ "$file" = "$rtl/clb_pkg.sv" ] && continue
    if [ -n "$mutated" ] && [ "$(basename "$file")" = "$(basename "$mutated")" ]; then
        copy=$folder/$(basename "$file")
        sed "$edit" "$file" > "$copy"
        changed=$(diff "$file" "$copy" | grep -c '^[<>]')
        [ "$changed" -ge 1 ] || fail "sed '$edit' changes nothing in $mutated"
        echo "$(basename "$file"): $(diff "$file" "$copy" | grep '^[<>]' | head -1)" > "$folder/mutation.txt"
        file=$copy
    fi
    sources+=("$file")
done
sources+=("$root"/models/*.sv)
icg_model=$(ls "$cells"/asap7sc7p5t_SEQ_RVT_TT_*.v 2> /dev/null | head -1)
[ -n "$icg_model" ] || fail "no SEQ cell models in $cells"

timeout 120 iverilog -g2012 -s reset_x_tb -o "$folder/reset_x.vvp" "$root/scripts/reset_x_tb.sv" \
    "${sources[@]}" "$icg_model" > "$folder/compile.log" 2>&1 \
    || fail "compile failed, $(grep -m1 -E 'error|assert' "$folder/compile.log")"

timeout 120 vvp -n "$folder/reset_x.vvp" > "$folder/sim.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "simulation timed out"
verdict=$(grep -E '^RESET-X (PASS|FAIL)' "$folder/sim.log")
case "$verdict" in
    "RESET-X PASS"*)
        [ $status -eq 0 ] || fail "vvp exit $status after RESET-X PASS"
        echo "reset-x PASS: ${verdict#RESET-X PASS }"
        ;;
    "RESET-X FAIL"*)
        fail "${verdict#RESET-X FAIL }, see $folder/sim.log"
        ;;
    *)
        fail "no verdict from the simulation (vvp exit $status), see $folder/sim.log"
        ;;
esac
