# ==========================================================================
# ir_grid_trial.tcl   Static drop of one rail for a power-grid variant
# ==========================================================================
#
# A diagnostic for choosing the grid (runs/ir_grid.rst), not a sign-off
# check: it rebuilds the supply straps of a final database with the
# variant's straps, sets each instance's power from sign-off's
# power/instances.tsv, feeds the rail at the variant's points and runs
# analyze_power_grid. The layer and via resistances are the kit's values
# that sign-off's ir check prints in its script.
#
#   DATABASE=final.odb POWER=instances.tsv VARIANT=X7 NET=VDD OUT=dir \
#       openroad -no_init -exit -threads 1 runs/ir_grid_trial.tcl

foreach name {DATABASE POWER VARIANT NET OUT} {
    if {![info exists ::env($name)]} {
        puts "Error: $name is not set"
        exit 1
    }
}
set variant $::env(VARIANT)
set rail    $::env(NET)

# ==========================================================================
# Variants
# ==========================================================================

# Straps: layer width pitch offset, VDD and VSS alternating at half the
# pitch. pass3 is the grid of pass 3; its feed points are pass 3's.
set pass3_straps {M5 0.120 10.800 2.000 M6 0.288 10.800 2.500 M7 0.544 21.600 4.000
                  M8 1.600 14.400 3.000 M9 1.600 28.800 6.000}
set dense_straps {M5 0.120  5.400 2.000 M6 0.288 10.800 2.500 M7 0.544 10.800 4.000
                  M8 1.600  5.400 3.000 M9 1.600  5.400 6.000}

# name       straps                                    halo feeds    pad points
set variants [list \
    pass3    $pass3_straps                              2.0  pass3    {0} \
    halo1    $pass3_straps                              1.0  pass3    {0} \
    top72    [string map {14.400 7.200 28.800 7.200} $pass3_straps] 1.0 pass3 {0} \
    m5       [string map {"M5 0.120 10.800" "M5 0.120 5.400" 14.400 7.200 28.800 7.200} $pass3_straps] 1.0 pass3 {0} \
    m7       [string map {21.600 10.800 14.400 7.200 28.800 7.200} $pass3_straps] 1.0 pass3 {0} \
    m5m7     [string map {"M5 0.120 10.800" "M5 0.120 5.400" 21.600 10.800 14.400 7.200 28.800 7.200} $pass3_straps] 1.0 pass3 {0} \
    pad      [string map {14.400 7.200 28.800 7.200} $pass3_straps] 1.0 pass3 {-7 0 7} \
    X1       $dense_straps                              1.0  alternate {0} \
    X2       [string map {"M6 0.288 10.800" "M6 0.288 5.400"} $dense_straps] 1.0 alternate {0} \
    X5       [string map {"M6 0.288" "M6 0.544"} $dense_straps] 1.0 alternate {0} \
    X6       [string map {"M8 1.600  5.400" "M8 1.600 7.200" "M9 1.600  5.400" "M9 1.600 7.200"} $dense_straps] 1.0 alternate {0} \
    X7       $dense_straps                              1.0  alternate {-7 0 7} \
    X8       [string map {"M6 0.288 10.800" "M6 0.288 5.400"} $dense_straps] 1.0 alternate {-7 0 7} \
]
set found 0
foreach {name straps halo feeds pad_points} $variants {
    if {$name eq $variant} {
        set found 1
        break
    }
}
if {!$found} {
    puts "Error: no variant $variant"
    exit 1
}

# Feed points (x, y in um). pass3: every second M9 strap of a rail at
# y = 22.05 and 66.15. alternate: every 27 um along both rows, VDD and VSS
# alternating and swapped between the rows; each point moves to the
# nearest strap of its rail.
proc feeds {kind net} {
    set points {}
    foreach y {22.05 66.15} row {0 1} {
        if {$kind eq "pass3"} {
            set first [expr {$net eq "VDD" ? 21.48 : 7.08}]
            for {set k 0} {$k < 8} {incr k} {
                lappend points [expr {$first + 57.6 * $k}] $y
            }
        } else {
            for {set k 0} {$k < 16} {incr k} {
                if {(($k + $row) % 2 == 0) == ($net eq "VDD")} {
                    lappend points [expr {13.5 + 27.0 * $k}] $y
                }
            }
        }
    }
    return $points
}

# ==========================================================================
# Grid
# ==========================================================================

read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            odb::dbBPin_destroy $pin
        }
    }
    foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
    }
}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach {layer width pitch offset} $straps {
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset \
        -spacing [expr {$pitch / 2 - $width}]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}
define_pdn_grid -name macro -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
    -halo [lrepeat 4 $halo] -default
add_pdn_stripe -grid macro -layer M5 -width 0.120 -pitch 2.160 -offset 0.5 -spacing [expr {2.160 / 2 - 0.120}]
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}
pdngen

# ==========================================================================
# Resistances, powers and feeds
# ==========================================================================

foreach {layer ohms} {V0 0.0 M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
                      M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3} {
    [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0

set handle [open $::env(POWER)]
gets $handle
set watts [dict create]
while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    dict set watts [lindex $fields 0] [lindex $fields 5]
}
close $handle
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $watts $name]} {
        psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
    }
}

# pdngen made every M9 strap a pin, and the solver feeds a net over its
# pins, so those pins go (the straps stay as wires). Each feed is then a
# 1.6 um square pin on the nearest M9 strap of the rail, or several along
# it for a pad.
set net [$block findNet $rail]
foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
        odb::dbBPin_destroy $pin
    }
}
set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
set m9 [$tech findLayer M9]
set count 0
foreach {x y} [feeds $feeds $rail] {
    set cx [expr {round($x * 1000)}]
    set cy [expr {round($y * 1000)}]
    set best ""
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m9 || [$box yMin] > $cy || $cy > [$box yMax]} continue
            set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $cx)}]
            if {$best eq "" || $distance < $nearest} {
                set best $box
                set nearest $distance
            }
        }
    }
    if {$best eq "" || $nearest > 4000} {
        puts "Error: no $rail strap on M9 near ($x, $y)"
        exit 1
    }
    foreach dy $pad_points {
        set py [expr {$cy + round($dy * 1000)}]
        odb::dbBox_create $pin $m9 [$best xMin] [expr {$py - 800}] [$best xMax] [expr {$py + 800}]
    }
    incr count
}
$pin setPlacementStatus FIRM
puts "variant $variant, rail $rail, $count feeds of [llength $pad_points] points"
analyze_power_grid -net $rail -voltage_file $::env(OUT)/$variant.$rail.csv
