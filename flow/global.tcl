# ==========================================================================
# global.tcl   Timing-driven global placement at the slow corner
# ==========================================================================

source flow/common.tcl

read_db $build_dir/pdn/pdn.odb
read_libs
set_rc

# Clocks stay ideal until the tree is built.
read_constraints constraints/func.sdc
require_constrained

set out_dir [stage_dir global]
set_dont_use $place_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# ==========================================================================
# Netlist
# ==========================================================================

# Synthesis buffers go, so that the placer sees the logic and repair
# buffers the placed nets afresh.
remove_buffers
buffer_ports -inputs -outputs

# The placer takes a region as a fence that no other cell may enter, and it
# diverged with the units held to theirs (runs/place_regions.rst). The
# regions stay a floorplan figure, and the units reach them by their pins
# and macros.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# ==========================================================================
# Port buffers over the staging banks
# ==========================================================================

# The port buffer of a pin under a staging bank is held right above the
# bank, over its pin, while the cells are placed, and is legalized later.
# Left to the placer, the buffer of mem_wr_dat_data[99] stood 79 um west of
# its pin, and its route ran about 250 um round the banks, mostly on M2 to
# M4, to 686.7 ps of transition at SS on global-route parasitics. Over its
# pin, the buffer reaches it by M5 straight across the bank.
set dbu [$block getDbUnitsPerMicron]
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
        lappend banks [$inst getBBox]
    }
}
set held {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set over ""
    foreach bank $banks {
        if {$x >= [$bank xMin] && $x <= [$bank xMax] && [$box yMax] <= [$bank yMax]} {
            set over $bank
        }
    }
    if {$over eq ""} continue
    set buffers [lmap iterm [$net getITerms] { $iterm getInst }]
    if {![llength $buffers]} continue
    if {[llength $buffers] != 1 || ![regexp {^BUF} [[[lindex $buffers 0] getMaster] getName]]} {
        utl::error FLW 96 "port [$bterm getName] over a bank has no port buffer of its own"
    }
    set buffer [lindex $buffers 0]

    # Lowest row above the bank and its halo that spans the pin
    set floor [expr {[$over yMax] + round($macro_halo * $dbu)}]
    set best ""
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] < $floor || $x < [$row_box xMin] || $x > [$row_box xMax]} continue
        if {$best eq "" || [$row_box yMin] < [[$best getBBox] yMin]} {
            set best $row
        }
    }
    if {$best eq ""} {
        utl::error FLW 97 "no row above the bank over port [$bterm getName]"
    }
    set site [[$best getSite] getWidth]
    set origin [[$best getBBox] xMin]
    set left [expr {$origin + (($x - [[$buffer getMaster] getWidth] / 2 - $origin) / $site) * $site}]
    $buffer setLocation $left [[$best getBBox] yMin]
    $buffer setOrient [$best getOrient]
    $buffer setPlacementStatus FIRM
    lappend held $buffer
}
utl::info FLW 98 "[llength $held] port buffers held over their pins above the banks"

# ==========================================================================
# Global placement
# ==========================================================================

global_placement -timing_driven -density $place_density

foreach buffer $held {
    $buffer setPlacementStatus PLACED
}

# The legalizer takes a partial blockage as a full one, so the channel
# limits turn soft once global placement has used them.
foreach blockage [$block getBlockages] {
    $blockage setSoft
}

# ==========================================================================
# Checks and checkpoint
# ==========================================================================

# Port buffers join the supplies only here. Cells off their rows have
# their rails apart from the grid until legalization, so the grid is
# checked without them.
global_connect
require_legal_macros
require_connected_supplies -floorplanning
write_db $out_dir/global.odb
