# ==========================================================================
# final.tcl   Fill, final database, netlists and GDS of edgero_pme
# ==========================================================================

source flow/common.tcl

# The ECO stage, when it runs, hands its own database on.
set routed $build_dir/route/route.odb
if {[info exists ::env(ROUTED_DB)]} {
    set routed $::env(ROUTED_DB)
}
read_db $routed

set out_dir [stage_dir final]
set block [ord::get_db_block]

# ==========================================================================
# Fill
# ==========================================================================

filler_placement $fill_cells
check_placement -verbose
global_connect

# ==========================================================================
# Database, DEF and netlists
# ==========================================================================

require_legal_macros
require_connected_supplies
write_db $out_dir/final.odb
write_def $out_dir/final.def

# Taps, fill and decap have no Liberty view, so the logical netlist leaves
# them out. The physical one keeps every instance and its supply pins.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out_dir/final.v
write_verilog -include_pwr_gnd $out_dir/final_physical.v

# ==========================================================================
# GDS
# ==========================================================================

# KLayout resolves the technology file's LEF paths from the DEF's folder,
# and a LEF that it misses costs the GDS its vias with a warning only. The
# paths are written relative to the final folder, and the stream log is
# refused on any such warning.
set lefs [concat [list $tech_lef] [cell_lefs $place_flavours] [macro_lefs]]
exec python3 [file dirname $stream_script]/generate_klayout_tech.py \
    --template $klayout_tech --output $out_dir/klayout.lyt \
    --lef-files {*}$lefs --reference-dir $out_dir

set gds_files [lmap flavour $place_flavours {
    string cat $platform_dir/gds/asap7sc7p5t_28_[string map {VT ""} $flavour]_220121a.gds
}]

# The SRAM views are abstracts with no layout. def2stream.py keeps each as
# an empty cell of the macro's name when GDS_ALLOW_EMPTY matches it.
set ::env(GDS_ALLOW_EMPTY) $gds_allow_empty
set failed [catch {
    exec klayout -zz \
        -rd design_name=$design \
        -rd in_def=$out_dir/final.def \
        -rd in_files=[join $gds_files " "] \
        -rd seal_file= \
        -rd layer_map= \
        -rd tech_file=$out_dir/klayout.lyt \
        -rd out_file=$out_dir/final.gds \
        -r $stream_script >& $out_dir/stream.log
} message]

set handle [open $out_dir/stream.log]
set stream_log [read $handle]
close $handle
if {$failed} {
    utl::error FLW 60 "the GDS stream failed ($message), see $out_dir/stream.log"
}
# KLayout reads the DEF's 1000 units into its layout of 4000 a micron and
# warns once, which is expected. The empty SRAM cells are expected too.
foreach line [split $stream_log \n] {
    if {[regexp {DEF UNITS is 1000 .* reader DBU is set to 0.00025} $line] ||
        [regexp {LEF Cell 'fake[^']*' ignored. Matches GDS_ALLOW_EMPTY} $line]} {
        continue
    }
    if {[regexp -nocase {error|warning} $line]} {
        utl::error FLW 61 "GDS stream: $line"
    }
}
if {![file exists $out_dir/final.gds]} {
    utl::error FLW 62 "no GDS was written"
}
utl::info FLW 63 "final.gds is [file size $out_dir/final.gds] bytes"
