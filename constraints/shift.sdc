# ==========================================================================
# shift.sdc   Scan shift mode constraints of edgero_pme
# ==========================================================================

# Times in ps, capacitances in fF, as the cell Liberty counts them

# ==========================================================================
# Clocks
# ==========================================================================

# The clock generator drives scan_clk onto all three clock ports.
create_clock -name scan_clk -period 10000 [get_ports {eng_clk cxl_clk fab_clk}]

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

# Shift holds every clock gate open and every scan flop on its chain.
set_case_analysis 1 [get_ports scan_en]

# The resets stay inactive while the chains shift.
set_case_analysis 1 [get_ports {eng_rst_n cxl_rst_n fab_rst_n}]

source /opt/signoff/sdc.tcl

# ==========================================================================
# scan_clk: scan ports
# ==========================================================================

set scan_reference [at_mean_arrival scan_clk]

set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay  {*}$scan_reference -max 3000 $scan_inputs
set_input_delay  {*}$scan_reference -min 0    $scan_inputs
set_output_delay {*}$scan_reference -max 3000 [get_ports scan_out*]
set_output_delay {*}$scan_reference -min 0    [get_ports scan_out*]

# ==========================================================================
# scan_clk: functional ports
# ==========================================================================

# The tester drives and strobes the functional pins like the scan pins.
set other_inputs  [get_ports {mem_rd_crd_* mem_rd_ret_* mem_wr_crd_* mem_wr_ack_* cmt_ready ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set other_outputs [get_ports {mem_rd_req_* mem_wr_req_* mem_wr_dat_* cmt_valid cmt_data* ahb_hreadyout ahb_hrdata* ahb_hresp}]

set_input_delay  {*}$scan_reference -max 3000 $other_inputs
set_input_delay  {*}$scan_reference -min 0    $other_inputs
set_output_delay {*}$scan_reference -max 3000 $other_outputs
set_output_delay {*}$scan_reference -min 0    $other_outputs
