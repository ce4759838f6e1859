#!/bin/sh
# Runs the top-level smoke bench on miswired copies of the top; each must fail
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD_DIR:-$root/build/rtl_ctrl/top_mutants}
escaped=0
total=0

mutate() {
    name=$1
    from=$2
    to=$3
    dir=$work/$name
    rm -rf "$dir"
    mkdir -p "$dir/rtl"
    cp "$root"/rtl/*.sv "$dir/rtl/"
    if ! python3 - "$dir/rtl/dibber_udc.sv" "$from" "$to" <<'PY'
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
if old not in text:
    sys.exit(1)
open(path, "w").write(text.replace(old, new, 1))
PY
    then
        echo "$name: pattern not found, the mutant could not be made"
        escaped=$((escaped + 1))
        return
    fi
    total=$((total + 1))
    if RTL_DIR=$dir/rtl BUILD_DIR=$dir/obj "$root/tests/unit/top_smoke_run.sh" >"$dir/log" 2>&1; then
        echo "$name: ESCAPED"
        escaped=$((escaped + 1))
    elif [ -x "$dir/obj/top_smoke_tb" ] && grep -q "FAIL\|%Fatal" "$dir/log"; then
        echo "$name: caught ($(grep -m1 'FAIL\|%Fatal' "$dir/log"))"
    else
        echo "$name: bench did not run"
        escaped=$((escaped + 1))
    fi
}

mutate tile_lane ".tile_wr_lane     (tile_wr_lane)," ".tile_wr_lane     (tile_wr_addr[0]),"
mutate tile_halves ".tile_wr_data     (tile_wr_data)," ".tile_wr_data     ({tile_wr_data[29:0], tile_wr_data[59:30]}),"
mutate no_kernels ".kernel_wr_data (kernel_wr_data)," ".kernel_wr_data (240'd0),"
mutate events_swapped ".ev_frame_done    (ev_frame_done)," ".ev_frame_done    (ev_frame_error),"
mutate hl_count ".hl_count         (hl_count)" ".hl_count         (9'd0)"
mutate resets_crossed ".rst_in_n  (rst_reg_n)," ".rst_in_n  (rst_core_n),"

echo "$total mutants run, $escaped escaped or not made"
[ "$escaped" -eq 0 ] && [ "$total" -gt 0 ]
