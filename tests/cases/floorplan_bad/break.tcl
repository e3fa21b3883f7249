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

write_db $::env(BROKEN)
