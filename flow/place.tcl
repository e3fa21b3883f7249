# ==========================================================================
# place.tcl   Repair and detailed placement at the slow corner
# ==========================================================================

source flow/common.tcl

read_db $build_dir/stitch/stitch.odb
read_libs
set_rc

# Clocks stay ideal until the tree is built.
read_constraints constraints/func.sdc

set out_dir [stage_dir place]
set block [ord::get_db_block]
set_dont_use $place_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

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
set dbu [$block getDbUnitsPerMicron]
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
