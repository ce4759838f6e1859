#!/bin/bash
# Formal equivalence proof of one mutant case against the RTL of this checkout
set -uo pipefail

case_name=$1
here=tests/mutant_equiv
work=build/mutant_equiv/$case_name
patch_file=$here/$case_name.patch
budget=${MUTANT_EQUIV_BUDGET:-600}
export TMPDIR=/tmp

fail() {
    echo "MUTANT-EQUIV FAIL $case_name: $*"
    exit 1
}

start=$(date +%s)
[ -f "$patch_file" ] || fail "no patch $patch_file"
for tool in yosys yosys-abc patch; do
    command -v $tool > /dev/null || fail "$tool not found"
done

# Copies of the RTL, the mutation on one
rm -rf "$work"
mkdir -p "$work/gold" "$work/gate"
cp -r rtl "$work/gold/"
cp -r rtl "$work/gate/"
if ! patch -d "$work/gate" -p1 -F0 -N --dry-run < "$patch_file" > "$work/patch.log" 2>&1; then
    cat "$work/patch.log"
    fail "$patch_file no longer applies to the RTL"
fi
patch -d "$work/gate" -p1 -F0 -N < "$patch_file" >> "$work/patch.log" 2>&1 || fail "patch failed"
commit=$(git rev-parse --short HEAD)
if [ -n "$(git status --porcelain -- rtl)" ]; then
    commit="$commit with uncommitted RTL changes"
fi
echo "MUTANT-EQUIV $case_name: RTL of $commit, $(grep -c '^[-+][^-+]' "$patch_file") changed lines from $patch_file"

# Unit and environment of the case, if it names them
settings=$here/$case_name.settings
setting() {
    [ -f "$settings" ] && sed -n "s/^$1 *= *//p" "$settings" | tail -n 1
}
unit=$(setting unit)
unit=${unit:-$here/pixel_correction.sv}
[ -f "$unit" ] || fail "no unit $unit"
reset_cycles=$(setting reset_cycles)
case "$reset_cycles" in
    ''|[1-9]|[1-9][0-9]) ;;
    *) fail "reset_cycles in $settings is not a cycle count" ;;
esac

# Unit, correspondence and model
inside=$here/$case_name.inside
MUTANT_EQUIV_WORK=$work MUTANT_EQUIV_INSIDE=$inside MUTANT_EQUIV_UNIT=$unit \
    MUTANT_EQUIV_RESET_CYCLES=$reset_cycles \
    timeout "$budget" yosys -q -l "$work/build.log" -y $here/proof.py > "$work/build.out" 2>&1
status=$?
grep -h '^MUTANT-EQUIV' "$work/build.out"
if [ $status -ne 0 ]; then
    grep -h 'ERROR' "$work/build.out" "$work/build.log" | head -n 5
    fail "model build ended with exit $status (124 is the time limit)"
fi

# Open points by PDR from the common start state
left=$(( budget - $(date +%s) + start ))
[ $left -gt 10 ] || fail "no time left for PDR"
timeout "$left" yosys-abc -c "read_aiger $work/merged.aig; strash; print_stats; pdr -T $(( left - 5 ))" \
    > "$work/pdr.log" 2>&1
status=$?
grep -h 'i/o =\|Property proved\|was asserted\|Output .* of miter\|timeout\|undecided' "$work/pdr.log" \
    | sed 's/\x1b\[[0-9;]*m//g'
elapsed=$(( $(date +%s) - start ))
if [ $status -eq 0 ] && grep -q '^Property proved' "$work/pdr.log"; then
    echo "MUTANT-EQUIV PASS $case_name: original and mutant agree at every output of the unit, ${elapsed} s"
    exit 0
fi
fail "not proved (PDR exit $status), ${elapsed} s"
