#!/bin/sh
# Builds and runs the top-level smoke bench with Verilator; exits non-zero on any failure
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/rtl_ctrl/top_smoke}
rtl=${RTL_DIR:-$root/rtl}
mkdir -p "$build"
cd "$root"
TMPDIR=/tmp verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --unroll-count 4 --unroll-stmts 64 \
    --top-module top_smoke_tb -Mdir "$build" -o top_smoke_tb \
    tests/unit/top_smoke_tb.sv "$rtl"/*.sv sim/*.v sim/*.sv >"$build/build.log" 2>&1 ||
    { tail -30 "$build/build.log"; exit 1; }
"$build/top_smoke_tb" | tee "$build/run.log"
grep -q "^top_smoke_tb PASS" "$build/run.log"
