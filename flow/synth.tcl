# ==========================================================================
# synth.tcl   Yosys synthesis of edgero_pme at the slow corner
# ==========================================================================

yosys -import
source flow/config.tcl

set out_dir $build_dir/synth
if {[info exists ::env(SYNTH_DIR)]} {
    set out_dir $::env(SYNTH_DIR)
}
file mkdir $out_dir/lib

# ==========================================================================
# Libraries
# ==========================================================================

# ABC reads plain Liberty only, so the compressed views are unpacked here.
set map_libs {}
foreach file [cell_libs $synth_corner $synth_flavours] {
    set plain $out_dir/lib/[file rootname [file tail $file]].lib
    if {[file extension $file] eq ".gz"} {
        exec gzip -dc $file > $plain
    } else {
        file copy -force $file $plain
    }
    lappend map_libs $plain
}
set flop_libs [lsearch -all -inline $map_libs *_SEQ_${flop_flavour}_*]
set liberty_args [concat {*}[lmap file $map_libs { list -liberty $file }]]

foreach file $map_libs {
    read_liberty -lib $file
}
read_liberty -lib {*}[cell_libs $synth_corner SLVT]
foreach file [macro_libs] {
    read_liberty -lib $file
}

# ==========================================================================
# Elaboration
# ==========================================================================

# WINDOW_ENTRIES in the environment overrides the RTL's value
set window_entries rtl
set slang_args [list --top $design --keep-hierarchy]
if {[info exists ::env(WINDOW_ENTRIES)] && $::env(WINDOW_ENTRIES) ne ""} {
    set window_entries $::env(WINDOW_ENTRIES)
    lappend slang_args -G WINDOW_ENTRIES=$window_entries
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

# ==========================================================================
# Coarse synthesis, per module
# ==========================================================================

# Each unit is mapped as a module of its own and flattened at the end, so
# that every cell keeps its unit's instance name as a prefix.
synth -top $design -run :fine
setattr -mod -set keep_hierarchy 1 *
opt -fast -full
memory_map
opt -full
techmap
opt -fast

# ==========================================================================
# Flops
# ==========================================================================

splitnets
yosys rename -wire t:*DFF*

set dont_use_args {}
foreach pattern $synth_dont_use {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap {*}[concat {*}[lmap file $flop_libs { list -liberty $file }]] {*}$dont_use_args
opt -fast

# ==========================================================================
# Logic mapping
# ==========================================================================

set constr $out_dir/abc.constr
set handle [open $constr w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle

# ABC times only the logic between registers. The scan flop's clock to QN
# (up to 99 ps at SS), its setup (42 ps) and the clock uncertainty (27 ps)
# are taken off the period, or area recovery spends them on ripple chains.
set abc_delay_ps [expr {$clock_period_ps - 99 - 42 - 27}]
abc -D $abc_delay_ps -constr $constr {*}$liberty_args {*}$dont_use_args
opt_clean

# ==========================================================================
# Flatten and clean up
# ==========================================================================

hilomap -hicell {*}$tie_high -locell {*}$tie_low
setundef -zero
insbuf -buf {*}$synth_buffer

# Mapped cells have private names, which the flattened netlist would lose.
# Public names here give each one its unit's prefix after flattening.
yosys rename -enumerate -pattern _%_ t:*

setattr -mod -unset keep_hierarchy *
flatten
opt_clean -purge
insbuf -buf {*}$synth_buffer
opt_clean -purge
check -assert -mapped
hierarchy -check

# ==========================================================================
# Reports and netlist
# ==========================================================================

tee -q -o $out_dir/stat.rpt stat {*}$liberty_args

set cells     [lindex [tee -q -s result.string select -count t:*] 0]
set buffers   [lindex [tee -q -s result.string select -count t:BUF*] 0]
set flops     [lindex [tee -q -s result.string select -count t:DFF* t:SDF*] 0]
set handle [open $out_dir/cells.rpt w]
puts $handle [format "%-24s %s" window_entries $window_entries]
puts $handle [format "%-24s %d" cells $cells]
puts $handle [format "%-24s %d" cells_without_buffers [expr {$cells - $buffers}]]
puts $handle [format "%-24s %d" buffers $buffers]
puts $handle [format "%-24s %d" flops $flops]
close $handle

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v

# OpenROAD's link_design joins the two sides of an assign into one net and
# drops an assign of a constant, which leaves that output undriven. The
# ports keep the RTL's vectors, so a netlist with any assign is refused.
set handle [open $out_dir/synth.v]
set assigns [regexp -all -line {^\s*assign\s} [read $handle]]
close $handle
if {$assigns} {
    file delete $out_dir/synth.v
    error "$assigns assign statements in synth.v"
}
