# Placement timing in one mode at the slow corner, with ideal clocks

set mode $::env(FLOW_MODE)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $results/3_place.odb
read_sdc $::env(FLOW_CONSTRAINTS)/$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Worst paths: slack, logic depth, start and end
set rows [list]
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set depth 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} { incr depth }
    }
    lappend rows [list [get_property $path slack] [expr {max($depth - 1, 0)}] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
set rows [lsort -real -index 0 $rows]
set out [open $reports/place_paths_$mode.txt w]
foreach row [lrange $rows 0 39] {
    puts $out [format "%8.1f %3d %s -> %s" {*}$row]
}
close $out

set tns 0.0
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    set tns [expr {$tns + [get_property $path slack]}]
}
set out [open $reports/place_timing_$mode.txt w]
puts $out [format "mode %s corner slow wns_ps %.1f tns_ps %.1f" $mode [lindex $rows 0 0] $tns]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set worst ""
    foreach path [find_timing_paths -path_delay max -to [get_clocks $name] -group_path_count 50 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst ne ""} {
        puts $out [format "clock %s wns_ps %.1f" $name $worst]
    }
}
close $out

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
    > $reports/place_checks_$mode.txt

# Output ready: its arrival at every register that it reaches
if {$mode eq "func"} {
    set out [open $reports/place_tready.txt w]
    set paths [find_timing_paths -from [get_ports m_axis_tready] -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1]
    set worst 1e9
    set latest 0.0
    foreach path $paths {
        set slack [get_property $path slack]
        set arrival [get_property $path arrival]
        puts $out [format "%8.1f %8.1f %s" $arrival $slack [get_full_name [get_property $path endpoint]]]
        set worst [expr {min($worst, $slack)}]
        set latest [expr {max($latest, $arrival)}]
    }
    puts $out [format "endpoints %d latest_arrival_ps %.1f worst_slack_ps %.1f" [llength $paths] $latest $worst]
    close $out
}
