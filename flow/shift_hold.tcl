# ==========================================================================
# shift_hold.tcl   Hold repair in scan shift after the trees
# ==========================================================================

source flow/common.tcl

read_db $build_dir/cts/cts_func.odb
read_libs_corners
set_rc

# In shift all three clock ports carry scan_clk, so paths between the
# functional domains are timed here, into the synchronizers' first stages
# among them. No exception covers them.
set ::clock_tree_built 1
read_constraints constraints/shift.sdc

set out_dir [stage_dir cts]
set block [ord::get_db_block]
set_dont_use $place_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set report [open $out_dir/shift_hold.rpt w]

proc estimate_clock_parasitics {} {
    set_wire_rc -clock -layer $::cts_wire_layer
    estimate_parasitics -placement
}

proc timing_line {title} {
    set line [format "  %-26s" $title]
    foreach scene {SS FF} {
        set corner [sta::find_scene $scene]
        foreach min_max {max min} {
            append line [format " %9.1f %11.1f" [expr {1e12 * [sta::worst_slack_scene $corner $min_max]}] \
                [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner $min_max]}]]
        }
    }
    puts $::report $line
    flush $::report
}

# ==========================================================================
# Repair
# ==========================================================================

estimate_clock_parasitics
puts $report "Timing in shift (ps), placement estimates, clocks propagated"
puts $report [format "  %-26s %9s %11s %9s %11s %9s %11s %9s %11s" "" "SS setup" "SS tns" "SS hold" \
    "SS hold tns" "FF setup" "FF tns" "FF hold" "FF hold tns"]
timing_line "after the func repair"

set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $shift_hold_margin -max_buffer_percent $repair_buffer_percent
detailed_placement
check_placement -verbose
estimate_clock_parasitics
timing_line "after hold repair"
puts $report [format "  %-26s %9d" "cells added" [expr {[llength [$block getInsts]] - $cells_before}]]
close $report

# ==========================================================================
# Checks and checkpoint
# ==========================================================================

global_connect
require_legal_macros
require_connected_supplies
write_db $out_dir/cts.odb
