#!/usr/bin/env bash
# Plant a fault patch in a copy of the work tree and run the bench there:
#   tests/faults/plant.sh tests/faults/NAME.patch [make variables]
#   tests/faults/plant.sh none [make variables]      the same copy, unpatched
# FAULT_TREE=head copies the last commit instead of the work tree.
# Exit 0 when the bench fails on the patched copy (or passes on the clean
# one), 1 when it does not, 2 when the patch or the bench build breaks.
set -u -o pipefail
export TMPDIR=/tmp

root=$(cd "$(dirname "$0")/../.." && pwd)
fault=${1:?patch file or none}
shift

if [ "$fault" = none ]; then
    name=clean
else
    fault=$(cd "$(dirname "$fault")" && pwd)/$(basename "$fault")
    name=$(basename "$fault" .patch)
fi

# Copy of the tracked files as they stand, or as last committed
tree=${FAULT_TREE:-work}
copy=$root/build/faults/$tree/$name
rm -rf "$copy"
mkdir -p "$copy"
if [ "$tree" = head ]; then
    git -C "$root" archive HEAD | tar -x -C "$copy" || exit 2
else
    git -C "$root" ls-files -z | rsync -a --from0 --ignore-missing-args --files-from=- "$root" "$copy" || exit 2
fi

if [ "$fault" != none ]; then
    if ! head -3 "$fault" | grep -q 'deliberate test bug'; then
        echo "$fault: its first lines do not say 'deliberate test bug'"
        exit 2
    fi
    patch -p1 -d "$copy" --forward --no-backup-if-mismatch < "$fault" > "$copy/patch.log" 2>&1 || {
        cat "$copy/patch.log"
        exit 2
    }
fi

# A bench that does not build is a crash, not a catch
make -C "$copy" --no-print-directory bench-build BENCH_DIR=build/bench BENCH_JOBS=${BENCH_JOBS:-2} "$@" || exit 2
make -C "$copy" --no-print-directory bench BENCH_DIR=build/bench BENCH_JOBS=${BENCH_JOBS:-2} "$@" \
    | tee "$copy/bench.log"
bench_status=$?

if [ "$fault" = none ]; then
    [ $bench_status -eq 0 ] && echo "$name: bench passes" || echo "$name: BENCH FAILS WITHOUT A FAULT"
    exit $bench_status
fi
if [ $bench_status -ne 0 ]; then
    echo "$name: caught"
    exit 0
fi
echo "$name: MISSED, the bench passes with the fault planted"
exit 1
