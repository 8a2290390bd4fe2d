# ---------------------------------------------------------------------------
# pimc.sdc : functional constraints of the canceller
# ---------------------------------------------------------------------------
# Units are those of the ASAP7 Liberty files: ps and fF.

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
set core_period     904.224
set register_period 4069.010

create_clock -name clk     -period $core_period     [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]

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
# clk: receive in
# ---------------------------------------------------------------------------
set core_edge [at_mean_arrival clk]

set receive_inputs  [get_ports {s_rx_tdata[*] s_rx_tvalid}]
set receive_outputs [get_ports s_rx_tready]
set_input_delay  {*}$core_edge -max 360 $receive_inputs
set_input_delay  {*}$core_edge -min 0   $receive_inputs
set_output_delay {*}$core_edge -max 360 $receive_outputs
set_output_delay {*}$core_edge -min 0   $receive_outputs

# ---------------------------------------------------------------------------
# clk: transmit reference in
# ---------------------------------------------------------------------------
set transmit_inputs  [get_ports {s_tx_tdata[*] s_tx_tvalid}]
set transmit_outputs [get_ports s_tx_tready]
set_input_delay  {*}$core_edge -max 320 $transmit_inputs
set_input_delay  {*}$core_edge -min 0   $transmit_inputs
set_output_delay {*}$core_edge -max 320 $transmit_outputs
set_output_delay {*}$core_edge -min 0   $transmit_outputs

# ---------------------------------------------------------------------------
# clk: FFT return in
# ---------------------------------------------------------------------------
set fft_inputs  [get_ports {s_fft_tdata[*] s_fft_tuser[*] s_fft_tlast s_fft_tvalid}]
set fft_outputs [get_ports s_fft_tready]
set_input_delay  {*}$core_edge -max 450 $fft_inputs
set_input_delay  {*}$core_edge -min 0   $fft_inputs
set_output_delay {*}$core_edge -max 450 $fft_outputs
set_output_delay {*}$core_edge -min 0   $fft_outputs

# ---------------------------------------------------------------------------
# clk: residual out
# ---------------------------------------------------------------------------
set residual_inputs  [get_ports m_res_tready]
set residual_outputs [get_ports {m_res_tdata[*] m_res_tuser[*] m_res_tvalid}]
set_input_delay  {*}$core_edge -max 450 $residual_inputs
set_input_delay  {*}$core_edge -min 0   $residual_inputs
set_output_delay {*}$core_edge -max 450 $residual_outputs
set_output_delay {*}$core_edge -min 0   $residual_outputs

# ---------------------------------------------------------------------------
# reg_clk: register port
# ---------------------------------------------------------------------------
set register_edge [at_mean_arrival reg_clk]

set register_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$register_edge -max 1800 $register_inputs
set_input_delay  {*}$register_edge -min 0    $register_inputs
set_output_delay {*}$register_edge -max 1800 $register_outputs
set_output_delay {*}$register_edge -min 0    $register_outputs

# ---------------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------------
# scan_en stays free here, so that shift paths behind the clock gates are
# timed and get hold repair. Chain 7 is the reg_clk chain.
set core_scan_inputs      [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs     [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set register_scan_inputs  [get_ports {scan_in[7]}]
set register_scan_outputs [get_ports {scan_out[7]}]

set_input_delay  {*}$core_edge     -max 450 $core_scan_inputs
set_input_delay  {*}$core_edge     -min 0   $core_scan_inputs
set_output_delay {*}$core_edge     -max 450 $core_scan_outputs
set_output_delay {*}$core_edge     -min 0   $core_scan_outputs
set_input_delay  {*}$register_edge -max 450 $register_scan_inputs
set_input_delay  {*}$register_edge -min 0   $register_scan_inputs
set_output_delay {*}$register_edge -max 450 $register_scan_outputs
set_output_delay {*}$register_edge -min 0   $register_scan_outputs

set_input_delay  {*}$core_edge     -max 450 [get_ports scan_en]
set_input_delay  {*}$core_edge     -min 0   [get_ports scan_en]
set_input_delay  {*}$register_edge -max 450 [get_ports scan_en] -add_delay
set_input_delay  {*}$register_edge -min 0   [get_ports scan_en] -add_delay

# scan_en changes only between shift and capture, while the tester holds the
# clocks at the shift rate. Its paths into either domain are bounded by two
# core periods; the crossing bounds below would count the tree's mean latency
# at the port against one core period.
set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -from [get_ports scan_en]

# ---------------------------------------------------------------------------
# Crossings between reg_clk and clk
# ---------------------------------------------------------------------------
# The request and acknowledge cross through two-flop synchronizers and the
# held address, data and read data are sampled only after them. One core
# period bounds every crossing path, so the held fields settle well before
# the synchronized request that qualifies them.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]

# Hold between the asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# ---------------------------------------------------------------------------
# Asynchronous resets
# ---------------------------------------------------------------------------
# rst_n and reg_rst_n are asynchronous and enter only their reset
# synchronizers. The wire to the first stage is bounded by one period of
# the clock of that synchronizer.
set_max_delay $core_period     -ignore_clock_latency -from [get_ports rst_n]
set_max_delay $register_period -ignore_clock_latency -from [get_ports reg_rst_n]

# An asynchronous input has no hold relation to the clock.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
