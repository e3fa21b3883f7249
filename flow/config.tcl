# ==========================================================================
# config.tcl   Flow settings for edgero_pme, by stage
# ==========================================================================

# ==========================================================================
# Design and platform
# ==========================================================================

set design        edgero_pme
set platform_dir  /opt/orfs/flow/platforms/asap7
set threads       4
if {[info exists ::env(THREADS)]} {
    set threads $::env(THREADS)
}

# Inputs with a bound but no input delay
set async_inputs  {eng_rst_n cxl_rst_n fab_rst_n}

set build_dir     build/$design
if {[info exists ::env(BUILD_DIR)]} {
    set build_dir $::env(BUILD_DIR)
}

set lib_dir       $platform_dir/lib/NLDM
set lef_dir       $platform_dir/lef
set tech_lef      $lef_dir/asap7_tech_1x_201209.lef
set macro_names   {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64}

# Liberty of one corner and some threshold flavours (RVT, LVT, SLVT)
proc cell_libs {corner flavours} {
    set files {}
    foreach flavour $flavours {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            lappend files {*}[glob $::lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]
        }
    }
    return $files
}

proc macro_libs {} {
    return [lmap name $::macro_names { string cat $::lib_dir/$name.lib }]
}

proc cell_lefs {flavours} {
    return [lmap flavour $flavours {
        string cat $::lef_dir/asap7sc7p5t_28_[string map {VT ""} $flavour]_1x_220121a.lef
    }]
}

proc macro_lefs {} {
    return [lmap name $::macro_names { string cat $::lef_dir/$name.lef }]
}

# ==========================================================================
# Synthesis
# ==========================================================================

set synth_corner      SS
set synth_flavours    {RVT LVT}
set flop_flavour      RVT
set clock_period_ps   889

# DFFHQx4 has no scan twin, and the small x1p and xp cells crowd the pins.
set synth_dont_use    {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

set tie_high          {TIEHIx1_ASAP7_75t_R H}
set tie_low           {TIELOx1_ASAP7_75t_R L}
set synth_buffer      {BUFx2_ASAP7_75t_R A Y}
set abc_driver        BUFx2_ASAP7_75t_R
set abc_load_ff       3.898

# ==========================================================================
# Scan replacement
# ==========================================================================

# Plain flop and its scan twin, by drive
set scan_pairs {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}
set scan_enable_port  scan_en

# First stage of pme_sync, by its flattened register name
set sync_first_stage  {\.meta(\\?\[[0-9]+\\?\])?\$}

# ==========================================================================
# Floorplan
# ==========================================================================

set place_site        asap7sc7p5t
set row_height        0.270
set site_width        0.054
set start_utilization 0.54
set aspect_ratio      5.0
set core_margin       1.080
set region_util_max   0.65

set macro_halo        2.0
set min_row_segment   14.0
set bank_channel      20.0
# At 18.0 um cut_rows left no rows in the scoreboard channel, and 18.3 um
# keeps rows of 14.256 um there.
set score_channel     18.3
set middle_keepout    10.0

# Units by region, for the region extents; cells of other instances are free
set regions {
    west    {u_regs u_fetch u_complete u_commit_cdc}
    window  {u_window}
    staging {u_stage}
}

# Density limit in the macro channels, percent
set channel_density   50

set pin_layer_h       M4
set pin_layer_v       M5

# Tracks of M4 and M5 alike, as the platform makes them
set track_offset      0.012
set track_pitch       0.048

# ==========================================================================
# Power grid
# ==========================================================================

set rail_width        0.018

# layer width pitch offset. M8 and M9 carry no signal, so their straps
# stand as close as the wide-metal spacing allows (1.1 um between the
# rails). Pass 3's grid (M5 10.8, M7 21.6, M8 14.4, M9 28.8 um) dropped
# 23.1% and 9.6% (runs/ir_grid.rst).
set straps {
    M5  0.120   5.400   2.000
    M6  0.288  10.800   2.500
    M7  0.544  10.800   4.000
    M8  1.600   5.400   3.000
    M9  1.600   5.400   6.000
}

# Core straps stop this far from a macro. At the placement halo (2 um) the
# straps over the banks began one rail above the first row, whose rail
# then ran 86 um between feeds (161 mV of drop in pass 3).
set pdn_macro_halo    1.0

set macro_strap_pitch 2.160
set cut_pitch_m6_m7   {0.078 0.078}
set cut_pitch_m8_m9   {0.114 0.114}
set rc_m8             8.4e-3
set rc_m9             8.9e-3

set tap_cell          TAPCELL_ASAP7_75t_R
set tap_distance      25

# ==========================================================================
# Placement
# ==========================================================================

set place_flavours    {RVT LVT SLVT}
set place_dont_use    {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* ICG*}
set place_density     0.62
set min_routing_layer M2
set max_routing_layer M7
set slvt_share_max    0.32

# scan_en tree: leaf and middle bins (x, y) and spine sections, in um
set scan_enable_buffer    BUFx12f_ASAP7_75t_R
set scan_enable_leaf_bin   {5.4 14.4}
set scan_enable_middle_bin {27.0 1000.0}
set scan_enable_section    54.0

# ==========================================================================
# Routing
# ==========================================================================

# Share of each layer's global-route capacity held back. Only the router
# reads these, so placement density is not inflated by them.
set route_adjustments {
    M2  0.50
    M3  0.35
    M4  0.25
    M5  0.25
    M6  0.20
    M7  0.20
}
set congestion_iterations 100

# Trunk nets, as the trunk stage lists them, and the layers that they keep
set trunk_nets_file   trunk/trunk_nets.txt
set trunk_layers      {M6 M7}

set route_end_iter    64

# Repair on global-route parasitics: setup and hold margins in ps, slew
# and capacitance margins in percent of the limits. Pass 3 left slews up
# to 0.378 ns against 0.32 after extraction on nets that met the limit on
# global-route parasitics. Release 1.3's routed wires took 17.6 ps of setup
# and 5.9 ps of hold off its global-route figures, and an ECO round on the
# routed die costs a full detailed route, so the margins cover that loss.
set route_setup_margin 25
set route_hold_margin  12
set route_slew_margin  20
set route_cap_margin   10

# ECO round on the routed database, margins in ps. Hold keeps some slack
# for the top, where flat timing read a block's hold a few ps worse.
set eco_setup_margin   0
set eco_hold_margin    10
set eco_buffer_percent 2
set eco_route_attempts 2

# ==========================================================================
# Final
# ==========================================================================

# The platform's fill cells, decap included, in every placed flavour
set fill_cells {}
foreach flavour $place_flavours {
    set tag [string map {VT ""} $flavour]
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$tag
    }
}

# Stream of the final DEF, with the SRAM abstracts left as empty cells
set klayout_tech      $platform_dir/KLayout/asap7.lyt
set stream_script     /opt/orfs/flow/util/def2stream.py
set gds_allow_empty   {fake.*}

set rcx_rules         $platform_dir/rcx_patterns.rules

# ==========================================================================
# Clock trunk
# ==========================================================================

# Region, its clock gate and its unit. Ungated registers of other
# instances join the nearest region.
set clock_regions {
    fetch       u_fetch_gate     u_fetch
    window      u_window_gate    u_window
    staging     u_stage_gate     u_stage
    completion  u_complete_gate  u_complete
}

# Ports whose first and last registers form the port leaf groups
set memory_inputs     {mem_rd_crd_* mem_rd_ret_* mem_wr_crd_* mem_wr_ack_*}
set memory_outputs    {mem_rd_req_* mem_wr_req_* mem_wr_dat_*}

set trunk_buffer      BUFx12f_ASAP7_75t_SL
set tap_buffer        BUFx6f_ASAP7_75t_SL
set leaf_buffer       BUFx12f_ASAP7_75t_SL
set pad_buffers       {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
set gate_cell         ICGx3_ASAP7_75t_SL
set repeater_distance 60.0

# Registers of one kind in a region are cut into slices along the strip no
# wider than this and of no more sinks, each with a driver or a gate of its
# own, because the placement spreads some units over most of the strip and
# one tree of 3,000 sinks came out 120 ps deeper than the budget.
set cluster_span      110.0
set cluster_sinks     700
set cluster_gap       15.0
set cluster_min       16

# The kit's deck refuses M6 and M7 wires of an even multiple of the least
# width (M6.W.3, M7.W.3) and vias narrower than their wire, so the trunk
# rule doubles the spacing and keeps the width.
set trunk_ndr_name    trunk_double_spacing
set trunk_ndr_spacing {M6 *2 M7 *2}

# Taps are padded to within this window on the trunk stage's estimates.
set tap_window_ps     15

# Targets of the trunk report, at both corners. The tap and port register
# spreads are derived from the skew and port skew targets in the design
# specification, section 6.1.
set insertion_max_ps   350
set skew_max_ps        80
set tap_spread_max_ps  25
set port_spread_max_ps 40
set gated_share_min    0.85

# ==========================================================================
# Clock tree
# ==========================================================================

# Tree wires are estimated as M5, not as the platform's 51 ohm/um.
set cts_wire_layer    M5
set cts_buffers       {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_root_buffer   BUFx12f_ASAP7_75t_SL

# Leaf clusters of at most 10 sinks within 20 um. With the tree builder's
# own clusters, pass 3's latest sinks hung on leaf nets of 13 sinks and
# 58.5 fF at 92 ps of slew; on the same placement these settings took the
# latest group arrival at SS from 355.8 to 346.8 ps on estimates.
set cts_cluster_size     10
set cts_cluster_diameter 20

# Every SRAM clock pin gets a buffer of its own, placed at the pin.
set sram_clock_buffer BUFx12f_ASAP7_75t_SL

# Registers farther than this from their leaf driver move to a nearer leaf
# of their group.
set leaf_reach_um     45.0

# Clocks that get ordinary trees from their ports, and the pads at their
# roots that bring them to eng_clk's insertion for shift
set other_clocks      {cxl_clk fab_clk}
set root_pad_cell     BUFx4_ASAP7_75t_SL
set root_pad_max      20

# Leaf groups are padded until their mean arrivals lie this close.
set leaf_window_ps    20

# Repair after the trees, margins in ps
set setup_margin_ps   0
set hold_margin_ps    5
set shift_hold_margin 25
set repair_buffer_percent 10
