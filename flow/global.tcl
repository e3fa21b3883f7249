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
# Global placement
# ==========================================================================

global_placement -timing_driven -density $place_density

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
