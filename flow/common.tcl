# ==========================================================================
# common.tcl   Views, constraints and stage checks shared by OpenROAD stages
# ==========================================================================

source flow/config.tcl
set_thread_count $threads

# ==========================================================================
# Views
# ==========================================================================

proc read_lefs {} {
    read_lef $::tech_lef
    foreach file [cell_lefs $::place_flavours] {
        read_lef $file
    }
    foreach file [macro_lefs] {
        read_lef $file
    }
}

# Cell Liberty first, so that the session counts in ps and fF
proc read_libs {} {
    suppress_message STA 1212
    foreach file [cell_libs SS $::place_flavours] {
        read_liberty $file
    }
    foreach file [macro_libs] {
        read_liberty $file
    }
}

# Both sign-off corners, for hold repair and for the views of each corner.
# The macros have one typical view, which serves at both.
proc read_libs_corners {} {
    suppress_message STA 1212
    define_corners SS FF
    foreach corner {SS FF} {
        foreach file [cell_libs $corner $::place_flavours] {
            read_liberty -corner $corner $file
        }
        foreach file [macro_libs] {
            read_liberty -corner $corner $file
        }
    }
}

proc set_rc {} {
    source $::platform_dir/setRC.tcl

    # The platform gives the supply layers no resistance, which stops the
    # grid checks. The values are the extraction rules'.
    set_layer_rc -layer M8 -resistance $::rc_m8 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance $::rc_m9 -capacitance 1e-10
}

# ==========================================================================
# Constraints
# ==========================================================================

# An object query in the SDC that finds nothing is an error here, not the
# warning that OpenSTA gives, so a renamed port or register stops the stage.
proc read_constraints {sdc} {
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename ::$command ::sdc_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            set found [sdc_COMMAND {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "COMMAND $args matches nothing"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $sdc} message]
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename ::$command {}
        rename ::sdc_$command ::$command
    }
    if {$failed} {
        utl::error FLW 1 "$sdc: $message"
    }
}

# Asynchronous inputs have no input delay, only their bound. OpenSTA then
# counts the registers that sample them as unconstrained although the bound
# times them, so those two findings are held to the bound here.
proc require_constrained {} {
    if {![check_setup -verbose -no_output_delay -multiple_clock -no_clock -loops -generated_clocks]} {
        utl::error FLW 2 "check_setup is not clean"
    }
    foreach error [sta::check_timing_cmd 1 0 0 0 0 0 0] {
        foreach port [lrange $error 1 end] {
            if {$port ni $::async_inputs} {
                utl::error FLW 11 "input $port has no input delay"
            }
        }
    }
    set async_ports [get_ports $::async_inputs]
    foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
        foreach endpoint [lrange $error 1 end] {
            set paths [find_timing_paths -from $async_ports -to [get_pins $endpoint] -path_delay max]
            if {![llength $paths] || [get_property [lindex $paths 0] slack] eq "INF"} {
                utl::error FLW 12 "endpoint $endpoint is unconstrained"
            }
            utl::info FLW 13 "endpoint $endpoint is held by the bound on its asynchronous input"
        }
    }
}

# ==========================================================================
# Stage reports
# ==========================================================================

# One line of the stage's report, written to the channel in ::report
proc note {format args} {
    puts $::report [format $format {*}$args]
    flush $::report
}

# Slack table of the repair stages: worst and total negative slack of
# setup and hold at SS and FF, in ps
proc timing_header {} {
    note "  %-30s %9s %11s %9s %11s %9s %11s %9s %11s" "" "SS setup" "SS tns" "SS hold" "SS hold tns" \
        "FF setup" "FF tns" "FF hold" "FF hold tns"
}

proc timing_line {title} {
    set line [format "  %-30s" $title]
    foreach scene {SS FF} {
        set corner [sta::find_scene $scene]
        foreach min_max {max min} {
            append line [format " %9.1f %11.1f" [expr {1e12 * [sta::worst_slack_scene $corner $min_max]}] \
                [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner $min_max]}]]
        }
    }
    note "%s" $line
}

# Trunk nets that the trunk stage listed, each on its non-default rule
proc trunk_nets {} {
    set file $::build_dir/$::trunk_nets_file
    if {![file exists $file]} {
        utl::error FLW 50 "the trunk net list $file is missing"
    }
    set handle [open $file]
    set names [split [string trim [read $handle]] \n]
    close $handle
    set block [ord::get_db_block]
    set nets {}
    foreach name $names {
        set name [string trim $name]
        if {$name eq ""} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            utl::error FLW 51 "trunk net $name is not in the database"
        }
        if {[$net getNonDefaultRule] eq "NULL"} {
            utl::error FLW 52 "trunk net $name carries no non-default rule"
        }
        lappend nets $net
    }
    if {![llength $nets]} {
        utl::error FLW 53 "$file names no net"
    }
    return $nets
}

# ==========================================================================
# Clock network
# ==========================================================================

proc sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Latest rising clock arrival at a pin, in ps, by corner
proc arrivals {pin} {
    get_property $pin arrival_max_rise
    set found [dict create]
    foreach vertex [sta::Pin_vertices $pin] {
        if {$vertex eq "NULL"} continue
        set paths [sta::Vertex_path_iterator $vertex rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            set scene [lindex [sta::Path_tag $path] 1]
            set value [expr {[sta::Path_arrival $path] * 1e12}]
            if {![dict exists $found $scene] || $value > [dict get $found $scene]} {
                dict set found $scene $value
            }
        }
        $paths finish
    }
    foreach scene {SS FF} {
        if {![dict exists $found $scene]} {
            utl::error FLW 14 "no $scene clock arrival at [get_full_name $pin]"
        }
    }
    return $found
}

# ==========================================================================
# Stage checks
# ==========================================================================

proc macros {} {
    return [lsearch -all -inline -not [lmap inst [[ord::get_db_block] getInsts] {
        expr {[[$inst getMaster] isBlock] ? $inst : ""}
    }] ""]
}

# Every macro placed, fixed, on the grid, in the core and clear of the others
proc require_legal_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set placed {}
    foreach inst [macros] {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            utl::error FLW 3 "macro $name is [$inst getPlacementStatus], not fixed"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            utl::error FLW 4 "macro $name is off the manufacturing grid"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            utl::error FLW 5 "macro $name lies outside the core"
        }
        foreach other $placed {
            set them [$other getBBox]
            if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] &&
                [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
                utl::error FLW 6 "macro $name overlaps [$other getName]"
            }
        }
        lappend placed $inst
    }
    if {![llength $placed]} {
        utl::error FLW 7 "no macro found"
    }
}

# Every supply pin on its net, and each net a connected grid
proc require_connected_supplies {args} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                incr open
                if {$open <= 10} {
                    utl::warn FLW 8 "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
                }
            }
        }
    }
    if {$open} {
        utl::error FLW 9 "$open supply pins are unconnected"
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net {*}$args} message]} {
            utl::error FLW 10 "$net: $message"
        }
    }
}

proc connect_supplies {} {
    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
    global_connect
}

proc stage_dir {stage} {
    set dir $::build_dir/$stage
    file mkdir $dir
    return $dir
}
