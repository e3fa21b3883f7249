# ==========================================================================
# store_clock_trial.tcl   The descriptor store's clock pin on another net
# ==========================================================================

# A trial on release 1.1's final database, timed on its extracted
# parasitics, with the two changed clock nets estimated from placement as
# the tree stage estimates tree wires. Nothing is written back.
#
# Run from the project root:
#   VARIANT=V DATABASE=final.odb SPEF=final_trunk.spef \
#     openroad -no_init -no_splash -exit runs/store_clock_trial.tcl
# VARIANT is
#   as_built  no change, for the estimate's own error on these nets
#   parent    the store's clock pin moved from its leaf net to the leaf
#             driver's input net (one buffer stage fewer)

source flow/common.tcl

set variant $::env(VARIANT)
read_db $::env(DATABASE)
read_libs_corners
set_rc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set store [$block findInst u_fetch.store.ram]
set pin [$store findITerm clk]
set leaf [$pin getNet]
set leaf_driver [[$leaf getFirstOutput] getInst]
set parent {}
foreach iterm [$leaf_driver getITerms] {
    if {[$iterm isInputSignal]} {
        set parent [$iterm getNet]
    }
}
set changed [list [$leaf getName] [$parent getName]]

if {$variant eq "parent"} {
    $pin disconnect
    $pin connect $parent
} elseif {$variant ne "as_built"} {
    puts "store_clock_trial: VARIANT is $variant"
    exit 2
}

# Extracted parasitics for every net but the changed ones
set names [dict create]
foreach name $changed {
    dict set names $name 1
}
set in [open $::env(SPEF)]
set copy [file join [file dirname $::env(SPEF)] store_clock_trial_$variant.spef]
set out [open $copy w]
set indices [dict create]
set skip 0
while {[gets $in line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
        set skip [dict exists $indices [lindex $line 1]]
    } elseif {[regexp {^(\*[0-9]+) (\S+)$} $line -> index name] && [dict exists $names [string map {\\ ""} $name]]} {
        dict set indices $index 1
    }
    if {!$skip} {
        puts $out $line
    }
    if {$skip && [string match {\*END*} $line]} {
        set skip 0
    }
}
close $in
close $out
if {[dict size $indices] != [llength $changed]} {
    puts "store_clock_trial: found [dict size $indices] of the [llength $changed] changed nets in $::env(SPEF)"
    exit 2
}

set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_wire_rc -clock -layer $cts_wire_layer
estimate_parasitics -placement
foreach corner {SS FF} {
    read_spef -corner $corner $copy
}
file delete $copy

# Late arrivals at the store's pin and at the other sinks of the two nets
proc late {iterm} {
    set found [arrivals [sta_pin $iterm]]
    return [format "SS %.1f FF %.1f" [dict get $found SS] [dict get $found FF]]
}
puts "TRIAL $variant store clock pin: [late $pin]"
set worst {SS 0 FF 0}
foreach name $changed {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || $iterm eq $pin} continue
        set found [arrivals [sta_pin $iterm]]
        foreach scene {SS FF} {
            dict set worst $scene [expr {max([dict get $worst $scene], [dict get $found $scene])}]
        }
    }
}
puts "TRIAL $variant latest other sink of the two nets: SS [format %.1f [dict get $worst SS]] FF [format %.1f [dict get $worst FF]]"
foreach scene {SS FF} {
    foreach min_max {max min} {
        set slack [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] $min_max]}]
        puts "TRIAL $variant worst $min_max slack $scene [format %.1f $slack] ps"
    }
}
foreach min_max {max min} {
    foreach direction {to from} {
        set path [lindex [find_timing_paths -${direction} [get_pins u_fetch.store.ram/*] -path_delay $min_max] 0]
        if {$path ne ""} {
            puts "TRIAL $variant worst $min_max slack $direction the store [format %.1f [sta::time_sta_ui [$path slack]]] ps,\
                [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
        }
    }
}
