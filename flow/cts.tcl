# ==========================================================================
# cts.tcl   Regional trees, leaf balance and timing repair
# ==========================================================================

source flow/common.tcl

read_db $build_dir/trunk/trunk.odb
read_libs_corners
set_rc

# Clocks stay ideal until the trees are built.
read_constraints constraints/flow.sdc

set out_dir [stage_dir cts]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $place_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set report [open $out_dir/cts.rpt w]
set start [clock seconds]

proc read_list {file} {
    if {![file exists $file]} {
        utl::error FLW 80 "$file is missing"
    }
    set handle [open $file]
    set lines [lsearch -all -inline -not [split [string trim [read $handle]] \n] ""]
    close $handle
    return $lines
}

set trunk_nets [read_list $build_dir/trunk/trunk_nets.txt]
set groups [read_list $build_dir/trunk/leaf_groups.txt]

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc centre {object} {
    set box [$object getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Tree wires as M5, trunk wires as their own layers
proc estimate_clock_parasitics {} {
    set_wire_rc -clock -layer $::cts_wire_layer
    estimate_parasitics -placement
    set_wire_rc -clock -layers $::trunk_layers
    foreach name $::trunk_nets {
        est::estimate_parasitic_net [get_nets $name]
    }
    set_wire_rc -clock -layer $::cts_wire_layer
}

# ==========================================================================
# Trees
# ==========================================================================

# Every load on a gate's output but its registers (SRAM clock pins, spine
# repeaters and slice drivers) leaves while the trees are built, or the
# builder gives the SRAMs a tree of their own and takes the buffers for
# sinks. They join again afterwards. Spine repeaters are untouchable from
# the trunk stage on, so they are freed for the moment.
set rejoin {}
foreach group $groups {
    lassign $group name region kind driver net
    if {$kind ne "gated"} continue
    foreach iterm [[$block findNet $net] getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} {
            lappend rejoin [list $iterm $net $region]
            $iterm disconnect
        } elseif {![$master isSequential]} {
            lappend rejoin [list $iterm $net ""]
            set inst [$iterm getInst]
            set fixed [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $iterm disconnect
            $inst setDoNotTouch $fixed
        }
    }
}

# Group drivers keep the places that the trunk stage gave them beside
# their taps. The tree builder moved leaf_completion_free_1 61 um away,
# which made its tap 23 ps later than the trunk stage had balanced it.
set driver_places [dict create]
foreach group $groups {
    set inst [$block findInst [lindex $group 3]]
    dict set driver_places [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
    $inst setPlacementStatus FIRM
}

set_wire_rc -clock -layer $cts_wire_layer
set clock_nets [concat [lmap group $groups { lindex $group 4 }] \
    [lmap port $other_clocks { [[$block findBTerm $port] getNet] getName }]]
clock_tree_synthesis -clk_nets $clock_nets -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter -repair_clock_nets -dont_use_dummy_load

set restored 0
dict for {name place} $driver_places {
    set inst [$block findInst $name]
    if {[$inst getLocation] ne [lindex $place 0]} {
        $inst setLocation {*}[lindex $place 0]
        incr restored
    }
}
note "  %-34s %8d" "group drivers moved back to their taps" $restored

# Sinks and leaf nets below a net
proc tree_below {net {stop {}}} {
    set sinks {}
    set leaves {}
    set stack [list $net]
    while {[llength $stack]} {
        set stack [lassign $stack net]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[$inst getName] in $stop} continue
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                lappend stack [[output_of $inst] getNet]
            } else {
                lappend sinks $iterm
                set leaf 1
            }
        }
        if {$leaf} {
            lappend leaves $net
        }
    }
    return [list $sinks $leaves]
}

# Tree bounds: group drivers and spine repeaters
set drivers [lmap group $groups { lindex $group 3 }]
foreach inst [$block getInsts] {
    if {[string match spine_* [$inst getName]]} {
        lappend drivers [$inst getName]
    }
}

# Tree nets below a net, each with the net that feeds its driver
proc tree_parents {net stop} {
    set parents [dict create]
    set stack [list $net]
    while {[llength $stack]} {
        set stack [lassign $stack net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[$inst getName] in $stop || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
            set below [[output_of $inst] getNet]
            dict set parents [$below getName] $net
            lappend stack $below
        }
    }
    return $parents
}

# SRAM clocks: a buffer of their own at the pin, fed from the level above
# the nearest leaf of their region's gated trees. Hung on the nearest leaf
# itself, the descriptor store's pin lay 49.1 um from its driver and came
# last of every clock pin, and the score files' 25 fF pins took their
# leaves to 72 ps of slew at TT (release 1.2).
set sram_count 0
foreach entry $rejoin {
    lassign $entry iterm net region
    if {$region eq ""} {
        set inst [$iterm getInst]
        set fixed [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm connect [$block findNet $net]
        $inst setDoNotTouch $fixed
        continue
    }
    lassign [centre $iterm] x y
    set best ""
    foreach group $groups {
        if {[lindex $group 1] ne $region || [lindex $group 2] ni {gated gated_far}} continue
        set group_net [$block findNet [lindex $group 4]]
        set parents [tree_parents $group_net $drivers]
        foreach leaf [lindex [tree_below $group_net $drivers] 1] {
            set driver [$leaf getFirstOutput]
            if {$driver eq "NULL"} continue
            lassign [centre [$driver getInst]] dx dy
            set distance [expr {abs($x - $dx) + abs($y - $dy)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set nearest $leaf
                set feed [expr {[dict exists $parents [$leaf getName]] ? [dict get $parents [$leaf getName]] : $leaf}]
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 82 "no leaf net for [[$iterm getInst] getName]"
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] sram_clock_[incr sram_count]]
    set master [$buffer getMaster]
    set core [$block getCoreArea]
    set bx [expr {min(max(round($x * $dbu), [$core xMin]), [$core xMax] - [$master getWidth])}]
    set by [expr {min(max(round($y * $dbu) - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $bx $by
    $buffer setPlacementStatus PLACED
    set clock_net [odb::dbNet_create $block clk_sram_clock_$sram_count]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $clock_net
    $iterm connect $clock_net
    lassign [centre [[$feed getFirstOutput] getInst]] fx fy
    note "%-44s %-6s %-14s on %-36s %6.1f um from its driver" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [$buffer getName] [$feed getName] [expr {abs($x - $fx) + abs($y - $fy)}]
}

# Registers far from their leaf driver move to the leaf of their group
# whose driver lies nearest. The builder's clusters left a port register
# of the staging unit 77 um from its leaf driver, at 58.8 ps of slew at TT
# against 60 (release 1.2).
set moved 0
foreach group $groups {
    set leaves {}
    foreach leaf [lindex [tree_below [$block findNet [lindex $group 4]] $drivers] 1] {
        set driver [$leaf getFirstOutput]
        if {$driver eq "NULL"} continue
        lappend leaves $leaf [centre [$driver getInst]]
    }
    foreach {leaf at} $leaves {
        lassign $at dx dy
        foreach iterm [$leaf getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$iterm isInputSignal] || ![$master isSequential] || [$master isBlock]} continue
            lassign [centre [$iterm getInst]] x y
            set distance [expr {abs($x - $dx) + abs($y - $dy)}]
            if {$distance <= $leaf_reach_um} continue
            set target $leaf
            set best $distance
            foreach {other other_at} $leaves {
                lassign $other_at ox oy
                set d [expr {abs($x - $ox) + abs($y - $oy)}]
                if {$d < $best} {
                    set best $d
                    set target $other
                }
            }
            if {$target eq $leaf} continue
            $iterm disconnect
            $iterm connect $target
            incr moved
            note "%-44s from %-36s %6.1f um to %-36s %6.1f um" [[$iterm getInst] getName] [$leaf getName] \
                $distance [$target getName] $best
        }
    }
}
note "  %-34s %8d" "registers moved to a nearer leaf" $moved

# ==========================================================================
# Leaf balance
# ==========================================================================

# The builder leaves buffers over the banks, and legalization moved some
# of them 65 to 83 um from their registers after the first pass had
# balanced on their first places (runs/clock_depth.rst). The trees are
# legalized before they are balanced.
detailed_placement
set ::clock_tree_built 1
read_constraints constraints/flow.sdc
estimate_clock_parasitics

# Register pins of each group
set group_pins [dict create]
foreach group $groups {
    lassign $group name region kind driver net
    set pins {}
    foreach iterm [lindex [tree_below [$block findNet $net] $drivers] 0] {
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        lappend pins [sta_pin $iterm]
    }
    if {![llength $pins]} {
        utl::error FLW 84 "group $name has no register below it"
    }
    dict set group_pins $name $pins
}

# Mean, earliest and latest arrival of each group by corner
proc group_arrivals {} {
    set result [dict create]
    dict for {name pins} $::group_pins {
        foreach scene {SS FF} {
            set values [lmap pin $pins { dict get [arrivals $pin] $scene }]
            dict set result $name $scene [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
                [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
        }
    }
    return $result
}

proc mean_spread {values} {
    set worst 0.0
    foreach scene {SS FF} {
        set means [lmap {name value} $values { lindex [dict get $value $scene] 0 }]
        set worst [expr {max($worst, [tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means])}]
    }
    return $worst
}

proc spread_table {title values} {
    note ""
    note "%s" $title
    note "  %-24s %8s %8s %8s %8s %8s %8s" group "SS mean" "SS min" "SS max" "FF mean" "FF min" "FF max"
    dict for {name value} $values {
        note "  %-24s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $name {*}[dict get $value SS] {*}[dict get $value FF]
    }
    note "  %-24s %8.1f" "spread of means" [mean_spread $values]
}

# A pad goes right after a group's driver, or after its last pad, and
# takes over all of that output's loads but the other groups' drivers. A
# gate's own pad so leaves its port driver alone.
set heads [dict create]
foreach group $groups {
    dict set heads [lindex $group 0] [output_of [$block findInst [lindex $group 3]]]
}
set pads {}
set group_pads [dict create]
proc add_pad {name cell} {
    set output [dict get $::heads $name]
    set net [$output getNet]
    set pad_name pad_leaf_${name}_[expr {[llength $::pads] + 1}]
    lassign [centre [$output getInst]] x y
    set pad [odb::dbInst_create $::block [[ord::get_db] findMaster $cell] $pad_name]
    set master [$pad getMaster]
    $pad setLocation [expr {round(($x + 1.0) * $::dbu) - [$master getWidth] / 2}] \
        [expr {round($y * $::dbu) - [$master getHeight] / 2}]
    $pad setPlacementStatus PLACED
    set padded [odb::dbNet_create $::block clk_$pad_name]
    $padded setSigType CLOCK
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getInst] getName] in $::drivers} continue
        $iterm disconnect
        $iterm connect $padded
    }
    [$pad findITerm A] connect $net
    [$pad findITerm Y] connect $padded
    dict set ::heads $name [$pad findITerm Y]
    dict lappend ::group_pads $name $pad
    lappend ::pads $pad_name
}

proc swap {inst master} {
    $inst swapMaster $master
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
        est::estimate_parasitic_net [get_nets [[$iterm getNet] getName]]
    }
}

# Tree nets whose sinks see more than leaf_slew_ps at SS on these
# estimates are split: the half of the sinks on the far side along the
# net's longer span moves to a copy of its driver placed at their centre,
# and the driver moves to the centre of the rest. SS bounds TT on the same
# wires. In release 1.3's first trees a window port net of 21 sinks read
# 47.9 ps here and 62.9 ps at TT on global-route parasitics, where sign-off
# allows 60, and a driver of BUFx24 in place of BUFx12f took only 2.1 ps
# off: these slews are the wires'.
set leaf_slew_ps 40.0

proc sink_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} continue
        set pin [sta_pin $iterm]
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    return $worst
}

proc place_at {inst x y} {
    set master [$inst getMaster]
    set core [$::block getCoreArea]
    $inst setLocation \
        [expr {min(max(round($x * $::dbu) - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}] \
        [expr {min(max(round($y * $::dbu) - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
}

proc mean_place {sinks} {
    set x 0.0
    set y 0.0
    foreach sink $sinks {
        set x [expr {$x + [lindex $sink 1]}]
        set y [expr {$y + [lindex $sink 2]}]
    }
    return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

set split_count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getName] in $trunk_nets} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[$inst getName] in $drivers || ![regexp {^BUF} [[$inst getMaster] getName]] ||
        [$inst isDoNotTouch] || [$inst getPlacementStatus] ne "PLACED"} continue
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend sinks [list $iterm {*}[centre [$iterm getInst]]]
    }
    if {[llength $sinks] < 4} continue
    set before_slew [sink_slew $net]
    if {$before_slew <= $leaf_slew_ps} continue

    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -real -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    set near [lrange $sorted 0 [expr {$half - 1}]]
    set far [lrange $sorted $half end]

    set copy [odb::dbInst_create $block [$inst getMaster] clkbuf_split_[incr split_count]]
    $copy setPlacementStatus PLACED
    place_at $copy {*}[mean_place $far]
    place_at $inst {*}[mean_place $near]
    set copy_net [odb::dbNet_create $block clknet_split_$split_count]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach sink $far {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $copy_net
    }
    foreach changed [list $net $copy_net [[$inst findITerm A] getNet]] {
        est::estimate_parasitic_net [get_nets [$changed getName]]
    }
    note "  %-44s %3d sinks %5.1f ps at SS, split to %5.1f and %5.1f ps" [$net getName] [llength $sinks] \
        $before_slew [sink_slew $net] [sink_slew $copy_net]
}
note "  %-34s %8d" "tree nets split for slew" $split_count
if {$split_count} {
    detailed_placement
    estimate_clock_parasitics
}

set before [group_arrivals]
spread_table "Leaf groups after the tree builder (ps, late)" $before

# Coarse: whole pads against the latest group, each worth the delay that
# the first one added. Pads differ by a few ps with their load, so the
# first round stops short of the target and later rounds finish.
set coarse [lindex $pad_buffers 2]
set pad_delay 0.0
set target [tcl::mathfunc::max {*}[lmap {name value} $before { lindex [dict get $value SS] 0 }]]
for {set round 0} {$round < 5} {incr round} {
    set values [group_arrivals]
    if {$pad_delay == 0.0} {
        set name [lindex [lsort -real -stride 2 -index {1 1 0} $values] 0]
        set lag [expr {$target - [lindex [dict get $values $name SS] 0]}]
        if {$lag < $leaf_window_ps / 2.0} break
        add_pad $name $coarse
        estimate_clock_parasitics
        set pad_delay [expr {[lindex [dict get [group_arrivals] $name SS] 0] - [lindex [dict get $values $name SS] 0]}]
        if {$pad_delay <= 0} {
            utl::error FLW 85 "a pad added no delay to group $name"
        }
        note "  %-34s %8.1f ps" "delay of one $coarse pad at SS" $pad_delay
        continue
    }
    set added 0
    dict for {name value} $values {
        set lag [expr {$target - [lindex [dict get $value SS] 0]}]
        set count [expr {$round == 1 ? int(floor($lag / $pad_delay)) : round($lag / $pad_delay)}]
        for {set index 0} {$index < $count} {incr index} {
            add_pad $name $coarse
            incr added
        }
    }
    if {!$added} break
    estimate_clock_parasitics
}

# Fine: every pad in every size, kept where the spread of means at the
# worse corner shrinks. A group's registers move with the output of its
# last pad, so the means follow from that pin alone here.
set full [group_arrivals]
set offsets [dict create]
dict for {name head} $heads {
    set at [arrivals [sta_pin $head]]
    foreach scene {SS FF} {
        dict set offsets $name $scene [expr {[lindex [dict get $full $name $scene] 0] - [dict get $at $scene]}]
    }
}

proc quick_means {} {
    set result [dict create]
    dict for {name head} $::heads {
        set at [arrivals [sta_pin $head]]
        foreach scene {SS FF} {
            dict set result $name $scene [list [expr {[dict get $at $scene] + [dict get $::offsets $name $scene]}]]
        }
    }
    return $result
}

for {set pass 0} {$pass < 2} {incr pass} {
    dict for {name list} $group_pads {
        foreach inst $list {
            set best_master [$inst getMaster]
            set best [mean_spread [quick_means]]
            foreach cell $pad_buffers {
                swap $inst [[ord::get_db] findMaster $cell]
                set value [mean_spread [quick_means]]
                if {$value < $best - 0.05} {
                    set best $value
                    set best_master [$inst getMaster]
                }
            }
            swap $inst $best_master
        }
    }
}
set balanced [group_arrivals]
spread_table "Leaf groups after balance (ps, late)" $balanced
note "  %-24s %8d" "pads added" [llength $pads]

# ==========================================================================
# cxl_clk and fab_clk roots
# ==========================================================================

# In shift, scan_clk drives all three clock ports, so the synchronizers'
# first stages and the commit channel outputs see the difference between
# these trees and eng_clk's. Pads at each root bring their mean arrival to
# eng_clk's. Their own port budgets count from their own mean arrival, so
# the delay costs the functional interfaces nothing.
proc mean_arrival {pins scene} {
    set values [lmap pin $pins { dict get [arrivals $pin] $scene }]
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set eng_pins [concat {*}[dict values $group_pins]]
set eng_mean [mean_arrival $eng_pins SS]
note ""
note "Clock roots (ps, mean late arrival at SS)"
note "  %-10s %8s %8s %6s" clock before after pads
foreach port $other_clocks {
    set port_net [[$block findBTerm $port] getNet]
    set pins [lmap iterm [lindex [tree_below $port_net] 0] { sta_pin $iterm }]
    set before [mean_arrival $pins SS]

    # Pads go after the root buffer: ahead of it they take the port's weak
    # driver off the root buffer's input, and the first one read faster.
    set roots [lmap iterm [$port_net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
    if {[llength $roots] != 1 || ![regexp {^(BUF|INV)} [[[lindex $roots 0] getMaster] getName]]} {
        utl::error FLW 88 "$port drives [llength $roots] loads, not one root buffer"
    }
    set root_net [[output_of [lindex $roots 0]] getNet]
    lassign [centre [lindex $roots 0]] px py
    set px [expr {round($px * $dbu)}]
    set py [expr {round($py * $dbu)}]
    set count 0
    set pad_delay 0.0
    while {$count < $root_pad_max} {
        set now [mean_arrival $pins SS]
        set lag [expr {$eng_mean - $now}]
        if {$pad_delay > 0 && $lag < $pad_delay / 2} break
        if {$pad_delay == 0 && $lag <= 0} break
        set pad [odb::dbInst_create $block [[ord::get_db] findMaster $root_pad_cell] pad_root_${port}_[incr count]]
        set x [expr {min(max($px, [[$block getCoreArea] xMin] + 2 * $dbu), [[$block getCoreArea] xMax] - 2 * $dbu)}]
        set y [expr {min(max($py, [[$block getCoreArea] yMin] + 2 * $dbu), [[$block getCoreArea] yMax] - 2 * $dbu)}]
        $pad setLocation $x $y
        $pad setPlacementStatus PLACED
        set padded [odb::dbNet_create $block clk_pad_root_${port}_$count]
        $padded setSigType CLOCK
        foreach iterm [$root_net getITerms] {
            if {![$iterm isInputSignal]} continue
            $iterm disconnect
            $iterm connect $padded
        }
        [$pad findITerm A] connect $root_net
        [$pad findITerm Y] connect $padded
        estimate_clock_parasitics
        if {$pad_delay == 0} {
            set pad_delay [expr {[mean_arrival $pins SS] - $now}]
            if {$pad_delay <= 0} {
                utl::error FLW 87 "a root pad added no delay to $port"
            }
        }
    }
    note "  %-10s %8.1f %8.1f %6d" $port $before [mean_arrival $pins SS] $count
}
note "  %-10s %8.1f" eng_clk $eng_mean

# ==========================================================================
# Repair
# ==========================================================================

# Port budgets count from each clock's mean arrival, which the pads above
# moved, so the constraints are read again.
read_constraints constraints/flow.sdc
estimate_clock_parasitics


note ""
note "Timing (ps), placement estimates, clocks propagated"
timing_header
timing_line "after the trees"
report_checks -path_delay max -group_path_count 10 -digits 1 > $out_dir/cts_timing.rpt

# The gate copies put each region's enable on nets up to 200 um long,
# which no earlier stage has buffered.
set cells_before [llength [$block getInsts]]
repair_design
timing_line "after repair_design"
repair_timing -setup -setup_margin $setup_margin_ps -max_buffer_percent $repair_buffer_percent
timing_line "after setup repair"
set cells_setup [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $repair_buffer_percent
timing_line "after hold repair"
set cells_hold [llength [$block getInsts]]

detailed_placement
optimize_mirroring
estimate_clock_parasitics
timing_line "after detailed placement"

# Legalization moves some hold fixes off their slack, so one more round
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $repair_buffer_percent
detailed_placement
check_placement -verbose
estimate_clock_parasitics
timing_line "after the last hold repair"
set cells_final [llength [$block getInsts]]

# ==========================================================================
# Reports
# ==========================================================================

set counts [dict create R 0 L 0 SL 0]
set clock_cells 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
        dict incr counts $flavour
    }
    if {[string match clkbuf* [$inst getName]]} {
        incr clock_cells
    }
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
note ""
note "Cells"
note "  %-34s %8d" "before repair" $cells_before
note "  %-34s %8d" "added by setup repair" [expr {$cells_setup - $cells_before}]
note "  %-34s %8d" "added by hold repair" [expr {$cells_final - $cells_setup}]
note "  %-34s %8d" "tree buffers" $clock_cells
dict for {flavour count} $counts {
    note "  %-34s %8d %6.1f%%" "$flavour cells" $count [expr {100.0 * $count / $total}]
}
note "  %-34s %8.1f min" "runtime" [expr {([clock seconds] - $start) / 60.0}]
close $report

if {[dict get $counts SL] > $slvt_share_max * $total} {
    utl::error FLW 86 "SLVT cells exceed [expr {100 * $slvt_share_max}]% of all cells"
}

# ==========================================================================
# Checks and checkpoint
# ==========================================================================

dict for {name place} $driver_places {
    set inst [$block findInst $name]
    if {[$inst getLocation] ne [lindex $place 0]} {
        utl::error FLW 95 "group driver $name left its place beside its tap"
    }
    $inst setPlacementStatus [lindex $place 1]
}

global_connect
require_legal_macros
require_connected_supplies
write_db $out_dir/cts_func.odb
