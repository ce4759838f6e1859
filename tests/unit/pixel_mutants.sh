#!/bin/sh
# Runs the pixel path bench on deliberately broken copies of the RTL; each copy must fail
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD_DIR:-$root/build/rtl_pixel/mutants}
mkdir -p "$work"

caught=0
missed=0
mutant() {
    name=$1
    file=$2
    old=$3
    new=$4
    dir=$work/$name
    rm -rf "$dir"
    mkdir -p "$dir/rtl"
    cp "$root"/rtl/*.sv "$dir/rtl/"
    if ! python3 - "$dir/rtl/$file" "$old" "$new" <<'PY'
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
if text.count(old) != 1:
    sys.exit("pattern not found once in " + path)
open(path, "w").write(text.replace(old, new))
PY
    then
        missed=$((missed + 1))
        echo "MISSED $name: the mutation could not be applied"
        return
    fi
    if RTL_DIR="$dir/rtl" BUILD_DIR="$dir/bench" "$root/tests/unit/pixel_run.sh" >"$dir/run.log" 2>&1; then
        missed=$((missed + 1))
        echo "MISSED $name"
    else
        caught=$((caught + 1))
        echo "caught $name: $(grep -E '^FAIL [a-z0-9_]+$' "$dir/run.log" | cut -d' ' -f2 | tr '\n' ' ')"
    fi
}

mutant shading_rounding udc_shading.sv "+ 27'd4;" "+ 27'd0;"
mutant shading_patch udc_shading.sv "assign patch_entry[entry] = write_grant &" "assign patch_entry[entry] = 1'b0 &"
mutant plateau udc_detector.sv "(centre > luma[1][lane+2])" "(centre >= luma[1][lane+2])"
mutant threshold udc_detector.sv "(centre > cfg_threshold)" "(centre >= cfg_threshold)"
mutant frame_end udc_detector.sv "in_frame_end <= take & s7_end;" "in_frame_end <= take & s7_end & s7_beat[0];"
mutant blend_rounding udc_correct.sv "+ 31'sd128" "+ 31'sd0"
mutant bottom_edge udc_luma_window.sv "s5_last_row ? cut[1][column] : cut[2][column]" "cut[2][column]"
mutant lone_beat udc_row_delay.sv "s5_pixels <= s4_solo ? last_pixels : read_odd;" "s5_pixels <= read_odd;"
mutant tuser_place udc_axis_in.sv "slot_first_beat <= ~pending & (beat == 9'd1);" "slot_first_beat <= ~pending & (beat == 9'd2);"
mutant missing_tlast udc_axis_in.sv "assign missing_last = take_beat & ~head_last & at_row_end;" "assign missing_last = 1'b0;"
mutant stray_error udc_axis_in.sv "| (drop_beat & ~hunting);" "| (drop_beat & 1'b0);"
mutant stop_ignored udc_axis_in.sv "run & (in_frame | ~stop_req)" "run"
mutant input_rate udc_axis_in.sv "(committed <= 3'd2)" "(committed <= 3'd1)"
mutant skid_lost udc_axis_out.sv "skid_valid <= ~port_free;" "skid_valid <= 1'b0;"

echo "$caught passed, $missed failed"
[ "$missed" -eq 0 ]
