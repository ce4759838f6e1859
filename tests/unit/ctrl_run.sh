#!/bin/sh
# Builds and runs the control unit bench with Verilator; exits non-zero on any failure
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/rtl_ctrl/ctrl_tb}
rtl=${RTL_DIR:-$root/rtl}
mkdir -p "$build"
cd "$root"
TMPDIR=/tmp verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module ctrl_tb -Mdir "$build" -o ctrl_tb \
    tests/unit/ctrl_tb.sv "$rtl/udc_regs.sv" "$rtl/udc_core_ctrl.sv" "$rtl/udc_reset_sync.sv" >"$build/build.log" 2>&1 ||
    { tail -30 "$build/build.log"; exit 1; }
"$build/ctrl_tb" | tee "$build/run.log"
grep -q "^ctrl_tb PASS" "$build/run.log"
