# ==========================================================================
# eco.tcl   Timing repair round on the routed database
# ==========================================================================

source flow/common.tcl

# Switch of the repair. Kept here rather than in flow/config.tcl, whose
# content every stage's stamp holds.
set eco_repair 1
set scan_enable_tree 0

read_db $build_dir/route/route.odb
read_libs_corners
set_rc

set out_dir [stage_dir route]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_enable_buffer  BUFx12f_ASAP7_75t_R
set scan_enable_section 54.0
set_dont_use $place_dont_use

set ::clock_tree_built 1
read_constraints constraints/func.sdc

# ==========================================================================
# Parasitics
# ==========================================================================

# Extracted in a session of its own, so that this session's wires stay as
# the router left them. The detailed route below still ran its first
# iteration over the whole die in pass 2 (about 45 minutes), and stopped in
# its third on a pin without access point (DRT-1231), which is open
# (runs/first_pass.rst).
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
    puts $::report $title
    foreach corner {SS FF} {
        set scene [sta::find_scene $corner]
        # The slack functions give seconds.
        puts $::report [format "  %-4s setup wns %8.1f  tns %10.1f  hold wns %8.1f  tns %10.1f ps" $corner \
            [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
            [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
            [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
            [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
    }
    flush $::report
}
slacks "Routed, extracted"

# With the repair off, the round reports the routed slack and hands the
# routed database on unchanged.
if {!$eco_repair} {
    puts $report "  repair off (eco_repair in flow/eco.tcl): the routed database goes on unchanged"
    close $report
    write_db $out_dir/eco.odb
    exit
}

# ==========================================================================
# Scan enable tree
# ==========================================================================

# Buffers the net in place: each load pin with its location, grouped into
# bins, one buffer for the pins of each bin at their centre.
proc buffer_by_bins {net_name loads bin_x bin_y prefix} {
    set bins [dict create]
    foreach load $loads {
        lassign $load pin x y
        dict lappend bins [list [expr {int($x / $bin_x)}] [expr {int($y / $bin_y)}]] $load
    }
    set buffers {}
    set index 0
    set largest 0
    dict for {key members} $bins {
        set xs [lmap member $members { lindex $member 1 }]
        set ys [lmap member $members { lindex $member 2 }]
        set cx [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
        set cy [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
        # insert_buffer appends a number to the names that it is given.
        set buffer [insert_buffer -buffer_cell $::scan_enable_buffer -net $net_name \
            -load_pins [lmap member $members { lindex $member 0 }] \
            -location [list $cx $cy] -buffer_name ${prefix}_$index -net_name ${prefix}_${index}_net]
        lappend buffers [list [get_full_name $buffer] $cx $cy]
        set largest [expr {max($largest, [llength $members])}]
        incr index
    }
    puts $::report [format "  %-34s %6d buffers, at most %d loads each" $prefix [llength $buffers] $largest]
    return $buffers
}

# Load pins of a net, with their locations in um
proc net_loads {net_name} {
    set loads {}
    foreach pin [get_pins -of_objects [get_nets $net_name]] {
        if {[get_property $pin direction] ne "input"} continue
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        lappend loads [list $pin [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
    }
    return $loads
}

proc build_scan_enable_tree {} {
    puts $::report "Scan enable tree"
    set leaves [buffer_by_bins scan_en [net_loads scan_en] 5.4 14.4 scan_en_leaf]
    set middle_loads {}
    foreach leaf $leaves {
        lassign $leaf name x y
        lappend middle_loads [list [get_pins $name/A] $x $y]
    }
    set middles [buffer_by_bins scan_en $middle_loads 27.0 1000.0 scan_en_mid]

    # A spine of repeaters along the strip, built from the east end, each
    # driving the middle buffers of its section and the next repeater
    # east, so that no net of the tree spans more than two sections.
    set sections [dict create]
    foreach middle $middles {
        lassign $middle name x y
        dict lappend sections [expr {int($x / $::scan_enable_section)}] [list [get_pins $name/A] $x $y]
    }
    set next {}
    set count 0
    foreach section [lsort -integer -decreasing [dict keys $sections]] {
        set loads [dict get $sections $section]
        if {$next ne ""} {
            lappend loads $next
        }
        set xs [lmap load $loads { lindex $load 1 }]
        set ys [lmap load $loads { lindex $load 2 }]
        set cx [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
        set cy [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
        set buffer [insert_buffer -buffer_cell $::scan_enable_buffer -net scan_en \
            -load_pins [lmap load $loads { lindex $load 0 }] \
            -location [list $cx $cy] -buffer_name scan_en_spine_$section -net_name scan_en_spine_${section}_net]
        set next [list [get_pins [get_full_name $buffer]/A] $cx $cy]
        incr count
    }

    # The root stands at the port.
    set port [$::block findBTerm scan_en]
    lassign [$port getFirstPinLocation] found px py
    set px [expr {double($px) / $::dbu}]
    set py [expr {double($py) / $::dbu}]
    insert_buffer -buffer_cell $::scan_enable_buffer -net scan_en -load_pins [list [lindex $next 0]] \
        -location [list [expr {max($px, 2.0)}] $py] -buffer_name scan_en_root -net_name scan_en_root_net
    puts $::report [format "  %-34s %6d buffers, and a root at the port (%.1f, %.1f)" scan_en_spine $count $px $py]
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

# scan_en reaches all 11,859 scan flops. Case analysis holds it at 0 in
# the functional constraints that every stage reads, and the resizer leaves
# a constant net alone, so no earlier stage buffered it (sign-off read a
# slew of 715 ns at its pins), and repair_design did not finish on it.
# build_scan_enable_tree gives it a tree by location (checked alone on
# placement estimates: no pin over the slew limit). Inside the incremental
# routing session insert_buffer crashed in the detailed placer's legality
# check (Opendp::pointOffMacro); built ahead of the session, the round's
# global route then left a net routed in part and the repair stopped on
# it (RSZ-0074). Until that is solved the tree stays off, and the slew at
# scan_en's pins is a listed miss.
if {$scan_enable_tree} {
    build_scan_enable_tree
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
slacks "Global routes read, extracted parasitics"
puts $report [format "  %-34s %10.1f min" "global route for the repair" [expr {([clock seconds] - $start) / 60.0}]]

global_route -start_incremental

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

puts $report [format "  %-34s %10d" "changed cells" [llength $changed]]
puts $report [format "  %-34s %10d" "rerouted nets" [llength $touched]]
slacks "Repaired, changed nets estimated"

# ==========================================================================
# Detailed route
# ==========================================================================

detailed_route -output_drc $out_dir/eco_drc.rpt -droute_end_iter $route_end_iter -verbose 1
set violations [detailed_route_num_drvs]
puts $report [format "  %-34s %10d" "router violations" $violations]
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
