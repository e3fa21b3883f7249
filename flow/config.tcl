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

# layer width pitch offset
set straps {
    M5  0.120  10.800   2.000
    M6  0.288  10.800   2.500
    M7  0.544  21.600   4.000
    M8  1.600  14.400   3.000
    M9  1.600  28.800   6.000
}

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
