# Picture of a layout: macros, cells, blockages and pins. The placed picture
# hides the power grid and the signal wires; the routed one shows the wires.

foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def $::env(FLOW_DEF)

set hidden {Nets/Power Nets/Ground Tracks/Pref Misc/Instances/Pins}
if {![info exists ::env(FLOW_IMAGE_WIRES)] || !$::env(FLOW_IMAGE_WIRES)} {
    lappend hidden Nets/Signal Nets/Clock
}
set options [list]
foreach control $hidden {
    lappend options -display_option [list $control false]
}
set width 1600
if {[info exists ::env(FLOW_IMAGE_WIDTH)]} {
    set width $::env(FLOW_IMAGE_WIDTH)
}
save_image -width $width {*}$options $::env(FLOW_IMAGE)
exit
