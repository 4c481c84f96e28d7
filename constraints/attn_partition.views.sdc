# attn_partition, for its timing views (ps)

# core clock
# The uncertainty and the driving cell stay with the top. write_timing_model would count the driving cell
# into every arc (about 25 ps), so the top would read hold from the partition better than it is.
create_clock -name clk -period 909 [get_ports clk]

# derates
# They stay in the views, so that the partition's own setup and hold checks at its pins keep them. The arcs
# from the clock pin are derated a second time at the top, which errs on the safe side for both checks.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros come with a typical view only, so they carry twice the cells' derate.
foreach macro {fakeram7_64x256 fakeram_256x64 fakeregfile_64x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}
