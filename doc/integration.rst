Whittling-CHN integration notes
===============================

Whittling-CHN is delivered as one flat block, ``whittling_chn``. The chip holds
four instances, one per polarization and IF band. This note gives what you need
to place it, clock it, and drive its test modes. Ports and registers are in
``interface.rst``.

Placement in the channelizer column
-----------------------------------

The block is 148.77 um wide and 177.12 um tall. Pins sit on all four edges, as
``interface.rst`` lists them. The capture bus enters on the south edge and
leaves on the north edge, both within 100 um of the west edge, with
``cap_out[k]`` directly above ``cap_in[k]``, so that blocks stacked in the
column connect with straight vertical wires. The bus has exactly two register
stages inside the block. Signals use M1 to M7. The power grid has straps up to
M9, which the chip's bumps feed from above.

Clocks and resets
-----------------

=========  =========  =============================================
clock      period     source
=========  =========  =============================================
dsp_clk    0.889 ns   converter PLL
pkt_clk    1.000 ns   packet fabric, asynchronous to dsp_clk
cfg_clk    4.000 ns   register bus, asynchronous to both
scan_clk   10.00 ns   tester
=========  =========  =============================================

Each reset is active low and may be asserted at any time without a clock. Hold
both dsp_rst_n and pkt_rst_n low for at least 16 cycles of each clock at
power-up, with the clocks running, so that the FIFO between the two domains
clears on both sides.

Driving the clock controllers
-----------------------------

Each fast domain (dsp, pkt) has its own on-chip clock controller next to its
clock port. The cfg domain runs on scan_clk whenever ``test_mode`` is 1.

============  ==========  =========  ======================================
mode          test_mode   scan_en    clocks in the block
============  ==========  =========  ======================================
functional    0           0          dsp_clk, pkt_clk, cfg_clk
shift         1           1          scan_clk in every domain
capture       1           0          two dsp_clk and two pkt_clk pulses,
                                     cfg domain on scan_clk
============  ==========  =========  ======================================

Use this sequence:

1. With ``scan_clk`` low, raise ``test_mode``. Keep ``scan_clk`` low and the
   functional clocks running for at least three functional cycles.
2. Raise ``scan_en`` while ``scan_clk`` is high, and shift. The controllers
   take ``scan_en`` only while ``scan_clk`` is low, so you may change it at
   any time in the high phase (up to 4 ns after the rising edge).
3. Drop ``scan_en`` in the high phase of the last shift cycle. In the next low
   phase each controller sees the change and, about three functional cycles
   later, releases exactly two pulses of its functional clock. The functional
   clocks must run during the capture.
4. Raise ``scan_en`` again to unload. The controller gives no further fast
   pulse until the next capture.
5. To return to functional mode, stop ``scan_clk`` low, drop ``test_mode``,
   and wait three functional cycles.

In test mode each domain's reset comes straight from its port, so hold the
reset ports high during shift and capture unless a pattern resets a domain on
purpose. The 16 scan chains run from ``scan_in[k]`` to ``scan_out[k]``. A chain
that crosses a clock domain does so through a lockup latch, so every chain
shifts on the single ``scan_clk``. The scan flip-flops have only an inverted
output, so each chain inverts at every stage. The chain lists are written by
the flow to ``build/whittling_chn/reports/scan_chains.txt``.

Timing views
------------

The hand-off views (GDS, LEF, Liberty for each mode and corner, netlist, SPEF
and SDC) come from the routed database. The Makefile does not build them yet.
Port delays in the SDC count from the mean clock arrival at the block's
registers.
