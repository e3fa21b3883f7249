# ==========================================================================
# route_global.tcl   Global route and repair on its parasitics
# ==========================================================================

source flow/common.tcl

read_db $build_dir/cts/cts.odb
read_libs_corners
set_rc

set ::clock_tree_built 1
read_constraints constraints/flow.sdc

set out_dir [stage_dir route]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set report [open $out_dir/global.rpt w]


# Global-route guide length in um by layer, of some nets
proc guide_lengths {nets} {
    set lengths [dict create]
    foreach net $nets {
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
        }
    }
    return [dict map {layer length} $lengths { expr {double($length) / $::dbu} }]
}

# ==========================================================================
# Trunk nets
# ==========================================================================

set trunk [trunk_nets]

note "Trunk nets"
note "  %-32s %-16s %6s" net rule pins
foreach net $trunk {
    note "  %-32s %-16s %6d" [$net getName] [[$net getNonDefaultRule] getName] [llength [$net getITerms]]
}

# ==========================================================================
# Layers
# ==========================================================================

set trunk_range [join [list [lindex $trunk_layers 0] [lindex $trunk_layers end]] -]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $trunk_range
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The router holds CLOCK nets that reach no register clock pin to the
# clock range (a gate's CLK is none), so the trunk, the tap nets and the
# upper levels of the regional trees go on M6 and M7, on the trunk's rule.
# In the first pass they were routed as signals, 30% on M2 and 44% on M3,
# against the M5 that the tree stage assumes (runs/clock_depth.rst).
set tree_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || $net in $trunk || [$net getNonDefaultRule] ne "NULL"} continue
    set leaf 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ([$master isSequential] || [$master isBlock]) \
                && ![string match ICG* [$master getName]]} {
            set leaf 1
            break
        }
    }
    if {!$leaf} {
        lappend tree_nets [$net getName]
        assign_ndr -ndr $trunk_ndr_name -net [$net getName]
    }
}
note ""
note "  %-34s %10d" "tree nets on the trunk rule" [llength $tree_nets]

proc route_globally {args} {
    set trunk_types [lmap net $::trunk { $net getSigType }]
    foreach net $::trunk {
        $net setSigType CLOCK
    }
    set failed [catch {global_route {*}$args} message]
    foreach net $::trunk type $trunk_types {
        $net setSigType $type
    }
    if {$failed} {
        write_db $::out_dir/route-failed.odb
        utl::error FLW 54 "global route failed ($message), see $::out_dir/congestion.rpt"
    }
}


# ==========================================================================
# Global route
# ==========================================================================

set start [clock seconds]
pin_access
tee -variable global_log [list route_globally -congestion_iterations $congestion_iterations \
    -congestion_report_file $out_dir/congestion.rpt -verbose]

set global_minutes [expr {([clock seconds] - $start) / 60.0}]

# Final congestion table of the router, and its total overflow
note ""
note "Global route congestion"
set overflow ""
set in_table 0
foreach line [split $global_log \n] {
    if {[string match "*Final congestion report*" $line]} {
        set in_table 1
        set overflow ""
    }
    if {$in_table && [string trim $line] ne ""} {
        note "  %s" $line
    }
    if {$in_table && [regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)$} [string trim $line] -> total]} {
        set overflow $total
        set in_table 0
    }
}
if {$overflow eq ""} {
    utl::error FLW 55 "no final congestion table in the router's output"
}
note "  %-34s %10d" "total overflow" $overflow
note "  %-34s %10.1f min" "pin access and global route" $global_minutes
if {$overflow > 0} {
    utl::error FLW 56 "global route left an overflow of $overflow"
}

note ""
note "Trunk guides by layer (um)"
foreach net $trunk {
    set line [format "  %-32s" [$net getName]]
    dict for {layer length} [guide_lengths [list $net]] {
        append line [format " %s %.1f" $layer $length]
    }
    note "%s" $line
}

# ==========================================================================
# Repair on global-route parasitics
# ==========================================================================

set start [clock seconds]
set_dont_use $place_dont_use
estimate_parasitics -global_routing
note ""
note "Timing (ps), global-route parasitics"
timing_header
timing_line "global route"

repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
route_globally -start_incremental
detailed_placement
route_globally -end_incremental -congestion_report_file $out_dir/congestion_repair.rpt
estimate_parasitics -global_routing
timing_line "after repair_design"

repair_timing -setup -setup_margin $route_setup_margin -max_buffer_percent $repair_buffer_percent
timing_line "after setup repair"

# Every hold buffer reroutes its nets here, and a margin of 25 ps gave
# 5,704 endpoints whose repair did not end; at the tree stage the same
# margin ran out of buffers (RSZ-0060, about 7,000). The ECO round repairs
# the rest on extracted parasitics.
repair_timing -hold -setup_margin $route_setup_margin -hold_margin $route_hold_margin \
    -max_buffer_percent $repair_buffer_percent
timing_line "after hold repair"
route_globally -start_incremental
detailed_placement
route_globally -end_incremental -congestion_report_file $out_dir/congestion_repair.rpt
check_placement -verbose
global_connect
estimate_parasitics -global_routing -spef_file $out_dir/global.spef
timing_line "legalized and routed again"
note "  %-30s %10.1f min" "repair on global routes" [expr {([clock seconds] - $start) / 60.0}]

close $report
require_legal_macros
require_connected_supplies
write_guides $out_dir/route.guide
write_db $out_dir/global.odb
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out_dir/global_timing.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 >> $out_dir/global_timing.rpt

# Trunk report on these parasitics, in a session of its own. Its misses
# are read here, not enforced: sign-off judges the routed tree.
set trunk_log $out_dir/global_trunk.log
catch {
    exec env DATABASE=$out_dir/global.odb TRUNK=$build_dir/trunk PARASITICS=global SPEF=$out_dir/global.spef \
        REPORT=$out_dir/global_trunk.rpt [info nameofexecutable] -no_init -no_splash -exit \
        scripts/trunk_report.tcl > $trunk_log 2>@1
}
