# ==========================================================================
# config.tcl   Flow settings with signal routing on M8
# ==========================================================================

source flow/config.tcl
set max_routing_layer M8
