# ==========================================================================
# trunk_report.tcl   eng_clk insertion, skew, tap balance and gated share
# ==========================================================================

# Run from the project root: DATABASE names the layout, TRUNK the folder
# with the trunk stage's lists, PARASITICS is "estimated" (placement),
# "global" (the SPEF that SPEF names, written from global routes) or
# "extracted" (routed), REPORT the table to write.

source flow/common.tcl

foreach name {DATABASE TRUNK PARASITICS REPORT} {
    if {![info exists ::env($name)]} {
        puts "trunk_report: $name is not set"
        exit 2
    }
}
set parasitics $::env(PARASITICS)
if {$parasitics ni {estimated global extracted}} {
    puts "trunk_report: PARASITICS is $parasitics, not estimated, global or extracted"
    exit 2
}
# estimate_parasitics -spef_file writes one file a corner, NAME_CORNER.spef
if {$parasitics eq "global"} {
    foreach corner {SS FF} {
        if {![info exists ::env(SPEF)] || ![file exists [file rootname $::env(SPEF)]_$corner.spef]} {
            puts "trunk_report: PARASITICS is global, but SPEF names no file of corner $corner"
            exit 2
        }
    }
}

proc read_list {file} {
    if {![file exists $file]} {
        puts "trunk_report: $file is missing"
        exit 2
    }
    set handle [open $file]
    set lines [lsearch -all -inline -not [split [string trim [read $handle]] \n] ""]
    close $handle
    return $lines
}

set taps [read_list $::env(TRUNK)/taps.txt]
set trunk_nets [read_list $::env(TRUNK)/trunk_nets.txt]

read_db $::env(DATABASE)
read_libs_corners
set_rc
set block [ord::get_db_block]

set ::clock_tree_built 1
read_constraints constraints/func.sdc

# ==========================================================================
# Parasitics
# ==========================================================================

# Placement estimates take tree wires as the tree stage does and trunk
# wires as their own layers.
if {$parasitics eq "estimated"} {
    set_wire_rc -clock -layer $cts_wire_layer
    estimate_parasitics -placement
    set_wire_rc -clock -layers $trunk_layers
    foreach name $trunk_nets {
        est::estimate_parasitic_net [get_nets $name]
    }
    set_wire_rc -clock -layer $cts_wire_layer
} elseif {$parasitics eq "global"} {
    foreach corner {SS FF} {
        read_spef -corner $corner [file rootname $::env(SPEF)]_$corner.spef
    }
} else {
    set spef [file rootname $::env(REPORT)].spef
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $spef
    foreach corner {SS FF} {
        read_spef -corner $corner $spef
    }
}

# ==========================================================================
# Clock network
# ==========================================================================

set tap_region [dict create]
foreach line $taps {
    lassign $line name region net
    dict set tap_region $net $region
}

# Every sink of the port net, traced through buffers, inverters and gates.
# Each sink keeps the region of the tap it passed and whether a gate lay
# on its way.
set sinks {}
set stack [list [list [[$block findBTerm eng_clk] getNet] "" 0]]
set seen [dict create]
while {[llength $stack]} {
    set stack [lassign $stack entry]
    lassign $entry net region gated
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {[dict exists $tap_region [$net getName]]} {
        set region [dict get $tap_region [$net getName]]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set cell [$master getName]
        if {[$master isBlock]} {
            lappend sinks [list $iterm $region $gated sram]
        } elseif {[string match ICG* $cell] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend stack [list [[$inst findITerm GCLK] getNet] $region 1]
        } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
            lappend stack [list [[output_of $inst] getNet] $region $gated]
        } elseif {[$master isSequential]} {
            lappend sinks [list $iterm $region $gated flop]
        } else {
            puts "trunk_report: clock reaches [$inst getName]/[[$iterm getMTerm] getName] ($cell), which is no sink"
            exit 2
        }
    }
}

# ==========================================================================
# Arrivals
# ==========================================================================

# Sinks by region, with their arrivals
set values [dict create]
set gated_flops 0
set flops 0
set unregioned 0
foreach sink $sinks {
    lassign $sink iterm region gated kind
    if {$region eq ""} {
        incr unregioned
        set region none
    }
    set arrival [arrivals [sta_pin $iterm]]
    foreach scene {SS FF} {
        dict lappend values $region/$scene [dict get $arrival $scene]
        dict lappend values all/$scene [dict get $arrival $scene]
    }
    if {$kind eq "flop"} {
        incr flops
        incr gated_flops $gated
    }
}
if {!$flops} {
    puts "trunk_report: no eng_clk flop found"
    exit 2
}

proc figures {list} {
    set low [tcl::mathfunc::min {*}$list]
    set high [tcl::mathfunc::max {*}$list]
    return [list $high [expr {$high - $low}]]
}

# Taps: latest arrival over each tap net's loads
set tap_values [dict create]
foreach line $taps {
    lassign $line name region net_name
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        puts "trunk_report: tap net $net_name is not in the database"
        exit 2
    }
    foreach scene {SS FF} {
        set late 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set late [expr {max($late, [dict get [arrivals [sta_pin $iterm]] $scene])}]
        }
        dict lappend tap_values $scene $late
    }
}

# First registers of the memory inputs and last registers of its outputs
set port_pins [concat \
    [lmap path [find_timing_paths -from [get_ports $memory_inputs] -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e9] { get_property $path endpoint }] \
    [lmap path [find_timing_paths -to [get_ports $memory_outputs] -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e9] { get_property $path startpoint }]]
set port_registers [dict create]
foreach pin $port_pins {
    if {[sta::Pin_is_top_level_port $pin]} continue
    set inst [sta::Pin_instance $pin]
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
    dict set port_registers [get_full_name $inst] 1
}
set port_values [dict create]
foreach name [dict keys $port_registers] {
    set clock [get_pins -quiet $name/CLK]
    if {[llength $clock] != 1} {
        puts "trunk_report: port register $name has no CLK pin"
        exit 2
    }
    dict for {scene value} [arrivals $clock] {
        dict lappend port_values $scene $value
    }
}
if {![dict size $port_registers]} {
    puts "trunk_report: no register found on the memory ports"
    exit 2
}

# ==========================================================================
# Table and targets
# ==========================================================================

set handle [open $::env(REPORT) w]
proc line {format args} {
    set text [format $format {*}$args]
    puts $::handle $text
    puts $text
}

set source [dict get [dict create estimated "placement estimates" global "global-route parasitics" \
    extracted "extracted parasitics ($rcx_rules)"] $parasitics]
line "eng_clk tree of %s" $::env(DATABASE)
line "Late arrivals from the eng_clk port with its SDC driver, derated, %s" $source
line ""
line "%-12s %7s %11s %9s %11s %9s" region sinks "SS latest" "SS skew" "FF latest" "FF skew"
set regions [lsort -unique [lmap line $taps { lindex $line 1 }]]
if {$unregioned} {
    lappend regions none
}
foreach region [concat $regions all] {
    if {![dict exists $values $region/SS]} {
        line "%-12s %7d" $region 0
        continue
    }
    lassign [figures [dict get $values $region/SS]] ss_latest ss_skew
    lassign [figures [dict get $values $region/FF]] ff_latest ff_skew
    line "%-12s %7d %11.1f %9.1f %11.1f %9.1f" $region [llength [dict get $values $region/SS]] \
        $ss_latest $ss_skew $ff_latest $ff_skew
}

line ""
line "%-12s %7s %11s %9s %11s %9s" "" count "SS latest" "SS spread" "FF latest" "FF spread"
lassign [figures [dict get $tap_values SS]] tap_ss_latest tap_ss
lassign [figures [dict get $tap_values FF]] tap_ff_latest tap_ff
line "%-12s %7d %11.1f %9.1f %11.1f %9.1f" taps [llength $taps] $tap_ss_latest $tap_ss $tap_ff_latest $tap_ff
lassign [figures [dict get $port_values SS]] port_ss_latest port_ss
lassign [figures [dict get $port_values FF]] port_ff_latest port_ff
line "%-12s %7d %11.1f %9.1f %11.1f %9.1f" "port regs" [dict size $port_registers] $port_ss_latest $port_ss \
    $port_ff_latest $port_ff
set share [expr {double($gated_flops) / $flops}]
line ""
line "Flops behind a regional gate: %d of %d (%.1f%%)" $gated_flops $flops [expr {100 * $share}]

lassign [figures [dict get $values all/SS]] latest_ss skew_ss
lassign [figures [dict get $values all/FF]] latest_ff skew_ff
set checks [list \
    insertion [expr {max($latest_ss, $latest_ff)}] $insertion_max_ps "ps at most" \
    skew [expr {max($skew_ss, $skew_ff)}] $skew_max_ps "ps at most" \
    taps [expr {max($tap_ss, $tap_ff)}] $tap_spread_max_ps "ps apart at most" \
    "port registers" [expr {max($port_ss, $port_ff)}] $port_spread_max_ps "ps apart at most" \
    "gated share" [expr {-100 * $share}] [expr {-100 * $gated_share_min}] "% at least"]
if {$unregioned} {
    lappend checks "sinks of no tap" $unregioned 0 "at most"
}

line ""
set failed 0
foreach {name value limit unit} $checks {
    set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr failed
    }
    line "%s %s: %.1f, target %.1f %s" $verdict $name [expr {abs($value)}] [expr {abs($limit)}] $unit
}
close $handle
exit [expr {$failed ? 1 : 0}]
