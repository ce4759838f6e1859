#!/bin/sh
# Builds the pixel path unit bench with Verilator and runs every case; exits non-zero on any failure
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/rtl_pixel/pixel_tb}
rtl=${RTL_DIR:-$root/rtl}
mkdir -p "$build"
cd "$root"
TMPDIR=/tmp verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module pixel_tb -Mdir "$build" -o pixel_tb \
    tests/unit/pixel_tb.sv "$rtl"/udc_pixel_path.sv "$rtl"/udc_axis_in.sv "$rtl"/udc_shading.sv \
    "$rtl"/udc_luma_window.sv "$rtl"/udc_detector.sv "$rtl"/udc_row_delay.sv "$rtl"/udc_correct.sv \
    "$rtl"/udc_axis_out.sv "$rtl"/udc_sram_256x64.sv "$rtl"/udc_sram_256x128.sv "$rtl"/udc_clock_gate.sv \
    sim/fakeram_256x64.v sim/fakeram_256x128.v sim/ICGx1_ASAP7_75t_R.sv >"$build/build.log" 2>&1 ||
    { tail -30 "$build/build.log"; exit 1; }

passed=0
failed=0
run_case() {
    name=$1
    shift
    if "$build/pixel_tb" "$@" >"$build/$name.log" 2>&1 && grep -q "^pixel_tb PASS" "$build/$name.log"; then
        passed=$((passed + 1))
        echo "PASS $name: $(grep 'beats out' "$build/$name.log" | sed 's/^pixel_tb: //')"
    else
        failed=$((failed + 1))
        echo "FAIL $name"
        grep -E "FAIL|Error|error" "$build/$name.log" | head -8
    fi
}

run_case full_rate_32 +width=32 +height=32 +frames=3 +check_rate=1 +seed=1
run_case full_rate_34 +width=34 +height=32 +frames=3 +check_rate=1 +seed=2 +phase_x=3 +phase_y=7
run_case random_32 +width=32 +height=32 +frames=4 +valid_pct=70 +ready_pct=60 +corr_pct=80 +seed=3 +rewrite=1
run_case random_34 +width=34 +height=32 +frames=4 +valid_pct=60 +ready_pct=70 +corr_pct=70 +seed=4 +phase_x=5 +phase_y=30
run_case framing_32 +width=32 +height=32 +frames=6 +errors=1 +valid_pct=80 +ready_pct=80 +corr_pct=90 +seed=5
run_case framing_34 +width=34 +height=32 +frames=6 +errors=1 +valid_pct=90 +ready_pct=75 +seed=6
run_case framing_edges_34 +width=34 +height=32 +frames=6 +errors=2 +valid_pct=85 +ready_pct=85 +seed=7
run_case stop_34 +width=34 +height=34 +frames=2 +stop=1 +valid_pct=90 +seed=8
run_case workload_1024 +width=1024 +height=32 +frames=3 +check_rate=1 +seed=9
run_case odd_row_1022 +width=1022 +height=32 +frames=2 +check_rate=1 +seed=10 +phase_x=7

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
