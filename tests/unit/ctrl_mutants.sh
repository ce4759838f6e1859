#!/bin/sh
# Runs the control unit bench on deliberately broken copies of the RTL; each must fail
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD_DIR:-$root/build/rtl_ctrl/mutants}
escaped=0
total=0

mutate() {
    name=$1
    file=$2
    from=$3
    to=$4
    dir=$work/$name
    rm -rf "$dir"
    mkdir -p "$dir"
    cp "$root/rtl/udc_regs.sv" "$root/rtl/udc_core_ctrl.sv" "$root/rtl/udc_reset_sync.sv" "$dir/"
    if ! python3 - "$dir/$file" "$from" "$to" <<'PY'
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
    if RTL_DIR=$dir BUILD_DIR=$dir/obj "$root/tests/unit/ctrl_run.sh" >"$dir/log" 2>&1; then
        echo "$name: ESCAPED"
        escaped=$((escaped + 1))
    elif grep -q "^FAIL" "$dir/log"; then
        echo "$name: caught ($(grep -m1 '^FAIL' "$dir/log"))"
    else
        echo "$name: bench did not run"
        escaped=$((escaped + 1))
    fi
}

mutate request_reset udc_regs.sv \
    "        if (!core_ready_q) begin
            table_req <= table_done_q;" \
    "        if (!rst_n) begin
            table_req <= 1'b0;"
mutate request_reset_and_follow udc_regs.sv \
    "        if (!core_ready_q) begin" \
    "        if (!rst_n) begin
            table_req <= 1'b0;
        end else if (!core_ready_q) begin"
mutate no_issue_wait udc_regs.sv \
    "                         (table_req == table_done_q);" \
    "                         1'b1;"
mutate no_event_mask udc_regs.sv \
    "assign event_seen = (event_q ^ event_last) & {3{core_ready_q}};" \
    "assign event_seen = (event_q ^ event_last);"
mutate tile_lane_swap udc_regs.sv \
    "tile_stage[aw_addr[2]]};" \
    "tile_stage[!aw_addr[2]]};"
mutate no_drain_wait udc_core_ctrl.sv \
    "assign drain_done = &drain_wait;" \
    "assign drain_done = 1'b1;"
mutate split_configuration udc_core_ctrl.sv \
    "        if (stopped & !start_ok) begin" \
    "        if (stopped) begin"
mutate event_every_cycle udc_core_ctrl.sv \
    "assign event_flip = ~event_hold & (event_pending | event_in);" \
    "assign event_flip = event_in;"

echo "$total mutants run, $escaped escaped or not made"
[ "$escaped" -eq 0 ] && [ "$total" -gt 0 ]
