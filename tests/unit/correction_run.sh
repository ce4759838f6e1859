#!/bin/sh
# Builds the correction unit bench for each lane count with Verilator and runs
# every case; exits non-zero on any failure
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/rtl_correction}
rtl=${RTL_DIR:-$root/rtl}
lanes=${LANES_LIST:-"8 5 3 2"}
only=${CASES_ONLY:-}
cd "$root"
mkdir -p "$build"

sources="tests/unit/correction_tb.sv $rtl/udc_correction.sv $rtl/udc_highlight_store.sv
    $rtl/udc_kernel_engine.sv $rtl/udc_kernel_lane.sv $rtl/udc_lane_rotator.sv $rtl/udc_corr_banks.sv
    $rtl/udc_bank_pipe.sv $rtl/udc_sram_256x64.sv $rtl/udc_sram_64x256.sv $rtl/udc_sram_128x64_2p.sv
    $rtl/udc_clock_gate.sv sim/fakeram_256x64.v sim/fakeram7_64x256.v sim/fakeregfile_128x64.v
    sim/ICGx1_ASAP7_75t_R.sv"

passed=0
failed=0
for l in $lanes; do
    dir=$build/lanes$l
    mkdir -p "$dir"
    TMPDIR=/tmp verilator --binary --timing -j ${BUILD_JOBS:-4} -Wno-fatal -Wno-lint -Wno-style \
        --top-module correction_tb -GLANES=$l -Mdir "$dir" -o correction_tb $sources \
        >"$dir/build.log" 2>&1 || { tail -30 "$dir/build.log"; exit 1; }

    # Highlights a row that fit a 1,024-wide stripe with no stall at this
    # lane count: N * ceil(16/L) + 32 <= 7W/8
    steps=$(( (16 + l - 1) / l ))
    fit=$(( (896 - 32) / steps ))
    [ "$fit" -gt 256 ] && fit=256
    nostall=0
    [ "$l" -eq 8 ] && nostall=1

    # name and plusargs of each case
    while read -r name args; do
        [ -z "$name" ] && continue
        [ -n "$only" ] && [ "$only" != "$name" ] && continue
        log=$dir/$name.log
        "$dir/correction_tb" $args ${EXTRA_ARGS:-} >"$log" 2>&1 || true
        if grep -q "^correction_tb PASS" "$log"; then
            passed=$((passed + 1))
            echo "PASS lanes=$l $name: $(grep 'engine overhead' "$log" | sed 's/correction_tb: //')"
            grep -E 'forwarded|held back' "$log" | sed 's/correction_tb: /    /'
        else
            failed=$((failed + 1))
            echo "FAIL lanes=$l $name ($log)"
            grep -m 5 -E "ERROR|FAIL" "$log" || tail -5 "$log"
            # FAIL_FAST stops at the first failing case (mutant runs)
            if [ -n "${FAIL_FAST:-}" ]; then
                echo "$passed passed, $failed failed"
                exit 1
            fi
        fi
    done <<CASES
basic    +test=basic +width=128 +height=32 +records=100 +seed=11
edges    +test=edges +width=64 +height=34 +records=60 +take=100 +seed=12
hazard   +test=hazard +width=96 +height=32 +records=120 +take=100 +seed=13
stream   +test=basic +width=34 +height=32 +records=0 +take=100 +no_stall=1 +seed=21
odd      +test=basic +width=34 +height=34 +records=40 +take=90 +frames=5 +seed=14
collide  +test=collide +width=256 +height=40 +records=200 +take=100 +emit=50 +seed=19
restart  +test=restart +width=96 +height=32 +records=80 +take=100 +frames=7 +seed=20
narrow   +test=basic +width=64 +height=32 +records=256 +take=100 +seed=15
kernel   +test=kernel +width=160 +height=36 +records=90 +frames=7 +seed=16
workload +test=workload +width=1024 +height=32 +records=256 +take=100 +emit=100 +frames=3 +no_stall=$nostall +seed=17
fit      +test=basic +width=1024 +height=32 +records=$fit +take=100 +emit=100 +frames=3 +no_stall=1 +seed=18
CASES
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
