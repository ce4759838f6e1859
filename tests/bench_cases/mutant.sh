#!/usr/bin/env bash
# Plant a deliberate bug in a patched copy and run bench runs on it:
#   tests/bench_cases/mutant.sh SOURCE PATCH FOLDER RUN...
# SOURCE is a copy with design.json, rtl, model, tb and sim. The bug goes
# into FOLDER/src. Exit 0 when a run fails (the bug is caught), 1 when every
# run passes, 2 when the patch, the build or a run breaks.
set -u -o pipefail
export TMPDIR=/tmp

source=${1:?source copy}
patch_file=$(realpath "${2:?patch}")
folder=${3:?folder}
shift 3
[ $# -gt 0 ] || { echo "mutant.sh: no run given"; exit 2; }
name=$(basename "$patch_file" .patch)
period=${BENCH_PERIOD_NS:-0.709}

if ! head -1 "$patch_file" | grep -q '^deliberate test bug: '; then
    echo "$name: its first line does not begin with 'deliberate test bug: '"
    exit 2
fi
for part in design.json rtl model tb sim; do
    [ -e "$source/$part" ] || { echo "$name: $source has no $part"; exit 2; }
done

# Copy and plant
rm -rf "$folder"
mkdir -p "$folder/src"
folder=$(realpath "$folder")
cp -r "$source/design.json" "$source/rtl" "$source/model" "$source/tb" "$source/sim" "$folder/src/"
if ! patch -d "$folder/src" -p1 --forward --no-backup-if-mismatch < "$patch_file" > "$folder/patch.log" 2>&1; then
    echo "$name: the patch does not apply"
    cat "$folder/patch.log"
    exit 2
fi

# A bench that does not build is a break, not a catch
# BENCH_EXTRA names bench files beyond tb/files.f, such as the bank probes
extra=()
if [ -n "${BENCH_EXTRA:-}" ]; then
    extra=(BENCH_FILES="$(tr '\n' ' ' < "$folder/src/tb/files.f") $BENCH_EXTRA")
fi
if ! make --no-print-directory -C "$folder/src" -f tb/bench.mk bench-build BENCH_DIR="$folder/tb" \
        BENCH_JOBS="${BENCH_JOBS:-2}" "${extra[@]}" > "$folder/build.log" 2>&1; then
    echo "$name: the bench does not build"
    tail -20 "$folder/build.log"
    exit 2
fi

# A run fails on its first failed check, which the simulator reports as an
# error and ends with a stop. A design assertion ends a run the same way.
caught=0
for run in "$@"; do
    log=$folder/run.$run.log
    timeout 600 "$folder/tb/obj/Vdibber_udc_tb" +test="$run" +period_ns="$period" > "$log" 2>&1
    status=$?
    verdict=$(grep -v '^FIGURE \|^- ' "$log" | grep . | tail -1)
    check=$(grep -m1 'Assertion failed in ' "$log" | sed 's/^.*Assertion failed in //' | cut -c1-220)
    if [ "$verdict" = "BENCH PASS" ] && [ $status -eq 0 ]; then
        echo "$name: $run passes"
    elif [ -n "$check" ] && [ "$verdict" = "Aborting..." ]; then
        caught=1
        echo "$name: $run fails: $check"
    elif [ "$verdict" = "BENCH FAIL" ]; then
        caught=1
        echo "$name: $run fails: $(grep -m1 'cycle [0-9]*: ' "$log" | cut -c1-220)"
    else
        echo "$name: $run ended with status $status on '$verdict', neither a pass nor a failed check"
        exit 2
    fi
done

if [ $caught -eq 1 ]; then
    echo "$name: caught"
    exit 0
fi
echo "$name: MISSED, every run passes with the bug planted"
exit 1
