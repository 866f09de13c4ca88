# times in ps, capacitances in fF

# clocks
create_clock -name clk_core -period 1142 [get_ports clk_core]
create_clock -name clk_host -period 2000 [get_ports clk_host]

set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -setup 60 [get_clocks clk_host]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_host}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have a typical view only, so they carry twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64}]

# Scan enable is held low in functional operation.
set_case_analysis 0 [get_ports scan_en]

# port electrical environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set host_outside [at_mean_arrival clk_host]

# AXI read port
set axi_inputs [get_ports {m_axi_arready m_axi_rvalid m_axi_rdata* m_axi_rid* m_axi_rresp* m_axi_rlast}]
set axi_outputs [get_ports {m_axi_arvalid m_axi_araddr* m_axi_arid* m_axi_arlen* m_axi_arsize* m_axi_arburst* m_axi_rready}]
set_input_delay {*}$core_outside -max 630 $axi_inputs
set_input_delay {*}$core_outside -min 0 $axi_inputs
set_output_delay {*}$core_outside -max 630 $axi_outputs
set_output_delay {*}$core_outside -min 0 $axi_outputs

# dispatcher
set disp_inputs [get_ports disp_ready]
set disp_outputs [get_ports {disp_valid disp_data* disp_count* disp_queue*}]
set_input_delay {*}$core_outside -max 510 $disp_inputs
set_input_delay {*}$core_outside -min 0 $disp_inputs
set_output_delay {*}$core_outside -max 510 $disp_outputs
set_output_delay {*}$core_outside -min 0 $disp_outputs

# IOMMU link
set iommu_inputs [get_ports {iommu_req_ready iommu_rsp_valid iommu_rsp_kind* iommu_rsp_tag* iommu_rsp_asid* iommu_rsp_page* iommu_rsp_perm*}]
set iommu_outputs [get_ports {iommu_req_valid iommu_req_kind* iommu_req_tag* iommu_req_asid* iommu_req_page* iommu_rsp_ready}]
set_input_delay {*}$core_outside -max 460 $iommu_inputs
set_input_delay {*}$core_outside -min 0 $iommu_inputs
set_output_delay {*}$core_outside -max 460 $iommu_outputs
set_output_delay {*}$core_outside -min 0 $iommu_outputs

# host link
set host_inputs [get_ports {host_valid host_data*}]
set host_outputs [get_ports host_ready]
set_input_delay {*}$host_outside -max 800 $host_inputs
set_input_delay {*}$host_outside -min 0 $host_inputs
set_output_delay {*}$host_outside -max 800 $host_outputs
set_output_delay {*}$host_outside -min 0 $host_outputs

# scan ports
# They are quiet in functional operation and get half a core period outside. Chain 0 holds the
# host flip-flops.
set core_scan_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]
  scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]
  scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_outside -max 571 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 571 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$host_outside -max 571 [get_ports {scan_in[0]}]
set_input_delay {*}$host_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$host_outside -max 571 [get_ports {scan_out[0]}]
set_output_delay {*}$host_outside -min 0 [get_ports {scan_out[0]}]

# clock domain crossings
# Each crossing into a synchroniser is bounded to one core period so the Gray pointer bits stay
# within one cycle of each other, and hold is not checked because the two clocks are asynchronous.
set host_to_core [get_pins {u_host_fifo.g_wr_sync*.u_wr_sync.sync_stage1*/D u_host_fifo.u_host_alive_sync.sync_stage1*/D u_host_fifo.u_host_link_sync.sync_stage1*/D}]
set core_to_host [get_pins {u_host_fifo.g_rd_sync*.u_rd_sync.sync_stage1*/D u_host_link.u_core_link_sync.sync_stage1*/D}]
# An empty group would widen its exception to every path of the clock.
foreach group [list $host_to_core $core_to_host] {
  if {![llength $group]} {
    error "a synchroniser pattern matches no pin"
  }
}
set_max_delay 1142 -ignore_clock_latency -from [get_clocks clk_host] -to $host_to_core
set_false_path -hold -from [get_clocks clk_host] -to $host_to_core
set_max_delay 1142 -ignore_clock_latency -from [get_clocks clk_core] -to $core_to_host
set_false_path -hold -from [get_clocks clk_core] -to $core_to_host

# The FIFO words are written at least one host cycle before the write pointer that exposes them
# is synchronised, so the read mux is bounded like the pointers.
set fifo_words [get_cells {u_host_fifo.g_entry*.word*}]
if {![llength $fifo_words]} {
  error "the FIFO word pattern matches no register"
}
set_max_delay 1142 -ignore_clock_latency -from $fifo_words -to [get_clocks clk_core]
set_false_path -hold -from $fifo_words -to [get_clocks clk_core]

# The raw resets are asynchronous and reach only their reset synchronisers. A zero input delay
# only makes them start a path, which the bound then replaces.
set_input_delay {*}$core_outside 0 [get_ports rst_core_n]
set_input_delay {*}$host_outside 0 [get_ports rst_host_n]
set_max_delay 1142 -ignore_clock_latency -from [get_ports {rst_core_n rst_host_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_host_n}]
