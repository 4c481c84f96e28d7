# diamantina_attn, scan shift (ps, fF)

source /opt/signoff/sdc.tcl

# shift clocks, each domain with its own chains
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name apb_clk -period 5000 [get_ports apb_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test inputs
# Shift mode holds the scan enable high, so every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Test mode is on, so the synchronised resets follow their pins under the tester's control.
set_case_analysis 1 [get_ports scan_mode]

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

# core ports and chains, clk, tester timing at 20% of the period
set core [at_mean_arrival clk]
set core_inputs [get_ports {in_valid in_data[*] out_ready fwd_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_outputs [get_ports {in_ready out_valid out_data[*] out_row[*] out_beat[*] out_lse[*] out_last fwd_valid fwd_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core -max 1000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 1000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# APB ports and chain, apb_clk
set apb [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[4]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[4]}]
set_input_delay {*}$apb -max 1000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 1000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# asynchronous resets, each under the tester's control in its own domain
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$apb 0 [get_ports apb_rst_n]
# With scan_mode high the reset pins reach the synchronously reset registers directly, so they are bounded to one shift period.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}]
# Hold from the reset pins is void for the same reason.
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

# clock domain crossings
# The two shift clocks are independent tester clocks and no chain crosses between them, so functional crossings keep only a bound of one shift period.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
# The same bound from the APB side.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
# The crossings have no hold relation between the two clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
# The same for the APB side.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
