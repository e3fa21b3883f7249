# ==========================================================================
# eco.tcl   One timing repair round on the routed database
# ==========================================================================

# Run as: ECO_ROUND=N openroad -no_init -exit flow/eco.tcl
#
# make runs the rounds in turn and keeps a round's database from an earlier
# run whose inputs had the same content (Makefile, ECO stage), since a
# round takes an hour or more and a stopped session ends the stage's run.
#
# Round 1 starts from the routed database, round N from round N-1's. Each
# round is a session of its own: a second round in the same session
# stopped in repair_design on guides that the router had left (RSZ-0074).
# A round whose start meets every bound below, or that follows the last
# repair round, writes its start as eco.odb and repairs nothing.

source flow/common.tcl

set out_dir [stage_dir route]
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {![string is integer -strict $round] || $round < 1} {
    utl::error FLW 86 "ECO_ROUND is $round, not a round number"
}
if {$round == 1} {
    set input $build_dir/route/route.odb
    set spef $out_dir/eco_before.spef
} else {
    set input $out_dir/eco_round_[expr {$round - 1}].odb
    set spef $out_dir/eco_round_[expr {$round - 1}].spef
}
read_db $input

# SS and FF for repair, and TT for the clock slew, which sign-off judges
# at TT. The same extracted wires serve every corner.
suppress_message STA 1212
define_corners SS FF TT
foreach corner {SS FF TT} {
    foreach file [cell_libs $corner $place_flavours] {
        read_liberty -corner $corner $file
    }
    foreach file [macro_libs] {
        read_liberty -corner $corner $file
    }
}
set_rc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $place_dont_use
set ::clock_tree_built 1

# Clock slew: sign-off holds every register's clock pin to 60 ps at TT,
# and the tree stage builds for 55. A clock net over 55 ps at TT on the
# extracted wires has its driver resized up this list until it meets it.
# A ratio from SS does not serve: on release 1.2's layout a staging port
# register read 63.1 ps at SS, under the bound of 75 that the ratio of
# release 1.0's leaf nets (1.35) gave, and 58.8 at TT. SRAM clock pins
# count too, although sign-off judges them against their Liberty only.
set eco_clock_slew    55
set eco_clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}

# A round that leaves a miss on its extracted wires is followed by one
# more, with at most this many repair rounds in all.
set eco_rounds 2

# ==========================================================================
# Parasitics
# ==========================================================================

# Extracted in a session of its own, so that this session's wires stay as
# the router left them
proc read_extracted {database spef} {
    set log [file rootname $spef].log
    if {[catch {
        exec env DATABASE=$database SPEF=$spef \
            [info nameofexecutable] -no_init -no_splash -exit flow/extract.tcl > $log 2>@1
    } message]} {
        utl::error FLW 82 "extraction of $database failed ($message), see $log"
    }
    foreach corner {SS FF TT} {
        read_spef -corner $corner $spef
    }
}
read_extracted $input $spef

# The port budgets' reference registers are chosen when the constraints
# are read (at_mean_arrival), so they are read on the extracted wires, as
# sign-off reads them. Read before the parasitics, the reference of
# eng_clk fell on a register 6.9 ps later at FF, and release 1.0's ECO
# saw +10.0 ps of hold on scan_in[0] where sign-off saw -1.6 ps.
read_constraints constraints/flow.sdc

# ==========================================================================
# Misses
# ==========================================================================

# Clock nets whose register and clock-gate clock pins exceed eco_clock_slew
# at TT, as {net slew_ps}. Buffer and inverter inputs of the tree are not
# clock pins: the clock ports' nets reach only the roots' buffers.
proc clock_slew_misses {} {
    set misses {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set worst [clock_slew $net]
        if {$worst > $::eco_clock_slew} {
            lappend misses [list $net $worst]
        }
    }
    return $misses
}

proc clock_slew {net} {
    set worst 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal] || [regexp {^(BUF|INV|HB)} [$master getName]]} continue
        foreach vertex [sta::Pin_vertices [sta_pin $iterm]] {
            if {$vertex eq "NULL"} continue
            foreach transition {rise fall} {
                set text [sta::Vertex_slew_scenes_string $vertex $transition [list [sta::find_scene TT]] max 0 3]
                if {![string is double -strict $text]} {
                    utl::error FLW 89 "no TT slew at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]: '$text'"
                }
                set worst [expr {max($worst, $text)}]
            }
        }
    }
    return $worst
}

# Each round writes its own part of the report, so that a round kept from
# an earlier run of the same inputs keeps its lines; make joins the parts
# into eco.rpt.
set report [open $out_dir/eco_report_$round.rpt w]
proc slacks {title} {
    timing_line $title
    note "  %-30s %9d %11d %9d" "slew, capacitance, clock slew" [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count] [llength [clock_slew_misses]]
}

# Setup and hold non-negative at SS and FF, and no slew, capacitance or
# clock slew miss
proc met {} {
    if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count] ||
        [llength [clock_slew_misses]]} {
        return 0
    }
    foreach corner {SS FF} {
        foreach min_max {max min} {
            if {[sta::worst_slack_scene [sta::find_scene $corner] $min_max] < 0} {
                return 0
            }
        }
    }
    return 1
}

if {$round == 1} {
    note "Timing (ps) and electrical misses"
    timing_header
    slacks "Routed, extracted"
} else {
    slacks "Round [expr {$round - 1}], extracted"
}

# A database that meets them at both corners goes on unchanged, since any
# change reroutes the whole die once.
if {[met]} {
    note "  setup, hold, slew, capacitance and clock slew met at SS and FF: this database goes on unchanged"
    close $report
    write_db $out_dir/eco.odb
    exit
}
if {$round > $eco_rounds} {
    note "  misses remain after $eco_rounds rounds: this database goes on to sign-off"
    close $report
    utl::warn FLW 87 "misses remain after $eco_rounds ECO rounds, see $out_dir/eco.rpt"
    write_db $out_dir/eco.odb
    exit
}

# ==========================================================================
# Repair round
# ==========================================================================

# One round on the parasitics in the file spef, which every net keeps
# until the round changes it
proc repair_round {round spef} {
    global block out_dir min_routing_layer max_routing_layer route_adjustments
    global congestion_iterations eco_setup_margin eco_hold_margin eco_buffer_percent
    global eco_clock_buffers eco_clock_slew

    set_routing_layers -signal $min_routing_layer-$max_routing_layer
    foreach {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }

    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters $inst [[$inst getMaster] getName]
    }

    # Leaf drivers over the clock slew bound, resized on the extracted
    # wires before the data paths are repaired against their new arrivals.
    # The resizer's parasitics are consistent only before the guides are
    # estimated (EST-0104 after).
    foreach miss [clock_slew_misses] {
        lassign $miss net before
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[$driver getInst] isDoNotTouch]} {
            utl::warn FLW 85 "clock net [$net getName] has [format %.1f $before] ps of slew at TT and no driver that may be resized"
            continue
        }
        set inst [$driver getInst]
        set first [[$inst getMaster] getName]
        set position [lsearch $eco_clock_buffers $first]
        foreach cell [lrange $eco_clock_buffers [expr {$position + 1}] end] {
            replace_cell [get_cells [$inst getName]] $cell
            if {[clock_slew $net] <= $eco_clock_slew} break
        }
        note "  %-30s %s %s to %s, %.1f to %.1f ps at TT" "clock driver resized" [$inst getName] $first \
            [[$inst getMaster] getName] $before [clock_slew $net]
    }

    # A database after detailed routing holds no global routes, and
    # repair_timing builds the nets that it changes from them (RSZ-0074
    # without). The router runs once more for that; its guides serve only
    # the nets that the repair touches. In later rounds the repair
    # estimates the nets that it changes from their placement instead:
    # round 2 on round 1's database stopped in repair_design with RSZ-0074
    # (the guides of one net reached 2 of its 3 pins), in round 1's
    # session and in one of its own.
    set start [clock seconds]
    global_route -congestion_iterations $congestion_iterations
    if {$round == 1} {
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
    foreach corner {SS FF TT} {
        read_spef -corner $corner $spef
    }
    slacks "Round $round, guides read"
    note "  %-30s %9.1f min" "global route for the repair" [expr {([clock seconds] - $start) / 60.0}]

    global_route -start_incremental

    repair_design
    repair_timing -setup -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
        -max_buffer_percent $eco_buffer_percent

    # New and resized cells alone are legalized. Every other cell is locked
    # for it and placed again after.
    set changed {}
    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $masters $inst] || [dict get $masters $inst] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            lappend locked $inst
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # The wires of every net on a changed cell go, so that the router
    # takes them up again.
    set touched {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $net in $touched} continue
            lappend touched $net
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental -congestion_report_file $out_dir/eco_congestion_$round.rpt
    global_connect

    note "  %-30s %9d" "changed cells" [llength $changed]
    note "  %-30s %9d" "rerouted nets" [llength $touched]
    slacks "Round $round, new nets estimated"
    detailed_route_round $round
}

# ==========================================================================
# Detailed route
# ==========================================================================

# The router can stop on a pin without access point (DRT-1231), on a net
# that the repair did not touch. The log prints an instance's name as the
# database holds it, with the backslashes before its brackets. Rerouting
# only the nets that it names did not converge on release 1.3's die (each
# attempt stopped on other scan pins), so after such a stop every signal
# wire but the clock nets' goes, and the router starts again from the
# guides, as the main route does.
proc access_point_nets {log} {
    set handle [open $log]
    set text [read $handle]
    close $handle
    set nets {}
    foreach {-> inst_name pin_name} [regexp -all -inline {DRT-1231\] Pin (\S+)/(\w+) does not have access point} $text] {
        set inst [[ord::get_db_block] findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [[ord::get_db_block] findInst [string map {\\ ""} $inst_name]]
        }
        if {$inst eq "NULL"} {
            utl::error FLW 84 "DRT-1231 names $inst_name, which is not in the database"
        }
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            utl::error FLW 99 "DRT-1231 names pin $pin_name of $inst_name, which has no net"
        }
        set net [$iterm getNet]
        if {$net ni $nets} {
            lappend nets $net
            note "  %-30s %s/%s, net %s" "no access point" [$inst getName] $pin_name [$net getName]
        }
    }
    return $nets
}

proc detailed_route_round {round} {
    global block out_dir route_end_iter eco_route_attempts
    for {set attempt 1} {1} {incr attempt} {
        set log $out_dir/eco_route_${round}_$attempt.log
        set failed [catch {
            tee -file $log [list detailed_route -output_drc $out_dir/eco_drc.rpt -droute_end_iter $route_end_iter -verbose 1]
        } message]
        if {!$failed} break
        set nets [access_point_nets $log]
        if {![llength $nets] || $attempt >= $eco_route_attempts} {
            utl::error FLW 83 "the ECO route stopped ($message), see $log"
        }
        set cleared 0
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial] || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
        note "  %-30s %9d" "signal nets routed again" $cleared
    }
    note "  %-30s %9d" "router violations" [detailed_route_num_drvs]
}

# ==========================================================================
# Round
# ==========================================================================

repair_round $round $spef
close $report

# Router violations and open nets do not stop the flow; sign-off's
# routing, DRC and LVS checks judge them.
set violations [detailed_route_num_drvs]
if {$violations > 0} {
    utl::warn FLW 80 "the ECO route left $violations violations, see $out_dir/eco_drc.rpt"
}
if {![design_is_routed]} {
    utl::warn FLW 81 "some nets are not routed after the ECO"
}
require_connected_supplies
write_db $out_dir/eco_round_$round.odb
