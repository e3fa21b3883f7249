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

# write_timing_model also counts the constraints' external load on an
# output into that output's arcs (section Output arcs). The outputs' loads
# are kept out while the constraints are read, and set again for the
# report after the model.
set output_loads {}
rename ::set_load ::sdc_set_load
proc ::set_load {args} {
    set objects {}
    set outputs {}
    foreach object [lindex $args end] {
        if {[sta::is_object $object] && [sta::object_type $object] eq "Port" &&
            [get_property $object direction] eq "output"} {
            lappend outputs $object
        } else {
            lappend objects $object
        }
    }
    if {[llength $objects]} {
        sdc_set_load {*}[lrange $args 0 end-1] $objects
    }
    if {[llength $outputs]} {
        lappend ::output_loads [concat [lrange $args 0 end-1] [list $outputs]]
    }
}
read_constraints constraints/func.sdc
rename ::set_driving_cell {}
rename ::sdc_set_driving_cell ::set_driving_cell
rename ::set_load {}
rename ::sdc_set_load ::set_load

# ==========================================================================
# Timing model
# ==========================================================================

set model $out_dir/${design}_$corner.lib
set spef $out_dir/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner -cell_name $design $model

# The report with the constraints' output loads and derates
foreach arguments $output_loads {
    set_load {*}$arguments
}
read_spef $spef
report_checks -path_delay min_max -format end -group_path_count 5 > $out_dir/${design}_$corner.rpt

# ==========================================================================
# Output arcs
# ==========================================================================

# write_timing_model builds an output's clock-to-output arcs from the
# arrival at its driver's input and the driver's own tables, and leaves
# the net from the driver to the pin out. On release 1.1's slow model the
# two ways of going wrong were measured on the extracted database
# (runs/release_1_2.rst):
#  - read with the constraints' 10 fF on the outputs, every arc counted
#    that load twice: a port whose buffer stands at its pin read at the
#    table's least load (1.44 fF) what the database gives at 10 fF;
#  - a port net of 32.9 fF over the banks (mem_wr_dat_data[135]) read
#    62.8 ps early at 1.44 fF and 107.1 ps early at 23.04 fF, since the
#    wire's capacitance and resistance are missing.
# The memory-port pins lie under the banks, as the floorplan plans, so
# those nets are long by design. Every output arc's four tables (delay and
# transition, rise and fall) are therefore timed again on the extracted
# wires at each load of the table, one read of the parasitics a load,
# since the timer keeps a net's reduced load from its first timing on.
#
# The SS model is the setup view and takes the latest arrival and the
# pin's slowest transition. The FF model is the hold view and takes the
# earliest arrival and the fastest transition, because a top that times
# hold against the latest arrival at FF is optimistic by the spread
# between the two (6.1 to 54.3 ps at 10 fF on release 1.1's database).
# Its inputs keep write_timing_model's hold constraints, which already
# count from the latest capture clock and the earliest data path. The
# latest arrivals at FF go into a copy of the model under latest/, which
# is not handed off and which make check-views-fails must refuse.

# Loads of the output tables, which must be one list for all
proc output_table_loads {model} {
    set handle [open $model]
    set text [read $handle]
    close $handle
    set found [lsort -unique [regexp -all -inline {index_1\("[^"]*"\)} $text]]
    if {[llength $found] != 1} {
        utl::error FLW 91 "$model has [llength $found] load indices, not one"
    }
    regexp {"([^"]*)"} [lindex $found 0] -> values
    return [string map {, " "} $values]
}
set loads [output_table_loads $model]

set clock_of_port [dict create]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_of_port [get_full_name $source] $clock
    }
}

# write_timing_model leaves the constraints' derates out of its arcs, and
# so do these.
unset_timing_derate

set arrival [dict get {SS max FF min} $corner]
set timed [expr {$corner eq "FF" ? {min max} : {max}}]

# figures_min, figures_max: {port related_pin table} -> values at the
# loads, in ps
set figures_min [dict create]
set figures_max [dict create]
foreach load $loads {
    set_load $load [all_outputs]
    read_spef $spef
    foreach port [all_outputs] {
        set name [get_full_name $port]
        foreach delay $timed {
            dict for {clock_port clock} $clock_of_port {
                foreach transition {rise fall} {
                    set path [lindex [find_timing_paths -from $clock -${transition}_to $port -path_delay $delay] 0]
                    if {$path eq "" || [$path is_unconstrained] ||
                        [sta::Pin_is_top_level_port [get_property $path startpoint]]} continue
                    dict lappend figures_$delay [list $name $clock_port cell_$transition] \
                        [sta::time_sta_ui [$path data_arrival_time]]
                }
            }
            foreach transition {rise fall} {
                # The property is in the session's units already
                dict lappend figures_$delay [list $name ${transition}_transition] \
                    [get_property $port slew_${delay}_$transition]
            }
        }
    }
}

# The model's output tables take the timed values. Any output arc of the
# model that was not timed stops the stage.
proc retime_output_arcs {model target loads figures} {
    set handle [open $model]
    set lines [split [read $handle] \n]
    close $handle
    set pin ""
    set related ""
    set type ""
    set table ""
    set replaced 0
    set largest {0 ""}
    set out {}
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set related ""
            set type ""
        } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
        } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
        } elseif {$type eq "rising_edge" && [regexp {^(\s*)values\("([^"]*)"\)} $line -> indent old]} {
            set key [expr {[string match cell_* $table] ? [list $pin $related $table] : [list $pin $table]}]
            if {![dict exists $figures $key] || [llength [dict get $figures $key]] != [llength $loads]} {
                utl::error FLW 92 "$model: the $table table of $pin on $related was not timed"
            }
            set values [dict get $figures $key]
            foreach before [split $old ,] after $values {
                if {abs($after - $before) > [lindex $largest 0]} {
                    set largest [list [expr {abs($after - $before)}] "$pin $table"]
                }
            }
            set line "${indent}values(\"[join [lmap value $values {format %.5f $value}] ,]\");"
            incr replaced
        }
        lappend out $line
    }
    if {!$replaced} {
        utl::error FLW 93 "$model has no output arc"
    }
    file mkdir [file dirname $target]
    set handle [open $target w]
    puts -nonewline $handle [join $out \n]
    close $handle
    utl::info FLW 94 "[format {%s: %d output tables timed on the extracted wires, the largest change %.1f ps (%s)} \
        [file tail [file dirname $target]]/[file tail $target] $replaced {*}$largest]"
}

if {$corner eq "FF"} {
    retime_output_arcs $model $out_dir/latest/[file tail $model] $loads $figures_max
}
retime_output_arcs $model $model $loads [set figures_$arrival]
