# ==========================================================================
# pdn.tcl   Power grid from M1 rails to M9, then taps
# ==========================================================================

source flow/common.tcl

read_db $build_dir/floorplan/floorplan.odb
read_libs
set_rc

set out_dir [stage_dir pdn]

# ==========================================================================
# Core grid
# ==========================================================================

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

# VDD and VSS alternate at half the pitch on every strap layer.
foreach {layer width pitch offset} $straps {
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset \
        -spacing [expr {$pitch / 2 - $width}]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays here break the cut spacing rules of V6 and V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# ==========================================================================
# Macro grid
# ==========================================================================

# Every macro stands upright, with its supply rails on M4 running
# east-west, which dense M5 straps cross.
define_pdn_grid -name macro -voltage_domains CORE -macro \
    -orient {R0 R180 MX MY} -halo [lrepeat 4 $pdn_macro_halo] -default
add_pdn_stripe -grid macro -layer M5 -width 0.120 -pitch $macro_strap_pitch -offset 0.5 \
    -spacing [expr {$macro_strap_pitch / 2 - 0.120}]
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}

pdngen

# ==========================================================================
# Taps
# ==========================================================================

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_segment
global_connect

# ==========================================================================
# Checks and checkpoint
# ==========================================================================

require_legal_macros
require_connected_supplies -floorplanning
write_db $out_dir/pdn.odb
