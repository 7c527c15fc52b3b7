Balanced clock trees, repair in every mode, and repair at global route
======================================================================

Run ``cts_2`` rebuilt the block from synthesis with the scripts of commit
c4e92cd on 8 threads, and run ``route_2`` added repair at global route (commit
a19f974). Slack is at SS for setup and FF for hold, with 5% OCV, wires
estimated from placement or from the global routes, and the typical-only SRAM
views, so every figure is an estimate.

Skew of the fast trees
----------------------

In run ``cts_1`` the tree builder left dsp_clk with 104 ps of skew at SS, the
clock gates' branches arriving last. The tree stage now measures every register
and SRAM clock pin below each controller and puts SLVT buffers ahead of each
leaf driver that arrives more than 65 ps before the latest sink, one for about
15 ps of shortfall, in up to four rounds::

   balance: dsp_clk round 1, sinks from 230.6 to 335.3 ps at SS, skew 104.6 ps
   balance: dsp_clk round 1, 79 leaves delayed
   balance: dsp_clk round 2, sinks from 270.9 to 335.3 ps at SS, skew 64.4 ps
   balance: pkt_clk round 1, sinks from 270.0 to 349.9 ps at SS, skew 79.8 ps
   balance: pkt_clk round 1, 256 leaves delayed
   balance: pkt_clk round 2, sinks from 287.8 to 349.9 ps at SS, skew 62.1 ps

That took 406 buffers. The latest sink did not move, so insertion stays where it
was.

==========  ===================  ===================  ===================
domain      skew SS / FF, cts_1  skew SS / FF, cts_2  insertion SS, cts_2
==========  ===================  ===================  ===================
dsp_clk     104 / 76 ps          63.2 / 52.0 ps       274 to 339 ps
pkt_clk     80 / 71 ps           61.2 / 59.7 ps       289 to 350 ps
cfg_clk     2 / 2 ps             1.9 / 1.5 ps         174 to 176 ps
==========  ===================  ===================  ===================

At global route the spread is 66.1 / 51.2 ps for dsp_clk and 58.0 / 56.3 ps for
pkt_clk. These figures are for func mode. In capture the controllers' pulse path
adds about 45 ps ahead of every sink, so insertion from the ports exceeds 350 ps
in that mode (dsp 384.0 ps, pkt 396.5 ps at SS, from ``make check-clocks`` on
the tree database).

Repair in every mode
--------------------

A session of OpenROAD reads one mode's constraints, since case analysis and
disabled arcs of two modes add up. Repair therefore runs in four sessions, each
writing its own database. Before repair the balanced tree gave dsp_clk -155.7 ps
of setup at SS (230 endpoints in the FFT) and -54.6 ps of hold at FF.

=============  ==============  ============  ==============  ==========
session        repairs         dsp setup     pkt setup       hold, FF
=============  ==============  ============  ==============  ==========
4_2_func       setup, hold     -0.4 ps       +6.5 ps         +9.7 ps
4_3_shift      hold            (shift)       (shift)         +9.1 ps
4_4_capture    setup, hold     +0.1 ps       +0.5 ps         +3.6 ps
4_cts (func)   setup           +0.1 ps       +6.5 ps         +10.0 ps
=============  ==============  ============  ==============  ==========

In the first capture session, which repaired hold only, 64 paths from
``axis_tready`` missed setup by up to -54.3 ps. Shift hold had put four hold
buffers (about 120 ps at SS) on that input: in shift the pkt registers are
clocked about 80 ps after the register nearest scan_clk's mean arrival, from
which the tester's zero input delay counts. Repairing setup in capture as well
brought them to +0.5 ps. The shift hold misses of run ``cts_1`` at FF (-31.7 ps)
are repaired too.

After the tree and repair the block has 70,606 standard cells (10,474 um2),
6.2% of them SLVT, and 59.8% utilization.

Global route
------------

Global routing on M2 to M7 with a 0.25 adjustment has no overflow (M2 30%, M3
42%, M5 16% used). The global routes read slower than the placement estimate:

=============================  ===========  ===========  ==========
func, SS setup and FF hold     dsp setup    pkt setup    hold, FF
=============================  ===========  ===========  ==========
before repair at global route  -49.9 ps     -26.9 ps     -3.8 ps
after repair at global route   -1.0 ps      +0.4 ps      +5.1 ps
=============================  ===========  ===========  ==========

The dsp TNS went from -3,331 ps to -2.7 ps. Detailed routing starts from there.

Detailed route
--------------

Detailed routing of run ``route_2`` started from the repaired global routes on
8 threads and ended with no violations after 3 h 54 min (14,049 s):

=========  ==========  ============
iteration  violations  minutes
=========  ==========  ============
0          16,792      48.4
1          2,086       74.5
2          1,125       54.2
3          23          33.4
4          3           3.2
5 to end   0           a few
=========  ==========  ============

The second and third iterations shared the machine with CI runs. The router
used about 7 cores on average and up to 27.7 GB. ``check_antennas`` found no net
or pin violations, and fill and the final stage followed: ``6_final.odb``, the
netlist and the GDS were written at the end of the session, too late for the
sign-off run or the routed timing. The flow now keeps the globally routed
database as its own stage (``make grt``), so a stopped detailed route restarts
from it, and detailed routing runs on 14 threads, since it runs alone at the end
of the flow.

The final stage renames the 433 nets that shared their instance's name. Tried
first on the globally routed database, its netlist passed the scan shift
simulation (16 chains), the capture-bus count (256 bits) and sign-off's logic
group (``size``, ``structure``, ``crossings`` 20 of 20, ``equiv`` 6 of 6 and
``rtl`` 6 of 6, each compared with scan_en and test_mode at 0).
