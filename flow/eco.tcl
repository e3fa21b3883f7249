# ==========================================================================
# eco.tcl   Timing repair round on the routed database
# ==========================================================================

source flow/common.tcl

read_db $build_dir/route/route.odb
read_libs_corners
set_rc

set out_dir [stage_dir route]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $place_dont_use

set ::clock_tree_built 1
read_constraints constraints/flow.sdc

# ==========================================================================
# Parasitics
# ==========================================================================

# Extracted in a session of its own, so that this session's wires stay as
# the router left them
set extract_log $out_dir/eco_extract.log
if {[catch {
    exec env DATABASE=$build_dir/route/route.odb SPEF=$out_dir/eco_before.spef \
        [info nameofexecutable] -no_init -no_splash -exit flow/extract.tcl > $extract_log 2>@1
} message]} {
    utl::error FLW 82 "extraction of the routed database failed ($message), see $extract_log"
}
foreach corner {SS FF} {
    read_spef -corner $corner $out_dir/eco_before.spef
}

set report [open $out_dir/eco.rpt w]
proc slacks {title} {
    timing_line $title
    note "  %-30s %9d %11d" "slew and capacitance misses" [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count]
}
note "Timing (ps) and electrical misses"
timing_header
slacks "Routed, extracted"

# A routed database that meets setup, hold, slew and capacitance at both
# corners goes on unchanged, since any change reroutes the whole die once.
set met [expr {[sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0}]
foreach corner {SS FF} {
    foreach min_max {max min} {
        if {[sta::worst_slack_scene [sta::find_scene $corner] $min_max] < 0} {
            set met 0
        }
    }
}
if {$met} {
    note "  setup, hold, slew and capacitance met at SS and FF: the routed database goes on unchanged"
    close $report
    write_db $out_dir/eco.odb
    exit
}

# ==========================================================================
# Repair
# ==========================================================================

set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters $inst [[$inst getMaster] getName]
}

# A database read back after detailed routing holds no global routes, and
# repair_timing builds the nets that it changes from them (RSZ-0074
# without). The router runs once more for that; its guides serve only the
# nets that the repair touches, and every net keeps its extracted
# parasitics until it is changed.
set start [clock seconds]
global_route -congestion_iterations $congestion_iterations
estimate_parasitics -global_routing
foreach corner {SS FF} {
    read_spef -corner $corner $out_dir/eco_before.spef
}
slacks "Guides read, extracted"
note "  %-30s %9.1f min" "global route for the repair" [expr {([clock seconds] - $start) / 60.0}]

global_route -start_incremental

repair_design
repair_timing -setup -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
    -max_buffer_percent $eco_buffer_percent

# New and resized cells alone are legalized. Every other cell is locked
# for it and placed again after.
set changed {}
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $masters $inst] || [dict get $masters $inst] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        lappend locked $inst
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# The wires of every net on a changed cell go, so that the router takes
# them up again.
set touched {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $net in $touched} continue
        lappend touched $net
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_route -end_incremental -congestion_report_file $out_dir/eco_congestion.rpt
global_connect

note "  %-30s %9d" "changed cells" [llength $changed]
note "  %-30s %9d" "rerouted nets" [llength $touched]
slacks "Repaired, new nets estimated"

# ==========================================================================
# Detailed route
# ==========================================================================

# The router can stop on a pin without access point (DRT-1231), on a net
# that the repair did not touch. That net's wires go as well, and the
# router runs again.
for {set attempt 1} {1} {incr attempt} {
    set log $out_dir/eco_route_$attempt.log
    set failed [catch {
        tee -file $log [list detailed_route -output_drc $out_dir/eco_drc.rpt -droute_end_iter $route_end_iter -verbose 1]
    } message]
    if {!$failed} break
    set handle [open $log]
    set found [regexp {DRT-1231\] Pin (\S+)/(\w+) does not have access point} [read $handle] -> inst_name pin_name]
    close $handle
    if {!$found || $attempt >= $eco_route_attempts} {
        utl::error FLW 83 "the ECO route stopped ($message), see $log"
    }
    set inst [$block findInst [string map {\\ ""} $inst_name]]
    if {$inst eq "NULL"} {
        utl::error FLW 84 "DRT-1231 names $inst_name, which is not in the database"
    }
    set net [[$inst findITerm $pin_name] getNet]
    note "  %-30s %s/%s, net %s" "no access point, rerouted" [$inst getName] $pin_name [$net getName]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set violations [detailed_route_num_drvs]
note "  %-30s %9d" "router violations" $violations
close $report

# Router violations and open nets do not stop the flow; sign-off's
# routing, DRC and LVS checks judge them.
if {$violations > 0} {
    utl::warn FLW 80 "the ECO route left $violations violations, see $out_dir/eco_drc.rpt"
}
if {![design_is_routed]} {
    utl::warn FLW 81 "some nets are not routed after the ECO"
}
require_connected_supplies
write_db $out_dir/eco.odb
