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

# ==========================================================================
# Repair
# ==========================================================================

estimate_clock_parasitics
note "Timing in shift (ps), placement estimates, clocks propagated"
timing_header
timing_line "after the func repair"

set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $shift_hold_margin -max_buffer_percent $repair_buffer_percent
detailed_placement
check_placement -verbose
estimate_clock_parasitics
timing_line "after hold repair"
note "  %-30s %9d" "cells added" [expr {[llength [$block getInsts]] - $cells_before}]
close $report

# ==========================================================================
# Checks and checkpoint
# ==========================================================================

global_connect
require_legal_macros
require_connected_supplies
write_db $out_dir/cts.odb
