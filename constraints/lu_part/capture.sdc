# -----------------------------------------------------------------------------
# capture.sdc    lu_part capture mode
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Capture runs at speed with test_mode high.
set_case_analysis 1 [get_ports test_mode]

# -----------------------------------------------------------------------------
# Clock clk
# -----------------------------------------------------------------------------

create_clock -name clk -period 1250 -waveform {0 625} [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have only a typical view, so they carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# -----------------------------------------------------------------------------
# Interfaces on clk
# -----------------------------------------------------------------------------

# The top takes 875 ps of each boundary path, so 337 ps remain inside.
set outside [at_mean_arrival clk]

set control_in   [get_ports {rst_n}]
set operation_in [get_ports {op_valid op_data[*]}]
set load_in      [get_ports {ld_valid ld_kind[*] ld_addr[*] ld_data[*]}]
set crossbar_in  [get_ports {xb_tx_credit xb_rx_valid[*] xb_rx_seq[*] xb_rx_data[*]}]
set pivot_in     [get_ports {pv_tx_credit pv_max_credit pv_rx_valid pv_rx_seq pv_rx_data[*]}]
set factor_in    [get_ports {fo_credit}]
set scan_in      [get_ports {scan_in[*]}]
foreach ports [list $control_in $operation_in $load_in $crossbar_in $pivot_in $factor_in $scan_in] {
    set_input_delay {*}$outside -max 875 $ports
    set_input_delay {*}$outside -min 0   $ports
}

set operation_out [get_ports {op_credit}]
set crossbar_out  [get_ports {xb_tx_valid xb_tx_data[*] xb_rx_take[*]}]
set pivot_out     [get_ports {pv_tx_valid pv_tx_data[*] pv_max_valid pv_max_data[*] pv_rx_take}]
set factor_out    [get_ports {fo_valid fo_end fo_kind fo_column[*] fo_entry[*] fo_data[*]}]
set status_out    [get_ports {st_idle}]
set scan_out      [get_ports {scan_out[*]}]
foreach ports [list $operation_out $crossbar_out $pivot_out $factor_out $status_out $scan_out] {
    set_output_delay {*}$outside -max 875 $ports
    set_output_delay {*}$outside -min 0   $ports
}

# -----------------------------------------------------------------------------
# Mode switches
# -----------------------------------------------------------------------------

# scan_en moves only at a mode switch, where the test sequence holds clk low
# for at least 2 ns after the top's clock select falls or scan_en rises. It
# takes the top's budget and the next rising edge but one, and keeps its hold
# check at the launching edge.
set_input_delay {*}$outside -max 875 [get_ports scan_en]
set_input_delay {*}$outside -min 0   [get_ports scan_en]
set_multicycle_path 2 -setup -from [get_ports scan_en]
set_multicycle_path 1 -hold  -from [get_ports scan_en]
