# Worst paths of the routed layout at one corner, as a tab-separated list

source [file dirname [info script]]/layout.tcl

# Constraints
# The port budgets in the SDC are taken from the registers' mean clock
# arrival, so the parasitics go in first. They are read again afterwards
# because the timer keeps the reduced nets it built for that arrival, which
# the SDC's later loads would not reach.
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
read_spef $::env(PATHS_SPEF)
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

proc path_line {path} {
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    return [join [list path [format %.4f [get_property $path slack]] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
        [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}] \
        [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}]] \t]
}

# Paths
set delay $::env(PATHS_DELAY)
set count $::env(PATHS_COUNT)
set out [open $::env(PATHS_REPORT) w]
puts $out [join [list corner $corner $delay [format %.4f [worst_slack -$delay]]] \t]
set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count $count -endpoint_path_count 1]
foreach path [lrange $paths 0 [expr {$count - 1}]] {
    puts $out [path_line $path]
}
puts $out end
close $out

# Functional paths
# Scan shift runs at 5 ns, so a path into a scan flop's SI or SE pin, or from
# or to a scan port, carries no functional transfer even where func times it.
# The remaining endpoints are searched, and a path that still starts at a scan
# port is dropped and counted, which must leave none.
set scan_ports [get_ports {scan_in* scan_out* scan_en scan_mode}]
set scan_port_names [lmap port $scan_ports { get_full_name $port }]
set functional {}
foreach pin [sta::endpoints] {
    if {[$pin is_top_level_port]} {
        if {[get_full_name $pin] in $scan_port_names} continue
    } elseif {[get_property $pin lib_pin_name] in {SI SE}} {
        continue
    }
    lappend functional $pin
}
set paths [find_timing_paths -to $functional -path_delay $delay -sort_by_slack \
    -group_path_count [expr {2 * $count}] -endpoint_path_count 1]
set kept {}
set dropped 0
foreach path $paths {
    if {[get_full_name [get_property $path startpoint]] in $scan_port_names} {
        incr dropped
        continue
    }
    lappend kept $path
}
if {$dropped} {
    error "$dropped paths into functional endpoints start at a scan port"
}
set out [open $::env(PATHS_FUNCTIONAL_REPORT) w]
puts $out [join [list corner $corner $delay [format %.4f [get_property [lindex $kept 0] slack]]] \t]
foreach path [lrange $kept 0 [expr {$count - 1}]] {
    puts $out [path_line $path]
}
puts $out end
close $out
