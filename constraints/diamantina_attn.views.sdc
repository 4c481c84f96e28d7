# diamantina_attn, for its hand-off timing views (ps)

# clocks
# The uncertainty, drivers and loads are the chip's and stay out of the views. write_timing_model would
# count the driving cell into every arc (about 25 ps), so the chip would read hold better than it is.
create_clock -name clk -period 909 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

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

# asynchronous resets and crossings
# Each reset pin and each crossing between the clocks ends on a synchroniser, so none gives the views an arc.
set_false_path -from [get_ports {rst_n apb_rst_n}]
set_false_path -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -from [get_clocks apb_clk] -to [get_clocks clk]
