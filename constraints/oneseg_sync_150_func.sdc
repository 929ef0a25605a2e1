# ------------------------------------------------------------------
# oneseg_sync_150_func.sdc: functional-mode constraints of the 150 MHz grade
# ------------------------------------------------------------------

# ==================================================================
# Clock
# ==================================================================

create_clock -name clk -period 6.666 [get_ports clk]

set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# Both test inputs stay at 0 in functional operation
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ==================================================================
# Design rules and on-chip variation
# ==================================================================

set_max_fanout      8      [current_design]
set_max_transition  2.5074 [current_design]
set_max_capacitance 0.3    [current_design]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ==================================================================
# SRAM read data
# ==================================================================

# Read data is held to the SRAM datasheet's 0.064 pF. The platform's
# Liberty copies state 6.4e-14 pF there, which no wire can meet.
set_max_capacitance 0.064 [get_pins -hierarchical */A_DOUT*]

# ==================================================================
# Port environment
# ==================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.025 [all_outputs]
set_load 0.025 [all_inputs]

# ==================================================================
# FFT carrier link, west
# ==================================================================

set fft_inputs [get_ports {fft_valid fft_re[*] fft_im[*] fft_first fft_config}]
set_input_delay  -clock clk -max 4.34 $fft_inputs
set_input_delay  -clock clk -min 0.0  $fft_inputs
set_output_delay -clock clk -max 4.34 [get_ports fft_ready]
set_output_delay -clock clk -min 0.0  [get_ports fft_ready]

# ==================================================================
# Time-domain sample link, west
# ==================================================================

set sample_inputs [get_ports {sample_valid sample_re[*] sample_im[*]}]
set_input_delay  -clock clk -max 2.66 $sample_inputs
set_input_delay  -clock clk -min 0.0 $sample_inputs
set_output_delay -clock clk -max 2.66 [get_ports sample_ready]
set_output_delay -clock clk -min 0.0 [get_ports sample_ready]

# ==================================================================
# Estimate and carrier link, east
# ==================================================================

set_input_delay  -clock clk -max 3.03 [get_ports est_ready]
set_input_delay  -clock clk -min 0.0 [get_ports est_ready]

set estimate_outputs [get_ports {est_valid est_carrier_* est_channel_* est_index* est_first est_kind*}]
set_output_delay -clock clk -max 3.03 $estimate_outputs
set_output_delay -clock clk -min 0.0 $estimate_outputs

# ==================================================================
# Correction words and sync status, north
# ==================================================================

set_input_delay  -clock clk -max 3.31 [get_ports corr_ready]
set_input_delay  -clock clk -min 0.0 [get_ports corr_ready]

set north_outputs [get_ports {corr_valid corr_frequency[*] corr_timing[*] sync_*}]
set_output_delay -clock clk -max 3.31 $north_outputs
set_output_delay -clock clk -min 0.0 $north_outputs

# ==================================================================
# Reset and scan, south
# ==================================================================

# rst_n is asynchronous and in this mode reaches only the reset
# synchronizer. Its wire is bounded to the 3.356 ns that a 3.31 ns port
# budget leaves of the period, with no credit for clock latency.
set_max_delay 3.356 -ignore_clock_latency -from [get_ports rst_n]

# Removal is not checked on rst_n, because the synchronizer's second
# stage resolves a release that lands next to the clock edge.
set_false_path -hold -from [get_ports rst_n]

set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay  -clock clk -max 3.31 $scan_inputs
set_input_delay  -clock clk -min 0.0 $scan_inputs
set_output_delay -clock clk -max 3.31 [get_ports {scan_out[*]}]
set_output_delay -clock clk -min 0.0 [get_ports {scan_out[*]}]
