# ==========================================================================
# route.tcl   Detailed routing of edgero_pme
# ==========================================================================

source flow/common.tcl

read_db $build_dir/route/global.odb
read_libs
set_rc

set out_dir [stage_dir route]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set report [open $out_dir/route.rpt w]

# Routed wire length in um by routing layer, of some nets
proc layer_lengths {nets} {
    set lengths [dict create]
    set layers [lmap layer [$::tech getLayers] { $layer getName }]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        foreach layer $layers length [drt::route_layer_lengths $wire] {
            if {[[$::tech findLayer $layer] getType] eq "ROUTING" && $length > 0} {
                dict incr lengths $layer $length
            }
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
# Detailed route
# ==========================================================================

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set start [clock seconds]
detailed_route -output_drc $out_dir/route_drc.rpt -droute_end_iter $route_end_iter -verbose 1
set violations [detailed_route_num_drvs]
set detail_minutes [expr {([clock seconds] - $start) / 60.0}]

# ==========================================================================
# Reports
# ==========================================================================

note ""
note "Detailed route"
note "  %-34s %10d" "violations" $violations
note "  %-34s %10.1f min" "detailed route runtime" $detail_minutes

set signal_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
        lappend signal_nets $net
    }
}
set lengths [layer_lengths $signal_nets]
note ""
note "Signal wire length by layer"
set total 0.0
foreach layer [$tech getLayers] {
    set name [$layer getName]
    if {![dict exists $lengths $name]} continue
    set total [expr {$total + [dict get $lengths $name]}]
    note "  %-6s %12.1f um" $name [dict get $lengths $name]
}
note "  %-6s %12.1f um" total $total

note ""
note "Trunk wires by layer (um)"
set trunk_stray 0.0
foreach net $trunk {
    set line [format "  %-32s %-12s" [$net getName] [[$net getNonDefaultRule] getName]]
    dict for {layer length} [layer_lengths [list $net]] {
        append line [format " %s %.1f" $layer $length]
        if {$layer ni $trunk_layers} {
            set trunk_stray [expr {$trunk_stray + $length}]
        }
    }
    note "%s" $line
}
note "  %-34s %10.1f um" "trunk wire off M6 and M7" $trunk_stray

note ""
note "Regional tree nets on the trunk rule, wire by layer"
set tree_nets {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && $net ni $trunk} {
        lappend tree_nets $net
    }
}
dict for {layer length} [layer_lengths $tree_nets] {
    note "  %-6s %12.1f um" $layer $length
}
close $report

# ==========================================================================
# Checks and checkpoint
# ==========================================================================

set high {}
dict for {layer length} $lengths {
    set level [[$tech findLayer $layer] getRoutingLevel]
    if {$level > [[$tech findLayer $max_routing_layer] getRoutingLevel] && $length > 0} {
        lappend high $layer
    }
}

if {$violations > 0} {
    write_db $out_dir/route-failed.odb
    utl::error FLW 57 "detailed route left $violations violations, see $out_dir/route_drc.rpt"
}
if {![design_is_routed]} {
    write_db $out_dir/route-failed.odb
    utl::error FLW 58 "some nets are not routed"
}
if {[llength $high]} {
    write_db $out_dir/route-failed.odb
    utl::error FLW 59 "signal wires on [join $high {, }], above $max_routing_layer"
}
write_db $out_dir/route.odb
