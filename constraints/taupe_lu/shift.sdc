# -----------------------------------------------------------------------------
# shift.sdc    taupe_lu scan shift mode
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Shift holds test_mode high.
set_case_analysis 1 [get_ports test_mode]
# Shift holds scan_en high.
set_case_analysis 1 [get_ports scan_en]

# The leading * takes in the copy of a partition's clock mux that the tree
# builder makes to drive the partition apart from its lockup latches.
# The clock select register is set for the whole shift, so every clock mux
# passes its shift phase.
set_case_analysis 1 [get_pins {*u_clock_core.u_mux/B2 *u_clock_axi.u_mux/B2 *g_part_clock*.u_clock_part.u_mux/B2}]
# The select's inverse on the other side of each clock mux.
set_case_analysis 0 [get_pins {*u_clock_core.u_mux/A2 *u_clock_axi.u_mux/A2 *g_part_clock*.u_clock_part.u_mux/A2}]

# OpenSTA keeps the functional arc of an AO22 clock mux alive under a
# constant select, so clk would reach every register beside its shift phase.
# The arc is cut, since the select holds the shift input for the whole shift.
set_disable_timing -from A1 -to Y [get_cells {*u_clock_core.u_mux *u_clock_axi.u_mux *g_part_clock*.u_clock_part.u_mux}]

# The AXI clock is held low through the shift, since its mux passes phase 0.
set_case_analysis 0 [get_ports s_axi_aclk]

# -----------------------------------------------------------------------------
# Clocks clk and clk_shift0 to clk_shift3
# -----------------------------------------------------------------------------

# In shift the clock controller runs clk at 500 MHz for the phase generator.
create_clock -name clk -period 2000 -waveform {0 1000} [get_ports clk]

# Each phase is high for three clk cycles in five and starts 2 ns after the
# one before. The clocks sit on the buffer after each phase flop.
create_generated_clock -name clk_shift0 -source [get_ports clk] -edges {1 7 11} [get_pins {u_phase.g_phase*0*.u_buffer.u_buffer/Y}]
create_generated_clock -name clk_shift1 -source [get_ports clk] -edges {3 9 13} [get_pins {u_phase.g_phase*1*.u_buffer.u_buffer/Y}]
create_generated_clock -name clk_shift2 -source [get_ports clk] -edges {5 11 15} [get_pins {u_phase.g_phase*2*.u_buffer.u_buffer/Y}]
create_generated_clock -name clk_shift3 -source [get_ports clk] -edges {7 13 17} [get_pins {u_phase.g_phase*3*.u_buffer.u_buffer/Y}]

set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The operation SRAMs have only a typical view, so they carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# -----------------------------------------------------------------------------
# Ports on clk_shift0, scan outputs on clk_shift3
# -----------------------------------------------------------------------------

set top [at_mean_arrival clk_shift0]
set last [at_mean_arrival clk_shift3]

set inputs [get_ports {val_valid val_last val_data[*] fac_ready s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*] s_axi_rready scan_in[*]}]
set outputs [get_ports {val_ready fac_valid fac_last fac_data[*] s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] irq_repivot}]
set_input_delay  {*}$top -max 3000 $inputs
set_input_delay  {*}$top -min 0    $inputs
set_output_delay {*}$top -max 3000 $outputs
set_output_delay {*}$top -min 0    $outputs
set_output_delay {*}$last -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$last -min 0    [get_ports {scan_out[*]}]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# In test mode both reset ports bypass their synchronizers and drive the
# reset registers' D inputs directly. They are held high through every
# shift, so here they are bounded like asynchronous inputs, by the inputs'
# 3 ns budget from the edge of clk_shift0, and take no hold check. T15
# bounded them by 1 ns, which the phase generator's 1.03 ns of source
# latency had already used (-886.6 ps at the farthest reset register copy).
set resets [get_ports {rst_n s_axi_aresetn}]
set_input_delay -clock clk_shift0 0 $resets
set_max_delay 3000 -ignore_clock_latency -from $resets
# Both reset ports are held high through every shift, so they take no hold check.
set_false_path -hold -from $resets
