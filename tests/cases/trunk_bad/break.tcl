# ==========================================================================
# break.tcl   Faults laid into a copy of the clock tree
# ==========================================================================

read_db $::env(DATABASE)
set block [ord::get_db_block]

proc free {inst} {
    $inst setDoNotTouch 0
    return $inst
}

# Three pads more in front of the first tap's buffer
set handle [open $::env(TRUNK)/taps.txt]
set tap [lindex [split [string trim [read $handle]] \n] 0]
close $handle
set tap_buffer [free [[[$block findNet [lindex $tap 2]] getFirstOutput] getInst]]
set input [$tap_buffer findITerm A]
lassign [$tap_buffer getLocation] x y
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
for {set index 1} {$index <= 3} {incr index} {
    set pad [odb::dbInst_create $block $master broken_pad_$index]
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    set net [odb::dbNet_create $block broken_pad_net_$index]
    $net setSigType CLOCK
    [$pad findITerm A] connect [$input getNet]
    [$pad findITerm Y] connect $net
    $input disconnect
    $input connect $net
}

# Every gate of the fetch and window regions bypassed, copies included, so
# that their registers hang on the gates' clocks
foreach gate [$block getInsts] {
    if {![regexp {^u_(fetch|window)_gate\.gate(_[0-9]+)?$} [$gate getName]]} continue
    free $gate
    set clock [[$gate findITerm CLK] getNet]
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        free [$iterm getInst]
        $iterm disconnect
        $iterm connect $clock
    }
}

write_db $::env(BROKEN)
