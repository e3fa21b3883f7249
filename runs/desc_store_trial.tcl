# ==========================================================================
# desc_store_trial.tcl   Pin access, supply and edge trial of the turned store
# ==========================================================================

# TRIAL_STEP floorplan: a small block holding the store with one flop on
# each of its pins. TRIAL_STEP route: placement and a full route of it.
# flow/pdn.tcl builds the grid between the two, as in the design.

source flow/common.tcl
set trial_dir $build_dir

if {$::env(TRIAL_STEP) eq "floorplan"} {
    read_lef $tech_lef
    foreach file [cell_lefs $place_flavours] {
        read_lef $file
    }

    # STORE_LEF names another abstract of the store to try
    read_lef [expr {[info exists ::env(STORE_LEF)] ? $::env(STORE_LEF) : "$lef_dir/fakeram_256x128.lef"}]
    read_libs

    # ======================================================================
    # Netlist: a register on every pin of the store
    # ======================================================================

    proc bus {prefix width} {
        return [lmap bit [lsort -integer -decreasing [lsearch -all [lrepeat $width x] x]] { string cat $prefix $bit }]
    }
    set driven [concat ce we [bus addr 8] [bus write 128]]
    set captured [bus read 128]

    set verilog [open $trial_dir/trial.v w]
    puts $verilog "module desc_trial (input clk);"
    puts $verilog "  wire [join [concat $driven $captured] {, }];"
    set count [llength $driven]
    for {set index 0} {$index < $count} {incr index} {
        set next [lindex $driven [expr {($index + 1) % $count}]]
        puts $verilog "  DFFHQNx1_ASAP7_75t_R drive_[lindex $driven $index] (.CLK(clk), .D($next), .QN([lindex $driven $index]));"
    }
    foreach net $captured {
        puts $verilog "  DFFHQNx1_ASAP7_75t_R capture_$net (.CLK(clk), .D($net), .QN());"
    }
    puts $verilog "  fakeram_256x128 store (.clk(clk), .ce_in(ce), .we_in(we),"
    puts $verilog "    .addr_in(\{[join [bus addr 8] {, }]\}),"
    puts $verilog "    .wd_in(\{[join [bus write 128] {, }]\}),"
    puts $verilog "    .rd_out(\{[join [bus read 128] {, }]\}));"
    puts $verilog "endmodule"
    close $verilog

    read_verilog $trial_dir/trial.v
    link_design desc_trial

    # ======================================================================
    # Floorplan: the store in the south-west corner, turned unless STORE_ORIENT says otherwise
    # ======================================================================

    # STORE_ORIENT and STORE_X try other orientations and offsets
    set orient [expr {[info exists ::env(STORE_ORIENT)] ? $::env(STORE_ORIENT) : "R270"}]
    set turned [expr {$orient in {R90 R270 MXR90 MYR90}}]
    set width  [expr {$turned ? 100 : 45}]
    set height [expr {$turned ? 45 : 100}]
    set margin $core_margin
    initialize_floorplan -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
        -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]] -site $place_site
    source $platform_dir/openRoad/make_tracks.tcl

    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set store [$block findInst store]
    set store_x [expr {[info exists ::env(STORE_X)] ? $::env(STORE_X) : $margin}]
    $store setOrient $orient
    set store_y [expr {[info exists ::env(STORE_Y)] ? $::env(STORE_Y) : $margin}]
    $store setLocation [expr {round($store_x * $dbu)}] [expr {round($store_y * $dbu)}]
    $store setPlacementStatus FIRM
    place_pin -pin_name clk -layer M5 -location [list [expr {$width / 2 + 0.012}] [expr {$height + 2 * $margin}]] \
        -pin_size {0.024 0.240} -force_to_die_boundary
    cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_segment

    file mkdir $trial_dir/floorplan
    write_db $trial_dir/floorplan/floorplan.odb
} else {
    read_db $trial_dir/pdn/pdn.odb
    read_libs
    set_rc

    # ======================================================================
    # Placement and route
    # ======================================================================

    global_placement -density 0.5
    detailed_placement
    check_placement

    set_routing_layers -signal $min_routing_layer-$max_routing_layer
    global_route -congestion_report_file $trial_dir/congestion.rpt
    detailed_route -output_drc $trial_dir/route_drc.rpt -droute_end_iter 20 -verbose 0

    # ======================================================================
    # Results
    # ======================================================================

    require_connected_supplies
    set block [ord::get_db_block]
    set store [$block findInst store]
    set open 0
    foreach iterm [$store getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            incr open
        }
    }
    set handle [open $trial_dir/trial.rpt w]
    puts $handle [format "%-28s %s" "store orientation" [$store getOrient]]
    puts $handle [format "%-28s %d" "store pins without a wire" $open]
    close $handle

    write_db $trial_dir/route.odb
    write_def $trial_dir/route.def
}
