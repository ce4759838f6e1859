# Crossings between clk_core and clk_reg at one corner, every functional
# register endpoint with its worst path, as a tab-separated list

source [file dirname [info script]]/layout.tcl

# Clock gates with their enable on a high tie
# The timer passes no clock edge through a gate whose enable is a constant,
# which leaves the flops behind a used spare gate untimed, so their enables
# are cut from the tie for this report. Sign-off times those flops, and
# the layout keeps the tie.
set block [ord::get_db_block]
set cut 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm ENA]
    if {$enable eq "NULL" || [$enable getNet] eq "NULL"} continue
    if {![string match *_high [[$enable getNet] getName]]} continue
    $enable disconnect
    incr cut
}

read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
read_spef $::env(PATHS_SPEF)
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Functional register endpoints
# As in the worst-path lists, a scan flop's SI or SE pin carries no
# functional transfer. Ports are left out too, since the chip times them
# against one clock pin through the hand-off views.
array set functional {}
foreach pin [sta::endpoints] {
    if {[$pin is_top_level_port]} continue
    if {[get_property $pin lib_pin_name] in {SI SE}} continue
    set functional([get_full_name $pin]) 1
}

proc path_line {path} {
    return [join [list path [format %.4f [get_property $path slack]] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
        [get_name [get_property $path startpoint_clock]] [get_name [get_property $path endpoint_clock]]] \t]
}

# Paths, one direction after the other
# The group count stands well above the crossing endpoints of any layout, so
# every endpoint is listed, and a list that reaches it stops the run.
set delay $::env(PATHS_DELAY)
set limit 5000
set out [open $::env(PATHS_REPORT) w]
puts $out [join [list corner $corner $delay gates_cut $cut] \t]
foreach {launch capture} {clk_core clk_reg clk_reg clk_core} {
    set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay \
        -sort_by_slack -group_path_count $limit -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {[llength $paths] >= $limit} {
        error "$launch to $capture: $limit paths or more, the list may be cut"
    }
    set kept {}
    foreach path $paths {
        set start [get_property $path startpoint]
        if {[$start is_top_level_port]} continue
        if {![info exists functional([get_full_name [get_property $path endpoint]])]} continue
        lappend kept $path
    }
    puts $out [join [list crossing $launch $capture [llength $kept] [llength $paths]] \t]
    foreach path $kept {
        puts $out [path_line $path]
    }
}
puts $out end
close $out
