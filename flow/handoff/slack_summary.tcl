# Slack of the loaded constraints at every corner: worst setup and hold, and
# the worst path from or to each port, the worse of two where an exception
# puts a port's paths in a group of their own. Two sessions that load the
# same constraints write the same file.

proc write_slack_summary {path corners} {
    set summary [open $path w]
    foreach corner $corners {
        foreach side {max min} {
            puts $summary [format "%s %s worst %.3f" $corner $side [worst_slack -$side -corner $corner]]
        }
        foreach port [lsort [lmap port [all_inputs] {get_full_name $port}]] {
            foreach side {max min} {
                set path [find_timing_paths -from [get_ports $port] -path_delay $side -corner $corner \
                    -group_path_count 1 -sort_by_slack]
                if {[llength $path]} {
                    puts $summary [format "%s %s from %s %.3f" $corner $side $port [get_property [lindex $path 0] slack]]
                }
            }
        }
        foreach port [lsort [lmap port [all_outputs] {get_full_name $port}]] {
            foreach side {max min} {
                set path [find_timing_paths -to [get_ports $port] -path_delay $side -corner $corner \
                    -group_path_count 1 -sort_by_slack]
                if {[llength $path]} {
                    puts $summary [format "%s %s to %s %.3f" $corner $side $port [get_property [lindex $path 0] slack]]
                }
            }
        }
    }
    close $summary
}
