# ==========================================================================
# place.tcl   Repair and detailed placement at the slow corner
# ==========================================================================

source flow/common.tcl

read_db $build_dir/stitch/stitch.odb
read_libs
set_rc

set out_dir [stage_dir place]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $place_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# ==========================================================================
# Scan enable tree
# ==========================================================================

# scan_en reaches every scan flop and clock gate. Earlier stages hold it by
# case analysis. As one free net its delay calculation alone did not end,
# so it gets a tree by location before any timing: leaf buffers by bin,
# middle buffers by strip section, and a spine of repeaters along the
# strip to a root at the port. repair_design then sizes it with the rest.
set tree_report [open $out_dir/scan_enable.rpt w]

proc net_loads {net_name} {
    set loads {}
    foreach pin [get_pins -of_objects [get_nets $net_name]] {
        if {[get_property $pin direction] ne "input"} continue
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        lappend loads [list $pin [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
    }
    return $loads
}

# One buffer for the load pins of each bin, at their centre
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
        set buffer [insert_buffer -buffer_cell $::scan_enable_buffer -net $net_name \
            -load_pins [lmap member $members { lindex $member 0 }] \
            -location [list $cx $cy] -buffer_name ${prefix}_$index -net_name ${prefix}_${index}_net]
        lappend buffers [list [get_full_name $buffer] $cx $cy]
        set largest [expr {max($largest, [llength $members])}]
        incr index
    }
    puts $::tree_report [format "%-16s %6d buffers, at most %d loads each" $prefix [llength $buffers] $largest]
    return $buffers
}

set port_loads [llength [net_loads $scan_enable_port]]
lassign $scan_enable_leaf_bin bin_x bin_y
set leaves [buffer_by_bins $scan_enable_port [net_loads $scan_enable_port] $bin_x $bin_y scan_en_leaf]
set middle_loads [lmap leaf $leaves {
    lassign $leaf name x y
    list [get_pins $name/A] $x $y
}]
lassign $scan_enable_middle_bin bin_x bin_y
set middles [buffer_by_bins $scan_enable_port $middle_loads $bin_x $bin_y scan_en_middle]

# Spine from the east end, each repeater driving its section's middle
# buffers and the next repeater east
set sections [dict create]
foreach middle $middles {
    lassign $middle name x y
    dict lappend sections [expr {int($x / $scan_enable_section)}] [list [get_pins $name/A] $x $y]
}
set next {}
foreach section [lsort -integer -decreasing [dict keys $sections]] {
    set loads [dict get $sections $section]
    if {$next ne ""} {
        lappend loads $next
    }
    set cx [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 1 }]] / [llength $loads]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 2 }]] / [llength $loads]}]
    set buffer [insert_buffer -buffer_cell $scan_enable_buffer -net $scan_enable_port \
        -load_pins [lmap load $loads { lindex $load 0 }] \
        -location [list $cx $cy] -buffer_name scan_en_spine_$section -net_name scan_en_spine_${section}_net]
    set next [list [get_pins [get_full_name $buffer]/A] $cx $cy]
}

lassign [[$block findBTerm $scan_enable_port] getFirstPinLocation] found px py
set px [expr {double($px) / $dbu}]
set py [expr {double($py) / $dbu}]
insert_buffer -buffer_cell $scan_enable_buffer -net $scan_enable_port -load_pins [list [lindex $next 0]] \
    -location [list [expr {max($px, 2.0)}] $py] -buffer_name scan_en_root -net_name scan_en_root_net
puts $tree_report [format "%-16s %6d repeaters, root at the port (%.1f, %.1f)" scan_en_spine \
    [dict size $sections] $px $py]
puts $tree_report [format "%-16s %6d" "scan_en loads" $port_loads]
close $tree_report

# Clocks stay ideal until the tree is built.
read_constraints constraints/flow.sdc
estimate_parasitics -placement

# ==========================================================================
# Repair and detailed placement
# ==========================================================================

repair_design

# Global placement leaves some cells over the staging banks, up to 26 um
# from the nearest free row, and the default search of 500 sites failed on
# one of them (DPL-0036). Twice that width reaches past a bank.
detailed_placement -max_displacement {54 27}
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# ==========================================================================
# Reports
# ==========================================================================

report_design_area

# Placed area by kind of instance, over the core
set areas [dict create cells 0.0 taps 0.0 macros 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set um2 [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set kind [expr {[$master isBlock] ? "macros" : ([$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} ? "taps" : "cells")}]
    dict set areas $kind [expr {[dict get $areas $kind] + $um2}]
}
set core [$block getCoreArea]
set core_um2 [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set handle [open $out_dir/area.rpt w]
dict for {kind um2} $areas {
    puts $handle [format "%-12s %10.1f um2" $kind $um2]
}
puts $handle [format "%-12s %10.1f um2" core $core_um2]
puts $handle [format "%-12s %10.3f" utilization [expr {([dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]) / $core_um2}]]
close $handle

set timing [open $out_dir/timing.rpt w]
puts $timing "Slow corner, placed, clocks ideal, parasitics estimated from placement"
puts $timing [format "%-16s %10.1f ps" "setup wns" [sta::worst_slack -max]]
puts $timing [format "%-16s %10.1f ps" "setup tns" [sta::total_negative_slack -max]]
puts $timing [format "%-16s %10.1f ps" "hold wns" [sta::worst_slack -min]]
close $timing
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 >> $out_dir/timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $out_dir/timing.rpt

# Worst setup path ending in each unit, with the cells after its startpoint
set paths [lsort -real -index 0 [lmap path [find_timing_paths -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 1e9] { list [get_property $path slack] $path }]]
set worst [dict create]
set failing [dict create]
foreach entry $paths {
    lassign $entry slack path
    set end [get_full_name [get_property $path endpoint]]
    set unit [expr {[regexp {^([^./]+)\.} $end -> prefix] ? $prefix : "top"}]
    dict incr failing $unit [expr {$slack < 0}]
    if {[dict exists $worst $unit]} continue
    set depth 0
    foreach point [lrange [get_property $path points] 1 end] {
        set pin [get_property $point pin]
        if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
            incr depth
        }
    }
    dict set worst $unit [list $slack $depth [get_full_name [get_property $path startpoint]] $end]
}
set handle [open $out_dir/worst_paths.rpt w]
puts $handle [format "%-20s %9s %8s %6s  %s" unit "slack ps" failing depth "start -> end"]
dict for {unit row} $worst {
    lassign $row slack depth start end
    puts $handle [format "%-20s %9.1f %8d %6d  %s -> %s" $unit $slack [dict get $failing $unit] $depth $start $end]
}
close $handle

# Cells by threshold flavour; SLVT comes only from repair
set counts [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
        dict incr counts $flavour
    }
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set handle [open $out_dir/flavours.rpt w]
dict for {flavour count} $counts {
    puts $handle [format "%-4s %8d %6.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
close $handle
if {[dict get $counts SL] > $slvt_share_max * $total} {
    utl::error FLW 40 "SLVT cells exceed [expr {100 * $slvt_share_max}]% of all cells"
}

# ==========================================================================
# Checks and checkpoint
# ==========================================================================

# Repair buffers join the supplies only here.
global_connect
require_legal_macros
require_connected_supplies
write_db $out_dir/place.odb
write_verilog $out_dir/place.v
write_def $out_dir/place.def
