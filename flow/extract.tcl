# ==========================================================================
# extract.tcl   Parasitics of a routed database, in a session of its own
# ==========================================================================

# Run as: DATABASE=X.odb SPEF=X.spef openroad -no_init -exit flow/extract.tcl
#
# The ECO round reads the routed database's parasitics from here, so that
# its own session holds the wires as the router left them. Its detailed
# route still ran its first iteration over the whole die in pass 2
# (runs/first_pass.rst).

source flow/common.tcl

foreach name {DATABASE SPEF} {
    if {![info exists ::env($name)]} {
        utl::error FLW 90 "$name is not set"
    }
}
read_db $::env(DATABASE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(SPEF)
if {![file exists $::env(SPEF)] || [file size $::env(SPEF)] == 0} {
    utl::error FLW 91 "no parasitics written to $::env(SPEF)"
}
