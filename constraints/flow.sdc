# ==========================================================================
# flow.sdc   Functional constraints of the flow, scan_en free
# ==========================================================================

source constraints/func.sdc

# ==========================================================================
# Mode
# ==========================================================================

# scan_en is left free so that the flow buffers it and repairs hold on the
# shift paths into SI. It is not timed as data, because both sign-off
# modes hold it constant by case analysis and the tester changes it only
# with scan_clk stopped.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
