# ==========================================================================
# floorplan.tcl   Outline, macros, regions and pins of edgero_pme
# ==========================================================================

source flow/common.tcl

read_db $build_dir/scan/scan.odb
read_libs
read_constraints constraints/func.sdc

set out_dir [stage_dir floorplan]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $out_dir/floorplan.rpt w]


proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

# ==========================================================================
# Macros by kind
# ==========================================================================

proc macros_of {master} {
    set found [lsort [lmap inst [macros] {
        if {[[$inst getMaster] getName] ne $master} continue
        $inst getName
    }]]
    return [lmap name $found { [ord::get_db_block] findInst $name }]
}

set desc_store [macros_of fakeram_256x128]
set banks      [macros_of fakeram7_64x256]
set scoreboard [macros_of fakeregfile_128x64]
if {[llength $desc_store] != 1 || [llength $banks] != 4 || [llength $scoreboard] != 2} {
    utl::error FLW 30 "expected 1, 4 and 2 macros, found [llength $desc_store], [llength $banks] and [llength $scoreboard]"
}

proc size_of {inst} {
    set master [$inst getMaster]
    return [list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]]
}

lassign [size_of $desc_store] desc_width desc_height
lassign [size_of [lindex $banks 0]] bank_width bank_height
lassign [size_of [lindex $scoreboard 0]] score_width score_height

# ==========================================================================
# Outline
# ==========================================================================

# Synthesized area by region and by unit, from scan replacement
proc read_figures {file} {
    set figures [dict create]
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        dict set figures {*}$line
    }
    close $handle
    return $figures
}

set area  [read_figures $build_dir/scan/synth_area.rpt]
set units [read_figures $build_dir/scan/unit_area.rpt]

set cell_area [expr {[dict get $area west] + [dict get $area window] + [dict get $area staging] + [dict get $area free]}]
set macro_area [dict get $area macro]
set core_area [expr {($cell_area + $macro_area) / $start_utilization}]
set height_at_target [snap [expr {sqrt($core_area / $aspect_ratio)}] $row_height]

# The descriptor store stands upright over the strip's height, with its
# halo to the north and up to one M4 track of lift, so it sets the height
# and the utilization falls below the target.
set height_for_store [snap_up [expr {$desc_height + $track_pitch + $macro_halo}] $row_height]
set core_height [expr {max($height_at_target, $height_for_store)}]
set core_width  [snap [expr {$aspect_ratio * $core_height}] $site_width]

# The staging row must clear the middle of the south edge by the keep-out.
set bank_span [expr {4 * $bank_width + 2 * $bank_channel + 2 * $macro_halo}]
set fit_width [expr {2 * ($bank_span + $middle_keepout)}]
note "Outline"
note "  %-34s %10.1f um2" "synthesized cell area" $cell_area
note "  %-34s %10.1f um2" "macro area" $macro_area
note "  %-34s %10.3f um" "core height at [format %.2f $start_utilization]" $height_at_target
note "  %-34s %10.3f um" "core height for the store" $height_for_store
note "  %-34s %10.3f um" "core height (rows)" $core_height
note "  %-34s %10.3f um" "core width (5:1)" $core_width
note "  %-34s %10.3f um" "width for banks and keep-out" $fit_width
if {$core_width < $fit_width} {
    utl::error FLW 31 "the core is [format %.3f $core_width] um wide, and the bank row needs [format %.3f $fit_width] um"
}
set start_actual [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
note "  %-34s %10.1f um2" "core area" [expr {$core_width * $core_height}]
note "  %-34s %10.3f um" "core margin" $core_margin
note "  %-34s %10.4f" "starting utilization" $start_actual

# The margin keeps the outer rails' vias inside the die.
set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
    -site $place_site
source $platform_dir/openRoad/make_tracks.tcl

# ==========================================================================
# Macro placement
# ==========================================================================

# Lower left corner of the macro at x, y from the core's corner. The macro
# then moves up (or down, at the north edge) by less than a track, so that
# its M4 pins lie on the M4 tracks that reach them.
proc place {inst x y orient {toward up}} {
    $inst setOrient $orient
    $inst setLocation [expr {round(($x + $::core_margin) * $::dbu)}] [expr {round(($y + $::core_margin) * $::dbu)}]
    set pin [[lindex [lsearch -all -inline -not [lmap iterm [$inst getITerms] {
        expr {[$iterm getSigType] eq "SIGNAL" ? $iterm : ""}
    }] ""] 0] getBBox]
    set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set pitch [expr {round($::track_pitch * $::dbu)}]
    set offset [expr {round($::track_offset * $::dbu)}]
    set shift [expr {(($offset - $centre) % $pitch + $pitch) % $pitch}]
    if {$toward eq "down" && $shift} {
        set shift [expr {$shift - $pitch}]
    }
    lassign [$inst getLocation] lx ly
    $inst setLocation $lx [expr {$ly + $shift}]
    $inst setPlacementStatus FIRM
}

# The AHB pins on the west end reach pme_regs in a band west of the
# descriptor store, because the store blocks M1 to M4 over the strip's
# height. The band holds pme_regs within the region limit and is never
# narrower than a row segment that takes taps. cut_rows removed a segment
# of 261 sites (14.094 um) and kept one of 262, so the band carries two
# sites over the minimum.
set regs_band [snap_up [expr {max([dict get $units u_regs] / $region_util_max / $core_height, $min_row_segment)}] $site_width]
set regs_band [expr {$regs_band + 2 * $site_width}]
set desc_x [expr {$regs_band + $macro_halo}]
set desc_east [expr {$desc_x + $desc_width}]

# Descriptor store upright and flush with the south edge, mirrored so that
# its pins face east toward fetch
place $desc_store $desc_x 0 MY

# Staging banks flush with the south edge and the east end. Each pair is
# mirrored so that both banks' pins face the channel between them.
set bank_x [expr {$core_width - $bank_span}]
set x $bank_x
foreach {left right} $banks {
    place $left $x 0 MY
    place $right [expr {$x + $bank_width + $bank_channel}] 0 R0
    set x [expr {$x + 2 * $bank_width + $bank_channel + 2 * $macro_halo}]
}

# ==========================================================================
# Regions
# ==========================================================================

# Blocked area of a macro group: macros, halos and channels
set score_span    [expr {2 * $score_width + $score_channel}]
set desc_blocked  [expr {($desc_width + 2 * $macro_halo) * $core_height}]
set score_blocked [expr {($score_span + 2 * $macro_halo) * ($score_height + $macro_halo)}]
set bank_blocked  [expr {($bank_span) * ($bank_height + $macro_halo)}]
set west_blocked  [expr {$desc_blocked + $score_blocked}]

# Staging takes its share of equal utilization, but at least the bank row.
# The west region and the window then share the rest alike.
set region_cells [expr {[dict get $area west] + [dict get $area window] + [dict get $area staging]}]
set free_total   [expr {$core_width * $core_height - $west_blocked - $bank_blocked}]
set balanced     [expr {$region_cells / $free_total}]
set stage_start  [expr {$core_width - ([dict get $area staging] / $balanced + $bank_blocked) / $core_height}]
set stage_start  [snap_down [expr {min($stage_start, $bank_x - $macro_halo)}] $site_width]

# Rows between the store's halo and the scoreboard's are at least one
# segment long, so the west region is at least wide enough for that.
set score_min_x  [expr {$desc_east + 2 * $macro_halo + $min_row_segment}]
set west_cells   [expr {[dict get $area west] + [dict get $area window]}]
set balanced     [expr {$west_cells / ($stage_start * $core_height - $west_blocked)}]
set west_end     [expr {([dict get $area west] / $balanced + $west_blocked) / $core_height}]
set west_end     [expr {max([snap_down $west_end $site_width], [snap_up [expr {$score_min_x + $score_span + $macro_halo}] $site_width])}]

# Scoreboard flush with the north edge, centred in the west region east of
# the store, pins facing the channel between
set score_x [expr {max(($desc_east + $macro_halo + $west_end - $score_span) / 2, $score_min_x)}]
place [lindex $scoreboard 0] $score_x [expr {$core_height - $score_height}] MY down
place [lindex $scoreboard 1] [expr {$score_x + $score_width + $score_channel}] [expr {$core_height - $score_height}] R0 down

note ""
note "Descriptor store"
note "  %-34s %10.1f um2" "pme_regs cell area" [dict get $units u_regs]
note "  %-34s %10.3f um" "register band west of the store" $regs_band
note "  %-34s %10.3f" "register band utilization" [expr {[dict get $units u_regs] / ($regs_band * $core_height)}]
note "  %-34s %10.3f um" "store west edge" $desc_x

set extents [dict create \
    west    [list 0 $west_end $west_blocked] \
    window  [list $west_end $stage_start 0] \
    staging [list $stage_start $core_width $bank_blocked]]

note ""
note "Regions (limit %.2f of free area)" $region_util_max
note "  %-8s %9s %9s %11s %11s %11s %6s" region x0 x1 area blocked cells util
dict for {region extent} $extents {
    lassign $extent x0 x1 blocked
    set free [expr {($x1 - $x0) * $core_height - $blocked}]
    set cells [dict get $area $region]
    set util [expr {$cells / $free}]
    note "  %-8s %9.3f %9.3f %11.1f %11.1f %11.1f %6.3f" $region $x0 $x1 [expr {($x1 - $x0) * $core_height}] $blocked $cells $util
    if {$util > $region_util_max} {
        utl::error FLW 32 "region $region is at [format %.3f $util] of its free area"
    }
}
note "  %-34s %10.1f um2" "cells outside the regions" [dict get $area free]

# Each unit's cells join the group of its region, which keeps the plan in
# the database. Placement does not hold them to it.
foreach {region prefixes} $regions {
    lassign [dict get $extents $region] x0 x1
    set db_region [odb::dbRegion_create $block $region]
    odb::dbBox_create $db_region [expr {round(($x0 + $core_margin) * $dbu)}] [expr {round($core_margin * $dbu)}] \
        [expr {round(($x1 + $core_margin) * $dbu)}] [expr {round(($core_height + $core_margin) * $dbu)}]
    set group [odb::dbGroup_create $db_region $region]
    set members 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        foreach prefix $prefixes {
            if {[string match $prefix.* [$inst getName]]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    note "  %-34s %10d" "cells in region $region" $members
}

# ==========================================================================
# Rows and channels
# ==========================================================================

# Rows beside a macro shorter than the minimum get no tap, so they go.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_segment

set band_rows 0
foreach row [$block getRows] {
    if {[[$row getBBox] xMax] <= [[$desc_store getBBox] xMin]} {
        incr band_rows
    }
}
note "  %-34s %10d" "rows in the register band" $band_rows
if {$band_rows * $row_height < $desc_height} {
    utl::error FLW 36 "the register band has $band_rows rows"
}

# Channel between two macros that face each other, over their height
proc limit_density {left right} {
    set box_left [$left getBBox]
    set box_right [$right getBBox]
    set x0 [expr {[$box_left xMax] / double($::dbu) + $::macro_halo}]
    set x1 [expr {[$box_right xMin] / double($::dbu) - $::macro_halo}]
    set y0 [expr {[$box_left yMin] / double($::dbu)}]
    set y1 [expr {[$box_left yMax] / double($::dbu)}]
    create_blockage -region [list $x0 $y0 $x1 $y1] -max_density $::channel_density
    note "  %9.3f %9.3f %9.3f %9.3f at %d%%" $x0 $y0 $x1 $y1 $::channel_density
}

note ""
note "Channels"
foreach {left right} $banks {
    limit_density $left $right
}
limit_density {*}$scoreboard

# ==========================================================================
# Pins
# ==========================================================================

# Ports of some patterns, bits in order
proc ports {args} {
    set names {}
    foreach pattern $args {
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
            }
        }
    }
    return [lsort -dictionary -unique $names]
}

# Spread pins evenly along an edge between two distances from the core corner
proc spread {names edge from to} {
    set count [llength $names]
    if {!$count} {
        utl::error FLW 33 "no pins to place on the $edge edge"
    }
    set step [expr {($to - $from) / $count}]
    set index 0
    foreach name $names {
        set along [snap_track [expr {$::core_margin + $from + ($index + 0.5) * $step}] $::track_offset $::track_pitch]
        switch $edge {
            south { set layer $::pin_layer_v; set location [list $along 0] }
            north { set layer $::pin_layer_v; set location [list $along $::die_height] }
            west  { set layer $::pin_layer_h; set location [list 0 $along] }
        }
        if {$edge eq "west"} {
            set size {0.240 0.024}
        } else {
            set size {0.024 0.240}
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
    note "  %-10s %5d pins  %9.3f to %9.3f  %s" $edge $count $from $to [lindex $names 0]
}

proc snap_track {value offset pitch} {
    return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

set middle [expr {$core_width / 2}]
set window_west $west_end
set bank_west $bank_x

note ""
note "Pins"

# South edge: memory ports, clock in the middle
spread [ports mem_wr_ack_*] south [expr {$window_west - 6}] [expr {$window_west + 6}]
spread [ports mem_rd_req_* mem_rd_crd_*] south [expr {$window_west + 8}] [expr {$middle - 4}]
spread {eng_clk} south [expr {$middle - 0.5}] [expr {$middle + 0.5}]
spread {eng_rst_n} south [expr {$middle + 1.5}] [expr {$middle + 2.5}]
spread [ports mem_wr_req_* mem_wr_crd_*] south [expr {$middle + 4}] [expr {$bank_west - 2}]

set data_pins [ports mem_rd_ret_valid mem_rd_ret_tag* mem_rd_ret_beat mem_wr_dat_valid]
foreach read [ports mem_rd_ret_data*] write [ports mem_wr_dat_data*] {
    lappend data_pins $read $write
}
spread $data_pins south $bank_west $core_width

# North edge: commit channel above the commit queue, scan chains along the strip
set score_middle [expr {$score_x + $score_span / 2}]
set commit_from [expr {$score_middle - 12}]
set commit_to   [expr {$score_middle + 16}]
spread [ports cmt_*] north $commit_from [expr {$commit_to - 4}]
spread {cxl_clk cxl_rst_n scan_in[16] scan_out[16]} north [expr {$commit_to - 3}] $commit_to

# Each engine chain's pins stand above the middle of its sixteenth of the
# strip, moved aside where that falls on the commit channel.
for {set chain 0} {$chain < 16} {incr chain} {
    set centre [expr {($chain + 0.5) * $core_width / 16}]
    if {$centre > $commit_from - 1 && $centre < $commit_to + 1} {
        set centre [expr {$centre < $score_middle ? $commit_from - 1.5 : $commit_to + 1.5}]
    }
    spread [list scan_in\[$chain\] scan_out\[$chain\]] north [expr {$centre - 0.5}] [expr {$centre + 0.5}]
}

# West end: register port, its clock and reset, scan control
spread [ports ahb_*] west 2 [expr {$core_height - 8}]
spread {fab_clk fab_rst_n scan_en scan_in[17] scan_out[17]} west [expr {$core_height - 7}] [expr {$core_height - 2}]

set unplaced [lmap bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue
    $bterm getName
}]
if {[llength $unplaced]} {
    utl::error FLW 34 "ports without a place: [lrange $unplaced 0 9]"
}

# ==========================================================================
# Checks and checkpoint
# ==========================================================================

# Which edge of a placed macro its signal pins lie on
proc pin_side {inst} {
    set box [$inst getBBox]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
        incr count
    }
    set x [expr {($sum_x / $count - [$box xMin]) / ([$box xMax] - [$box xMin])}]
    set y [expr {($sum_y / $count - [$box yMin]) / ([$box yMax] - [$box yMin])}]
    if {$y > 0.95} { return north }
    if {$y < 0.05} { return south }
    if {$x > 0.95} { return east }
    if {$x < 0.05} { return west }
    return inside
}

note ""
note "Macros"
foreach {inst side} [list $desc_store east {*}[concat {*}[lmap {left right} $banks { list $left east $right west }]] \
        [lindex $scoreboard 0] east [lindex $scoreboard 1] west] {
    set box [$inst getBBox]
    set found [pin_side $inst]
    note "  %-40s %-6s %9.3f %9.3f %9.3f %9.3f pins %s" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] $found
    if {$found ne $side} {
        utl::error FLW 35 "[$inst getName] has its pins to the $found, not the $side"
    }
}

close $report
require_legal_macros
write_db $out_dir/floorplan.odb
