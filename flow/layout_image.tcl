# Picture of the placed layout: macros, cells, blockages and pins, with the
# power grid and signal wires hidden

foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def $::env(FLOW_DEF)

set hidden {Nets/Power Nets/Ground Nets/Signal Nets/Clock Tracks/Pref Misc/Instances/Pins}
set options [list]
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -width 1600 {*}$options $::env(FLOW_IMAGE)
exit
