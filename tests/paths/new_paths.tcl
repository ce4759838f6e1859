# Setup and hold of the paths that a metal-only change builds, at one corner,
# on sign-off's own extraction, as a tab-separated list

source [file dirname [info script]]/layout.tcl

# Spare gates with their enable on the high tie
# The timer passes no clock edge through a gate whose enable is a constant,
# which would leave the new flops behind it untimed, so for this report the
# enable is cut from its tie. The layout keeps it on the tie.
set block [ord::get_db_block]
set cut 0
foreach name $::env(PATHS_TIED_GATES) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "No spare gate $name in the layout"
    }
    set enable [$inst findITerm ENA]
    if {![string match *_high [[$enable getNet] getName]]} {
        error "Spare gate $name has its enable on [[$enable getNet] getName], not on a high tie"
    }
    $enable disconnect
    incr cut
}

read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
read_spef $::env(PATHS_SPEF)
set_operating_conditions -analysis_type on_chip_variation

proc endpoint_line {pin delay} {
    set paths [find_timing_paths -to $pin -path_delay $delay -sort_by_slack -group_path_count 1]
    if {[llength $paths] == 0} {
        return [join [list $delay [get_full_name $pin] untimed - - - - -] \t]
    }
    set path [lindex $paths 0]
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    set slack [get_property $path slack]
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    set required [expr {$delay eq "max" ? $arrival + $slack : $arrival - $slack}]
    return [join [list $delay [get_full_name $pin] [format %.4f $slack] [format %.4f $arrival] [format %.4f $required] \
        [get_full_name [get_property $path startpoint]] \
        [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}] \
        [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}]] \t]
}

set out [open $::env(PATHS_REPORT) w]
puts $out [join [list corner $corner gates_cut $cut] \t]
foreach name $::env(PATHS_ENDPOINTS) {
    set pins [get_pins -quiet $name]
    if {[llength $pins] != 1} {
        error "Endpoint $name matches [llength $pins] pins"
    }
    foreach delay {max min} {
        puts $out [endpoint_line $pins $delay]
    }
}
puts $out end
close $out
