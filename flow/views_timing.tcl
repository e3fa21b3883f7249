# ==========================================================================
# views_timing.tcl   Parasitics and timing model of one corner
# ==========================================================================

source flow/common.tcl

# One corner a session, because with both loaded the fast model takes the
# slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
if {$corner ni {SS FF}} {
    utl::error FLW 70 "VIEW_CORNER is $corner, not SS or FF"
}

read_db $build_dir/final/final.odb
suppress_message STA 1212
foreach file [concat [cell_libs $corner $place_flavours] [macro_libs]] {
    read_liberty $file
}

set out_dir [stage_dir views]

# ==========================================================================
# Parasitics
# ==========================================================================

# The platform has one set of extraction rules, so both corners get the
# same RC.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/${design}_$corner.spef
read_spef $out_dir/${design}_$corner.spef

# ==========================================================================
# Constraints
# ==========================================================================

# write_timing_model counts a clock port's driving cell into every arc,
# which makes the block's hold look better at the top than it is. The
# functional constraints are read with the drivers kept off the clock
# ports.
set ::clock_tree_built 1
rename ::set_driving_cell ::sdc_set_driving_cell
proc ::set_driving_cell {args} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set ports {}
    foreach port [lindex $args end] {
        if {[get_full_name $port] ni $clock_ports} {
            lappend ports $port
        }
    }
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
}
read_constraints constraints/func.sdc
rename ::set_driving_cell {}
rename ::sdc_set_driving_cell ::set_driving_cell

# ==========================================================================
# Timing model
# ==========================================================================

write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib
report_checks -path_delay min_max -format end -group_path_count 5 > $out_dir/${design}_$corner.rpt
