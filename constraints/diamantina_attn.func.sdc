# diamantina_attn, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 909 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test inputs
# Functional mode runs with the scan enable low, so the scan muxes pass D and the clock gates obey their enables.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off, so the synchronised resets come from their synchronisers and not straight from the pins.
set_case_analysis 0 [get_ports scan_mode]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros come with a typical view only, so they carry twice the cells' derate.
foreach macro {fakeram_256x128 fakeram7_256x256 fakeregfile_64x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# west stream, clk
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 410 [get_ports {in_valid in_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {in_valid in_data[*]}]
set_output_delay {*}$core -max 410 [get_ports in_ready]
set_output_delay {*}$core -min 0 [get_ports in_ready]

# east streams, clk
set east_inputs [get_ports {out_ready fwd_ready}]
set east_outputs [get_ports {out_valid out_data[*] out_row[*] out_beat[*] out_lse[*] out_last fwd_valid fwd_data[*]}]
set_input_delay {*}$core -max 320 $east_inputs
set_input_delay {*}$core -min 0 $east_inputs
set_output_delay {*}$core -max 320 $east_outputs
set_output_delay {*}$core -min 0 $east_outputs

# core scan chains, clk, tester timing at 20% of the period
set_input_delay {*}$core -max 182 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core -max 182 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]

# APB, apb_clk
set apb [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# APB scan chain, apb_clk
set_input_delay {*}$apb -max 2000 [get_ports {scan_in[4]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$apb -max 2000 [get_ports {scan_out[4]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[4]}]

# asynchronous resets, each sampled by a two-flop synchroniser in its own domain
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$apb 0 [get_ports apb_rst_n]
# The synchroniser takes the pin at any time, so the path to its first stage is only bounded, to one core period.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}]
# Hold from the reset pins is void for the same reason.
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

# clock domain crossings
# Every crossing between clk and apb_clk ends on a synchroniser or on data held by a synchronised handshake, so it is bounded to one core period.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
# The same bound from the APB side.
set_max_delay 909 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
# The crossings have no hold relation between the two clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
# The same for the APB side.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
