# ==========================================================================
# scan.tcl   Replace plain flops by their scan twins
# ==========================================================================

source flow/common.tcl

read_lefs
read_libs
read_verilog $build_dir/synth/synth.v
link_design $design

set out_dir [stage_dir scan]
set block [ord::get_db_block]
set db [ord::get_db]

# ==========================================================================
# Synthesized area by region
# ==========================================================================

# The floorplan sizes the core and its regions from these figures, which are
# taken before the scan flops make the registers larger.
proc region_of {name} {
    foreach {region prefixes} $::regions {
        foreach prefix $prefixes {
            if {[string match $prefix.* $name]} {
                return $region
            }
        }
    }
    return free
}

set area [dict create west 0.0 window 0.0 staging 0.0 free 0.0 macro 0.0]
set unit_area [dict create]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set um2 [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        dict set area macro [expr {[dict get $area macro] + $um2}]
        continue
    }
    set region [region_of [$inst getName]]
    dict set area $region [expr {[dict get $area $region] + $um2}]
    set unit [lindex [split [$inst getName] .] 0]
    if {![dict exists $unit_area $unit]} {
        dict set unit_area $unit 0.0
    }
    dict set unit_area $unit [expr {[dict get $unit_area $unit] + $um2}]
}

set handle [open $out_dir/synth_area.rpt w]
dict for {region um2} $area {
    puts $handle [format "%-10s %12.2f" $region $um2]
}
close $handle

set handle [open $out_dir/unit_area.rpt w]
foreach unit [lsort [dict keys $unit_area]] {
    puts $handle [format "%-24s %12.2f" $unit [dict get $unit_area $unit]]
}
close $handle

# ==========================================================================
# Flop swap
# ==========================================================================

set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
    utl::error FLW 20 "no net $scan_enable_port"
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> plain flavour]} continue

    # First stages of the synchronizers stay plain, so that no chain passes
    # through a flop that samples another clock's signal.
    if {[regexp $sync_first_stage $name]} {
        lappend kept $name
        continue
    }

    set scan_master [$db findMaster [dict get $scan_pairs $plain]_ASAP7_75t_$flavour]
    set scan_inst [odb::dbInst_create $block $scan_master $name.scan]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $name.$pin]
        }
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable

    # SI takes the flop's own output until the chains are stitched after
    # placement, which costs no tie cells and leaves no floating input.
    [$scan_inst findITerm SI] connect [[$scan_inst findITerm QN] getNet]

    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
}

set plain_left 0
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx} [[$inst getMaster] getName]] && [$inst getName] ni $kept} {
        incr plain_left
    }
}
if {$plain_left} {
    utl::error FLW 21 "$plain_left plain flops were not replaced"
}
if {!$swapped} {
    utl::error FLW 22 "no flop was replaced"
}

set handle [open $out_dir/scan.rpt w]
puts $handle [format "%-24s %d" scan_flops $swapped]
puts $handle [format "%-24s %d" sync_first_stages [llength $kept]]
foreach name [lsort $kept] {
    puts $handle "  $name"
}
close $handle
utl::info FLW 23 "$swapped flops replaced, [llength $kept] synchronizer first stages kept"

write_db $out_dir/scan.odb
write_verilog $out_dir/scan.v
