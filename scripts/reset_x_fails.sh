#!/bin/bash
# The reset check must fail on RTL whose link state register has lost its reset.
# usage: reset_x_fails.sh FOLDER
set -u

folder=$1
scripts=$(cd "$(dirname "$0")" && pwd)

"$scripts/reset_x.sh" "$folder" rtl/clb_link_ctrl.sv '/link_state <= LINK_DOWN;/d' > "$folder.log" 2>&1
status=$?
verdict=$(tail -1 "$folder.log")
if [ $status -eq 0 ]; then
    echo "reset-x-fails FAIL: passed without the link state reset, see $folder.log"
    exit 1
fi
if ! echo "$verdict" | grep -qE '(chi_[a-z]+_(lcrdv|flitv)|phy_tx_valid|reg_ack) is [xz] at'; then
    echo "reset-x-fails FAIL: failed without naming a control output: $verdict"
    exit 1
fi
echo "reset-x-fails PASS: ${verdict#reset-x FAIL: }"
