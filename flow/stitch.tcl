# ==========================================================================
# stitch.tcl   Scan chains stitched by placed location
# ==========================================================================

source flow/common.tcl

read_db $build_dir/global/global.odb

set out_dir [stage_dir stitch]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# First chain and number of chains of each clock port
set chain_plan {
    eng_clk  0   16
    cxl_clk  16  1
    fab_clk  17  1
}
set chain_count 18

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# Bit of a vector port
proc port {name index} {
    set bterm [$::block findBTerm "$name\[$index\]"]
    if {$bterm eq "NULL"} {
        utl::error FLW 50 "no port $name\[$index\]"
    }
    return $bterm
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc driver_of_inst {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_buffer {master} {
    return [regexp {^(BUF|HB)} [$master getName]]
}

proc is_inverter {master} {
    return [regexp {^(INV|CKINV)} [$master getName]]
}

proc signal_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
            return $iterm
        }
    }
    return ""
}

# ==========================================================================
# Scan flops by clock domain
# ==========================================================================

# Clock port behind a clock pin, through buffers, inverters and clock gates.
# An odd number of inverters would make the flop sample on the falling
# edge, which the chain order below does not allow for.
proc clock_port {iterm} {
    set net [$iterm getNet]
    set inversions 0
    for {set depth 0} {$depth < 100} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [expr {$inversions % 2 ? "" : [$bterm getName]}]
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_buffer $master] || [is_inverter $master]} {
            incr inversions [is_inverter $master]
            set net [[signal_input $inst] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set flops [dict create]
foreach {clock first count} $chain_plan {
    dict set flops $clock {}
}
set clock_of [dict create]
set total 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {[regexp $sync_first_stage $name]} {
        utl::error FLW 51 "$name is a synchronizer's first stage and a scan flop"
    }

    # A clock net holds thousands of pins, so each net is traced once.
    set clock_net [[$inst findITerm CLK] getNet]
    set key [expr {$clock_net eq "NULL" ? "" : [$clock_net getName]}]
    if {![dict exists $clock_of $key]} {
        dict set clock_of $key [clock_port [$inst findITerm CLK]]
    }
    set clock [dict get $clock_of $key]
    if {![dict exists $flops $clock]} {
        utl::error FLW 52 "scan flop $name is clocked from '$clock', which has no chain"
    }
    set box [$inst getBBox]
    dict lappend flops $clock [list $inst [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    incr total
}
utl::info FLW 53 "$total scan flops: [join [lmap {clock first count} $chain_plan {
    string cat $clock " " [llength [dict get $flops $clock]]
}] {, }]"

# ==========================================================================
# Chains by location
# ==========================================================================

# Die edge that a port's pin lies on
proc edge_of {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box yMax] >= [$::die yMax]} { return north }
    if {[$box yMin] <= [$::die yMin]} { return south }
    if {[$box xMin] <= [$::die xMin]} { return west }
    return east
}

proc pin_centre {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Serpentine through strips that stand across the ports' edge. An even
# number of strips brings the chain back to that edge. The strip width
# sqrt(3 A / n) makes the runs along and across the strips alike.
proc serpentine {members edge} {
    if {$edge in {north south}} {
        set along 1
        set across 2
    } else {
        set along 2
        set across 1
    }
    set along_values [lmap member $members { lindex $member $along }]
    set across_values [lmap member $members { lindex $member $across }]
    set low [tcl::mathfunc::min {*}$along_values]
    set span [expr {max([tcl::mathfunc::max {*}$along_values] - $low, 1.0)}]
    set depth [expr {max([tcl::mathfunc::max {*}$across_values] - [tcl::mathfunc::min {*}$across_values], 1.0)}]
    set width [expr {sqrt(3.0 * $span * $depth / [llength $members])}]
    set strips [expr {max(2, 2 * round($span / $width / 2))}]

    # Away from the edge in even strips, back toward it in odd ones
    set away [expr {$edge in {north east} ? -1 : 1}]
    set keyed [lmap member $members {
        set strip [expr {min($strips - 1, int(([lindex $member $along] - $low) / $span * $strips))}]
        set sign [expr {$strip % 2 ? -$away : $away}]
        list $strip [expr {$sign * [lindex $member $across]}] $member
    }]
    return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }]
}

# Engine flops split into equal runs by x, one run below each pair of
# ports, west to east like the ports themselves
set chains [dict create]
foreach {clock first count} $chain_plan {
    set members [lsort -real -index 1 [dict get $flops $clock]]
    set size [llength $members]
    if {$size < $count} {
        utl::error FLW 54 "$clock has $size scan flops for $count chains"
    }
    for {set part 0} {$part < $count} {incr part} {
        set from [expr {$part * $size / $count}]
        set to [expr {($part + 1) * $size / $count - 1}]
        dict set chains [expr {$first + $part}] [list $clock [lrange $members $from $to]]
    }
}

# ==========================================================================
# Engine chain pins
# ==========================================================================

# The floorplan gives each engine chain's pins a sixteenth of the strip,
# but the flops crowd its middle. Each pair moves above the median x of its
# own chain, on the next free tracks of the north edge.
proc north_pin_tracks {} {
    set taken {}
    foreach bterm [$::block getBTerms] {
        if {[string match scan_* [$bterm getName]]} continue
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            if {[$box yMax] >= [$::die yMax]} {
                lappend taken [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
    return $taken
}

set taken [north_pin_tracks]
set pitch [expr {round($track_pitch * $dbu)}]
for {set index 0} {$index < 16} {incr index} {
    set along [lsort -real [lmap member [lindex [dict get $chains $index] 1] { lindex $member 1 }]]
    set median [lindex $along [expr {[llength $along] / 2}]]
    set track [expr {round(($median - $track_offset) / $track_pitch)}]
    foreach name [list scan_in\[$index\] scan_out\[$index\]] {
        while {1} {
            set x [expr {round($track_offset * $dbu) + $track * $pitch}]
            if {[lsearch -exact $taken $x] < 0 && [lsearch -exact $taken [expr {$x - $pitch}]] < 0 &&
                [lsearch -exact $taken [expr {$x + $pitch}]] < 0} {
                break
            }
            incr track
        }
        lappend taken $x
        place_pin -pin_name $name -layer $pin_layer_v -location [list [um $x] [um [$die yMax]]] \
            -pin_size {0.024 0.240} -force_to_die_boundary
        incr track 2
    }
}

# ==========================================================================
# Port ends
# ==========================================================================

set buffer_master [[ord::get_db] findMaster [lindex $synth_buffer 0]]

proc place_beside {inst x y} {
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
}

# Net that the first SI takes: the port's own buffer if it has one, else a
# new buffer beside the first flop
proc chain_head {index x y} {
    set bterm [port scan_in $index]
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [is_buffer [[[lindex $loads 0] getInst] getMaster]]} {
        set output [driver_of_inst [[lindex $loads 0] getInst]]
        if {[llength [[$output getNet] getITerms]] > 1} {
            utl::error FLW 55 "scan_in\[$index\] already feeds logic"
        }
        return [$output getNet]
    }
    if {[llength $loads]} {
        utl::error FLW 55 "scan_in\[$index\] already feeds logic"
    }
    set buffer [odb::dbInst_create $::block $::buffer_master scan_in_buffer_$index]
    place_beside $buffer $x $y
    [signal_input $buffer] connect $net
    set head [odb::dbNet_create $::block scan_in_buffered_$index]
    [driver_of_inst $buffer] connect $head
    return $head
}

# The RTL drives scan_out low, so a tie cell stands on the port or on its
# buffer's input. The tie goes, and the last QN takes its place.
proc chain_tail {index net x y} {
    set bterm [port scan_out $index]
    set port_net [$bterm getNet]
    set driver [driver_of $port_net]
    if {$driver eq ""} {
        utl::error FLW 56 "scan_out\[$index\] has no driver"
    }
    set inst [$driver getInst]
    if {[is_buffer [$inst getMaster]]} {
        set port_net [[signal_input $inst] getNet]
        set driver [driver_of $port_net]
        set buffer $inst
    } else {
        set buffer ""
    }
    set tie [$driver getInst]
    if {![string match TIELO* [[$tie getMaster] getName]] || [llength [$port_net getITerms]] != 1 + ($buffer ne "")} {
        utl::error FLW 57 "scan_out\[$index\] is driven by [$tie getName], not by a tie cell of its own"
    }
    odb::dbInst_destroy $tie

    if {$buffer eq ""} {
        set buffer [odb::dbInst_create $::block $::buffer_master scan_out_buffer_$index]
        place_beside $buffer $x $y
        [driver_of_inst $buffer] connect $port_net
    } else {
        [signal_input $buffer] disconnect
        if {![llength [$port_net getITerms]] && ![llength [$port_net getBTerms]]} {
            odb::dbNet_destroy $port_net
        }
    }
    [signal_input $buffer] connect $net
}

# ==========================================================================
# Stitching
# ==========================================================================

set report [open $out_dir/chains.rpt w]
puts $report [format "%-5s %-8s %6s %10s %9s %9s %9s %9s  %s" chain clock length inversions "x from" "x to" "port x" "wire um" "first flop, last flop"]

set lengths {}
for {set index 0} {$index < $chain_count} {incr index} {
    lassign [dict get $chains $index] clock members
    set in_port [port scan_in $index]
    set edge [edge_of $in_port]
    set order [serpentine $members $edge]

    lassign [lrange [lindex $order 0] 1 2] x y
    set net [chain_head $index $x $y]
    lassign [pin_centre $in_port] previous_x previous_y
    set wire 0.0
    foreach member $order {
        lassign $member inst x y
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $net
        set net [[$inst findITerm QN] getNet]
        set wire [expr {$wire + abs($x - $previous_x) + abs($y - $previous_y)}]
        set previous_x $x
        set previous_y $y
    }
    lassign [pin_centre [port scan_out $index]] port_x port_y
    set wire [expr {$wire + abs($port_x - $previous_x) + abs($port_y - $previous_y)}]
    chain_tail $index $net $previous_x $previous_y

    set along [lmap member $members { lindex $member 1 }]
    set length [llength $order]
    lappend lengths $length
    puts $report [format "%-5d %-8s %6d %10d %9.1f %9.1f %9.1f %9.1f  %s, %s" $index $clock $length $length \
        [tcl::mathfunc::min {*}$along] [tcl::mathfunc::max {*}$along] $port_x $wire \
        [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
}

# ==========================================================================
# Checks and checkpoint
# ==========================================================================

# Every scan flop takes its SI from a scan flop or a chain head, never from
# its own output, and no chain head or QN feeds two SI pins.
set open 0
set shared 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL" || $net eq [[$inst findITerm QN] getNet]} {
        incr open
        continue
    }
    set scan_loads 0
    foreach iterm [$net getITerms] {
        incr scan_loads [expr {[[$iterm getMTerm] getName] eq "SI"}]
    }
    incr shared [expr {$scan_loads > 1}]
}
if {$open} {
    utl::error FLW 58 "$open scan flops have an unstitched SI"
}
if {$shared} {
    utl::error FLW 59 "$shared nets feed more than one SI"
}

set engine [lrange $lengths 0 15]
puts $report ""
puts $report [format "%-34s %d" "scan flops on chains" [tcl::mathop::+ {*}$lengths]]
puts $report [format "%-34s %d to %d" "engine chain lengths" [tcl::mathfunc::min {*}$engine] [tcl::mathfunc::max {*}$engine]]
puts $report "Each SDFH stage inverts, so a chain of odd length returns its input inverted."
close $report
utl::info FLW 60 "$chain_count chains stitched, engine chains [tcl::mathfunc::min {*}$engine] to [tcl::mathfunc::max {*}$engine] flops"

global_connect
write_db $out_dir/stitch.odb
write_verilog $out_dir/stitch.v
