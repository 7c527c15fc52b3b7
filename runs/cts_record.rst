Scan chains, clock trees and the first routing attempt
======================================================

Run ``cts_1`` started from the placed database of commit b982991 and used the
scripts of commit 1f77f8b, on 8 threads.

Scan chains
-----------

``make scan`` (17 s) stitched 12,114 scan flip-flops into 16 chains of 757 to
758, ordered by location, with domains in the order dsp, pkt, cfg. Two DLLx1
lockup latches sit where chains change domain. No chain ends on a
synchronizer's first stage. The chain lists are in
``build/whittling_chn/reports/scan_chains.txt``.

Clock trees
-----------

The first tree put the three controllers where global placement had left them,
near the north edge, about 180 um from ``dsp_clk``, and the tree builder hung
56 to 58 delay buffers on each controller's own flops, about 550 ps late against
their clock switch. The clock script now places each controller and its switch
gates at its own clock port, moves the switch gates and clock gates to SLVT at a
stronger drive, and removes those delay buffers. In shift the cfg domain was
clocked about 135 ps ahead of dsp and pkt, which gave -246 ps of hold at FF.
Six buffers ahead of the cfg switch's ``scan_clk`` input brought that to
-31.7 ps.

Arrival at the registers below the controllers, from the clock ports:

==========  ===================  ==============  ========================
domain      insertion, SS (ps)   skew SS / FF    target
==========  ===================  ==============  ========================
dsp_clk     234 to 339           104 / 76 ps     skew 80, insertion 350
pkt_clk     270 to 350           80 / 71 ps      skew 80, insertion 350
cfg_clk     174 to 176           2 / 2 ps        reported
==========  ===================  ==============  ========================

The dsp skew misses by 24 ps at SS. The gated branches (the FFT's delay lines
and the filter and merge tag registers) arrive later than the free-running
ones.

Timing after the tree and repair (propagated clocks, wires from placement):

=========  =============================  ========  ============
mode       setup, SS                      hold, SS  hold, FF
=========  =============================  ========  ============
func       met but the scan-port paths    met       +9.7 ps
shift      met (scan_clk +119.8 ps)       -8.0 ps   -31.7 ps
capture    met but the scan-port paths    met       -2.6 ps
=========  =============================  ========  ============

In func and capture, 33 paths from ``scan_in`` and to ``scan_out`` fail at
about -3.7 ns. The scan flip-flop checks its scan input whatever its scan enable
holds, so these paths meet the crossing bounds of the functional modes. The
mode constraints need a reasoned exception for them. The shift hold misses are
the reset ports' removal checks and the controllers' own flops.

After the tree the block has 70,248 cells, 4,856 of them hold buffers, 5.6%
SLVT cells and 59.7% utilization.

Routing
-------

Global routing had no overflow on M2 to M7 (19% average use, M7 at 0.3%).
Detailed routing ran three iterations before the time box ended it:

=========  ==========  ============
iteration  violations  minutes
=========  ==========  ============
0          16,557      20.9
1          1,822       25.9
2          969         15.8
=========  ==========  ============

No routed database, DRC count, routed timing or GDS exists yet. These runs used
the earlier tree script, and the global routing figures come from it too.
