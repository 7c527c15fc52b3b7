# Whittling-CHN clocks and port electrical settings

# Clocks, in every mode
create_clock -name dsp_clk -period 889 [get_ports dsp_clk]
create_clock -name pkt_clk -period 1000 [get_ports pkt_clk]
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# Uncertainty: 3% of the period for setup, 8 ps for hold
set_clock_uncertainty -setup 26.7 [get_clocks dsp_clk]
set_clock_uncertainty -setup 30 [get_clocks pkt_clk]
set_clock_uncertainty -setup 120 [get_clocks cfg_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# Variation: 5% on cells and nets, and 10% on the SRAM macros, whose views are typical only
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64 */fakeram_256x64}]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
