# ==========================================================================
# break.tcl   Faults laid into a copy of the placed layout
# ==========================================================================

read_db $::env(PLACED)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Descriptor store mirrored, pins to the west away from fetch
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set box [$inst getBBox]
        set x [$box xMin]
        set y [$box yMin]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setLocation $x $y
        set turned [$inst getBBox]
        $inst setLocation [expr {2 * $x - [$turned xMin]}] [expr {2 * $y - [$turned yMin]}]
        $inst setPlacementStatus FIRM
    }
}

# West bank pulled into the keep-out at the middle of the south edge
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "fakeram7_64x256" ? $inst : [continue]} }]]
set bank [lindex $banks 0]
$bank setPlacementStatus PLACED
$bank setLocation [expr {$middle - 5 * $dbu}] [[$bank getBBox] yMin]
$bank setPlacementStatus FIRM

# A register port pin on the south edge
set pin [lindex [[$block findBTerm ahb_hsel] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create [$block findBTerm ahb_hsel]]
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M5] [expr {$middle - 40 * $dbu}] [[$block getDieArea] yMin] \
    [expr {$middle - 40 * $dbu + 24}] [expr {[[$block getDieArea] yMin] + 240}]
$pin setPlacementStatus PLACED

# One scan flop taken off scan_en
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set term [$inst findITerm SE]
        $term disconnect
        $term connect [odb::dbNet_create $block broken_scan_enable]
        break
    }
}

# First SI that a net reaches, through buffers
proc next_scan_input {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set found [next_scan_input [[$inst findITerm Y] getNet]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

proc head_of {chain} {
    return [next_scan_input [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]]
}

# Input pin of the buffer that drives a scan_out port
proc tail_of {chain} {
    set net [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] findITerm A]
        }
    }
    return ""
}

# Engine chain 3 cut at its first flop, whose SI takes its own QN again
set first [head_of 3]
$first disconnect
$first connect [[[$first getInst] findITerm QN] getNet]

# Last flop of the fab_clk chain clocked from eng_clk
set last [[[tail_of 17] getNet] getITerms]
foreach iterm $last {
    if {[[$iterm getMTerm] getName] eq "QN"} {
        set clock [[$iterm getInst] findITerm CLK]
        $clock disconnect
        $clock connect [$block findNet eng_clk]
    }
}

# Engine chains 14 and 15 exchanged at both ends, out of order along the strip
set heads [list [head_of 14] [head_of 15]]
set head_nets [lmap iterm $heads { $iterm getNet }]
set tails [list [tail_of 14] [tail_of 15]]
set tail_nets [lmap iterm $tails { $iterm getNet }]
foreach iterm [concat $heads $tails] {
    $iterm disconnect
}
[lindex $heads 0] connect [lindex $head_nets 1]
[lindex $heads 1] connect [lindex $head_nets 0]
[lindex $tails 0] connect [lindex $tail_nets 1]
[lindex $tails 1] connect [lindex $tail_nets 0]

# Logic cells turned SLVT until they are 40% of the flavoured cells
set db [ord::get_db]
set counts [dict create R 0 L 0 SL 0]
set candidates {}
foreach inst [$block getInsts] {
    if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> base flavour]} continue
    dict incr counts $flavour
    if {$flavour ne "SL" && ![regexp {^(SDFH|DFF|ICG|TAPCELL|DECAP|FILLER)} $base]} {
        lappend candidates [list $inst $base]
    }
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set slvt [dict get $counts SL]
foreach candidate $candidates {
    if {$slvt >= 0.4 * $total} break
    lassign $candidate inst base
    set master [$db findMaster ${base}_ASAP7_75t_SL]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
        incr slvt
    }
}
if {$slvt < 0.4 * $total} {
    error "only $slvt of $total cells could be made SLVT"
}

write_db $::env(BROKEN)
