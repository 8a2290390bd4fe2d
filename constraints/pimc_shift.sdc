# ---------------------------------------------------------------------------
# pimc_shift.sdc : scan shift constraints of the canceller
# ---------------------------------------------------------------------------
# Units are those of the ASAP7 Liberty files: ps and fF.

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Shift mode holds the scan enable, which selects the scan input of every
# flip-flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
set shift_period 10000

create_clock -name clk     -period $shift_period [get_ports clk]
create_clock -name reg_clk -period $shift_period [get_ports reg_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macros have a typical view only, so they take a wider derate.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ---------------------------------------------------------------------------
# clk ports
# ---------------------------------------------------------------------------
set core_edge [at_mean_arrival clk]

set core_inputs [get_ports {s_rx_tdata[*] s_rx_tvalid s_tx_tdata[*] s_tx_tvalid
                            s_fft_tdata[*] s_fft_tuser[*] s_fft_tlast s_fft_tvalid m_res_tready
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {s_rx_tready s_tx_tready s_fft_tready m_res_tdata[*] m_res_tuser[*] m_res_tvalid
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_edge -max 2000 $core_inputs
set_input_delay  {*}$core_edge -min 0    $core_inputs
set_output_delay {*}$core_edge -max 2000 $core_outputs
set_output_delay {*}$core_edge -min 0    $core_outputs

# ---------------------------------------------------------------------------
# reg_clk ports
# ---------------------------------------------------------------------------
set register_edge [at_mean_arrival reg_clk]

set register_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[7]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[7]}]
set_input_delay  {*}$register_edge -max 2000 $register_inputs
set_input_delay  {*}$register_edge -min 0    $register_inputs
set_output_delay {*}$register_edge -max 2000 $register_outputs
set_output_delay {*}$register_edge -min 0    $register_outputs

# ---------------------------------------------------------------------------
# Crossings between reg_clk and clk
# ---------------------------------------------------------------------------
# No scan chain crosses between the clocks, and the functional crossings go
# through synchronizers. The tester runs both clocks without a fixed phase,
# so every crossing path is bounded by one shift period.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]

# Hold between clocks without a fixed phase has no meaning.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# ---------------------------------------------------------------------------
# Asynchronous resets
# ---------------------------------------------------------------------------
# rst_n and reg_rst_n are asynchronous and enter only their reset
# synchronizers, whose first stages are bounded by one shift period.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]

# An asynchronous input has no hold relation to the clock.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
