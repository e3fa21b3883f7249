# ==========================================================================
# func.sdc   Functional mode constraints of edgero_pme
# ==========================================================================

# Times in ps, capacitances in fF, as the cell Liberty counts them

# ==========================================================================
# Clocks
# ==========================================================================

create_clock -name eng_clk -period 889  [get_ports eng_clk]
create_clock -name cxl_clk -period 1000 [get_ports cxl_clk]
create_clock -name fab_clk -period 2500 [get_ports fab_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ==========================================================================
# Derates, drivers and loads
# ==========================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so they carry twice the derate.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# The cells' 320 ps transition limit is in their Liberty, which binds cell
# pins only. The same limit is set on the outputs, so that a port at the
# end of a long wire is repaired and judged with its load.
set_max_transition 320 [all_outputs]

# ==========================================================================
# Mode
# ==========================================================================

# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl

# ==========================================================================
# eng_clk: memory read and write ports
# ==========================================================================

set eng_reference [at_mean_arrival eng_clk]

set mem_inputs  [get_ports {mem_rd_crd_* mem_rd_ret_* mem_wr_crd_* mem_wr_ack_*}]
set mem_outputs [get_ports {mem_rd_req_* mem_wr_req_* mem_wr_dat_*}]

set_input_delay  {*}$eng_reference -max 360 $mem_inputs
set_input_delay  {*}$eng_reference -min 0   $mem_inputs
set_output_delay {*}$eng_reference -max 360 $mem_outputs
set_output_delay {*}$eng_reference -min 0   $mem_outputs

# ==========================================================================
# cxl_clk: commit channel
# ==========================================================================

set cxl_reference [at_mean_arrival cxl_clk]

set_input_delay  {*}$cxl_reference -max 450 [get_ports cmt_ready]
set_input_delay  {*}$cxl_reference -min 0   [get_ports cmt_ready]
set_output_delay {*}$cxl_reference -max 450 [get_ports {cmt_valid cmt_data*}]
set_output_delay {*}$cxl_reference -min 0   [get_ports {cmt_valid cmt_data*}]

# ==========================================================================
# fab_clk: register port
# ==========================================================================

set fab_reference [at_mean_arrival fab_clk]

set ahb_inputs  [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]

set_input_delay  {*}$fab_reference -max 1100 $ahb_inputs
set_input_delay  {*}$fab_reference -min 0    $ahb_inputs
set_output_delay {*}$fab_reference -max 1100 $ahb_outputs
set_output_delay {*}$fab_reference -min 0    $ahb_outputs

# ==========================================================================
# Scan ports
# ==========================================================================

# The chains carry nothing while scan_en is low, but scan_out still follows
# the last flop of its chain. Each chain's ports take the budget of the
# functional interface on its clock.
set eng_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set eng_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]

set_input_delay  {*}$eng_reference -max 360  $eng_scan_inputs
set_input_delay  {*}$eng_reference -min 0    $eng_scan_inputs
set_output_delay {*}$eng_reference -max 360  $eng_scan_outputs
set_output_delay {*}$eng_reference -min 0    $eng_scan_outputs
set_input_delay  {*}$cxl_reference -max 450  [get_ports {scan_in[16]}]
set_input_delay  {*}$cxl_reference -min 0    [get_ports {scan_in[16]}]
set_output_delay {*}$cxl_reference -max 450  [get_ports {scan_out[16]}]
set_output_delay {*}$cxl_reference -min 0    [get_ports {scan_out[16]}]
set_input_delay  {*}$fab_reference -max 1100 [get_ports {scan_in[17]}]
set_input_delay  {*}$fab_reference -min 0    [get_ports {scan_in[17]}]
set_output_delay {*}$fab_reference -max 1100 [get_ports {scan_out[17]}]
set_output_delay {*}$fab_reference -min 0    [get_ports {scan_out[17]}]

# ==========================================================================
# Resets
# ==========================================================================

# Each reset asserts asynchronously and is released through a two-stage
# synchronizer in every domain that it reaches. The bound keeps its skew
# across those synchronizers under one engine cycle, and no hold applies.
set reset_ports [get_ports {eng_rst_n cxl_rst_n fab_rst_n}]
set_max_delay 889 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# ==========================================================================
# Crossings
# ==========================================================================

# Register writes and status copies cross by a four-phase request and
# acknowledge with held data. The data is stable before its request is
# seen, so the bound only keeps each bit within one engine cycle of it.
set_max_delay 889 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks eng_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks eng_clk]
set_max_delay 889 -ignore_clock_latency -from [get_clocks eng_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks eng_clk] -to [get_clocks fab_clk]

# Commit queue words and the Gray write pointer cross toward the commit
# channel. The bound of one engine cycle keeps every word and pointer bit
# within a cycle of each other, so a pointer never announces a word early.
set_max_delay 889 -ignore_clock_latency -from [get_clocks eng_clk] -to [get_clocks cxl_clk]
set_false_path -hold -from [get_clocks eng_clk] -to [get_clocks cxl_clk]

# The Gray read pointer returns to the engine, and the lost count in Gray
# code goes to the registers. Each Gray bus changes one bit at a time, and
# the bound keeps its bits within one cycle of each other.
set_max_delay 889 -ignore_clock_latency -from [get_clocks cxl_clk] -to [get_clocks eng_clk]
set_false_path -hold -from [get_clocks cxl_clk] -to [get_clocks eng_clk]
set_max_delay 889 -ignore_clock_latency -from [get_clocks cxl_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks cxl_clk] -to [get_clocks fab_clk]
