#!/usr/bin/env bash
# Runs the correction unit bench at eight lanes on deliberately broken copies
# of the RTL, four at a time with one build thread each; each must fail
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD_DIR:-$root/build/rtl_correction/mutants}
rm -rf "$work"
mkdir -p "$work"

# One mutant: copy the RTL, make one replacement, run the bench, record the verdict
check() {
    name=$1
    file=$2
    from=$3
    to=$4
    dir=$work/$name
    mkdir -p "$dir"
    cp "$root"/rtl/udc_*.sv "$dir/"
    if ! python3 - "$dir/$file" "$from" "$to" <<'PY'
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
if old not in text:
    sys.exit(1)
open(path, "w").write(text.replace(old, new, 1))
PY
    then
        echo "$name: pattern not found, the mutant could not be made" >"$dir/verdict"
        return
    fi
    if FAIL_FAST=1 BUILD_JOBS=1 LANES_LIST=8 RTL_DIR=$dir BUILD_DIR=$dir/obj \
        "$root/tests/unit/correction_run.sh" >"$dir/log" 2>&1; then
        echo "$name: ESCAPED" >"$dir/verdict"
    elif grep -q "^FAIL" "$dir/log"; then
        echo "$name: caught ($(grep -m1 '^FAIL' "$dir/log" | cut -d' ' -f2-3))" >"$dir/verdict"
    else
        echo "$name: bench did not run" >"$dir/verdict"
    fi
}

mutate() {
    while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
        wait -n
    done
    check "$@" &
}

mutate no_forward_1 udc_bank_pipe.sv \
    "assign forward[0] = match[0];" \
    "assign forward[0] = 1'b0;"
mutate no_forward_3 udc_bank_pipe.sv \
    "assign forward[2] = match[2] & ~match[1] & ~match[0];" \
    "assign forward[2] = 1'b0;"
# Writes one and two cycles ahead never share a word of one bank, so the
# youngest-first rule is tested against the write three cycles ahead.
mutate oldest_forward_first udc_bank_pipe.sv \
    "assign forward[0] = match[0];" \
    "assign forward[0] = match[0] & ~match[2];"
mutate no_saturation udc_bank_pipe.sv \
    "sum2[20*color +: 20] = total[20] ? 20'hfffff : total[19:0];" \
    "sum2[20*color +: 20] = total[19:0];"
mutate no_rounding udc_bank_pipe.sv \
    "                  + {20'd0, product2_q[19*color]};" \
    "                  + 21'd0;"
mutate kernel_gap udc_kernel_engine.sv \
    "5'(STEPS + 1)" \
    "5'(STEPS)"
mutate fetch_not_counted udc_kernel_engine.sv \
    "+ {4'd0, fetch_now} + {4'd0, fetch_pending};" \
    "+ {4'd0, fetch_now};"
mutate fetch_after_read udc_corr_banks.sv \
    "assign fetch_announce = fetch_want & ~fetch_free & ~kernel_read_next;" \
    "assign fetch_announce = fetch_want & ~fetch_free;"
mutate unannounced_fetch udc_kernel_engine.sv \
    "assign fetch_free = ~read_q & (~pop | (busy <= 5'd2));" \
    "assign fetch_free = ~read_q;"
mutate restart_keeps_fetch udc_corr_banks.sv \
    "assign drop_now = {2{core_init}} | " \
    "assign drop_now = "
mutate no_rebuild udc_corr_banks.sv \
    "assign rebuild = row0_armed_q" \
    "assign rebuild = 1'b0 & row0_armed_q"
mutate no_drop udc_corr_banks.sv \
    "        if (rebuild) begin
            sample_valid_next" \
    "        if (1'b0) begin
            sample_valid_next"
mutate no_clear udc_corr_banks.sv \
    "assign zero_op = now_q ? stage_clear_q[1]" \
    "assign zero_op = now_q ? 1'b0"
mutate no_upper_mask udc_kernel_engine.sv \
    "& (sample[10:0] < {1'b0, limit})" \
    ""
mutate read_under_write udc_highlight_store.sv \
    "assign read_grant = read_request & ~(stage_valid & (stage_list == read_list));" \
    "assign read_grant = read_request;"
mutate abort_keeps_list udc_highlight_store.sv \
    "            open_next = 1'b0;
            length_next[write_list_next] = 9'd0;" \
    "            open_next = 1'b0;"
mutate no_overflow_limit udc_highlight_store.sv \
    "            if (fill[8]) begin" \
    "            if (1'b0) begin"
mutate ready_early udc_corr_banks.sv \
    "assign ready_set = ready_delay_q & ~rebuild;" \
    "assign ready_set = done_accept & engine_build_q;"

mutate restart_keeps_read_fetch udc_corr_banks.sv \
    "stage_drop_q[2] <= stage_drop_q[1] | drop_now[1];" \
    "stage_drop_q[2] <= stage_drop_q[1];"

mutate no_tail_group udc_corr_banks.sv \
    "assign land_tail = land_load & (stage_last_q[2] == 3'd0);" \
    "assign land_tail = 1'b0;"

wait
total=0
caught=0
for verdict in "$work"/*/verdict; do
    cat "$verdict"
    total=$((total + 1))
    grep -q ": caught" "$verdict" && caught=$((caught + 1))
done
echo "$total mutants, $caught caught, $((total - caught)) escaped or not run"
[ "$total" -gt 0 ] && [ "$caught" -eq "$total" ]
