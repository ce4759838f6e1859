#!/usr/bin/env bash
# Workload against the model with KERNEL_LANES at 3, 5, 6 and 7, and the 2-lane stall limit
set -u -o pipefail
cd "$(dirname "$0")/../.."
export TMPDIR=/tmp

jobs=${BENCH_JOBS:-4}
top_folder=${BENCH_DIR:-build/tb}
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || exit 1
bench=$(cat tb/files.f)
passed=0
failed=0

# One run; it passes when the last line of its log, figures aside, is BENCH PASS
run() {
    local folder=$1 name=$2
    shift 2
    local log=$folder/run.$name.log
    "$folder/obj/Vdibber_udc_tb" "$@" +period_ns=0.709 > "$log" 2>&1
    if [ "$(grep -v '^FIGURE \|^- ' "$log" | grep . | tail -1)" = "BENCH PASS" ]; then
        passed=$((passed + 1))
        echo "pass  $name  $(grep '^FIGURE' "$log" | tr '\n' ' ')"
    else
        failed=$((failed + 1))
        echo "FAIL  $name  $(grep -m1 '%Error' "$log" | cut -c1-200)"
    fi
}

for lanes in 3 5 6 7 2; do
    folder=$top_folder/lanes_$lanes
    mkdir -p "$folder"
    sed -E "s/(parameter int KERNEL_LANES = )8\b/\1$lanes/" rtl/dibber_udc.sv > "$folder/dibber_udc.sv"
    if ! grep -q "parameter int KERNEL_LANES = $lanes\b" "$folder/dibber_udc.sv"; then
        echo "FAIL  lanes=$lanes  the KERNEL_LANES default was not found in rtl/dibber_udc.sv"
        failed=$((failed + 1))
        continue
    fi
    sources=()
    for file in $rtl; do
        if [ "$file" = rtl/dibber_udc.sv ]; then sources+=("$folder/dibber_udc.sv"); else sources+=("$file"); fi
    done
    if ! verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
            -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD --x-initial unique --x-assign unique \
            --top-module dibber_udc_tb -CFLAGS -O1 --Mdir "$folder/obj" sim/*.v sim/*.sv "${sources[@]}" $bench \
            > "$folder/build.log" 2>&1; then
        echo "FAIL  lanes=$lanes  the bench does not build, see $folder/build.log"
        failed=$((failed + 1))
        continue
    fi

    # The bench derives from the plan's rule whether the input must or must not stall
    if [ "$lanes" = 2 ]; then
        run "$folder" "lanes=2,highlights=108" +test=workload +lanes=2 +highlights=108
        run "$folder" "lanes=2,highlights=256" +test=workload +lanes=2 +highlights=256
    else
        run "$folder" "lanes=$lanes" +test=workload +lanes=$lanes
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
