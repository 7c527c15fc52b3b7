# Release 1.1: FIFO_OVERFLOW cleared by a write, an ECO on the frozen 1.0 database. make applies the
# patches of eco/overflow_clear to a copy of the RTL and bench in build/whittling_chn_eco1/src, whose
# design list names the copy, and the synthesized copy is the netlist that the patched layout must equal.
include = "signoff/whittling_chn.limits.toml"
design = "build/whittling_chn_eco1/design.json"
patience = 4

[files]
synth = "build/whittling_chn_eco1/1_synth.v"
odb = "build/whittling_chn_eco1/6_final.odb"
gds = "build/whittling_chn_eco1/6_final.gds"

# The frozen 1.0 layout, rebuilt by make from the frozen sources. The patch adds and removes logic gates,
# moves none, and adds no register, so the clock trees and scan chains stay as they are.
[frozen]
start = "build/whittling_chn/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# The patch removes the 85 gates of the old cones that drive nothing once the changed register inputs
# take the new cones (flow/eco/logic.tcl lists them in build/whittling_chn_eco1/reports/5_0_patch.txt).
except = [
  "_65089_", "_65090_", "_65094_", "_65095_", "_65096_", "_65097_", "_65098_", "_65099_",
  "_65104_", "_65105_", "_65106_", "_65107_", "_65108_", "_65109_", "_65110_", "_65111_",
  "_65113_", "_65114_", "_65115_", "_65116_", "_65117_", "_65118_", "_65119_", "_65120_",
  "_65121_", "_65122_", "_65123_", "_65124_", "_65126_", "_65127_", "_65128_", "_65129_",
  "_65130_", "_65131_", "_65132_", "_65133_", "_65135_", "_65136_", "_65137_", "_65138_",
  "_65139_", "_65140_", "_65141_", "_65142_", "_65143_", "_65144_", "_65145_", "_65146_",
  "_65148_", "_65149_", "_65150_", "_65151_", "_65152_", "_65153_", "_65154_", "_65155_",
  "_65157_", "_65158_", "_65159_", "_65160_", "_65161_", "_65162_", "_65163_", "_65164_",
  "_65165_", "_65166_", "_65167_", "_65168_", "_65169_", "_65170_", "_65171_", "_65172_",
  "_65173_", "_65174_", "_65175_", "_65176_", "_95411_", "_95424_", "_95425_", "_95426_",
  "_95427_", "_95456_", "_95457_", "place7087", "place7791",
]
reason = "gates of the 1.0 cones that the 1.1 logic replaces, removed by the ECO once they drive nothing"

# The ECO's own targets, from the patch's synthesized size: 200 cells in the cones of the 41 changed
# register inputs (flow/eco/cones.py on the two synthesized netlists). Added cells: the patch and up to a
# quarter of it again in hold buffers. Removed cells: the old cones, at most the patch's size. Rerouted
# nets: the patch's nets, the changed inputs and the old nets that lose a branch, about twice the patch.
# No existing cell moves.
[[goal]]
figure = "cells_added"
max = 250

[[goal]]
figure = "cells_removed"
max = 200

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 500

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# macros, each with its own model
[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

# bench runs from a random start
# Each run of tb/chn_tb.sv again, with registers, memories and bench variables filled at random, to show that
# no check judges the design before its resets have acted. Each run gets its own seed.
[[extra_bench]]
top = "chn_tb"
files = ["build/whittling_chn_eco1/src/tb/chn_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=workload +verilator+rand+reset+2 +verilator+seed+101",
  "+test=unequal +verilator+rand+reset+2 +verilator+seed+102",
  "+test=neighbours +verilator+rand+reset+2 +verilator+seed+103",
  "+test=swap +verilator+rand+reset+2 +verilator+seed+104",
  "+test=gaps +verilator+rand+reset+2 +verilator+seed+105",
  "+test=backpressure +verilator+rand+reset+2 +verilator+seed+106",
  "+test=reset_dsp +verilator+rand+reset+2 +verilator+seed+107",
  "+test=reset_pkt +verilator+rand+reset+2 +verilator+seed+108",
  "+test=reset_cfg +verilator+rand+reset+2 +verilator+seed+109",
  "+test=restart +verilator+rand+reset+2 +verilator+seed+110",
  "+test=bridge +verilator+rand+reset+2 +verilator+seed+111",
  "+test=capture +verilator+rand+reset+2 +verilator+seed+112",
  "+test=overflow_clear +verilator+rand+reset+2 +verilator+seed+113",
]

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and chains stitched after placement; the RTL ties scan_out low"

# clock-domain and reset crossings
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func"]
reason = "The last flop of each scan chain drives its scan_out port, which the tester strobes in shift mode only. Nothing samples scan_out in functional mode."

[[crossing]]
scheme = "reset"
from = ["dsp_rst_n", "pkt_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "Each reset asserts at once and is released through a two-flop synchronizer in its own domain. The dsp and pkt resets also pass through one each in the cfg domain for the reset status."

[[crossing]]
scheme = "other"
from = ["dsp_rst_n", "pkt_rst_n", "cfg_rst_n"]
modes = ["capture"]
reason = "Test mode bypasses the reset synchronizers so that the tester drives every reset directly. It holds them through the two capture pulses and changes them on scan_clk only."

[[crossing]]
scheme = "synchroniser"
from = ["pps"]
reason = "PPS is asynchronous and is sampled by a two-flop synchronizer in the dsp domain."

[[crossing]]
scheme = "synchroniser"
from = ["ctrl_enable", "ctrl_coef_set", "ctrl_map_set"]
reason = "The CTRL bits are levels, each with its own two-flop synchronizer into the dsp domain. The coefficient and map swaps act at their own boundaries, so the bits need not arrive in one cycle."

[[crossing]]
scheme = "synchroniser"
from = ["u_dsp_bridge.level", "u_dsp_bridge.ack", "u_pkt_bridge.level", "u_pkt_bridge.ack"]
reason = "Register bridge request and acknowledge levels, each through a two-flop synchronizer into the other domain."

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.w_flag", "u_fifo.w_ack", "u_fifo.r_flag", "u_fifo.r_ack"]
reason = "FIFO reset handshake flags and acknowledges are levels, each through a two-flop synchronizer into the other side."

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.r_gray"]
gated_by = ["u_fifo.w_wait", "u_fifo.w_flag", "u_fifo.w_peer_seen"]
reason = "Gray-coded read pointer into the write domain. The write side clears its copy while it holds for a reset handshake."

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.u_r_wgray.d"]
gated_by = ["u_fifo.r_wait", "u_fifo.r_flag", "u_fifo.r_peer_seen"]
reason = "Gray-coded write pointer (w_gray, which synthesis names after the synchronizer input it drives) into the read domain. The read side clears its copy while it holds for a reset handshake."

[[crossing]]
scheme = "synchroniser"
from = ["u_dsp_occ.shift_latched"]
reason = "scan_en, latched while scan_clk is low, into each clock controller's two-flop synchronizer. Synthesis merges the pkt controller's identical latch into this one."

[[crossing]]
scheme = "qualified"
from = ["u_fifo.tags"]
reason = "FIFO tags are written in the dsp domain and read only at addresses that the synchronized write pointer shows as written."

[[crossing]]
scheme = "qualified"
from = ["dsp_we", "dsp_addr", "dsp_wdata"]
reason = "The cfg side holds the access (the register port's write, address and data registers, which feed both bridges) while the request level stands, and each target domain takes it on the synchronized level."

[[crossing]]
scheme = "qualified"
from = ["u_dsp_bridge.t_err", "u_dsp_bridge.t_rdata", "u_pkt_bridge.t_err", "u_pkt_bridge.t_rdata"]
reason = "The target side holds the outcome while the acknowledge level stands, and the cfg side takes it on the synchronized acknowledge."

[[crossing]]
scheme = "static"
from = ["u_cfg_clock_mux.enable0"]
modes = ["shift", "capture"]
reason = "The cfg clock switch's enable gates scan_clk and changes only after test_mode changes, while the tester holds scan_clk low until the switch has settled."

# latches
[[allow]]
what = "latch"
names = ["u_dsp_occ.shift_latched"]
reason = "Each clock controller latches scan_en while scan_clk is low, so that its clock select changes only in that phase. Synthesis merges the pkt controller's identical latch into this one."

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latches from scan stitching hold the last bit of a domain's chain segment for half a cycle where a chain passes into the next clock domain."

# Bumps over the block, for the drop analysis. The chip's supply bumps sit in rows 50 um apart, VDD and
# VSS rows staggered by 25 um: VDD bumps at x = 28.96, 93.76, 136.96 and y = 13.56 + 50k, VSS bumps at
# x = 4.16, 68.96, 112.16 and y = 38.56 + 50k (um, block origin). Each bump's 16 um pad joins every M9
# strap of its net that runs under it (the top grid puts one every 7.2 um); each such strap is fed at
# the pad's centre line and 7 um either side.
[power]
sources.VDD = [
  ["M9", 21.76, 6.56], ["M9", 21.76, 13.56], ["M9", 21.76, 20.56],
  ["M9", 28.96, 6.56], ["M9", 28.96, 13.56], ["M9", 28.96, 20.56],
  ["M9", 36.16, 6.56], ["M9", 36.16, 13.56], ["M9", 36.16, 20.56],
  ["M9", 21.76, 56.56], ["M9", 21.76, 63.56], ["M9", 21.76, 70.56],
  ["M9", 28.96, 56.56], ["M9", 28.96, 63.56], ["M9", 28.96, 70.56],
  ["M9", 36.16, 56.56], ["M9", 36.16, 63.56], ["M9", 36.16, 70.56],
  ["M9", 21.76, 106.56], ["M9", 21.76, 113.56], ["M9", 21.76, 120.56],
  ["M9", 28.96, 106.56], ["M9", 28.96, 113.56], ["M9", 28.96, 120.56],
  ["M9", 36.16, 106.56], ["M9", 36.16, 113.56], ["M9", 36.16, 120.56],
  ["M9", 21.76, 156.56], ["M9", 21.76, 163.56], ["M9", 21.76, 170.56],
  ["M9", 28.96, 156.56], ["M9", 28.96, 163.56], ["M9", 28.96, 170.56],
  ["M9", 36.16, 156.56], ["M9", 36.16, 163.56], ["M9", 36.16, 170.56],
  ["M9", 86.56, 6.56], ["M9", 86.56, 13.56], ["M9", 86.56, 20.56],
  ["M9", 93.76, 6.56], ["M9", 93.76, 13.56], ["M9", 93.76, 20.56],
  ["M9", 100.96, 6.56], ["M9", 100.96, 13.56], ["M9", 100.96, 20.56],
  ["M9", 86.56, 56.56], ["M9", 86.56, 63.56], ["M9", 86.56, 70.56],
  ["M9", 93.76, 56.56], ["M9", 93.76, 63.56], ["M9", 93.76, 70.56],
  ["M9", 100.96, 56.56], ["M9", 100.96, 63.56], ["M9", 100.96, 70.56],
  ["M9", 86.56, 106.56], ["M9", 86.56, 113.56], ["M9", 86.56, 120.56],
  ["M9", 93.76, 106.56], ["M9", 93.76, 113.56], ["M9", 93.76, 120.56],
  ["M9", 100.96, 106.56], ["M9", 100.96, 113.56], ["M9", 100.96, 120.56],
  ["M9", 86.56, 156.56], ["M9", 86.56, 163.56], ["M9", 86.56, 170.56],
  ["M9", 93.76, 156.56], ["M9", 93.76, 163.56], ["M9", 93.76, 170.56],
  ["M9", 100.96, 156.56], ["M9", 100.96, 163.56], ["M9", 100.96, 170.56],
  ["M9", 129.76, 6.56], ["M9", 129.76, 13.56], ["M9", 129.76, 20.56],
  ["M9", 136.96, 6.56], ["M9", 136.96, 13.56], ["M9", 136.96, 20.56],
  ["M9", 144.16, 6.56], ["M9", 144.16, 13.56], ["M9", 144.16, 20.56],
  ["M9", 129.76, 56.56], ["M9", 129.76, 63.56], ["M9", 129.76, 70.56],
  ["M9", 136.96, 56.56], ["M9", 136.96, 63.56], ["M9", 136.96, 70.56],
  ["M9", 144.16, 56.56], ["M9", 144.16, 63.56], ["M9", 144.16, 70.56],
  ["M9", 129.76, 106.56], ["M9", 129.76, 113.56], ["M9", 129.76, 120.56],
  ["M9", 136.96, 106.56], ["M9", 136.96, 113.56], ["M9", 136.96, 120.56],
  ["M9", 144.16, 106.56], ["M9", 144.16, 113.56], ["M9", 144.16, 120.56],
  ["M9", 129.76, 156.56], ["M9", 129.76, 163.56], ["M9", 129.76, 170.56],
  ["M9", 136.96, 156.56], ["M9", 136.96, 163.56], ["M9", 136.96, 170.56],
  ["M9", 144.16, 156.56], ["M9", 144.16, 163.56], ["M9", 144.16, 170.56],
]
sources.VSS = [
  ["M9", 4.16, 31.56], ["M9", 4.16, 38.56], ["M9", 4.16, 45.56],
  ["M9", 11.36, 31.56], ["M9", 11.36, 38.56], ["M9", 11.36, 45.56],
  ["M9", 4.16, 81.56], ["M9", 4.16, 88.56], ["M9", 4.16, 95.56],
  ["M9", 11.36, 81.56], ["M9", 11.36, 88.56], ["M9", 11.36, 95.56],
  ["M9", 4.16, 131.56], ["M9", 4.16, 138.56], ["M9", 4.16, 145.56],
  ["M9", 11.36, 131.56], ["M9", 11.36, 138.56], ["M9", 11.36, 145.56],
  ["M9", 61.76, 31.56], ["M9", 61.76, 38.56], ["M9", 61.76, 45.56],
  ["M9", 68.96, 31.56], ["M9", 68.96, 38.56], ["M9", 68.96, 45.56],
  ["M9", 76.16, 31.56], ["M9", 76.16, 38.56], ["M9", 76.16, 45.56],
  ["M9", 61.76, 81.56], ["M9", 61.76, 88.56], ["M9", 61.76, 95.56],
  ["M9", 68.96, 81.56], ["M9", 68.96, 88.56], ["M9", 68.96, 95.56],
  ["M9", 76.16, 81.56], ["M9", 76.16, 88.56], ["M9", 76.16, 95.56],
  ["M9", 61.76, 131.56], ["M9", 61.76, 138.56], ["M9", 61.76, 145.56],
  ["M9", 68.96, 131.56], ["M9", 68.96, 138.56], ["M9", 68.96, 145.56],
  ["M9", 76.16, 131.56], ["M9", 76.16, 138.56], ["M9", 76.16, 145.56],
  ["M9", 104.96, 31.56], ["M9", 104.96, 38.56], ["M9", 104.96, 45.56],
  ["M9", 112.16, 31.56], ["M9", 112.16, 38.56], ["M9", 112.16, 45.56],
  ["M9", 119.36, 31.56], ["M9", 119.36, 38.56], ["M9", 119.36, 45.56],
  ["M9", 104.96, 81.56], ["M9", 104.96, 88.56], ["M9", 104.96, 95.56],
  ["M9", 112.16, 81.56], ["M9", 112.16, 88.56], ["M9", 112.16, 95.56],
  ["M9", 119.36, 81.56], ["M9", 119.36, 88.56], ["M9", 119.36, 95.56],
  ["M9", 104.96, 131.56], ["M9", 104.96, 138.56], ["M9", 104.96, 145.56],
  ["M9", 112.16, 131.56], ["M9", 112.16, 138.56], ["M9", 112.16, 145.56],
  ["M9", 119.36, 131.56], ["M9", 119.36, 138.56], ["M9", 119.36, 145.56],
]

# The ECO's own fault: the bench must catch a clear that wins over an overflow in the same cycle
[[fault]]
patch = "eco/overflow_clear/faults/clear_wins.patch"
fails = "bench"
