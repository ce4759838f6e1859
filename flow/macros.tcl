# Macro placement: delay columns at the west and east edges, luma lines and
# correction banks in the lower tier, gain tiles, highlight lists and kernels
# along the north edge. Every macro keeps its pin edge toward its channel, so
# only R0 (pins west) and MY (pins east) are used.

# Hooks are sourced inside a procedure, so the plan's shared values are global
global macro placed channel hold_buffers hold_buffer_area register_area channel_utilization \
    pin_access site_step

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# Macros by instance name
set roles {
    delay0  u_pixel_path.u_row_delay.u_delay_ram0
    delay1  u_pixel_path.u_row_delay.u_delay_ram1
    tile0   u_pixel_path.u_shading.u_tile_ram0
    tile1   u_pixel_path.u_shading.u_tile_ram1
    luma0   u_pixel_path.u_luma_window.u_line_ram0
    luma1   u_pixel_path.u_luma_window.u_line_ram1
    list0   u_correction.u_highlight_store.u_list_ram0
    list1   u_correction.u_highlight_store.u_list_ram1
    kernel0 u_correction.u_kernel_engine.u_kernel_ram0
    kernel1 u_correction.u_kernel_engine.u_kernel_ram1
}
for {set bank 0} {$bank < 8} {incr bank} {
    lappend roles bank$bank "u_correction.u_corr_banks.gen_bank\[$bank\].u_bank_ram"
}

set macros [list]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
# Database names escape the brackets of generate blocks
proc plain_name {inst} { return [string map {\\ {}} [$inst getName]] }

foreach {role path} $roles {
    set found [list]
    foreach inst $macros {
        if {[string first "$path." [plain_name $inst]] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 901 "Macro $role ($path): [llength $found] instances match, one expected."
    }
    set macro($role) [lindex $found 0]
}
if {[llength $macros] != [llength [array names macro]]} {
    utl::error FLW 902 "[llength $macros] macros in the netlist, [llength [array names macro]] planned."
}

proc macro_width {inst} { return [um [[$inst getMaster] getWidth]] }
proc macro_height {inst} { return [um [[$inst getMaster] getHeight]] }

# Channel sizing
# A channel holds, beside each pin edge that faces it, the hold buffers of the
# macro's inputs and one register a signal pin, plus a strip for pin access.
# Inputs held by tie cells need no hold buffers.
set hold_buffers $::env(FLOW_HOLD_BUFFERS)
set hold_buffer_area [expr {[um [[[ord::get_db] findMaster $::env(FLOW_HOLD_BUFFER)] getWidth]] * 0.27}]
set register_area [expr {[um [[[ord::get_db] findMaster $::env(FLOW_SCAN_FLOP)] getWidth]] * 0.27}]
set channel_utilization [expr {$::env(FLOW_CHANNEL_UTILIZATION) / 100.0}]
set pin_access $::env(FLOW_PIN_ACCESS)
set site_step 0.216

proc timed_pins {inst} {
    set inputs 0
    set signals 0
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL" || [string match *clk* [$mterm getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set tied 0
        foreach other [$net getITerms] {
            if {[string match TIE* [[[$other getInst] getMaster] getName]]} { set tied 1 }
        }
        if {$tied} continue
        incr signals
        if {[$mterm getIoType] eq "INPUT"} { incr inputs }
    }
    return [list $inputs $signals]
}

proc hold_strip {inst} {
    global hold_buffers hold_buffer_area channel_utilization
    lassign [timed_pins $inst] inputs signals
    return [expr {$inputs * $hold_buffers * $hold_buffer_area / ([macro_height $inst] * $channel_utilization)}]
}

proc channel_cells {inst} {
    global hold_buffers hold_buffer_area register_area channel_utilization
    lassign [timed_pins $inst] inputs signals
    set area [expr {$inputs * $hold_buffers * $hold_buffer_area + $signals * $register_area}]
    return [expr {$area / ([macro_height $inst] * $channel_utilization)}]
}

# Logic of one bank's read-add-write pipeline beyond the registers at its
# pins, from the registers' names; the gates between them are taken to need
# as much room again
proc bank_logic {bank} {
    global macro register_area
    set area 0.0
    set prefix "u_correction.u_corr_banks.gen_bank\[$bank\]."
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[string first $prefix [plain_name $inst]] == 0} {
            set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
    lassign [timed_pins $macro(bank$bank)] inputs signals
    return [expr {2.0 * max(0.0, $area - $signals * $register_area)}]
}

proc snap_up {value step} { return [expr {ceil($value / $step - 1e-9) * $step}] }

proc channel {args} {
    global pin_access site_step
    set width 0.0
    foreach inst $args {
        set width [expr {$width + [channel_cells $inst] + $pin_access}]
    }
    return [snap_up $width $site_step]
}

set band $::env(FLOW_SOUTH_BAND)
set halo $::env(FLOW_MACRO_HALO)
set tier_y [expr {$core_y0 + $band}]

foreach role {delay0 delay1 luma0 luma1 tile0 tile1 list0 list1} {
    set channel($role) [channel $macro($role)]
}
for {set pair 0} {$pair < 4} {incr pair} {
    set west $macro(bank[expr {2 * $pair}])
    set east $macro(bank[expr {2 * $pair + 1}])
    set bank_pins($pair) [channel $west $east]
    set bank_logic($pair) [expr {([bank_logic [expr {2 * $pair}]] + [bank_logic [expr {2 * $pair + 1}]]) \
        / ([macro_height $west] * $channel_utilization)}]
    set channel(banks$pair) [snap_up [expr {$bank_pins($pair) + $bank_logic($pair)}] $site_step]
}
set channel(kernel) [channel $macro(kernel0) $macro(kernel1)]
foreach name [lsort [array names channel]] {
    puts [format "Channel %-8s %6.2f um" $name $channel($name)]
}

proc place {role x y orientation} {
    global macro placed
    set inst $macro($role)
    # The location is the lower left of the placed outline in either orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set placed($role) [list $x $y [expr {$x + [macro_width $inst]}] [expr {$y + [macro_height $inst]}] $orientation]
}
proc snap {value} {
    global site_step
    return [expr {round($value / $site_step) * $site_step}]
}

# Delay columns against the west and east edges
place delay0 $core_x0 $tier_y MY
place delay1 [expr {$core_x1 - [macro_width $macro(delay1)]}] $tier_y R0
set west_limit [expr {$core_x0 + [macro_width $macro(delay0)] + $channel(delay0)}]
set east_limit [expr {$core_x1 - [macro_width $macro(delay1)] - $channel(delay1)}]

# Lower tier: luma lines beside the delay channels, their pins toward the
# centre, and the banks in facing pairs spread evenly between them
place luma0 $west_limit $tier_y MY
set lane0_end [expr {$west_limit + [macro_width $macro(luma0)] + $channel(luma0)}]
set lane1_start [expr {$east_limit - [macro_width $macro(luma1)] - $channel(luma1)}]
place luma1 [expr {$east_limit - [macro_width $macro(luma1)]}] $tier_y R0

# Where the tier is too narrow for the whole of the banks' pipelines, each
# channel keeps its pins' share and the same part of its pipeline, and the rest
# of the pipeline is placed above the banks, next to the kernel engine
set bank_width [macro_width $macro(bank0)]
set room [expr {$lane1_start - $lane0_end - 8 * $bank_width - 10 * $halo}]
set pins_width 0.0
set logic_width 0.0
for {set pair 0} {$pair < 4} {incr pair} {
    set pins_width [expr {$pins_width + $bank_pins($pair)}]
    set logic_width [expr {$logic_width + $bank_logic($pair)}]
}
set share [expr {$logic_width > 0 ? min(1.0, ($room - $pins_width) / $logic_width) : 1.0}]
if {$share < 0} {
    utl::error FLW 903 [format "The lower tier is %.1f um too narrow for the banks' pins." \
        [expr {$pins_width - $room}]]
}
if {$share < 1.0} {
    for {set pair 0} {$pair < 4} {incr pair} {
        set width [expr {$bank_pins($pair) + $share * $bank_logic($pair)}]
        set channel(banks$pair) [expr {floor($width / $site_step) * $site_step}]
    }
    puts [format "Channel banks: %.0f%% of the pipelines fit, %.2f um a channel" \
        [expr {100 * $share}] $channel(banks0)]
}
set banks_width 0.0
for {set pair 0} {$pair < 4} {incr pair} {
    set banks_width [expr {$banks_width + 2 * $bank_width + $channel(banks$pair)}]
}
set gap [expr {($lane1_start - $lane0_end - $banks_width) / 5.0}]
if {$gap < 2 * $halo} {
    utl::error FLW 903 [format "The lower tier is %.1f um too narrow for the banks." \
        [expr {5 * (2 * $halo - $gap)}]]
}
set gap [expr {floor($gap / $site_step) * $site_step}]
set x [snap [expr {$lane0_end + ($lane1_start - $lane0_end - $banks_width - 3 * $gap) / 2.0}]]
for {set pair 0} {$pair < 4} {incr pair} {
    place bank[expr {2 * $pair}] $x $tier_y MY
    set x [expr {$x + $bank_width + $channel(banks$pair)}]
    place bank[expr {2 * $pair + 1}] $x $tier_y R0
    set x [expr {$x + $bank_width + $gap}]
}

# North edge: kernel pair in the centre, a highlight list on each side of it
# with its pins toward the kernels, and the gain tiles outermost over their
# lanes, clear of the delay columns and their channels
set kernel_width [expr {2 * [macro_width $macro(kernel0)] + $channel(kernel)}]
set x [snap [expr {($core_x0 + $core_x1) / 2.0 - $kernel_width / 2.0}]]
set y [expr {$core_y1 - [macro_height $macro(kernel0)]}]
place kernel0 $x $y MY
place kernel1 [expr {$x + [macro_width $macro(kernel0)] + $channel(kernel)}] $y R0
set kernel_x0 $x
set kernel_x1 [expr {$x + $kernel_width}]

set y [expr {$core_y1 - [macro_height $macro(list0)]}]
place list0 [snap [expr {$kernel_x0 - 2 * $halo - $channel(list0) - [macro_width $macro(list0)]}]] $y MY
place list1 [snap [expr {$kernel_x1 + 2 * $halo + $channel(list1)}]] $y R0

set tile0_x [snap $west_limit]
set tile1_x [snap [expr {$east_limit - [macro_width $macro(tile1)]}]]
if {$tile0_x + [macro_width $macro(tile0)] + $channel(tile0) + 2 * $halo > [lindex $placed(list0) 0] ||
    [lindex $placed(list1) 2] + 2 * $halo > $tile1_x - $channel(tile1)} {
    utl::error FLW 904 "The north edge is too short for the gain tiles, lists and kernels."
}
set y [expr {$core_y1 - [macro_height $macro(tile0)]}]
place tile0 $tile0_x $y MY
place tile1 $tile1_x $y R0
if {$core_y1 - [macro_height $macro(kernel0)] < $tier_y + [macro_height $macro(luma0)] + 2 * $halo} {
    utl::error FLW 905 "The north macros meet the lower tier."
}

# Record of the plan, for the floorplan document and check
set report [open $::env(REPORTS_DIR)/macro_plan.txt w]
puts $report [format "core %.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]
foreach role [lsort [array names placed]] {
    puts $report [format "macro %-8s %-32s %8.3f %8.3f %8.3f %8.3f %s" $role [$macro($role) getName] {*}$placed($role)]
}
foreach name [lsort [array names channel]] {
    puts $report [format "channel %-8s %6.3f" $name $channel($name)]
}
close $report
