#!/usr/bin/env bash
# Bench runs that must fail on the RTL before their mend:
#   tests/bench_cases/cases_fail.sh SOURCE FOLDER [RUN...]
# SOURCE is a patched copy with design.json, rtl, model, tb and sim, whose
# bench is built in FOLDER/tb. The patterns are those of
# tests/bench_cases/cases_fail.txt, or of the file that CASES_FAIL_PATTERNS
# names. Without RUN, the runs are those that the file names. Each run goes on past its first
# failed check. It fails as it must when it ends in BENCH FAIL with a failure
# for each pattern that the file requires of it and none that it forbids.
# Exit 0 when every run fails so, 1 when a run passes or fails in another
# way, 2 when the build or a run breaks.
set -u -o pipefail
export TMPDIR=/tmp

source=${1:?source copy}
folder=${2:?folder}
shift 2
patterns=${CASES_FAIL_PATTERNS:-$(dirname "$(realpath "$0")")/cases_fail.txt}
period=${BENCH_PERIOD_NS:-0.709}

[ -r "$patterns" ] || { echo "cases_fail.sh: $patterns is missing"; exit 2; }
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
    mapfile -t runs < <(grep -v '^#' "$patterns" | awk 'NF { print $1 }' | uniq)
fi
[ ${#runs[@]} -gt 0 ] || { echo "cases_fail.sh: no run given"; exit 2; }
for part in design.json rtl model tb sim; do
    [ -e "$source/$part" ] || { echo "cases_fail.sh: $source has no $part"; exit 2; }
done

mkdir -p "$folder"
folder=$(realpath "$folder")
if ! make --no-print-directory -C "$source" -f tb/bench.mk bench-build BENCH_DIR="$folder/tb" \
        BENCH_JOBS="${BENCH_JOBS:-4}" > "$folder/build.log" 2>&1; then
    echo "cases_fail.sh: the bench does not build"
    tail -20 "$folder/build.log"
    exit 2
fi

wrong=0
for run in "${runs[@]}"; do
    log=$folder/run.$run.log
    start=$(date +%s.%N)
    timeout 600 "$folder/tb/obj/Vdibber_udc_tb" +test="$run" +period_ns="$period" +verilator+error+limit+100000 \
        > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    verdict=$(grep -v '^FIGURE \|^- \|^-Info: ' "$log" | grep . | tail -1)
    failures=$(grep -c 'Assertion failed in ' "$log")
    if [ "$verdict" = "BENCH PASS" ]; then
        printf '%-14s PASSES %6.1f s, where it must fail\n' "$run" "$seconds"
        wrong=1
        continue
    fi
    if [ "$verdict" != "BENCH FAIL" ] || [ $status -ne 0 ]; then
        printf '%-14s BREAKS %6.1f s, status %d on %s\n' "$run" "$seconds" $status "'$verdict'"
        exit 2
    fi

    missing=()
    forbidden=()
    while read -r name kind pattern; do
        [ "$name" = "$run" ] || continue
        case $kind in
            require) grep -q -E "Assertion failed in .*$pattern" "$log" || missing+=("$pattern") ;;
            forbid)  grep -q -E "Assertion failed in .*$pattern" "$log" && forbidden+=("$pattern") ;;
            *) echo "cases_fail.sh: $patterns has a line of unknown kind '$kind'"; exit 2 ;;
        esac
    done < <(grep -v '^#' "$patterns" | grep .)
    if [ ${#missing[@]} -gt 0 ] || [ ${#forbidden[@]} -gt 0 ]; then
        printf '%-14s FAILS  %6.1f s, %d failed checks, but not as it must\n' "$run" "$seconds" "$failures"
        for pattern in "${missing[@]}"; do echo "    no failure matches '$pattern'"; done
        for pattern in "${forbidden[@]}"; do echo "    a failure matches '$pattern'"; done
        wrong=1
        continue
    fi
    printf '%-14s fails  %6.1f s, %d failed checks, first: %s\n' "$run" "$seconds" "$failures" \
        "$(grep -m1 'Assertion failed in ' "$log" | sed 's/^.*Assertion failed in dibber_udc_tb.fail: //' | cut -c1-150)"
done

if [ $wrong -ne 0 ]; then
    echo "cases_fail.sh: not every run fails as it must"
    exit 1
fi
echo "cases_fail.sh: each of the ${#runs[@]} runs fails as it must"
