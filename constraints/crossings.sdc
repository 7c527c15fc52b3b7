# Whittling-CHN clock crossings
#
# Every crossing ends in a synchronizer or in data that a synchronized level qualifies: FIFO pointers
# in Gray code and the words they cover, bridge request and acknowledge levels with their address and
# data held stable, the CTRL bits, and the controllers' latched scan enable. Each is bounded by the
# faster clock's period without the trees' latency, so that the bits of a word arrive together, and
# its hold is not timed, since the receiving flops sample it at an unrelated time.

# FIFO between dsp_clk and pkt_clk
set_max_delay -ignore_clock_latency 889 -from [get_clocks dsp_clk] -to [get_clocks pkt_clk]
set_max_delay -ignore_clock_latency 889 -from [get_clocks pkt_clk] -to [get_clocks dsp_clk]
set_false_path -hold -from [get_clocks dsp_clk] -to [get_clocks pkt_clk]
set_false_path -hold -from [get_clocks pkt_clk] -to [get_clocks dsp_clk]

# Register bridge and CTRL bits between cfg_clk and dsp_clk
set_max_delay -ignore_clock_latency 889 -from [get_clocks cfg_clk] -to [get_clocks dsp_clk]
set_max_delay -ignore_clock_latency 889 -from [get_clocks dsp_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks dsp_clk]
set_false_path -hold -from [get_clocks dsp_clk] -to [get_clocks cfg_clk]

# Register bridge between cfg_clk and pkt_clk
set_max_delay -ignore_clock_latency 1000 -from [get_clocks cfg_clk] -to [get_clocks pkt_clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks pkt_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks pkt_clk]
set_false_path -hold -from [get_clocks pkt_clk] -to [get_clocks cfg_clk]

# Latched scan enable into the dsp controller, and in capture the cfg domain on scan_clk against dsp_clk
set_max_delay -ignore_clock_latency 889 -from [get_clocks scan_clk] -to [get_clocks dsp_clk]
set_max_delay -ignore_clock_latency 889 -from [get_clocks dsp_clk] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks dsp_clk]
set_false_path -hold -from [get_clocks dsp_clk] -to [get_clocks scan_clk]

# Latched scan enable into the pkt controller, and in capture the cfg domain on scan_clk against pkt_clk
set_max_delay -ignore_clock_latency 1000 -from [get_clocks scan_clk] -to [get_clocks pkt_clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks pkt_clk] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks pkt_clk]
set_false_path -hold -from [get_clocks pkt_clk] -to [get_clocks scan_clk]
